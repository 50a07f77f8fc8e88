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

**Release 1.1** is built from commit `9427057` (`doc/release.rst`). Its
sign-off, from a fresh clone with `make signoff` on the flow's 8 threads:

| Level | Sign-off (`signoff-39` to `-41`) | `--release` (`release-04` to `-06`) |
|---|---|---|
| `dwe_lane` | SIGNOFF PASS | SIGNOFF PASS |
| `dwe_peak` | SIGNOFF PASS | SIGNOFF PASS |
| `dwe_top` | SIGNOFF OPEN on `ir` alone (two `tool:` rows) | SIGNOFF FAIL on `ir` alone, since a release allows no open item |

![routed top](doc/images/dwe_top_route.png)

## Targets and results

The figures come from the release 1.1 build: a fresh clone of `9427057`,
built and signed off with `make signoff SIGNOFF_FLAGS=--record` as runs
`signoff-39` (lane), `signoff-40` (peak) and `signoff-41` (top), with the
project's checks on the same layouts (`runs/release_1.1.rst`, excerpts in
`runs/excerpts`). Later commits change only documents, run records, the
pending list and two project checks: the cell count's naming rule (`make
cell-breakdown`, which `make signoff` does not run) and the top's own port
groups in `make flat-timing`, which was run again on the same layouts and
repeated every earlier figure. Timing through the SRAMs rests on their
typical-only views, derated by 10%, so every slack is an estimate.

| Target | Required | Measured | Status |
|---|---|---|---|
| Sign-off, `dwe_lane` | SIGNOFF PASS | PASS | closed |
| Sign-off, `dwe_peak` | SIGNOFF PASS | PASS | closed |
| Sign-off, `dwe_top` | SIGNOFF PASS | OPEN on `ir` alone; `levels` passes | open, `tool:` rows |
| Core clock at SS, func, setup | 1.0 GHz, 30 ps uncertainty, 5% OCV | lane +82.5 ps, peak +52.7 ps, top +73.7 ps | met |
| Hold, worst corner (FF) | 8 ps uncertainty | lane +6.9 ps, peak +11.3 ps, top +5.6 ps | met |
| Register clock and scan shift | 100 MHz | shift setup at least +224 ps at every level | met |
| Throughput | 4 updates per cycle | 4.000 (`FIGURE update_rate`, workload) | met |
| Latency, west port to east port | at most 17 cycles | 15 (`FIGURE latency_cycles`) | met |
| Static IR drop | 3% per rail: 1% per partition, 2% top | lane 0.36%, peak 0.37%; top 4.82% VDD and 6.87% VSS as sign-off reads it (1.6d, unchanged when run again); 1.53% with each partition's current spread over its pins, 1.55% with a partition's own drop added (`make check-partition-ir`) | open, `tool:` rows |
| Outline | about 1.5 : 1, at most 85,000 um2 | 356.4 x 236.6 um, 1.51, 84,321 um2 | met |
| Partition start utilization | 52% | lane 51.9%, peak 51.7% | met |
| Plain top channels | at most 12 um | widest 11.95 um (spine) | met |
| SLVT share | at most 28% of cells | 9.4% over the chip (lane 13.0%, peak 0.3%, top 1.8%) | met |
| Routing layers | partitions M1-M5, top M1-M7, power M8-M9 | as required, no router violation, DRC and LVS clean | met |
| Peak routing margin | no global-route overflow at 8 threads and one other count | none at 8 and 4 threads (`peakfp2-07`, `-08`, and both release builds) | met |
| Scan | full scan, 4 chains per partition, 25 at the top | every chain shifts (`make check-scan`) | met |
| Flat timing across the hierarchy | pass at every lane instance with one constraint set, rebudgeted once | passes in both modes at SS and FF: lane groups at least +372.2 ps setup and +36.1 ps hold, peak groups +96.9 and +9.5 ps, whole design +72.9 and +5.6 ps (`doc/budgets.rst`) | met |
| Partition clock pins | the assumed 185 ps (lanes) and 225 ps (peak) within 30 ps | SS: lanes 186.6 to 191.4 ps (4.8 ps apart), peak 230.4 ps; FF: 104.3 to 109.2 ps and 135.5 ps (`make check-clocks`) | met at SS, open at FF |
| Hand-off constraints | written form times as the source form | equal to 0.000 ps (3 ps allowed) at every level, mode and corner (`make handoff`) | met |
| Spare cells | about 1% of each level | lane 147, peak 161, top 98 cells | met |
| Size | about 116,000 placed cells, 21 SRAMs | 90,910 placed cells (4 x 16,094 + 16,277 + 10,257), 847 of them spares, 21 SRAMs | estimate not reached |

The lane is built with `STATES` = 8, the largest legal value, and still
synthesizes to 11,568 cells against a planned 21,000, so the chip is
smaller than the plan's estimate (`doc/plan.rst`, "Sizing";
`runs/release_1.1.rst` splits every level's cells by origin). The design is
neither padded nor cut to reach a size.

Every open item stands in `signoff/pending` with its figure. The top's IR
drop is listed with a `tool:` reason: sign-off draws each partition's whole
current from one row of its M5 supply pins, and the project's own check,
which spreads the same current over the partition's pins, stays within 2%.
The partition clock pins meet the assumed latency at SS; at FF the same
tree is 82 to 95 ps faster, which one latency figure can't follow. Release
1.0 (`ab1293d`, `runs/release_1.0.rst`) failed flat hold at three top input
ports and the top's written constraints; release 1.1 closes both
(`doc/design_review.rst`, G1 and G2). The RTL was frozen at commit
`d030192` and changed twice since, at `61e5b98` and `d626507`
(`doc/plan.rst`, "RTL freeze").

## Using the repository

| Command | What it does |
|---|---|
| `make test` | the checks that CI runs (`.ci/steps`); the last line counts them |
| `make synth-LEVEL` | synthesis of `dwe_lane`, `dwe_peak` or `dwe_top` into `build/synth` |
| `make place-LEVEL` | floorplan and placement into `build/flow` |
| `make equiv-LEVEL` | equivalence of the synthesized netlist with the RTL |
| `make sim-verilator`, `make sim-fourstate` | the top-level testbench in two simulators |
| `make model-test` | unit tests of the reference model |
| `make signoff` | every level from a clean checkout to GDS, then the full sign-off and the project's checks (`SIGNOFF_FLAGS=--record` renews the recorded figures) |
| `make checks`, `make cell-breakdown` | the project's own checks on the signed-off layouts (`doc/checks.rst`) |
| `make proofs`, `make lane-diff` | the proofs and the differential run behind the mutant survivors (`tb/README.rst`) |
| `make handoff` | after `make signoff`: the hand-off views, written constraints and manifest (`doc/handoff.rst`) |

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
| `doc/handoff.rst` | hand-off contents and integration notes |
| `doc/release.rst` | release 1.1: what is closed and what is open |
| `doc/design_review.rst` | review findings and the tests that cover them |
| `tb/README.rst` | testbench runs and the data generator |
| `runs/` | run table (`runs.csv`) and run records |
