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

![routed top](doc/images/dwe_top_route.png)

## Targets and results

The figures below come from a clean rebuild: `make signoff` in a fresh clone
at commit `935aad8`, signed off as runs `signoff-30` (lane), `signoff-31`
(peak) and `signoff-32` (top) at commit `1e034c5`, which has the same flow
files (`runs/runs.csv`, `runs/peak_clean_rebuild.rst`, excerpts in
`runs/excerpts`). The project's own checks (`make checks`) ran on the same layouts. Timing through the SRAMs rests
on their typical-only views, derated by 10%, so every slack is an estimate.

| Target | Required | Measured | Status |
|---|---|---|---|
| Sign-off, `dwe_lane` | SIGNOFF PASS | PASS | closed |
| Sign-off, `dwe_peak` | SIGNOFF PASS | OPEN: `slack`, below | open |
| Sign-off, `dwe_top` | SIGNOFF PASS | OPEN: `ir`, and `levels` while the peak is open | open |
| Core clock at SS, func, setup | 1.0 GHz, 30 ps uncertainty, 5% OCV | lane +81.5 ps, top +43.3 ps, peak -26.4 ps on 2 of 6,247 endpoints (`eg_ready` to the egress port clock gate) | open at the peak |
| Hold, worst corner (FF) | 8 ps uncertainty | lane +9.4 ps, peak +5.9 ps, top +4.8 ps | met |
| Register clock and scan shift | 100 MHz | shift setup at least +446 ps at every level | met |
| Throughput | 4 updates per cycle | 4.000 (`FIGURE update_rate`, workload) | met |
| Latency, west port to east port | at most 17 cycles | 15 (`FIGURE latency_cycles`) | met |
| Static IR drop | 3% per rail: 1% per partition, 2% top | lane 0.31%, peak 0.38%; top 4.92% VDD and 7.01% VSS as sign-off reads it, 1.56% at worst with each partition's current spread over its pins (`make check-partition-ir`) | open, `tool:` rows |
| Outline | about 1.5 : 1 | 356.4 x 236.6 um, 1.51 | met |
| Partition start utilization | 52% | lane 51.9%, peak 51.5% | met |
| Plain top channels | at most 12 um | widest 11.95 um (spine) | met |
| SLVT share | at most 28% of cells | 12.2% over the chip (lane 12.3%, peak 16.5%, top 2.6%) | met |
| Routing layers | partitions M1-M5, top M1-M7, power M8-M9 | as required | met |
| Scan | full scan, 4 chains per partition, 25 at the top | every chain shifts (`make check-scan-LEVEL`) | met |
| Flat timing across the hierarchy | pass at every lane instance with one constraint set, rebudgeted once | clean rebuild: +35.9 ps setup at SS and +4.4 ps hold at FF over the chip; after the rebudget on signoff-27 to 29 every lane port group had at least +412 ps setup and +45 ps hold (`doc/budgets.rst`) | met |
| Partition clock pins | one latency for the four lanes, as their constraints assume (185 ps) | lanes 144.2 to 170.5 ps, peak 206.0 ps against 225 ps (`make check-clocks`) | open |
| Size | about 116,000 placed cells, 21 SRAMs | 90,300 placed cells (4 x 15,252 + 19,864 + 9,424), 21 SRAMs | estimate not reached |

The lane is built with `STATES` = 8, the largest legal value, and still comes
to 11,564 cells at synthesis against a planned 21,000, so the chip is smaller
than the plan's estimate (`doc/plan.rst`, "Sizing"). The design is neither
padded nor cut to reach a size.

Every open item stands in `signoff/pending` with its figure. The top's IR
drop is listed with a `tool:` reason: sign-off draws each partition's whole
current from one row of its M5 supply pins, and the project's own check,
which spreads the same current over the partition's pins, stays within 2%.
The peak needed its map pairs moved 20 um in from the core's ends and a
placement density of 0.55 before a clean build would finish global routing,
and on that layout its `eg_ready` path misses by 26 ps; both point to a new
peak floorplan. The top's clock tree pads the partition pins on placement
estimates and misses the latency that the partition constraints assume.
The RTL was frozen at commit `d030192` and changed once since, at `61e5b98` (`doc/plan.rst`, "RTL freeze").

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
