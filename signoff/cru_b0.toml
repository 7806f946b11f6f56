include = ["signoff/cru_b0.limits.toml", "signoff/cru_b0_bumps.toml"]
design = "design.json"

[files]
synth = "build/cru/1_synth.v"
def = "build/cru_b0/6_final.def"
gds = "build/cru_b0/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/cru.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cru.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "cru_order"
lef = "build/cru_order/views/cru_order.lef"
gds = "build/cru_order/6_final.gds"
lib = { slow = "build/cru_order/views/cru_order.slow.lib", typical = "build/cru_order/views/cru_order.typical.lib", fast = "build/cru_order/views/cru_order.fast.lib" }

[[macro]]
name = "cru_slice"
lef = "build/cru_slice_b0/views/cru_slice.lef"
gds = "build/cru_slice_b0/6_final.gds"
report = "build/signoff/cru_slice_b0/report.json"
lib = { slow = "build/cru_slice_b0/views/cru_slice.slow.lib", typical = "build/cru_slice_b0/views/cru_slice.typical.lib", fast = "build/cru_slice_b0/views/cru_slice.fast.lib" }

# apb bridge
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.request"]
to = ["u_apb_bridge.u_request_sync.*"]
reason = "the APB request level, pclk to clk, through cru_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.acknowledge"]
to = ["u_apb_bridge.u_acknowledge_sync.*"]
reason = "the acknowledge level, clk to pclk, through cru_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_reset.rst"]
to = ["u_apb_bridge.u_main_reset_sync.*"]
reason = "the main domain's reset state, clk to pclk, through cru_sync; while it is set each APB access ends with PSLVERR"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.request_write", "u_apb_bridge.request_address", "u_apb_bridge.request_write_data"]
reason = "held in pclk from the start of a request until its acknowledge; clk loads them only after the synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.response_data", "u_apb_bridge.response_error"]
reason = "held in clk while the acknowledge is high; pclk loads them only after the synchronized acknowledge rises"

# scan
[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_order.scan_in", "u_slice*.scan_in"]
modes = ["func"]
reason = "in func scan_en is held at 0, so every scan multiplexer in the partitions takes its functional input and scan_in is never sampled; the chains are timed in shift, where scan_in has the budget of the clock that shifts it"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "asserted asynchronously and released through cru_sync in each domain"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "layout swaps the flip-flops for scan flip-flops and stitches the chains by location after global placement"

# apb bridge
[[allow]]
what = "unread_input"
names = ["apb_penable"]
reason = "the bridge starts an access from PSEL and its own registered PREADY, in the setup phase after an idle cycle or in the first access-phase cycle of a back-to-back transfer, and holds PREADY low until the access ends, so PENABLE, which an APB3 manager raises one cycle after PSEL, carries nothing that the bridge needs"
