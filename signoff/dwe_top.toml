include = "signoff/dwe_top.limits.toml"
design = "designs/dwe_top.json"

[files]
synth = "build/synth/dwe_top/synth.v"

[[mode]]
name = "func"
sdc = ["constraints/dwe_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dwe_top.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[macro]]
name = "dwe_lane"

[[macro]]
name = "dwe_peak"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

[[timing.port]]
name = "scan_*"
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "clk*"
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "rst*"
driver = "BUFx2_ASAP7_75t_L"

# Functional ports in shift mode, at their functional budgets
[[timing.port]]
name = "ig_*"
modes = ["shift"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.450]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "eg_*"
modes = ["shift"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "reg_*"
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# Clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["rst_n", "rst_reg_n"]
reason = "both resets are asserted asynchronously outside and pass two-flop reset synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_frontend.request"]
reason = "register request level into clk, not on the core reset so that it always follows the real request"

[[crossing]]
scheme = "synchroniser"
from = ["u_regfile.core_ack"]
reason = "register acknowledge level back into clk_reg"

[[crossing]]
scheme = "qualified"
from = ["u_reg_frontend.hold_write", "u_reg_frontend.hold_addr", "u_reg_frontend.hold_wdata"]
reason = "held in clk_reg registers one cycle before the request rises and until it falls; taken on the synchronized request's rising edge"

[[crossing]]
scheme = "qualified"
from = ["u_regfile.core_rdata"]
reason = "held in a clk register while the acknowledge is high; taken when the synchronized acknowledge is high"
