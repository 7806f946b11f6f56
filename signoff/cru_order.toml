include = "signoff/cru_order.limits.toml"
design = "designs/cru_order.json"

[files]
synth = "build/cru_order/1_synth.v"
def = "build/cru_order/6_final.def"
gds = "build/cru_order/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/cru_order.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cru_order.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "layout swaps the flip-flops for scan flip-flops and stitches the chains by location after global placement"
