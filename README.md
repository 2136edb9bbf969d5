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

The placed top level (run 20 of the runs table): the partition column on the
west, the top's logic in the strip on the east, the weight table's four SRAM
pairs on the east side and the kernel table at the south end.

## Status

Figures are from commit 35cc631 (run 32 of `runs/README.rst`).

Closed: the partition signs off (SIGNOFF PASS, `runs/signoff-azi_part.txt`).
Both levels reach GDS with no router violation; the top's whole sign-off run
passes every check (DRC, LVS, levels, rtl, IR, power, electrical) except
setup, which misses by 0.9 ps at one solver endpoint at the slow corner.
Flat timing meets the insertion delay (3.85 ns against 5.1 ns) and skew
(0.49 ns). Scan shift through all 52 chains, the four-state run, equivalence,
the broadcast-stage count (5 for all four partitions) and the routed
floorplan check run in CI. RTL is frozen at commit 0a5e573; the derived die
outline is 2977 x 2290 um = 6,817,330 um2 (specification, Derived outline).

Open (`signoff/pending`): the top's setup at one endpoint (-0.000862 ns);
the RC correlation of the top, whose WNS difference is 0.225 ns against
0.2 ns, and the stage-margin script, which lists that endpoint as an escape
at every stage; the derived outline and the SRAM clock lead are not built.

## Targets and results

Figures come from commit b53a6e0 (top) and 7653b98 (partition) unless a row
says otherwise. Timing is at the slow corner (1.08 V, 125 C) with 5% derates
and the setup uncertainty, and hold at the fast corner.

| Target | Required | Measured | Source |
|---|---|---|---|
| Setup slack, partition | 0 or more | 0.174 ns | sign-off, extracted |
| Hold slack, partition | 0 or more | 0.085 ns | sign-off, extracted |
| Setup slack, top | 0 or more | 0.112 ns | sign-off, extracted, partition by its timing view |
| Hold slack, top | 0 or more | 0.042 ns (shift, fast) | sign-off, extracted |
| Setup and hold, flat | 0 or more | 0.111 ns, 0.083 ns | `make flat-timing`, sign-off extraction |
| Clock insertion delay | at most 5.1 ns | 5.41 ns (5.26 with the flow's extraction) | `make flat-timing`, open |
| Clock skew | within 0.7 ns | 0.496 ns | `make flat-timing` |
| Static IR drop | 1.5% a level | 0.047% partition, 0.074% top | sign-off |
| Weight table fill | at most 32,768 core cycles | 27,438 | bench, workload run |
| Compute cycles against the spacing rule | ratio at most 1.0 | 2,865 / 2,865 = 1.0 | bench, workload run |
| Solver interval and fill | at most 56 cycles a set, 200 cycles fill | 53.3, 196 | solver unit bench |
| Weight broadcast | 5 cycles, equal for the four partitions | 5, by RTL assertion | bench; netlist count not built |
| Partition utilization | 62% | 61.7% | floorplan check, run 6 |
| Outline | 1.3:1, at most 7 mm2 | 2980 x 2290 um, 6.82 mm2, 1.30:1 | plan outline, until RTL freeze |
| Channels between partitions | at most 60 um | 59.56 um | floorplan check |
| Scan chains | at most 1000 flops | 187 (partition), 962 (top) | floorplan check |
| Partition size | 26,000 instances estimated | 13,105 cells at MAC_COLUMNS = 8 | sign-off |
| Top size | 30,000 estimated; sign-off allows 90,000 | 74,701 cells | sign-off |
| Mutants | 26 of 30, 14 of 20 control | 27 of 30, 18 of 20 (partition); pass (top) | sign-off |
| Coverage | 90% lines and branches | 100% (partition), pass (top) | sign-off |
| Power | | 18.0 mW partition, 164 mW top | sign-off, workload run |
| RC correlation, stage margins | see the specification | not measured by a committed script | |

## Using the repository

The test command is `make ci` (`.ci/run` calls it). It runs the sign-off
command's lock, design, bench, coverage and mutant checks at both levels,
the flow at full size through detailed routing and GDS at both levels, the
early sign-off checks on each placed DEF, sign-off's layout and constraint
checks on the routed partition, and the floorplan check. Single steps are
`make kit`, `synth-part`, `place-part`, `cts-part`, `route-part`,
`gds-part`, `views-part`, the same for the top, `flat-timing`,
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
| `tb/`, `tests/` | top-level and partition testbenches, cases written by the model, unit benches |
| `model/` | bit-exact reference model and case generators |
| `constraints/` | SDC by level and mode |
| `flow/`, `scripts/`, `tools/` | kit set-up, floorplans, power grids, scan, placement, clock trees, routing, GDS, views, checks |
| `signoff/`, `designs/` | sign-off configuration, locked limits, open items |
| `runs/` | run table, run records, sign-off excerpts and layout pictures |
