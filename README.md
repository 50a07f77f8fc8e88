# Namangan-DWE

Namangan-DWE is the assisted data-wipeoff snapshot combiner of a phone location chip. It
combines stored per-symbol correlograms of a tile of 1,024 code-Doppler cells coherently over
up to 256 navigation symbols. It wipes off the network-aided data bits, searches the unknown
ones (eight bit hypotheses per cell) and hands the metric map, a sorted top-32 candidate list
and a noise-floor estimate to the location hub. It is built in ASAP7 at 1.0 GHz in two
levels: the top `dwe_top`, four instances of the hardened lane `dwe_lane` and the hardened
peak partition `dwe_peak`, with 21 SRAM macros. Revision B, the production revision, is a
metal-only change of revision A's routed top with the top's spare cells. It reads `ID` as
0x44574532, adds `ERRORS.wrapped`, and ends the output rule's hold at the edge that takes the
pending summary at the east port.

<img src="doc/images/dwe_top_revb_route.png" width="480" alt="routed top of revision B">

*Routed top of revision B (`make image-route-revb`), drawn from release 1.8's DEF: four lanes
around the bus spine, the peak east, the aiding table west.*

## Revision B against its targets

The figures come from the release 1.8 build, a fresh clone of commit `1b92044` signed off
with `make signoff SIGNOFF_FLAGS=--record` (revision B's run at `4320598`, which differs in
`signoff/pending` alone). A make target in the Run column ran in that build on the same layouts.

| Target | Required | Measured | Run | Status |
|---|---|---|---|---|
| Sign-off, lane | SIGNOFF PASS | PASS | `signoff-89` | met |
| Sign-off, peak | SIGNOFF PASS | PASS | `signoff-90` | met |
| Sign-off, top | SIGNOFF PASS | OPEN on `ir` alone | `signoff-92` | open |
| Setup at SS, lane | at least 0 ps at 1.0 GHz | +52.8 ps | `signoff-89` | met |
| Setup at SS, peak | at least 0 ps at 1.0 GHz | +77.6 ps | `signoff-90` | met |
| Setup at SS, top | at least +30 ps at 1.0 GHz | +32.8 ps (`eg_ready` into the peak) | `signoff-92` | met |
| Hold at FF, lane | at least 0 ps | +6.3 ps | `signoff-89` | met |
| Hold at FF, peak | at least 0 ps | +6.0 ps | `signoff-90` | met |
| Hold at FF, top | at least 0 ps | +5.4 ps | `signoff-92` | met |
| Throughput | 4 updates a cycle | 4.000 | `signoff-92` | met |
| Latency, west to east port | at most 17 cycles | 15 | `signoff-92` | met |
| Latency, first beat taken at or after the previous summary's take | at most 17 cycles | 15; 17 at the start of a one-symbol tile queued while no tile ran | `revb` in `signoff-92`; [probe](runs/idle_start_probe.rst) | met |
| Latency, one-symbol tile queued while no tile ran: beat taken at the first edge with `ig_ready` high, behind a beat held while none ran | at most 17 cycles | 18 | [probe](runs/idle_start_probe.rst) | open, listed miss |
| Latency, first beat taken before the previous summary's take | at most 17 cycles | 17 two edges before, 18 three before | `revb`, `make eco-outputheld` | open, listed miss |
| Power at TT, workload | below release 1.1's 156.51 mW | 150.28 mW | `signoff-92` | met |
| Top IR drop, as sign-off reads it | at most 2% | 4.80% VDD, 6.84% VSS | `signoff-92` | open, `tool:` rows |
| Top IR drop, spread over the pins | at most 2%, 3% with a partition's own | 1.64%, 1.54% with its own | `make checks-revb` | met, stands in |
| Outline | about 1.5 : 1, at most 85,000 um2 | 356.4 x 236.6 um, 84,321 um2 | `signoff-92` | met |
| Partition start utilization | 52% | lane 51.9%, peak 51.7% | `make check-dwe_lane`, `-peak` | met |
| Plain top channels | at most 12 um | 11.95 um, rev. A layout | `make checks` | met |
| SLVT share | at most 28% of cells | 7.4%, rev. A layout | `make checks` | met |
| Routing layers | partitions M1 to M5, top M1 to M7, power M8 and M9 | as required | `make checks-revb` | met |
| Scan | 4 chains a partition, 25 at the top | every chain shifts | `make checks-revb` | met |
| Hold buffers | at most 9,000 | 3,351, rev. A layout | `make hold-classes` | met |
| Flat timing, setup at SS | pass, at most one rebudget | +22.4 ps (`eg_*` ports) | `make checks-revb` | met |
| Flat timing, hold at FF | pass, at most one rebudget | +5.4 ps | `make checks-revb` | met |
| Clock pins at SS | within 30 ps of 185 ps and 225 ps | lanes 186.5 to 195.4 ps, peak 235.6 ps | `make checks-revb` | met |
| Clock pins at FF | within 30 ps of 185 ps and 225 ps | lanes 105.7 to 111.9 ps, peak 139.3 ps | `make checks-revb` | open |
| Hand-off constraints | written form within 3 ps | 0.000 ps | `make handoff` | met |
| Size | about 116,000 placed cells | 76,031, rev. A layout | `make cell-breakdown` | estimate not reached |

## Configurations

| Configuration | Sign-off | `--release` | Setup SS | Hold FF | Power TT | Die area | Runs |
|---|---|---|---|---|---|---|---|
| `dwe_lane` | PASS | PASS | +52.8 ps | +6.3 ps | 31.14 mW | 14,943 um2 | `signoff-89`, `release-54` |
| `dwe_peak` | PASS | PASS | +77.6 ps | +6.0 ps | 18.81 mW | 7,824 um2 | `signoff-90`, `release-55` |
| `dwe_top` | OPEN (`ir`) | FAIL (`ir`) | +72.3 ps | +5.2 ps | 150.28 mW | 84,321 um2 | `signoff-91`, `release-56` |
| `dwe_top_revb` | OPEN (`ir`) | FAIL (`ir`) | +32.8 ps | +5.4 ps | 150.28 mW | 84,321 um2 | `signoff-92`, `release-57` |
| `dwe_lane_1100` | PASS | PASS | +68.2 ps | +6.0 ps | 33.37 mW | 14,991 um2 | `signoff-93`, `release-58` |
| `dwe_peak_1100` | PASS | PASS | +42.1 ps | +4.5 ps | 20.04 mW | 7,824 um2 | `signoff-94`, `release-59` |
| `dwe_top_1100` | OPEN (`ir`) | FAIL (`ir`) | +90.1 ps | +4.5 ps | 161.12 mW | 84,526 um2 | `signoff-95`, `release-60` |
| `dwe_lane_m256` | PASS | PASS | +45.0 ps | +7.1 ps | 24.73 mW | 14,895 um2 | `signoff-96`, `release-61` |
| `dwe_top_m256` | OPEN (`ir`) | FAIL (`ir`) | +66.0 ps | +4.3 ps | 124.95 mW | 84,117 um2 | `signoff-97`, `release-62` |
| `dwe_lane_wide` | PASS | PASS | +27.9 ps | +7.1 ps | 30.28 mW | 15,032 um2 | `signoff-98`, `release-63` |
| `dwe_peak_wide` | PASS | PASS | +43.0 ps | +5.6 ps | 18.74 mW | 7,789 um2 | `signoff-99`, `release-64` |
| `dwe_top_wide` | OPEN (`ir`) | FAIL (`ir`) | +33.0 ps | +5.5 ps | 147.13 mW | 84,258 um2 | `signoff-100`, `release-65` |

A top's power is the chip's. `_1100` is the 1.1 GHz grade, `_m256` a derivative with one 256x256 macro a record bank, `_wide` a derivative twice as wide as tall ([variants](doc/variants.rst)).

## What is signed off

Only SIGNOFF PASS counts as signed off (release 1.8, commit `a113e84`). Every lane and peak
passes. Every top is OPEN on its two `tool:` IR rows, so no top and no chip is signed off,
and every top's `--release` run fails on the same rows. These stay open:

- Tops' `tool:` IR rows: sign-off draws a partition's whole current at one place of its pins.
  Tried again after the release on a rebuild of its layouts, with the same figures
  (`signoff-101` to `-112`, [runs/ir_retry_1.8.rst](runs/ir_retry_1.8.rst)).
- `check-clocks:FF`: one assumed pin latency holds at one corner only, as buffer delays scale.
- Output rule: a first final-pass beat that the ingress takes three or more edges before the
  previous summary's take is held and reaches the east port 18 or more cycles later.
- Revision B's setup: the summary-take tap on the `eg_ready` port leaves +32.8 ps against its
  +30 ps, and flat timing reads that port group at +22.4 ps.
- Size: 72,000 to 76,000 placed cells against about 116,000, with the lane at `STATES` = 8.
- Long revision B run: it passed on revision B's netlists, but was not run on the derivatives.
- Wide lane: +27.9 ps of setup against release 1.3's +52.8 ps, its read nets 48 um apart.
- Derivative M256: sign-off counts its 256x256 macros with a 256x128's energy, so power reads low.
- Mutant survivors: they stay listed with their arguments in the testbench notes.
- SRAM timing: typical-only views derated by 10%, so every slack through them is an estimate.
- Start of a one-symbol tile queued while no tile ran: behind a beat held while no tile ran,
  the beat taken at the first edge with `ig_ready` high reaches the east port 18 cycles later.
  A probe bench outside the repository found it ([runs/idle_start_probe.rst](runs/idle_start_probe.rst));
  no project test places such a tile.

Revision A keeps release 1.2's output rule, whose hold ends three edges after the summary's
take. Their figures, and every known weakness of releases 1.3 to 1.8 with its run, are in
the [release notes](doc/release.rst) and `signoff/pending`.

## Using the repository

| Command | What it does |
|---|---|
| `make test` | the checks that CI runs (`.ci/steps`), side by side, 5 to 8 minutes |
| `make signoff SIGNOFF_FLAGS=--record` | all twelve configurations from a clean checkout to GDS, their sign-off and the project's checks |
| `make handoff` | after `make signoff` and `make handoff-record-runs`: views, written constraints and manifest |
| `make GRADE=NAME TARGET` | any flow or check target of a variant (`1100`, `m256` or `wide`), in `build/gNAME` |
| `make checks`, `make checks-revb` | the project's checks on the signed-off tops, `GRADE=NAME` for a variant |

Other targets are described with their steps, and `build/` may be a link to a cache folder.
The project needs OpenROAD's flow scripts (`$FLOW_HOME`), Verilator, KLayout, Python 3 with pytest
and the `signoff` command, which is its sign-off. [tools/](tools/README.rst) names the synthesis,
layout, simulation and equivalence tools.

## Documents

[Plan](doc/plan.rst), [interface](doc/interface.rst), [floorplan](doc/floorplan.rst),
[budgets](doc/budgets.rst), [variants](doc/variants.rst), [release](doc/release.rst),
[hand-off](doc/handoff.rst), [checks](doc/checks.rst), [review](doc/design_review.rst),
[testbenches](tb/README.rst), `eco/revb/`, `eco/m256/` and the run records in `runs/`.
