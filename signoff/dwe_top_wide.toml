include = "signoff/dwe_top_wide.limits.toml"
design = "designs/dwe_top_wide.json"

# The wide derivative: revision B's function at 1.0 GHz on a die of about
# 2:1, every level hardened again from revision B's sources (make eco-src)
# in build/gwide. The netlist is the layout's own copy of its synthesis, from
# which it was placed; the bench is revision B's.

[files]
synth = "build/gwide/flow/dwe_top/results/asap7/dwe_top/base/1_2_yosys.v"
def = "build/gwide/flow/dwe_top/results/asap7/dwe_top/base/6_final.def"
gds = "build/gwide/flow/dwe_top/results/asap7/dwe_top/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dwe_top.sdc"]
vars = { DWE_GRADE = "wide" }

[[mode]]
name = "shift"
sdc = ["constraints/dwe_top.sdc"]
vars = { DWE_GRADE = "wide" }

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

# Hardened partitions: the views of the derivative's routed layouts, and its
# own sign-off runs of them
[[macro]]
name = "dwe_lane"
lef = "build/gwide/flow/views/dwe_lane.lef"
report = "build/signoff/dwe_lane_wide/report.json"
gds = "build/gwide/flow/dwe_lane/results/asap7/dwe_lane/base/6_final.gds"
lib = { slow = "build/gwide/flow/views/dwe_lane_slow.lib", typical = "build/gwide/flow/views/dwe_lane_typical.lib", fast = "build/gwide/flow/views/dwe_lane_fast.lib" }

[[macro]]
name = "dwe_peak"
lef = "build/gwide/flow/views/dwe_peak.lef"
report = "build/signoff/dwe_peak_wide/report.json"
gds = "build/gwide/flow/dwe_peak/results/asap7/dwe_peak/base/6_final.gds"
lib = { slow = "build/gwide/flow/views/dwe_peak_slow.lib", typical = "build/gwide/flow/views/dwe_peak_typical.lib", fast = "build/gwide/flow/views/dwe_peak_fast.lib" }

# Supplies come in over bumps on a 50 um pitch, VDD and VSS alternating in a
# checkerboard, each with a 16 um pad. Each bump feeds the M9 straps of its
# rail under its pad, at three points along each strap. The lists are
# written by flow/bumps.py from the wide derivative's floorplan.
[power]
sources.VDD = [
  ["M9", 28.36, 21.33], ["M9", 28.36, 27.33], ["M9", 28.36, 33.33], ["M9", 125.56, 21.33],
  ["M9", 125.56, 27.33], ["M9", 125.56, 33.33], ["M9", 136.36, 21.33], ["M9", 136.36, 27.33],
  ["M9", 136.36, 33.33], ["M9", 233.56, 21.33], ["M9", 233.56, 27.33], ["M9", 233.56, 33.33],
  ["M9", 330.76, 21.33], ["M9", 330.76, 27.33], ["M9", 330.76, 33.33], ["M9", 82.36, 71.33],
  ["M9", 82.36, 77.33], ["M9", 82.36, 83.33], ["M9", 179.56, 71.33], ["M9", 179.56, 77.33],
  ["M9", 179.56, 83.33], ["M9", 276.76, 71.33], ["M9", 276.76, 77.33], ["M9", 276.76, 83.33],
  ["M9", 287.56, 71.33], ["M9", 287.56, 77.33], ["M9", 287.56, 83.33], ["M9", 373.96, 71.33],
  ["M9", 373.96, 77.33], ["M9", 373.96, 83.33], ["M9", 384.76, 71.33], ["M9", 384.76, 77.33],
  ["M9", 384.76, 83.33], ["M9", 28.36, 121.33], ["M9", 28.36, 127.33], ["M9", 28.36, 133.33],
  ["M9", 125.56, 121.33], ["M9", 125.56, 127.33], ["M9", 125.56, 133.33], ["M9", 136.36, 121.33],
  ["M9", 136.36, 127.33], ["M9", 136.36, 133.33], ["M9", 233.56, 121.33], ["M9", 233.56, 127.33],
  ["M9", 233.56, 133.33], ["M9", 330.76, 121.33], ["M9", 330.76, 127.33], ["M9", 330.76, 133.33],
  ["M9", 82.36, 171.33], ["M9", 82.36, 177.33], ["M9", 82.36, 183.33], ["M9", 179.56, 171.33],
  ["M9", 179.56, 177.33], ["M9", 179.56, 183.33], ["M9", 276.76, 171.33], ["M9", 276.76, 177.33],
  ["M9", 276.76, 183.33], ["M9", 287.56, 171.33], ["M9", 287.56, 177.33], ["M9", 287.56, 183.33],
  ["M9", 373.96, 171.33], ["M9", 373.96, 177.33], ["M9", 373.96, 183.33], ["M9", 384.76, 171.33],
  ["M9", 384.76, 177.33], ["M9", 384.76, 183.33],
]
sources.VSS = [
  ["M9", 79.76, 21.33], ["M9", 79.76, 27.33], ["M9", 79.76, 33.33], ["M9", 176.96, 21.33],
  ["M9", 176.96, 27.33], ["M9", 176.96, 33.33], ["M9", 187.76, 21.33], ["M9", 187.76, 27.33],
  ["M9", 187.76, 33.33], ["M9", 274.16, 21.33], ["M9", 274.16, 27.33], ["M9", 274.16, 33.33],
  ["M9", 284.96, 21.33], ["M9", 284.96, 27.33], ["M9", 284.96, 33.33], ["M9", 382.16, 21.33],
  ["M9", 382.16, 27.33], ["M9", 382.16, 33.33], ["M9", 25.76, 71.33], ["M9", 25.76, 77.33],
  ["M9", 25.76, 83.33], ["M9", 36.56, 71.33], ["M9", 36.56, 77.33], ["M9", 36.56, 83.33],
  ["M9", 133.76, 71.33], ["M9", 133.76, 77.33], ["M9", 133.76, 83.33], ["M9", 230.96, 71.33],
  ["M9", 230.96, 77.33], ["M9", 230.96, 83.33], ["M9", 328.16, 71.33], ["M9", 328.16, 77.33],
  ["M9", 328.16, 83.33], ["M9", 79.76, 121.33], ["M9", 79.76, 127.33], ["M9", 79.76, 133.33],
  ["M9", 176.96, 121.33], ["M9", 176.96, 127.33], ["M9", 176.96, 133.33], ["M9", 187.76, 121.33],
  ["M9", 187.76, 127.33], ["M9", 187.76, 133.33], ["M9", 274.16, 121.33], ["M9", 274.16, 127.33],
  ["M9", 274.16, 133.33], ["M9", 284.96, 121.33], ["M9", 284.96, 127.33], ["M9", 284.96, 133.33],
  ["M9", 382.16, 121.33], ["M9", 382.16, 127.33], ["M9", 382.16, 133.33], ["M9", 25.76, 171.33],
  ["M9", 25.76, 177.33], ["M9", 25.76, 183.33], ["M9", 36.56, 171.33], ["M9", 36.56, 177.33],
  ["M9", 36.56, 183.33], ["M9", 133.76, 171.33], ["M9", 133.76, 177.33], ["M9", 133.76, 183.33],
  ["M9", 230.96, 171.33], ["M9", 230.96, 177.33], ["M9", 230.96, 183.33], ["M9", 328.16, 171.33],
  ["M9", 328.16, 177.33], ["M9", 328.16, 183.33],
]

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
