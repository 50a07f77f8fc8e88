# Namangan-DWE

Namangan-DWE is the assisted data-wipeoff snapshot combiner of a phone
location chip. It takes stored per-symbol correlograms of a tile of 1,024
code-Doppler cells, combines them coherently over up to 256 navigation
symbols while it wipes off the network-aided data bits and searches the
unknown ones (eight bit hypotheses per cell), and hands the metric map, a
sorted top-32 candidate list and a noise-floor estimate to the location hub.
It is built in ASAP7 at 1.0 GHz, in a speed grade at 1.1 GHz, in a
derivative with other record memories and in a derivative for a die twice
as wide as tall, as a two-level hierarchy: the top `dwe_top`, four
instances of the hardened lane `dwe_lane` and the hardened peak partition
`dwe_peak`, with 21 SRAM macros (13 in the derivative M256).

**Release 1.6** is built from commit `1269904` (`doc/release.rst`). It holds
release 1.5 as it was, rebuilt byte for byte: release 1.3's two revisions of
the top, the 1.1 GHz grade of revision B and the derivative M256. Revision A
is the release 1.2 layout. Revision B is a metal-only change of it, made
with the top's spare cells, that reads `ID` as 0x44574532 and adds
`ERRORS.wrapped` (`doc/interface.rst`, "Revisions"; `runs/eco_revb.rst`).
The grade is a full-mask build of every level from revision B's sources at
909 ps (`runs/grade_1100_closure.rst`). The derivative M256 puts each lane's
two record banks on one 256x256 macro each and reuses release 1.3's peak
(`runs/m256_closure.rst`). New in release 1.6 is the **wide derivative**, a
full-mask build of revision B's function at 1.0 GHz with release 1.3's 21
macros for a chip slot about twice as wide as tall: 411.7 x 204.7 um, with
the four lanes in one row under a bus strip and every level hardened again
(`doc/plan.rst`, "Wide derivative"; `runs/wide_closure.rst`). Sign-off,
from a fresh clone with `make signoff`:

| Configuration | Sign-off (`signoff-65` to `-76`) | `--release` (`release-30` to `-41`) |
|---|---|---|
| `dwe_lane` | SIGNOFF PASS | SIGNOFF PASS |
| `dwe_peak` | SIGNOFF PASS | SIGNOFF PASS |
| `dwe_top` (revision A) | SIGNOFF OPEN on `ir` alone (two `tool:` rows) | SIGNOFF FAIL on `ir` alone, since a release allows no open item |
| `dwe_top_revb` (revision B) | SIGNOFF OPEN on `ir` alone (two `tool:` rows) | SIGNOFF FAIL on `ir` alone |
| `dwe_lane_1100` (grade) | SIGNOFF PASS | SIGNOFF PASS |
| `dwe_peak_1100` (grade) | SIGNOFF PASS | SIGNOFF PASS |
| `dwe_top_1100` (grade) | SIGNOFF OPEN on `ir` alone (two `tool:` rows) | SIGNOFF FAIL on `ir` alone |
| `dwe_lane_m256` (derivative) | SIGNOFF PASS | SIGNOFF PASS |
| `dwe_top_m256` (derivative) | SIGNOFF OPEN on `ir` alone (two `tool:` rows) | SIGNOFF FAIL on `ir` alone |
| `dwe_lane_wide` (wide derivative) | SIGNOFF PASS | SIGNOFF PASS |
| `dwe_peak_wide` (wide derivative) | SIGNOFF PASS | SIGNOFF PASS |
| `dwe_top_wide` (wide derivative) | SIGNOFF OPEN on `ir` alone (two `tool:` rows) | SIGNOFF FAIL on `ir` alone |

**No top is signed off, in either revision, in the grade or in either
derivative, and so the chip is not signed off.** Only SIGNOFF PASS counts,
and every top's sign-off ends OPEN: the IR-drop check reads 4.80% (VDD) and
6.84% (VSS) at `u_peak` on revisions A and B, 5.12% and 7.24% on the grade,
4.78% and 6.76% on the derivative M256 and 5.59% and 6.39% on the wide
derivative, against the 2% limit. The check
draws each partition's whole current at one place of that partition's
supply pins. The project's own check, which spreads the same current over
all of the pins, reads at most 1.77% on every top, but it only stands in:
the rows stay open in `signoff/pending` with a `tool:` reason until
sign-off itself passes them. Every lane and peak is signed off.

![routed top](doc/images/dwe_top_route.png)

## Targets and results

The figures come from the release 1.6 build: a fresh clone of `1269904`,
built and signed off with `make signoff SIGNOFF_FLAGS=--record` as runs
`signoff-65` to `signoff-76`, with the project's checks on the same layouts
(`make checks`, `make checks-revb` and `make checks GRADE=1100`, `GRADE=m256`
and `GRADE=wide`; `runs/release_1.6.rst`, excerpts in `runs/excerpts`).
Revisions A and B, the grade and the derivative M256 are release 1.5's
layouts byte for byte, and sign off with release 1.5's figures. The wide
derivative's layouts are those of the working build
(`runs/wide_closure.rst`), byte for byte. Later commits add run records,
documents and the hand-off manifest, none of which `make signoff` reads or
runs.
Timing through the SRAMs rests on their typical-only views, derated by 10%,
so every slack is an estimate.

| Target | Required | Revision A (and partitions) | Revision B | 1.1 GHz grade | Derivative M256 | Wide derivative | Status |
|---|---|---|---|---|---|---|---|
| Sign-off, lane | SIGNOFF PASS | PASS | same partitions | PASS | PASS (`dwe_lane_m256`) | PASS (`dwe_lane_wide`) | closed |
| Sign-off, peak | SIGNOFF PASS | PASS | same partitions | PASS | release 1.3's peak, reused as signed off | PASS (`dwe_peak_wide`) | closed |
| Sign-off, top | SIGNOFF PASS | OPEN on `ir` alone; `levels` passes | OPEN on `ir` alone; `levels` passes | OPEN on `ir` alone; `levels` passes | OPEN on `ir` alone; `levels` passes | OPEN on `ir` alone; `levels` passes | open, `tool:` rows |
| Metal-only change (revision B) | no cell added, removed, moved or resized; M8 and M9 unchanged; ports, pins and outline kept | | `frozen` passes all 11 items: 0 cells added, removed, resized or moved, 37 nets rerouted on M1 to M7, the clock tree's one new sink allowed | a full-mask build, not a change of revision B's layout | a full-mask build of revision B's function | a full-mask build of revision B's function | met |
| Function | `equiv` with the level's synthesis, `rtl` with its RTL, the bench | pass | `equiv` and `rtl` pass; sign-off's bench passes with the short `revb` run, and `make eco-wrap-test` counts both fields through their wrap (`eco/revb/tests.rst`) | revision B's RTL and bench: `equiv`, `rtl`, bench, coverage and mutants pass at every level | revision B's RTL with the record-bank patch: `equiv`, `rtl`, both benches, coverage and mutants pass; the lane elaborates only at 8 states (`make m256-states`) | revision B's RTL and benches, no unit changed: `equiv`, `rtl`, bench, coverage and mutants pass at every level | met |
| Core clock at SS, func, setup | 30 ps uncertainty, 5% OCV; 1.0 GHz (revision B at least +30 ps), the grade 1.1 GHz | lane +52.8 ps, peak +77.6 ps, top +72.3 ps | top +72.2 ps | at 909 ps: lane +68.2 ps, peak +42.1 ps, top +73.5 ps | lane +45.0 ps, top +64.6 ps (the peak as release 1.3) | lane +27.9 ps, peak +43.0 ps, top +20.0 ps | met |
| Hold, worst corner (FF) | 8 ps uncertainty | lane +6.3 ps, peak +6.0 ps, top +5.2 ps | top +5.4 ps | lane +6.0 ps, peak +4.5 ps, top +6.0 ps | lane +7.1 ps, top +4.1 ps | lane +7.1 ps, peak +5.6 ps, top +4.3 ps | met |
| Register clock and scan shift | 100 MHz | shift setup at least +287 ps at every level | as revision A | shift setup at least +282 ps at every level | shift setup at least +294.8 ps at every level | shift setup at least +378.2 ps at every level | met |
| Throughput | 4 updates per cycle | 4.000 (`FIGURE update_rate`, workload) | 4.000 | 4.000 | 4.000 | 4.000 | met |
| Latency, west port to east port | at most 17 cycles | 15 (`FIGURE latency_cycles`) | 15 | 15 | 15 | 15 | met |
| Hold buffers | at most 9,000 over the chip | 3,351: lane 525, peak 332, top 919 (`make hold-classes`) | no cell added | 2,789: lane 464, peak 275, top 658 (`make hold-classes GRADE=1100`) | 1,217: lane 63, peak 332, top 633 | 1,338: lane 77, peak 301, top 729 (`make hold-classes GRADE=wide`) | met |
| Power at TT, workload activity | release 1.3: lower than release 1.1 (156.51 mW); the grade: energy a cycle at most 5% above release 1.3's 150.28 pJ | chip 150.28 mW, lane 31.14 mW, peak 18.81 mW | chip 150.28 mW | chip 161.0 mW at 1.1 GHz, 146.4 pJ a cycle (2.6% below); lane 33.37 mW, peak 20.05 mW | chip 124.81 mW as sign-off counts it, 146.9 mW with the replaced macros' Liberty share added back (release 1.3: 150.28 mW); lane 24.73 mW | chip 147.11 mW, 2.1% below release 1.3 (at most 154.8 mW); lane 30.28 mW, peak 18.74 mW | met |
| Static IR drop | 3% per rail: 1% per partition, 2% top | lane 0.38%, peak 0.37%; top 4.80% VDD and 6.84% VSS as sign-off reads it (1.6d); 1.64% with each partition's current spread over its pins, 1.54% with a partition's own drop added (`make check-partition-ir`) | 4.80% and 6.84% as sign-off reads it; 1.64% and 1.54% by `make checks-revb`, as revision A | top 5.12% VDD and 7.24% VSS as sign-off reads it; 1.64% spread over the pins, 1.63% with a partition's own drop added | lane 0.28%; top 4.78% VDD and 6.76% VSS as sign-off reads it; 1.51% spread over the pins, 1.46% with a partition's own drop added | lane 0.32%, peak 0.31%; top 5.59% VDD and 6.39% VSS as sign-off reads it; 1.61% spread over the pins, 1.77% with a partition's own drop added | open, `tool:` rows |
| Outline | about 1.5 : 1, at most 85,000 um2 | 356.4 x 236.6 um, 1.51, 84,321 um2 | unchanged | 357.3 x 236.6 um, 1.51, 84,526 um2 | 355.5 x 236.6 um, 1.50, 84,117 um2 | 1.9 to 2.1 : 1, at most 85,000 um2: 411.7 x 204.7 um, 2.01, 84,258 um2 | met |
| Partition start utilization | 52% | lane 51.9%, peak 51.7% | unchanged | lane 51.9%, peak 51.8% | lane 51.8% (the peak as release 1.3) | lane 51.9%, peak 51.4% | met |
| Plain top channels | at most 12 um | widest 11.95 um (spine) | unchanged | widest 11.95 um (spine) | widest 11.95 um (spine) | widest 8.1 um (bus strip) | met |
| SLVT share | at most 28% of cells | 7.4% over the chip (lane 10.3%, peak 0.3%, top 2.1%) | unchanged | 8.4% over the chip (lane 10.1%, peak 4.9%, top 3.5%) | 8.8% over the chip (lane 12.4%, peak 0.3%, top 3.4%) | 7.6% over the chip (lane 10.5%, peak 0.2%, top 2.3%) | met |
| Routing layers | partitions M1-M5, top M1-M7, power M8-M9 | as required, no router violation, DRC and LVS clean | as required; DRC and LVS clean | as required, DRC and LVS clean | as required, no router violation at any macro edge, DRC and LVS clean | as required, no router violation, DRC and LVS clean | met |
| Peak routing margin | no global-route overflow at 8 threads and one other count | none at 8 and 4 threads (`runs/release_1.2.rst`) | partitions unchanged | none at 8 threads (release) and 4 (the working build, the same DEF) | lane: no global-route overflow at 8 and 4 threads, the same routed database (`runs/m256_closure.rst`) | lane and peak: no global-route overflow at 8 and 4 threads, the same routed databases (`runs/wide_closure.rst`) | met |
| Scan | full scan, 4 chains per partition, 25 at the top | every chain shifts (`make check-scan`) | every chain shifts; chain 21 has 288 flops with the new one (`make checks-revb`) | every chain shifts (`make checks GRADE=1100`) | every chain shifts (`make checks GRADE=m256`) | every chain shifts; the top's scan ports on the north edge (`make checks GRADE=wide`) | met |
| Flat timing across the hierarchy | pass at every lane instance with one constraint set, rebudgeted at most once | passes in both modes at SS and FF: lane groups at least +352.5 ps setup and +18.3 ps hold, peak groups +52.8 and +13.0 ps, whole design +52.8 and +5.2 ps (`doc/budgets.rst`) | passes in both modes at SS and FF: lane groups at least +352.5 ps setup and +18.3 ps hold, peak groups +55.1 and +13.0 ps, whole design +52.8 and +5.4 ps (`make checks-revb`) | passes in both modes at SS and FF with the grade's first sets, not rebudgeted: lane groups at least +259.6 ps setup and +18.9 ps hold, peak groups +68.5 and +19.2 ps, whole design +43.9 and +6.0 ps | passes in both modes at SS and FF with release 1.3's lane set, not rebudgeted: lane ports at least +357.1 ps setup and +18.8 ps hold, whole design +45.0 and +4.1 ps | passes in both modes at SS and FF with release 1.3's lane and peak sets, not rebudgeted: lane ports at least +309.4 ps setup and +9.3 ps hold, peak groups +45.6 and +18.0 ps, whole design +27.9 and +4.3 ps | met |
| Partition clock pins | the assumed 185 ps (lanes) and 225 ps (peak) within 30 ps | SS: lanes 186.5 to 195.4 ps, peak 235.6 ps; FF: 105.7 to 111.9 ps and 139.3 ps (`make check-clocks`) | the same | SS: lanes 179.6 to 189.3 ps, peak 229.5 ps; FF: 101.6 to 109.9 ps and 134.7 ps | lanes assume 240 ps for their shorter tree; SS: lanes 239.8 to 244.6 ps, peak 226.9 ps; FF: 136.6 to 141.2 ps and 131.9 ps | SS: lanes 186.2 to 193.1 ps, peak 229.7 ps; FF: 109.2 to 116.3 ps and 142.3 ps | met at SS, open at FF |
| Hand-off constraints | written form times as the source form | equal to 0.000 ps (3 ps allowed) at every level, mode and corner (`make handoff`) | the same, with its own written files | equal to 0.000 ps at every level, mode and corner; 114 files in the manifest with release 1.3's | the derivative's lane and top added (32 files, 146 in the manifest), written form equal to the source form to 0.000 ps at every level, mode and corner | the derivative's lane, peak and top added (50 files, 196 in the manifest), written form equal to the source form to 0.000 ps at every level, mode and corner | met |
| Spare cells | about 1% of each level | lane 147, peak 161, top 98 cells | top: 15 used, 69 left unused (`runs/spares.rst`) | lane 147, peak 161, top 98 cells, the top's in groups for a later metal change | lane 147, top 98 cells (the peak as release 1.3) | lane 147, peak 161, top 98 cells | met |
| Size | about 116,000 placed cells, 21 SRAMs | 76,031 placed cells (4 x 13,232 + 15,457 + 7,646), 847 of them spares, 21 SRAMs | unchanged | 75,431 placed cells (4 x 13,159 + 15,221 + 7,574), 21 SRAMs | 72,084 placed cells (4 x 12,244 + 15,457 + 7,651), 13 SRAMs | 73,009 placed cells (4 x 12,701 + 15,122 + 7,083), 21 SRAMs | estimate not reached |

The lane is built with `STATES` = 8, the largest legal value, and still
synthesizes to 11,568 cells (11,681 at 909 ps, 11,524 in the derivative)
against a planned 21,000, so the chip is smaller than the plan's estimate (`doc/plan.rst`, "Sizing";
`runs/release_1.2.rst` splits every level's cells by origin). The design is
neither padded nor cut to reach a size.

Every open item stands in `signoff/pending` with its figure. The tops' IR
drop is listed with a `tool:` reason, as above, for each revision, the grade
and both derivatives. The partition clock pins meet the assumed latency at SS; at FF
the same tree is 75 to 90 ps faster, which one latency figure can't follow.
The grade's lane keeps the SLVT cells of its adder cone through the repair
after the tree, since that repair may only size cells up there
(`runs/grade_1100_closure.rst`); release 1.3's lane stays as built, where the
same cone lost them (`runs/lane_setup_trace.rst`). The RTL was frozen at
commit `d030192` and changed twice since, at `61e5b98` and `d626507`
(`doc/plan.rst`, "RTL freeze"). Revision A's RTL and testbench are
unchanged; revision B's, and with them the grade's, are theirs with the
patches of `eco/revb` applied, and the derivative's are revision B's with the
patch of `eco/m256` applied to the lane's record banks.

The derivative's lane is smaller than release 1.3's: 135.2 x 110.2 um
(14,895 um2 against 14,943 um2), 12,244 placed cells against 13,232, and
1,929 um2 of cells against 2,007 um2, with two macros of 33.25 x 84 um in
place of four of 16.72 x 84 um. Its sign-off power counts each macro as the
specification's estimate plus its Liberty power, and the 256x256's Liberty
carries the energy of one 256x128, so the derivative reads 25 mW below
release 1.3 for that reason alone; with that share added back it still
comes in under release 1.3 (`runs/release_1.5.rst`).

![routed top of the 1.1 GHz grade](doc/images/dwe_top_1100_route.png)

![routed top of the derivative M256](doc/images/dwe_top_m256_route.png)

The wide derivative stands its four lanes in one row: at 2 : 1, release
1.3's two rows of two gave lanes 95 um tall, whose 84 um macros left too
little room for the wires between the record halves (3,399 tracks of
global-route overflow at placement). Each lane of the row is 78.2 x
192.2 um with its record halves one above the other, and the buses run in
an 8.1 um strip along the lanes' north edges (`doc/plan.rst`, "Wide
derivative"). Its top's clock has repeaters on its long branches and aims
the top's registers at the partitions' latest clock tree paths, two
settings of the variant alone (`runs/wide_closure.rst`).

![routed top of the wide derivative](doc/images/dwe_top_wide_route.png)

## Using the repository

| Command | What it does |
|---|---|
| `make test` | the checks that CI runs (`.ci/steps`); the last line counts them |
| `make synth-LEVEL` | synthesis of `dwe_lane`, `dwe_peak` or `dwe_top` into `build/synth` |
| `make place-LEVEL` | floorplan and placement into `build/flow` |
| `make equiv-LEVEL` | equivalence of the synthesized netlist with the RTL |
| `make sim-verilator`, `make sim-fourstate` | the top-level testbench in two simulators |
| `make model-test` | unit tests of the reference model |
| `make signoff` | every level from a clean checkout to GDS, revision B's top, the 1.1 GHz grade and both derivatives, then the full sign-off of all twelve configurations and the project's checks on each top (`SIGNOFF_FLAGS=--record` renews the recorded figures); release 1.3 runs beside the grade and then the derivative M256, and beside the wide derivative |
| `make GRADE=1100 TARGET` | any flow or check target for the 1.1 GHz grade, in `build/g1100` (`doc/plan.rst`, "1.1 GHz grade") |
| `make GRADE=m256 TARGET` | any flow or check target for the derivative M256, in `build/gm256`, after release 1.3's build (`doc/plan.rst`, "Derivative M256") |
| `make GRADE=wide TARGET` | any flow or check target for the wide derivative, in `build/gwide` (`doc/plan.rst`, "Wide derivative") |
| `make bumps-check` | every top's supply bump list against `flow/bumps.py` and its floorplan |
| `make m256-src`, `make m256-states` | the derivative's sources, and the check that its lane elaborates at 8 states only |
| `make record-paths`, `make GRADE=m256 settings-diff` | the lane's record paths at both corners; the variant's flow settings against release 1.3's |
| `make cone-vt` | SLVT cells of the lane's adder cone at each saved stage |
| `make checks`, `make cell-breakdown` | the project's own checks on the signed-off layouts (`doc/checks.rst`) |
| `make hold-classes` | every level's hold buffers by the path each repairs, on the routed databases (`runs/hold_recovery.rst`) |
| `make proofs`, `make lane-diff` | the proofs and the differential run behind the mutant survivors (`tb/README.rst`) |
| `make eco-dwe_top` | revision B: the patched sources, their synthesis, and the metal-only change of the routed revision A top (`eco/revb/plan.rst`) |
| `make eco-wrap-test` | the long revision B run on its RTL, both `COUNT` fields through their wrap |
| `make checks-revb` | the project's checks on revision B's layout |
| `make handoff` | after `make signoff` and `make handoff-record-runs`: the hand-off views of both revisions, the grade and the derivative, written constraints and manifest (`doc/handoff.rst`) |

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
| `doc/release.rst` | release 1.6: what is closed and what is open |
| `doc/design_review.rst` | review findings and the tests that cover them |
| `eco/revb/` | revision B: patches, plan of the metal-only change, its tests |
| `eco/m256/` | the derivative M256's patch of the lane's record banks |
| `tb/README.rst` | testbench runs and the data generator |
| `runs/` | run table (`runs.csv`) and run records |
