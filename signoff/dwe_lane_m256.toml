include = "signoff/dwe_lane_m256.limits.toml"
design = "designs/dwe_lane_m256.json"

# The derivative M256's lane: revision B's lane with its two record banks on
# one 256x256 macro each (eco/m256), built at 1.0 GHz in build/gm256 from
# the derivative's sources (make m256-src). The netlist is the layout's own
# copy of the derivative's synthesis, from which it was placed.
[files]
synth = "build/gm256/flow/dwe_lane/results/asap7/dwe_lane/base/1_2_yosys.v"
def = "build/gm256/flow/dwe_lane/results/asap7/dwe_lane/base/6_final.def"
gds = "build/gm256/flow/dwe_lane/results/asap7/dwe_lane/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dwe_lane.sdc"]
vars = { DWE_GRADE = "m256" }

[[mode]]
name = "shift"
sdc = ["constraints/dwe_lane.sdc"]
vars = { DWE_GRADE = "m256" }

[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.sv"]

# Used by the rest of the design in the bench
[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

# Used by the rest of the design in the bench
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# The derivative's partition budgets (doc/budgets.rst)
[[timing.port]]
name = "clk"
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "cell_*"
input_ns = [0.0, 0.53]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.53]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "res_*"
output_ns = [0.0, 0.60]
load_ff = 10.0

[[timing.port]]
name = "scan_*"
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10.0

# Hand-off views of the derivative's routed lane, committed for its top and
# for the receiving team (doc/handoff.rst)
[[rebuilt]]
committed = "handoff/dwe_lane_m256.lef"
built = "build/gm256/handoff/views/dwe_lane_m256.lef"

[[rebuilt]]
committed = "handoff/dwe_lane_m256_*.lib"
built = "build/gm256/handoff/views/dwe_lane_m256_*.lib"

[[rebuilt]]
committed = "handoff/dwe_lane_m256.*.sdc"
built = "build/gm256/handoff/views/dwe_lane_m256.*.sdc"
