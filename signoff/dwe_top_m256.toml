include = "signoff/dwe_top_m256.limits.toml"
design = "designs/dwe_top_m256.json"

# The derivative M256: revision B's function at 1.0 GHz with each lane's two
# record banks on one 256x256 macro each (eco/m256), built in build/gm256
# from the derivative's sources (make m256-src) around release 1.3's peak,
# reused as it is. The netlist is the layout's own copy of the derivative's
# synthesis, from which it was placed; the bench is revision B's.

[files]
synth = "build/gm256/flow/dwe_top/results/asap7/dwe_top/base/1_2_yosys.v"
def = "build/gm256/flow/dwe_top/results/asap7/dwe_top/base/6_final.def"
gds = "build/gm256/flow/dwe_top/results/asap7/dwe_top/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dwe_top.sdc"]
vars = { DWE_GRADE = "m256" }

[[mode]]
name = "shift"
sdc = ["constraints/dwe_top.sdc"]
vars = { DWE_GRADE = "m256" }

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

# Hardened partitions: the derivative's routed lane with its own sign-off
# run, and release 1.3's routed peak with its sign-off run
[[macro]]
name = "dwe_lane"
lef = "build/gm256/flow/views/dwe_lane.lef"
report = "build/signoff/dwe_lane_m256/report.json"
gds = "build/gm256/flow/dwe_lane/results/asap7/dwe_lane/base/6_final.gds"
lib = { slow = "build/gm256/flow/views/dwe_lane_slow.lib", typical = "build/gm256/flow/views/dwe_lane_typical.lib", fast = "build/gm256/flow/views/dwe_lane_fast.lib" }

[[macro]]
name = "dwe_peak"
lef = "build/flow/views/dwe_peak.lef"
report = "build/signoff/dwe_peak/report.json"
gds = "build/flow/dwe_peak/results/asap7/dwe_peak/base/6_final.gds"
lib = { slow = "build/flow/views/dwe_peak_slow.lib", typical = "build/flow/views/dwe_peak_typical.lib", fast = "build/flow/views/dwe_peak_fast.lib" }

# Supplies come in over bumps on a 50 um pitch, VDD and VSS alternating in a
# checkerboard, each with a 16 um pad. Each bump feeds the M9 straps of its
# rail under its pad, at three points along each strap.
[power]
sources.VDD = [
  ["M9", 28.36, 12.296], ["M9", 28.36, 18.296], ["M9", 28.36, 24.296], ["M9", 125.56, 12.296],
  ["M9", 125.56, 18.296], ["M9", 125.56, 24.296], ["M9", 222.76, 12.296], ["M9", 222.76, 18.296],
  ["M9", 222.76, 24.296], ["M9", 233.56, 12.296], ["M9", 233.56, 18.296], ["M9", 233.56, 24.296],
  ["M9", 330.76, 12.296], ["M9", 330.76, 18.296], ["M9", 330.76, 24.296], ["M9", 71.56, 62.296],
  ["M9", 71.56, 68.296], ["M9", 71.56, 74.296], ["M9", 82.36, 62.296], ["M9", 82.36, 68.296],
  ["M9", 82.36, 74.296], ["M9", 179.56, 62.296], ["M9", 179.56, 68.296], ["M9", 179.56, 74.296],
  ["M9", 276.76, 62.296], ["M9", 276.76, 68.296], ["M9", 276.76, 74.296], ["M9", 28.36, 112.296],
  ["M9", 28.36, 118.296], ["M9", 28.36, 124.296], ["M9", 125.56, 112.296], ["M9", 125.56, 118.296],
  ["M9", 125.56, 124.296], ["M9", 222.76, 112.296], ["M9", 222.76, 118.296], ["M9", 222.76, 124.296],
  ["M9", 233.56, 112.296], ["M9", 233.56, 118.296], ["M9", 233.56, 124.296], ["M9", 330.76, 112.296],
  ["M9", 330.76, 118.296], ["M9", 330.76, 124.296], ["M9", 71.56, 162.296], ["M9", 71.56, 168.296],
  ["M9", 71.56, 174.296], ["M9", 82.36, 162.296], ["M9", 82.36, 168.296], ["M9", 82.36, 174.296],
  ["M9", 179.56, 162.296], ["M9", 179.56, 168.296], ["M9", 179.56, 174.296], ["M9", 276.76, 162.296],
  ["M9", 276.76, 168.296], ["M9", 276.76, 174.296], ["M9", 28.36, 212.296], ["M9", 28.36, 218.296],
  ["M9", 28.36, 224.296], ["M9", 125.56, 212.296], ["M9", 125.56, 218.296], ["M9", 125.56, 224.296],
  ["M9", 222.76, 212.296], ["M9", 222.76, 218.296], ["M9", 222.76, 224.296], ["M9", 233.56, 212.296],
  ["M9", 233.56, 218.296], ["M9", 233.56, 224.296], ["M9", 330.76, 212.296], ["M9", 330.76, 218.296],
  ["M9", 330.76, 224.296],
]
sources.VSS = [
  ["M9", 79.76, 12.296], ["M9", 79.76, 18.296], ["M9", 79.76, 24.296], ["M9", 176.96, 12.296],
  ["M9", 176.96, 18.296], ["M9", 176.96, 24.296], ["M9", 274.16, 12.296], ["M9", 274.16, 18.296],
  ["M9", 274.16, 24.296], ["M9", 284.96, 12.296], ["M9", 284.96, 18.296], ["M9", 284.96, 24.296],
  ["M9", 25.76, 62.296], ["M9", 25.76, 68.296], ["M9", 25.76, 74.296], ["M9", 122.96, 62.296],
  ["M9", 122.96, 68.296], ["M9", 122.96, 74.296], ["M9", 133.76, 62.296], ["M9", 133.76, 68.296],
  ["M9", 133.76, 74.296], ["M9", 230.96, 62.296], ["M9", 230.96, 68.296], ["M9", 230.96, 74.296],
  ["M9", 328.16, 62.296], ["M9", 328.16, 68.296], ["M9", 328.16, 74.296], ["M9", 79.76, 112.296],
  ["M9", 79.76, 118.296], ["M9", 79.76, 124.296], ["M9", 176.96, 112.296], ["M9", 176.96, 118.296],
  ["M9", 176.96, 124.296], ["M9", 274.16, 112.296], ["M9", 274.16, 118.296], ["M9", 274.16, 124.296],
  ["M9", 284.96, 112.296], ["M9", 284.96, 118.296], ["M9", 284.96, 124.296], ["M9", 25.76, 162.296],
  ["M9", 25.76, 168.296], ["M9", 25.76, 174.296], ["M9", 122.96, 162.296], ["M9", 122.96, 168.296],
  ["M9", 122.96, 174.296], ["M9", 133.76, 162.296], ["M9", 133.76, 168.296], ["M9", 133.76, 174.296],
  ["M9", 230.96, 162.296], ["M9", 230.96, 168.296], ["M9", 230.96, 174.296], ["M9", 328.16, 162.296],
  ["M9", 328.16, 168.296], ["M9", 328.16, 174.296], ["M9", 79.76, 212.296], ["M9", 79.76, 218.296],
  ["M9", 79.76, 224.296], ["M9", 176.96, 212.296], ["M9", 176.96, 218.296], ["M9", 176.96, 224.296],
  ["M9", 274.16, 212.296], ["M9", 274.16, 218.296], ["M9", 274.16, 224.296], ["M9", 284.96, 212.296],
  ["M9", 284.96, 218.296], ["M9", 284.96, 224.296],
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
