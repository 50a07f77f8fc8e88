include = "signoff/dwe_peak.limits.toml"
design = "designs/dwe_peak.json"

# The layout's own copy of the netlist, from which it was placed
[files]
synth = "build/flow/dwe_peak/results/asap7/dwe_peak/base/1_2_yosys.v"
def = "build/flow/dwe_peak/results/asap7/dwe_peak/base/6_final.def"
gds = "build/flow/dwe_peak/results/asap7/dwe_peak/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dwe_peak.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dwe_peak.sdc"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

# Used by the rest of the design in the bench
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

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
name = "res_*"
input_ns = [0.0, 0.57]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "ctl_*"
input_ns = [0.0, 0.60]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.60]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "sts_*"
output_ns = [0.0, 0.58]
load_ff = 10.0

[[timing.port]]
name = "eg_*"
input_ns = [0.0, 0.57]
output_ns = [0.0, 0.57]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "scan_*"
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10.0

# Hand-off views of the routed peak, committed for the top and for the
# receiving team (doc/handoff.rst)
[[rebuilt]]
committed = "handoff/dwe_peak.lef"
built = "build/handoff/views/dwe_peak.lef"

[[rebuilt]]
committed = "handoff/dwe_peak_[fst][aly]*.lib"
built = "build/handoff/views/dwe_peak_[fst][aly]*.lib"

[[rebuilt]]
committed = "handoff/dwe_peak.*.sdc"
built = "build/handoff/views/dwe_peak.*.sdc"
