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

The routed top level of release 1.1 (run 40 of the runs table), which
release 1.2 changes only in the wires of 9 nets: the
partition column on the west, the top's logic in the strip on the east, the
weight table's four SRAM pairs on the east side and the kernel table at the
south end.

## Status

Release 1.3, a power recovery at the same clocks, outline, pins,
floorplan, limits and throughput, is in progress on this branch. Release
1.2's change to `status_pivot` is now part of `rtl/` and `model/`, the
top's bench runs `line_ends` and `pivot_kept` as release 1.2 wrote them,
and the ECO steps that patched a copy of the RTL have left `make equiv`,
`make signoff` and CI. Releases 1.1 and 1.2 build and sign off together
from commit 2d1c281, the last commit before that change. The sections
below describe the signed-off releases 1.1 and 1.2; no figure of release
1.3 is quoted yet.

Release 1.2 (`doc/release.rst`) is closed: `CLEAR` no longer clears
`status_pivot`, made in metal on two spare gates of release 1.1's top
(`make eco`, flow reference, section Functional ECO). `make signoff` on a
clean checkout of commit 966d4df with an empty build folder (run 42 of
`runs/README.rst`, record `runs/2026-12-23-release-1.2.rst`, summary
`runs/make-signoff-summary.txt`) built release 1.1's levels and then the
ECO, and gave SIGNOFF PASS for the partition, for release 1.1's top and for
the ECO's own configuration, `signoff/azi_top_eco.toml`, in 3 h 49 min. The
ECO adds, removes, resizes and moves no cell, routes 9 nets again, changes
Metal1 to Metal5 and Via1 to Via3 alone, and leaves setup and hold at 0.068
and 0.048 ns. Flat timing, correlation, stage margins, broadcast stages,
scan shift, the four-state run, the floorplan checks, the equivalence of the
ECO's top to the patched RTL and the new bench run's failure on release
1.1's RTL passed on the ECO's layout in the same run. `signoff run
--release` then gave SIGNOFF PASS on run 42's build for the ECO's
configuration (2,827 s) and for the partition (368 s).

The figures below are release 1.1's. Release 1.1 is release 1.0 with spare cells in
both levels, no diodes beside the partition pins, a delay cell at the end
of every scan chain and the kit's extra DRC rules in the top's sign-off.
Figures are from `make signoff` on a clean checkout of commit a912d05 with
an empty build folder (run 40 of `runs/README.rst`, record
`runs/2026-12-23-make-signoff.rst`), and `signoff run --release` at both
levels on that build. Later commits change documents, records and the
surviving mutants' proof target, and move the count of unloaded drivers
that flat timing and correlation share into one procedure, whose rerun on
run 40's build gave the same figures, and run 42 (`make signoff` of commit
966d4df) rebuilt run 40's layout byte for byte and wrote the same figures
to `runs/signoff.csv`. Release 1.0 builds from commit eb309e0, releases 1.1
and 1.2 from this branch (see Using the repository).

Closed: the block is signed off. `make signoff` passed in 130 minutes:
`signoff run` gives SIGNOFF PASS for `azi_part` and for `azi_top`, in both
modes (func, shift) at the slow, typical and fast corners, with the kit's
extra DRC rules in the top's run, no sign-off row in `signoff/pending` and
no retimed register, and every project check passes on the same layout
(flat timing with sign-off's extraction, RC correlation, stage margins,
broadcast stages, scan shift through all 52 chains, the four-state run, the
floorplan checks with their faults, the partition abstract's antenna values
and the equivalence of both routed netlists). `signoff run --release` gives
SIGNOFF PASS at both levels on the same build (270 s and 2,319 s).
Each level holds spare groups for metal-only changes (specification,
section Spare cells), and the top needs no diode at the partition pins.
`make handoff` writes the hand-off views of both levels. RTL is frozen at
commit 0a5e573.

Open, each a row of `signoff/pending` under a key of the project's own,
with its figure:

* The top's placement, clock-tree and global-route stages lose more than
  their margins near them (0.221, 0.581 and 0.623 ns against 0, 0.25 and
  0.25 ns in run 40), on single long solver nets and SRAM reads; no
  endpoint escapes, and the route margin covers its loss (0.033 ns against
  0.10 ns).
* The top's ECO stage ends at 0.059 ns in the flow's extraction in run 40,
  short of its 0.10 ns route margin (sign-off 0.068 ns).
* The flat core_clk skew (0.523 ns in run 40) is within its 0.7 ns limit but
  above the plan's aim of 0.3 ns.
* The top's timing views keep no bound on the reset inputs, and are
  optimistic there (3.4 ns at `core_rst_n`, slow corner, run 40); the
  integration notes tell the chip to bound them.
* One mutant of the partition's draw survives (lost reset of
  `u_fetch.first_word_q`); the top's draw has none since the partition's
  clock gates. `make mutant-proof` proves it equal to the RTL at the
  partition's ports under the interface's rules, and with it every clock
  gate's enable stuck at 1. The line-bank probe that catches three more runs
  only in the partition's extra bench, which a release does not count,
  because the design check refuses its bind in the counted bench.

## Targets and results

Figures come from run 40 (commit a912d05); run 42 (commit 966d4df) gave
the same ones, for release 1.1's top and for release 1.2's. Timing is at
the slow corner (1.08 V, 125 C) with 5% derates and the setup uncertainty,
and hold at the fast corner, worst over both modes.

| Target | Required | Measured | Source |
|---|---|---|---|
| Setup slack, partition | 0 or more | 0.253 ns | sign-off, extracted |
| Hold slack, partition | 0 or more | 0.044 ns | sign-off, extracted |
| Setup slack, top | 0 or more | 0.068 ns | sign-off, extracted, partition by its timing view |
| Hold slack, top | 0 or more | 0.048 ns | sign-off, extracted |
| Setup and hold, flat | 0 or more | 0.068 ns, 0.044 ns | `make flat-timing`, sign-off extraction |
| Clock insertion delay | at most 5.1 ns | 3.86 ns | `make flat-timing` |
| Clock skew | within 0.7 ns | 0.523 ns | `make flat-timing` |
| Static IR drop | 1.5% a level | 0.135% partition, 0.072% top | sign-off |
| Weight table fill | at most 32,768 core cycles | 27,438 | bench, workload run |
| Compute cycles against the spacing rule | ratio at most 1.0 | 2,865 / 2,865 = 1.0 | bench, workload run |
| Solver interval and fill | at most 56 cycles a set, 200 cycles fill | 53.3, 196 | solver unit bench, RTL of commit 0a5e573 |
| Weight broadcast | 5 cycles, equal for the four partitions | 5, 5, 5, 5 (384 of 384 MAC input registers) | `make broadcast-stages` |
| Partition utilization | 62% | 63.2% at placement (spare cells counted), 67.3% routed | floorplan check |
| Outline | 1.3:1, at most 7 mm2 | 2977 x 2290 um, 6,817,330 um2, 1.30:1 | sign-off goal |
| Channels between partitions | at most 60 um | 59.56 um | floorplan check |
| Scan chains | at most 1000 flops | 189 (partition), 962 (top) | floorplan check, routed |
| Spare groups | a group near every logic cell | 15 and 135, every logic cell within 129 and 189 um | floorplan check, routed |
| Partition size | 26,000 instances estimated | 13,229 cells at MAC_COLUMNS = 8 | sign-off |
| Top size | 60,000 planned; sign-off allows 90,000 | 71,145 cells (buffers and ties aside); 75,860 synthesized | sign-off |
| Mutants | 26 of 30, 14 of 20 control | 29 of 30, 20 of 20 at both levels | sign-off |
| Coverage | 90% lines and branches | 100% (partition), 98.1% lines, 96.8% branches (top) | sign-off |
| Power | | 41.0 mW partition, 259.9 mW top | sign-off, workload runs |
| RC correlation | mean delay within 5%, WNS within 0.2 ns | 0.56%, -0.011 ns (partition); 0.34%, -0.037 ns (top) | `make correlation` |
| Stage margins | no endpoint passes a stage's margin and fails sign-off | none at either level | `make stage-margins` |

## Using the repository

The test command is `make ci` (`.ci/run` calls it). It runs the sign-off
command's lock, design, bench, coverage and mutant checks at both levels,
the flow at full size through detailed routing, the ECO stage and GDS at
both levels, the early sign-off checks on each placed DEF, sign-off's layout
and constraint checks on the routed partition, the floorplan check on the
placed and the routed levels with its fault step, the check of the
partition abstract's antenna values, equivalence of the routed netlists,
the scan shift and four-state runs of the routed netlists and the
broadcast-stage count. CI took 1,155 s (19 minutes) on a clean clone of
commit 6981cb5 on this machine, while a release run of the ECO's top shared
it, against the requirements' aim of 30 minutes, and rebuilt both
releases' top DEFs byte-identical to run 41's; on the landing of commit
966d4df it took 1,197 s.

The sign-off of the block is `make signoff`, outside CI: it rebuilds both
levels, runs `signoff run` on the partition and then on the top (about 12
and 100 minutes in run 40, most of the top's in the kit's extra DRC rules),
and then `make flat-timing` with sign-off's extraction, `correlation`,
`stage-margins`, `broadcast-stages`, `scan-sim`, `xprop-sim`, the floorplan
checks and their faults, `check-antenna-lef` and `equiv`. Each step writes
one line in `build/signoff/summary.txt`. At commit 2d1c281 it also built
and signed off release 1.2's ECO, and took 3 h 49 min in run 42.
`SIGNOFF_RECORD=1` writes the figures to `runs/signoff.csv` and
`SIGNOFF_RELEASE=1` judges the release bars.
`make handoff` writes the hand-off views of both levels into
`build/handoff/`, `make model-accuracy` compares the timing views with the
netlists, and `make mutant-proof` proves the surviving mutants equal at the
partition's ports. Single steps are `make kit`, `synth-part`, `place-part`,
`cts-part`, `route-part`, `eco-part`, `gds-part`, `views-part`, the same for
the top, `flat-timing`, `check-floorplan`, `check-routed`,
`check-antenna-lef`, `picture`, `picture-routed`, `early`, `function`,
`cell-tables` and `pin-table`. `tb/run.sh` builds the testbench and runs all
or some of its runs. Build output goes to `build/`.

Each release builds from its own commit with `make flow`, or `make signoff`
to sign it off again: release 1.0 from commit eb309e0, and releases 1.1 and
1.2 together from commit 2d1c281. There `make eco` first builds release 1.1
and then applies the patches in `eco/` to a copy of the RTL, synthesizes it
and connects the changed cone from spare cells in a copy of release 1.1's
routed top, in `build/release-1.2/`, and `make signoff` builds and signs off
both releases. On this branch `make eco` is the stage for the next
metal-only change (flow reference, section Functional ECO).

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
