include = "signoff/dwe_lane_wide.limits.toml"
design = "designs/dwe_lane_wide.json"

# The wide derivative's lane: revision B's lane at 1.0 GHz (make eco-src),
# hardened again for the 2:1 die in build/gwide. The netlist is the layout's
# own copy of its synthesis, from which it was placed.
[files]
synth = "build/gwide/flow/dwe_lane/results/asap7/dwe_lane/base/1_2_yosys.v"
def = "build/gwide/flow/dwe_lane/results/asap7/dwe_lane/base/6_final.def"
gds = "build/gwide/flow/dwe_lane/results/asap7/dwe_lane/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dwe_lane.sdc"]
vars = { DWE_GRADE = "wide" }

[[mode]]
name = "shift"
sdc = ["constraints/dwe_lane.sdc"]
vars = { DWE_GRADE = "wide" }

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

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

# The derivative's first budgets, release 1.3's set ("Partition budgets")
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
# for the receiving team ("Hand-off and integration notes")
[[rebuilt]]
committed = "handoff/dwe_lane_wide.lef"
built = "build/gwide/handoff/views/dwe_lane_wide.lef"

[[rebuilt]]
committed = "handoff/dwe_lane_wide_*.lib"
built = "build/gwide/handoff/views/dwe_lane_wide_*.lib"

[[rebuilt]]
committed = "handoff/dwe_lane_wide.*.sdc"
built = "build/gwide/handoff/views/dwe_lane_wide.*.sdc"
