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

The routed top level (run 33 of the runs table): the partition column on the
west, the top's logic in the strip on the east, the weight table's four SRAM
pairs on the east side and the kernel table at the south end.

## Status

Figures are from commit 68a6283 (run 33 of `runs/README.rst`), the layout
that `make flow` builds. Later commits change documents, recorded figures
and the top's sign-off time-out (patience), and move the ECO and finish
stages' extraction into one procedure, with byte-identical DEF, SPEF and GDS
at both levels.

Closed: both levels sign off. `signoff run` gives SIGNOFF PASS for
`azi_part` and for `azi_top`, each in both modes (func, shift) at the slow,
typical and fast corners (`runs/signoff-azi_part.txt`,
`runs/signoff-azi_top.txt`); the top's rtl check proves all but 431 of
55,951 compare points, which rest on its random runs, and the equivalence
run in CI proves the routed netlists of both levels equal to the RTL. The
layout is at the outline derived at RTL
freeze, 2977 x 2290 um = 6,817,330 um2 (specification, Derived outline).
Flat timing across the hierarchy meets setup and hold in both modes and
corners, the insertion delay (4.25 ns against 5.1 ns) and the skew
(0.42 ns against 0.7 ns). RC correlation and the stage-margin script pass at
both levels. Scan shift through all 52 chains, the four-state run,
equivalence of the routed netlists, the broadcast-stage count (5 for all
four partitions) and the routed floorplan check run in CI. RTL is frozen at
commit 0a5e573.

Open: `signoff/pending` is empty. Weaknesses that stay listed: the top's
route-stage margin (0.10 ns) is below the worst loss that the stage-margin
script finds between that stage and sign-off (0.409 ns at one solver
register), because the flow does not apply the slow corner's wire scaling
(`runs/2026-12-22-correlation.rst`); one mutant of each level's draw
survives with a reason in the verification plan (Mutants that no run
reaches); the flat skew (0.42 ns) is within its limit but above the plan's
aim of 0.3 ns; the planned early SRAM clock is not built, since the read
paths meet setup without it.

## Targets and results

Figures come from run 33 (commit 68a6283). Timing is at the slow corner
(1.08 V, 125 C) with 5% derates and the setup uncertainty, and hold at the
fast corner, worst over both modes.

| Target | Required | Measured | Source |
|---|---|---|---|
| Setup slack, partition | 0 or more | 0.110 ns | sign-off, extracted |
| Hold slack, partition | 0 or more | 0.058 ns | sign-off, extracted |
| Setup slack, top | 0 or more | 0.093 ns | sign-off, extracted, partition by its timing view |
| Hold slack, top | 0 or more | 0.086 ns | sign-off, extracted |
| Setup and hold, flat | 0 or more | 0.092 ns, 0.073 ns | `make flat-timing`, sign-off extraction |
| Clock insertion delay | at most 5.1 ns | 4.25 ns | `make flat-timing` |
| Clock skew | within 0.7 ns | 0.42 ns | `make flat-timing` |
| Static IR drop | 1.5% a level | 0.047% partition, 0.060% top | sign-off |
| Weight table fill | at most 32,768 core cycles | 27,438 | bench, workload run |
| Compute cycles against the spacing rule | ratio at most 1.0 | 2,865 / 2,865 = 1.0 | bench, workload run |
| Solver interval and fill | at most 56 cycles a set, 200 cycles fill | 53.3, 196 | solver unit bench |
| Weight broadcast | 5 cycles, equal for the four partitions | 5, 5, 5, 5 (384 of 384 MAC input registers) | `make broadcast-stages` |
| Partition utilization | 62% | 62.1% at placement, 65.6% routed | floorplan check |
| Outline | 1.3:1, at most 7 mm2 | 2977 x 2290 um, 6,817,330 um2, 1.30:1 | derived at RTL freeze, built |
| Channels between partitions | at most 60 um | 59.56 um | floorplan check |
| Scan chains | at most 1000 flops | 187 (partition), 954 (top) | floorplan check, routed |
| Partition size | 26,000 instances estimated | 13,105 cells at MAC_COLUMNS = 8 | sign-off |
| Top size | 60,000 planned; sign-off allows 90,000 | 70,092 cells (buffers and ties aside); 74,774 synthesized | sign-off |
| Mutants | 26 of 30, 14 of 20 control | 27 of 30, 18 of 20 (partition); 29 of 30, 20 of 20 (top) | sign-off |
| Coverage | 90% lines and branches | 100% (partition), 98.1% lines, 96.8% branches (top) | sign-off |
| Power | | 16.4 mW partition, 154.1 mW top | sign-off, workload run |
| RC correlation | mean delay within 5%, WNS within 0.2 ns | -0.83%, 0.136 ns (partition); -0.12%, -0.113 ns (top) | `make correlation` |
| Stage margins | no endpoint passes a stage's margin and fails sign-off | none at either level | `make stage-margins` |

## Using the repository

The test command is `make ci` (`.ci/run` calls it). It runs the sign-off
command's lock, design, bench, coverage and mutant checks at both levels,
the flow at full size through detailed routing, the ECO stage and GDS at
both levels, the early sign-off checks on each placed DEF, sign-off's layout
and constraint checks on the routed partition, the floorplan check on the
placed and the routed levels, equivalence of the routed netlists, the scan
shift and four-state runs of the routed netlists and the broadcast-stage
count. Whole sign-off runs (`signoff run signoff/azi_part.toml`, then
`signoff/azi_top.toml`, about 25 and 45 minutes) are not part of CI; nor are
`make flat-timing`, `correlation` and `stage-margins`, which read their
output. Single steps are `make kit`, `synth-part`, `place-part`, `cts-part`,
`route-part`, `eco-part`, `gds-part`, `views-part`, the same for the top,
`flat-timing`, `check-floorplan`, `check-routed`, `picture`,
`picture-routed`, `early` and `function`. `tb/run.sh` builds the
testbench and runs all or some of its runs. Build output goes to `build/`.

The project needs the IHP SG13G2 kit under `$PDK_ROOT`, the sign-off command
`signoff`, OpenROAD (pictures and the floorplan check), Verilator, Yosys,
KLayout, Python 3 and GNU make. The synthesis, layout, simulation and
equivalence tools, their versions and the steps each one runs are listed in
`tools/README.rst`.

## Contents

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, weight solver arithmetic, timing constraints, verification, design review, integration notes |
| `rtl/` | SystemVerilog, one module per file, package `azi_pkg` |
| `tb/`, `tests/` | top-level and partition testbenches, cases written by the model, unit benches |
| `model/` | bit-exact reference model and case generators |
| `constraints/` | SDC by level and mode |
| `flow/`, `scripts/`, `tools/` | kit set-up, floorplans, power grids, scan, placement, clock trees, routing, GDS, views, checks |
| `signoff/`, `designs/` | sign-off configuration, locked limits, open items |
| `runs/` | run table, run records, sign-off excerpts and layout pictures |
