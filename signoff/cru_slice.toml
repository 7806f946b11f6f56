include = "signoff/cru_slice.limits.toml"
design = "designs/cru_slice.json"

[files]
synth = "build/cru_slice/1_synth.v"
def = "build/cru_slice/6_final.def"
gds = "build/cru_slice/6_final.gds"

# port budgets of the partition, derived in constraints/README.rst
[[timing.port]]
name = ["rst", "slice_index*", "cfg_tag_base*", "init_start", "req_*", "miss_credit*"]
modes = ["func"]
input_ns = [0.0, 0.28]

[[timing.port]]
name = ["rsp_*", "evt_*"]
modes = ["func"]
output_ns = [0.0, 0.47]

[[timing.port]]
name = ["axi_*"]
modes = ["func"]
input_ns = [-0.025, 0.34]
output_ns = [0.0, 0.33]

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
