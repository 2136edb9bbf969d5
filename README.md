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

The routed top level (run 36 of the runs table, whose final DEF run 37
rebuilt byte for byte): the partition column on the west, the top's logic in
the strip on the east, the weight table's four SRAM pairs on the east side
and the kernel table at the south end.

## Status

This is release 1.0 (`doc/release.rst`). Figures are from `make signoff` on
a clean checkout of commit 278468a with an empty build folder (run 37 of
`runs/README.rst`, record `runs/2026-12-22-make-signoff.rst`), and `signoff
run --release` at both levels on that build. Later commits change documents
and records, the cell-table generator, the equivalence run's reference
reading and the split of the flow's settings into files of their own, whose
rebuild gave byte-identical DEF, SPEF, netlists and views at both levels;
the sign-off configurations (but for one comment), RTL and constraints are
unchanged.

Closed: the block is signed off. `make signoff` passed in 64 minutes:
`signoff run` gives SIGNOFF PASS for `azi_part` and for `azi_top`, in both
modes (func, shift) at the slow, typical and fast corners, with no sign-off
row in `signoff/pending` and no retimed register, and every project check
passes on the same layout (flat timing with sign-off's extraction, RC
correlation, stage margins, broadcast stages, scan shift through all 52
chains, the four-state run and the routed floorplan check). Each corner is
timed in the flow with sign-off's wire capacitance (1.12, 1.00 and 0.88
times the extraction). `signoff run --release` gives SIGNOFF PASS at both
levels on the same build (347 s and 2,814 s). `make handoff` writes the
hand-off views of both levels. RTL is frozen at commit 0a5e573.

Open, each a row of `signoff/pending` under a key of the project's own,
with its figure (the rows were written after the release run, which found
the file empty):

* The top's placement, clock-tree and global-route stages lose more than
  their margins near them (0.150, 0.428 and 0.297 ns against 0, 0.25 and
  0.25 ns in run 36), on single long solver nets; no endpoint escapes, and
  the route margin covers its loss (0.009 ns against 0.10 ns)
  (`runs/2026-12-22-corner-rc.rst`).
* The top's ECO stage ended at 0.081 ns in the flow's extraction in run 36,
  short of its 0.10 ns route margin (sign-off 0.130 ns in run 37, on the
  same layout).
* The flat core_clk skew (0.571 ns in run 37) is within its 0.7 ns limit but
  above the plan's aim of 0.3 ns.
* The top's timing views keep no bound on the reset inputs, and are
  optimistic there (3.0 ns at `core_rst_n`, slow corner, run 37); the
  integration notes tell the chip to bound them.
* One mutant of each level's draw survives (lost reset of `u_mac.weight_q`
  in the partition, of `u_fetch.word_q` at the top), listed in the
  verification plan with a side-by-side simulation that showed no
  difference at the specified ports; that simulation's script is not in the
  repository, so its figures cannot be rebuilt from it. The
  line-bank probe that catches three more runs only in the partition's
  extra bench, which a release does not count.
* The kit's extra DRC rules are not run at the top (integration notes).

## Targets and results

Figures come from run 37 (commit 278468a). Timing is at the slow corner
(1.08 V, 125 C) with 5% derates and the setup uncertainty, and hold at the
fast corner, worst over both modes.

| Target | Required | Measured | Source |
|---|---|---|---|
| Setup slack, partition | 0 or more | 0.312 ns | sign-off, extracted |
| Hold slack, partition | 0 or more | 0.075 ns | sign-off, extracted |
| Setup slack, top | 0 or more | 0.130 ns | sign-off, extracted, partition by its timing view |
| Hold slack, top | 0 or more | 0.097 ns | sign-off, extracted |
| Setup and hold, flat | 0 or more | 0.130 ns, 0.067 ns | `make flat-timing`, sign-off extraction |
| Clock insertion delay | at most 5.1 ns | 3.68 ns | `make flat-timing` |
| Clock skew | within 0.7 ns | 0.571 ns | `make flat-timing` |
| Static IR drop | 1.5% a level | 0.073% partition, 0.066% top | sign-off |
| Weight table fill | at most 32,768 core cycles | 27,438 | bench, workload run |
| Compute cycles against the spacing rule | ratio at most 1.0 | 2,865 / 2,865 = 1.0 | bench, workload run |
| Solver interval and fill | at most 56 cycles a set, 200 cycles fill | 53.3, 196 | solver unit bench, RTL of commit 0a5e573 |
| Weight broadcast | 5 cycles, equal for the four partitions | 5, 5, 5, 5 (384 of 384 MAC input registers) | `make broadcast-stages` |
| Partition utilization | 62% | 62.4% at placement, 66.4% routed | floorplan check |
| Outline | 1.3:1, at most 7 mm2 | 2977 x 2290 um, 6,817,330 um2, 1.30:1 | sign-off goal |
| Channels between partitions | at most 60 um | 59.56 um | floorplan check |
| Scan chains | at most 1000 flops | 187 (partition), 954 (top) | floorplan check, routed |
| Partition size | 26,000 instances estimated | 13,229 cells at MAC_COLUMNS = 8 | sign-off |
| Top size | 60,000 planned; sign-off allows 90,000 | 70,698 cells (buffers and ties aside); 75,387 synthesized | sign-off |
| Mutants | 26 of 30, 14 of 20 control | 29 of 30, 20 of 20 at both levels | sign-off |
| Coverage | 90% lines and branches | 100% (partition), 98.1% lines, 96.8% branches (top) | sign-off |
| Power | | 41.2 mW partition, 255.9 mW top | sign-off, workload runs |
| RC correlation | mean delay within 5%, WNS within 0.2 ns | 0.31%, -0.025 ns (partition); 0.18%, 0.010 ns (top) | `make correlation` |
| Stage margins | no endpoint passes a stage's margin and fails sign-off | none at either level | `make stage-margins` |

## Using the repository

The test command is `make ci` (`.ci/run` calls it). It runs the sign-off
command's lock, design, bench, coverage and mutant checks at both levels,
the flow at full size through detailed routing, the ECO stage and GDS at
both levels, the early sign-off checks on each placed DEF, sign-off's layout
and constraint checks on the routed partition, the floorplan check on the
placed and the routed levels, equivalence of the routed netlists, the scan
shift and four-state runs of the routed netlists and the broadcast-stage
count. CI took 858 s (14.3 minutes) on a clean clone of commit d5d3e2d on
this machine, against the requirements' aim of 30 minutes.

The sign-off of the block is `make signoff`, outside CI: it rebuilds both
levels, runs `signoff run` on the partition and then on the top (about 10
and 40 minutes in run 37), and then `make flat-timing` with sign-off's
extraction, `correlation`, `stage-margins`, `broadcast-stages`, `scan-sim`,
`xprop-sim` and the floorplan checks, one line each in
`build/signoff/summary.txt`. `SIGNOFF_RECORD=1` writes the figures to
`runs/signoff.csv` and `SIGNOFF_RELEASE=1` judges the release bars.
`make handoff` writes the hand-off views of both levels into
`build/handoff/`, and
`make model-accuracy` compares the timing views with the netlists. Single
steps are `make kit`, `synth-part`, `place-part`, `cts-part`, `route-part`,
`eco-part`, `gds-part`, `views-part`, the same for the top, `flat-timing`,
`check-floorplan`, `check-routed`, `picture`, `picture-routed`, `early`,
`function`, `cell-tables` and `pin-table`. `tb/run.sh` builds the testbench
and runs all or some of its runs. Build output goes to `build/`.

The project needs the IHP SG13G2 kit under `$PDK_ROOT`, the sign-off command
`signoff`, OpenROAD (pictures and the floorplan check), Verilator, Yosys,
KLayout, Python 3 and GNU make. The synthesis, layout, simulation and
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
