include = "signoff/cru_order.limits.toml"
design = "designs/cru_order.json"

[files]
synth = "build/cru_order/1_synth.v"
def = "build/cru_order/6_final.def"
gds = "build/cru_order/6_final.gds"

# port budgets of the partition, derived in constraints/README.rst
[[timing.port]]
name = ["rst", "cfg_*", "bank_ready*", "bank_hit_*", "bank_credit*", "bank_miss_valid*", "bank_miss_port*", "bank_miss_id*", "bank_miss_epoch*", "bank_miss_revoke*", "bank_done_*", "bank_fill_req*"]
modes = ["func"]
input_ns = [0.0, 0.28]

[[timing.port]]
name = ["lane_*", "seq_*", "grant_*", "bank_miss_credit*", "status_idle", "evt_*"]
modes = ["func"]
output_ns = [0.0, 0.47]

[[timing.port]]
name = ["chk_*"]
modes = ["func"]
input_ns = [0.0, 0.37]
output_ns = [0.0, 0.40]

[[timing.port]]
name = ["free_*"]
modes = ["func"]
input_ns = [0.0, 0.325]
output_ns = [0.0, 0.325]

[[timing.port]]
name = ["whz_*"]
modes = ["func"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 30.0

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
