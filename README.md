# Namangan-DWE

Namangan-DWE is the assisted data-wipeoff snapshot combiner of a phone
location chip. It takes stored per-symbol correlograms of a tile of 1,024
code-Doppler cells, combines them coherently over up to 256 navigation
symbols while it wipes off the network-aided data bits and searches the
unknown ones (eight bit hypotheses per cell), and hands the metric map, a
sorted top-32 candidate list and a noise-floor estimate to the location hub.
It is built in ASAP7 at 1.0 GHz as a two-level hierarchy: the top
`dwe_top`, four instances of the hardened lane `dwe_lane` and the hardened
peak partition `dwe_peak`, with 21 SRAM macros.

![placed top](doc/images/dwe_top_place.png)

## Targets and results

STATUS_TABLE

## Using the repository

| Command | What it does |
|---|---|
| `make test` | the checks that CI runs (`.ci/steps`); the last line counts them |
| `make synth-LEVEL` | synthesis of `dwe_lane`, `dwe_peak` or `dwe_top` into `build/synth` |
| `make place-LEVEL` | floorplan and placement into `build/flow` |
| `make equiv-LEVEL` | equivalence of the synthesized netlist with the RTL |
| `make sim-verilator`, `make sim-fourstate` | the top-level testbench in two simulators |
| `make model-test` | unit tests of the reference model |
| `make signoff` | every level from a clean checkout to GDS, then the full sign-off |

`build/` may be a link to a cache folder. The project needs the machine's
OpenROAD flow scripts (`$FLOW_HOME`), Verilator, KLayout, Python 3 with
pytest, and the `signoff` command, which is the project's sign-off: only
its SIGNOFF PASS counts as signed off. The synthesis, layout, simulation and
equivalence tools are named only in `tools/` (see `tools/README.rst`).

## Documents

| Document | Contents |
|---|---|
| `doc/plan.rst` | specification: formats, pipeline, memories, clocks, resets, modes |
| `doc/interface.rst` | ports, registers and what is seen at them |
| `doc/floorplan.rst` | floorplan derived from the netlists |
| `doc/budgets.rst` | partition port budgets and the rebudget record |
| `doc/design_review.rst` | review findings and the tests that cover them |
| `tb/README.rst` | testbench runs and the data generator |
| `runs/` | run table (`runs.csv`) and run records |
