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

![placed top level](runs/azi_top_placed.png)

The placed top level of run 7 (commit dad95ca): the partition column on the
west, the top's logic in the strip on the east, the weight table's eight
SRAMs on the east side and the kernel table at the south end.

## Targets and results

Figures come from commit dad95ca unless a row says otherwise. Timing is at
the slow corner (1.08 V, 125 C) with 5% derates and the setup uncertainty,
after detailed placement with ideal clocks.

| Target | Required | Measured | Source |
|---|---|---|---|
| Placed setup WNS, partition | no worse than -0.32 ns at placement | 0.000 ns (worst +0.276) | run 6 |
| Placed setup WNS, top | no worse than -0.32 ns at placement | 0.000 ns (worst +0.230) | run 7 |
| Weight table fill | at most 32,768 core cycles | 25,219 | bench, workload run |
| Compute cycles against the spacing rule | ratio at most 1.0 | 2,865 / 2,865 = 1.0 | bench, workload run |
| Solver interval and fill | at most 56 cycles a set, 200 cycles fill | 48.99, 185 | solver unit bench |
| Partition utilization | 62% | 61.7% | run 6, floorplan check |
| Outline | 1.3:1, at most 7 mm2 | 2980 x 2290 um, 6.82 mm2, 1.30:1 | plan outline, until RTL freeze |
| Channels between partitions | at most 60 um | 59.56 um | floorplan check |
| Scan chains | at most 1000 flops | 187 (partition), 962 (top) | floorplan check |
| Partition size | 26,000 instances estimated | 13,109 cells at MAC_COLUMNS = 8 | synthesis |
| Top size | 30,000 estimated; sign-off allows 90,000 | 94,300 cells (buffers aside) | synthesis, open |
| Mutants, partition | 26 of 30, 14 of 20 control | 23 of 30, 14 of 20 | sign-off, open |
| Mutants, top | 26 of 30, 14 of 20 control | passes | sign-off |
| Coverage | 90% lines and branches | 100% (partition), passes (top) | sign-off |
| Clock insertion and skew, IR drop, RC correlation, stage margins | see the specification | not measured yet | needs clock trees and routing |

## Status

Closed: the specification, interface and review table; the reference model
and the bench cases; the RTL of both levels at full size; the self-checking
testbench with ten runs, all passing with the RTL assertions on; the
constraints of both levels and modes; synthesis and placement at full size at
both levels on the designed floorplan, with scan flops swapped and chains
stitched by location; the early sign-off checks on the placed DEF; the
floorplan check.

Open: the top's size is over the sign-off bound; the partition's mutant score
is under its bar; no clock gate is instantiated yet; the clock trees,
routing, GDS, views from a routed partition, whole sign-off runs, flat timing,
equivalence, the scan-shift and four-state simulations, IR drop and the
correlation scripts are not built yet. Every open sign-off item has a row in
`signoff/pending`. The design is not signed off.

## Using the repository

The test command is `make ci` (`.ci/run` calls it). It runs the sign-off
command's lock, design, bench, coverage and mutant checks at both levels,
the flow at full size through placement at both levels, the early sign-off
checks on each placed DEF, and the floorplan check. Single steps are `make
kit`, `synth-part`, `place-part`, `views-part`, `synth-top`, `place-top`,
`check-floorplan`, `picture`, `early` and `function`. `tb/run.sh` builds the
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
| `tb/`, `tests/` | top-level testbench, bench cases written by the model, unit benches |
| `model/` | bit-exact reference model and case generator |
| `constraints/` | SDC by level and mode |
| `flow/`, `scripts/`, `tools/` | kit set-up, floorplans, power grids, scan, placement, views, checks |
| `signoff/`, `designs/` | sign-off configuration, locked limits, open items |
| `runs/` | run table, run records and layout pictures |
