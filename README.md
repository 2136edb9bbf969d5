# Kuchipudi-AZI

Kuchipudi-AZI is the multichannel azimuth interpolator of an HRWS SAR onboard
processor, on IHP SG13G2 at 155 MHz. It resamples four azimuth channels of a
corner-turned line onto a uniform output grid: every output is the sum of
eight taps, two PRIs from each channel, times real weights that a
least-squares solve against a windowed-sinc kernel gives for each output
position. The block has one top level (`azi_top`) and four copies of one
hardened partition (`azi_part`, instances `u_part0` to `u_part3`), with 25
SRAMs. Lines arrive on a 256-bit AXI4-Stream at 125 MHz with the
configuration in-band, and results leave on a 128-bit AXI4-Stream, four
range bins a beat.

![routed top level](runs/azi_top_routed.png)

The routed top level of release 1.5 (run 66 of the runs table): the
partition column on the west, the top's logic in the strip on the east, the
weight table's four SRAM pairs on the east side and the kernel table at the
south end.

## Status

Release 1.5 (`doc/release.rst`) mends two faults of the ingest router's
error flags (a `CLEAR` could clear the flag of a malformed packet that
followed it, and an ingest reset that cut a read could raise it), and its
flow times, repairs and gates the scan shift mode as well as the functional
one at both levels, with Liberty views of the shift mode in the hand-off.
Function, clocks, pins, floorplan, limits and throughput are release 1.4's.

Release 1.5 is signed off. `make signoff` on a clean checkout of commit
ed42f01 with an empty build folder (run 66 of `runs/README.rst`, record
`runs/2026-12-24-release-1.5.rst`) built both levels and gave SIGNOFF PASS
for `azi_part` (29 checks; 36.52 mW against its 36.87 mW goal, setup
0.290 ns, hold 0.063 ns) and for `azi_top` (31 checks; setup 0.126 ns and
hold 0.028 ns over both modes and corners, 214.58 mW against the
233.89 mW goal, a static drop of 0.082%, DRC and LVS clean), and every
project step of `make signoff` passed on the same layout: flat timing with
sign-off's extraction (core_clk skew 0.449 ns), RC correlation, stage
margins, broadcast stages, scan shift, the four-state run, the floorplan
checks and their faults, the abstract's antenna values and equivalence.
`signoff run --release` then passed at both levels on the same build (30
and 32 checks, excerpts `runs/release-azi_part.txt` and
`runs/release-azi_top.txt`), as did `make model-accuracy` with sign-off's
extraction and `make handoff`.

The flat skew and top correlation misses of the first sign-off (run 64,
commit ad52ced) are closed; the release note says what mended them.

Sign-off's top run times the partitions by their functional Liberty views
in both modes, since it takes one view of a block for each corner, so the
paths into the partitions' scan inputs are timed at the top by the flow's
shift scenes, which read the partitions' shift views, and by `make
flat-timing`, which reads their netlists (integration notes, section
Scan).

Release 1.5 builds from commit ed42f01 or any later commit of this branch
that leaves the flow, RTL and constraints as they are; each rerun rebuilds
the same layout (run 66's DEFs equal those of CI's clean clone byte for
byte). Release 1.4 builds from commit fe245e8, release 1.3 from commit
409199b, releases 1.1 and 1.2 together from commit 2d1c281, and release
1.0 from commit eb309e0.

Open, each a row of `signoff/pending` under a key of the project's own,
with its figure:

* The top's placement and global-route stages lose more than their margins
  near them (0.160 and 0.503 ns against 0 and 0.25 ns in run 66), on the
  solver's pivot and lanes; no endpoint escapes.
* The flat core_clk skew (0.449 ns in run 66) is within its 0.7 ns limit but
  above the plan's aim of 0.3 ns.
* The top's timing views keep no bound on the reset inputs, and are
  optimistic there (3.5 ns at `core_rst_n`, slow corner, `make
  model-accuracy` on run 66's layout; 3.3 ns in the shift views); the
  integration notes tell the chip to bound them.
* One mutant of the partition's draw survives, the lost reset of
  `u_fetch.first_word_q`. `make mutant-proof` proves it equal to the RTL
  at the partition's ports under the interface's rules, with every
  partition clock gate's enable tied open. The top catches 30 of 30. The
  line-bank probe that catches more partition mutants runs only in the
  extra bench, which a release does not count, because the design check
  refuses its bind in the counted bench.

## Targets and results

Figures marked run 66 come from release 1.5's layout (commit ed42f01,
`make signoff`, see Status); the others are release 1.4's, run 55 (commit
fe245e8), and were not measured again on release 1.5's layout. Timing is
at the slow corner (1.08 V, 125 C) with 5% derates and the setup
uncertainty, and hold at the fast corner, worst over both modes.

| Target | Required | Measured | Source |
|---|---|---|---|
| Setup slack, partition | 0 or more | 0.290 ns (run 66) | sign-off, extracted |
| Hold slack, partition | 0 or more | 0.063 ns (run 66) | sign-off, extracted |
| Setup slack, top | 0 or more | 0.126 ns (run 66) | sign-off, extracted, partition by its timing view |
| Hold slack, top | 0 or more | 0.028 ns (run 66) | sign-off, extracted |
| Setup and hold, flat | 0 or more | 0.125 ns, 0.028 ns (run 66) | `make flat-timing`, sign-off extraction |
| Clock insertion delay | at most 5.1 ns | 3.944 ns (run 66) | `make flat-timing` |
| Clock skew | within 0.7 ns | 0.449 ns (run 66; 0.767 in run 64, 0.574 in run 55) | `make flat-timing` |
| Static IR drop | 1.5% a level | 0.129% partition, 0.082% top (run 66) | sign-off |
| Die area | at most 6,476,463 um2 (release 1.4) | 2901.4 x 2231.9 um, 6,475,635 um2, 1.30:1 (6,817,330 in release 1.3) | sign-off goal, floorplan check |
| Outline | 1.3:1, at most 7 mm2 | as above | sign-off goal |
| Power, partition | at most 36.87 mW (release 1.3) | 36.52 mW (run 66; 35.85 in release 1.4, 40.97 in release 1.1) | sign-off, workload run, typical corner |
| Power, top | at most 233.89 mW (release 1.3) | 214.58 mW (run 66; 211.99 in release 1.4) | sign-off, workload run, partitions at their own figure |
| Weight table fill | at most 32,768 core cycles | 27,438 | bench, workload run |
| Compute cycles against the spacing rule | ratio at most 1.0 | 2,865 / 2,865 = 1.0 | bench, workload run |
| Partition throughput | as release 1.1 | 2,922 cycles for 2,000 results | partition bench, workload run |
| Solver interval and fill | at most 56 cycles a set, 200 cycles fill | 53.31, 196 | solver unit bench, commit fe245e8 |
| Weight broadcast | 5 cycles, equal for the four partitions | 5, 5, 5, 5 | `make broadcast-stages` |
| Partition utilization | 62% | 63.3% at placement (spare cells counted), 72.9% routed (run 66) | floorplan check |
| Channels between partitions | at most 60 um | 40.66 um | floorplan check |
| Scan chains | at most 1000 flops | 190 (partition), 907 (top) (run 66) | floorplan check, routed |
| Spare groups | a group near every logic cell | 15 and 138, every logic cell within 135 and 167 um (run 66) | floorplan check, routed |
| Partition size | 26,000 instances estimated | 13,450 cells at MAC_COLUMNS = 8 (13,143 buffers and ties aside) | sign-off |
| Top size | 60,000 planned; sign-off allows 90,000 | 78,956 synthesized (74,424 buffers and ties aside); routed cells 1,908,306 um2, 70.3% of the free area (run 66) | sign-off, floorplan check |
| Mutants | 26 of 30, 14 of 20 control | 29 of 30, 20 of 20 (partition; 28 and 18 at the release bars); 30 of 30, 20 of 20 (top) (run 66) | sign-off |
| Coverage | 90% lines and branches | 100% (partition), 98.1% lines, 94.6% branches (top) (run 66) | sign-off |
| RC correlation | mean delay within 5%, WNS within 0.2 ns | 0.86%, -0.036 ns (partition); 0.51%, 0.011 ns (top) (run 66) | `make correlation` |
| Stage margins | no endpoint passes a stage's margin and fails sign-off | none at either level (run 66) | `make stage-margins` |

## Using the repository

The test command is `make ci` (`.ci/run` calls it). It runs the sign-off
command's lock, design, bench, coverage and mutant checks at both levels,
the flow at full size through detailed routing, the ECO stage and GDS at
both levels, the early sign-off checks on each placed DEF, sign-off's layout
and constraint checks on the routed partition, the floorplan check on the
placed and the routed levels with its fault step, the flow's slack gate on
the finished top in both modes with its fault step, the check of the
partition abstract's antenna values, equivalence of the routed netlists,
the scan shift and four-state runs of the routed netlists and the
broadcast-stage count. CI took 1,500 s (25 minutes) on a clean clone of
commit ed42f01 on this machine while the sign-off of run 66 ran beside it,
against the requirements' aim of 30 minutes.

The sign-off of the block is `make signoff`, outside CI: it rebuilds both
levels, runs `signoff run` on the partition and then on the top (365 and
3,050 s in run 55, most of the top's in the kit's extra DRC rules), and
then `make flat-timing` with sign-off's extraction, `correlation`,
`stage-margins`, `broadcast-stages`, `scan-sim`, `xprop-sim`, the floorplan
checks and their faults, `check-antenna-lef` and `equiv`. Each step writes
one line in `build/signoff/summary.txt`; the whole run took 67 minutes in
run 55. In run 66 the flow took 814 s, the partition's sign-off 728 s and
the top's 5,990 s (5,856 s of it in DRC, beside a CI run), and the
project's steps after them about 7 minutes. At commit 2d1c281 it also built and signed off release 1.2's ECO,
and took 3 h 49 min in run 42 on a slower machine.
`SIGNOFF_RECORD=1` writes the figures to `runs/signoff.csv` and
`SIGNOFF_RELEASE=1` judges the release bars.
`make handoff` writes the hand-off views of both levels into
`build/handoff/`, with Liberty views of the functional and the shift mode,
`make model-accuracy` compares the timing views of both modes with the
netlists, `make mutant-proof` proves the surviving mutants and every
partition clock gate's enable tied open equal at the partition's ports, and
`make power-breakdown` gives sign-off's power by group and unit at both
levels, with the partition's bank-write phase and compute span apart, and
`make area-breakdown` the die by region and the cell area of both levels
by class, unit and storage group. Single steps are `make kit`, `synth-part`, `place-part`,
`cts-part`, `route-part`, `eco-part`, `gds-part`, `views-part`, the same for
the top, `flat-timing`, `check-floorplan`, `check-routed`,
`check-antenna-lef`, `picture`, `picture-routed`, `early`, `function`,
`cell-tables` and `pin-table`. `tb/run.sh` builds the testbench and runs all
or some of its runs. Build output goes to `build/`.

Each release builds from its own commit with `make flow`, or `make signoff`
to sign it off again: release 1.0 from commit eb309e0, releases 1.1 and
1.2 together from commit 2d1c281, release 1.3 from commit 409199b,
release 1.4 from commit fe245e8, and release 1.5 from commit ed42f01 or any
later commit of this branch that leaves the flow, RTL and constraints as
they are. At commit 2d1c281 `make
eco` first builds release 1.1 and then applies the patches in `eco/` to a
copy of the RTL, synthesizes it and connects the changed cone from spare
cells in a copy of release 1.1's routed top, in `build/release-1.2/`, and
`make signoff` builds and signs off both releases. On this branch `make
eco` is the stage for the next metal-only change (flow reference, section
Functional ECO).

The project needs the IHP SG13G2 kit under `$PDK_ROOT`, the sign-off command
`signoff`, OpenROAD (pictures and the floorplan check), Verilator, Yosys
with ABC (the mutant proof and the ECO's SAT proofs), KLayout, Python 3, patch and GNU make. The synthesis, layout, simulation and
equivalence tools, their versions and the steps each one runs are listed in
`tools/README.rst`.

## Contents

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, weight solver arithmetic, timing constraints, verification, design review, integration notes, flow reference, cell lists, pin table, release note |
| `rtl/` | SystemVerilog, one module per file, package `azi_pkg` |
| `tb/`, `tests/` | top-level and partition testbenches, cases written by the model, unit benches |
| `model/` | bit-exact reference model and case generators |
| `constraints/` | SDC by level and mode |
| `flow/`, `scripts/`, `tools/` | kit set-up, floorplans, power grids, scan, placement, clock trees, routing, GDS, views, checks |
| `signoff/`, `designs/` | sign-off configuration, locked limits, open items |
| `runs/` | run table, run records, sign-off excerpts and layout pictures |
