include = "signoff/cru_slice.limits.toml"
design = "designs/cru_slice.json"

[files]
synth = "build/cru_slice/1_synth.v"
def = "build/cru_slice/6_final.def"
gds = "build/cru_slice/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/cru_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cru_slice.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "layout swaps the flip-flops for scan flip-flops and stitches the chains by location after global placement"
