include = "signoff/dwe_lane.limits.toml"
design = "designs/dwe_lane.json"

# The layout's own copy of the netlist, from which it was placed
[files]
synth = "build/flow/dwe_lane/results/asap7/dwe_lane/base/1_2_yosys.v"
def = "build/flow/dwe_lane/results/asap7/dwe_lane/base/6_final.def"
gds = "build/flow/dwe_lane/results/asap7/dwe_lane/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dwe_lane.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dwe_lane.sdc"]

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

# Partition budgets (doc/budgets.rst)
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

# Hand-off views of the routed lane, committed for the top and for the
# receiving team (doc/handoff.rst)
[[rebuilt]]
committed = "handoff/dwe_lane.lef"
built = "build/handoff/views/dwe_lane.lef"

[[rebuilt]]
committed = "handoff/dwe_lane_[fst][aly]*.lib"
built = "build/handoff/views/dwe_lane_[fst][aly]*.lib"

[[rebuilt]]
committed = "handoff/dwe_lane.*.sdc"
built = "build/handoff/views/dwe_lane.*.sdc"
