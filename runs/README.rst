Runs
====

Each row is one run of the flow at full size, through placement at the
slow corner (1.08 V, 125 C) with 5% derates and the setup uncertainty of the
constraints. Slack is read after detailed placement with ideal clocks and
placement parasitics. Hold, global-route overflow and router DRC are not
measured before the clock tree and routing exist, so those columns say so.
Area is the placed standard-cell area, and utilization is that area over the
core less the macros grown by their 12 um halos, as
``scripts/check_floorplan.tcl`` computes it.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Area (um2)
     - Utilization
   * - 1
     - azi_part, 2040 um wide
     - placement
     - 0.000 (worst +0.205)
     - 0.000
     - not run
     - not run
     - not run
     - 222,043
     - 31.3%
   * - 2
     - azi_top, partitions 2040 um wide
     - global placement failed
     - 
     - 
     - not run
     - not run
     - not run
     - 
     - 123% of the strip
   * - 3
     - azi_part, 1350.72 um wide
     - placement
     - 0.000 (worst +0.199)
     - 0.000
     - not run
     - not run
     - not run
     - 222,019
     - 61.8%
   * - 4
     - azi_top, repair_design only
     - placement
     - -0.490
     - -8.794
     - not run
     - not run
     - not run
     - 2,316,742
     - 77%
   * - 5
     - azi_top, with setup repair
     - placement
     - -0.242
     - -0.242
     - not run
     - not run
     - not run
     - 
     - 
   * - 6
     - azi_part, final flow
     - placement
     - 0.000 (worst +0.276)
     - 0.000
     - not run
     - not run
     - not run
     - 221,493
     - 61.7%
   * - 7
     - azi_top, final flow
     - placement
     - 0.000 (worst +0.230)
     - 0.000
     - not run
     - not run
     - not run
     - 2,320,436
     - 75.8%
   * - 8
     - azi_part, first route
     - detailed route, layout checks
     - 0.185 (flow extraction)
     - 0.000
     - -0.026 (sign-off, shift)
     - 0
     - 0
     - 
     - 
   * - 9
     - azi_part, final flow
     - GDS, layout checks, DRC and LVS
     - 0.174 (sign-off)
     - 0.000
     - 0.085 (sign-off)
     - 0
     - 0
     - 235,349
     - 65.6%
   * - 10
     - azi_top, first clock tree
     - clock tree
     - -0.571
     - -16.858
     - 0.100
     - not run
     - not run
     - 
     - 
   * - 11
     - azi_top, final flow
     - global route failed
     - 0.073 after the tree, -4.079 at global route
     - 0.000, -86.649
     - 0.100, -0.018
     - 6,955
     - not run
     - 
     - 
   * - 12
     - azi_top, current RTL, floorplan of run 11
     - global route failed
     - 0.015 after the tree
     - 0.000
     - 0.100
     - 3,932
     - not run
     - 
     - 
   * - 13
     - azi_top, scan ports moved, table channels blocked
     - global route
     - -0.093 before repair, -0.208 after
     - -0.280, -0.208
     - 0.100
     - 3,635
     - not run
     - 
     - 
   * - 14
     - azi_top, east channel of 24 um
     - global route
     - -0.255, 0.078
     - -0.787, 0.000
     - 0.098
     - 2,726
     - not run
     - 
     - 
   * - 15
     - azi_top, partition channels blocked
     - global route
     - -0.207, 0.065
     - -1.285, 0.000
     - 0.096
     - 1,994
     - not run
     - 
     - 
   * - 16
     - azi_top, east channel of 36 um
     - global route
     - -0.330, 0.135
     - -2.451, 0.000
     - 0.092
     - 1,339
     - not run
     - 
     - 
   * - 17
     - azi_top, density 0.80
     - global route
     - -0.230, -0.084
     - -2.283, -0.452
     - 0.097
     - 631
     - not run
     - 
     - 
   * - 18
     - azi_top, layer adjustments 0.50, 0.45, 0.10
     - global route
     - -0.339, 0.118
     - -3.279, 0.000
     - 0.099
     - 116
     - not run
     - 
     - 
   * - 19
     - azi_top, density 0.85
     - global route
     - -0.171, 0.140
     - -0.316, 0.000
     - 0.100
     - 14
     - not run
     - 
     - 
   * - 20
     - azi_top, final flow
     - detailed route, finish
     - 0.123 at global route, 0.153 routed
     - 0.000
     - 0.100, 0.088
     - 12
     - 0
     - 2,009,764
     - 65.9%
   * - 21
     - azi_top, clock trunk, tree builder on the tap nets
     - clock tree
     - 0.093 after the tree
     - 0.000
     - 0.004
     - not run
     - not run
     - 
     - 
   * - 22
     - azi_top, clock trunk, leaf clock and padding
     - detailed route, finish
     - -0.035 at global route, -0.324 routed
     - -4.372 routed
     - 0.100, 0.083
     - 115
     - 0
     - 
     - 
   * - 23
     - azi_top, clock trunk, SRAMs on their own taps
     - detailed route, finish
     - -0.184 at global route, -0.212 routed
     - -5.723 at global route
     - 0.101, 0.015
     - 32
     - 0
     - 
     - 
   * - 24
     - azi_top, clock trunk, one leaf region, SRAMs on their own taps
     - global route
     - -0.864
     - -84.715
     - -0.311
     - 7
     - not run
     - 
     - 
   * - 25
     - azi_top, clock trunk, one leaf region
     - detailed route, finish
     - -0.014 at global route, -0.118 routed
     - -0.014 at global route
     - 0.100, 0.073
     - 60
     - 0
     - 
     - 
   * - 26
     - azi_top, TopMetal2 straps 2.4 um, pin buffers kept
     - detailed route, finish; sign-off slack
     - 0.131 routed; -0.073 sign-off
     - 0.000 routed
     - 0.082 routed
     - 
     - 0
     - 
     - 
   * - 27
     - azi_top, stage margins 0.25 ns at tree and global route
     - whole sign-off
     - 0.040 sign-off
     - 0.000
     - 0.053 sign-off
     - 
     - 2 (M1.e), 0 router
     - 
     - 
   * - 28
     - azi_top, Metal1 keep-out around the SRAMs
     - whole sign-off
     - 0.100 routed; 0.039 sign-off
     - 0.000
     - 0.087 routed; 0.053 sign-off
     - 
     - 12,288 (SRAM copies), 0 router
     - 1,933,454
     - 63.4%
   * - 29
     - both levels at the derived outline
     - finish
     - -0.106 routed (partition 0.139)
     - -0.785
     - 0.087
     - 
     - 0 router
     - 
     - partition 62.1% placed
   * - 30
     - derived outline, repair pricing and ECO stage
     - finish
     - 0.022 routed
     - 0.000
     - 0.083
     - 
     - 0 router
     - 
     - 
   * - 31
     - present outline, repair pricing and ECO stage
     - finish
     - 0.187 routed
     - 0.000
     - 0.085
     - 28, no edge short
     - 0 router
     - 1,938,051
     - 63.6%
   * - 32
     - top clock repeaters up to 400 um apart
     - whole sign-off
     - 0.206 routed; -0.001 sign-off
     - 0.000
     - 0.083 routed; 0.071 sign-off
     - 12, no edge short
     - 0
     - 1,903,688
     - 62.4%
   * - 33
     - derived outline, extraction with the kit's cut resistances
     - whole sign-off
     - 0.122 routed; 0.093 sign-off
     - 0.000
     - 0.069 routed; 0.086 sign-off
     - 104, no edge short
     - 0
     - 1,912,017
     - 62.7%
   * - 34
     - corner RC, array bits named over the array
     - sign-off slack
     - 0.141 routed; 0.182 sign-off
     - 0.000
     - 0.073 routed; 0.037 sign-off
     - not kept
     - 0
     - not kept
     - not kept
   * - 35
     - top margins 0.15 at placement, 0.40 at global route
     - sign-off slack
     - 0.194 routed; 0.199 sign-off
     - 0.000
     - 0.070 routed; 0.058 sign-off
     - not kept
     - 0
     - not kept
     - not kept
   * - 36
     - margins of run 34, pin pitch held
     - sign-off slack
     - 0.081 routed; 0.130 sign-off
     - 0.000
     - 0.098 routed; 0.097 sign-off
     - 553, no edge short
     - 0
     - 1,944,645
     - 63.8%
   * - 37
     - make signoff on a clean checkout of run 36's commit
     - whole sign-off, both levels
     - 0.081 routed; 0.130 sign-off
     - 0.000
     - 0.098 routed; 0.097 sign-off
     - 553, no edge short
     - 0
     - 1,944,645
     - 63.8%
   * - 38
     - spare groups, no diodes at the partition pins
     - sign-off without the function, drc and project checks
     - 0.079 routed; 0.081 sign-off
     - 0.000
     - 0.077 routed; 0.027 sign-off
     - 373, no edge short
     - 0
     - 1,950,206
     - 63.9%
   * - 39
     - make signoff on a clean checkout of run 38's commit
     - whole sign-off, both levels; flat timing failed
     - 0.079 routed; 0.081 sign-off
     - 0.000
     - 0.077 routed; 0.027 sign-off; -0.023 flat
     - 373, no edge short
     - 0
     - 1,950,206
     - 63.9%
   * - 40
     - delay cell at every scan chain's end
     - whole sign-off, both levels
     - 0.059 routed; 0.068 sign-off
     - 0.000
     - 0.047 routed; 0.048 sign-off
     - 200, no edge short
     - 0
     - 1,954,713
     - 64.1%
   * - 41
     - release 1.2, functional ECO on two spare gates
     - whole sign-off of the ECO's top
     - 0.059 routed; 0.068 sign-off
     - 0.000
     - 0.047 routed; 0.048 sign-off
     - 200, no edge short
     - 0
     - 1,954,713
     - 64.1%
   * - 42
     - make signoff on a clean checkout of commit 966d4df
     - whole sign-off, partition, base top and ECO's top
     - 0.059 routed; 0.068 sign-off
     - 0.000
     - 0.047 routed; 0.048 sign-off
     - 200, no edge short
     - 0
     - 1,954,713
     - 64.1%
   * - 43
     - release 1.1's layout from commit 2d1c281, ``make power-breakdown``
     - power check of both levels, the partition also by phase
     - as run 40 (the same top DEF)
     - 0.000
     - as run 40
     - 200, no edge short
     - 0
     - 1,954,713
     - 64.1%
   * - 44
     - release 1.3, clock gating at both levels, new clock trees and hold
       repair, commit 409199b
     - flow, and sign-off's power, timing and function checks
     - 0.149 routed; 0.145 sign-off
     - 0.000
     - 0.047 routed; 0.061 sign-off
     - 352, no edge short
     - 0
     - 1,988,755
     - 65.2% (top, routed)
   * - 45
     - make signoff on a clean checkout of commit 409199b
     - whole sign-off, both levels
     - 0.149 routed; 0.145 sign-off
     - 0.000
     - 0.047 routed; 0.061 sign-off
     - 352, no edge short
     - 0
     - 1,988,755
     - 65.2% (top, routed)
   * - 46
     - release 1.3's layout (run 45), ``make area-breakdown``
     - area by region, class, unit and storage group of both levels
     - as run 45 (the same DEFs)
     - 0.000
     - as run 45
     - 352, no edge short
     - 0
     - 1,988,755
     - 65.2% (top, routed)
   * - 47
     - release 1.3's RTL in a die of 2901.4 x 2231.9 um with 40.66 um channels,
       the column's margins open
     - placement to global route
     - 0.255 placed; 0.187 global route
     - 0.000
     - 0.073 global route
     - 2,517, most under ``u_part0``
     - not routed
     - 2,142,541
     - 79.0% (placed)
   * - 48
     - the same with soft blockages over the column's margins, commit e63ee42
     - flow, and sign-off's timing and power checks
     - 0.138 routed; 0.159 sign-off
     - 0.000
     - 0.052 routed; 0.047 sign-off
     - 70
     - 0
     - 2,005,714
     - 73.9% (top, routed)
   * - 49
     - run 48 with slew and capacitance repair margins of 0 at the top
     - flow
     - 0.247 routed
     - 0.000
     - 0.026 routed
     - 39
     - 0
     - 1,999,980
     - 73.7% (top, routed)
   * - 50
     - release 1.4's RTL at placement density 0.85
     - flow, stopped at the finish stage
     - -0.159 routed (-0.176 before the ECO stage)
     - -1.772
     - 0.050 routed
     - not kept
     - 0
     - not measured
     - not measured
   * - 51
     - run 50 with synthesis keeping the best of four draws, both levels
     - flow
     - 0.131 routed
     - 0.000
     - 0.049 routed
     - 1,363, over the solver's lanes
     - 0
     - not measured
     - not measured
   * - 52
     - run 51 at placement density 0.80
     - placement to global route
     - 0.097 global route
     - 0.000
     - 0.059 global route
     - 680
     - not routed
     - not measured
     - not measured
   * - 53
     - release 1.4's RTL at placement density 0.80, commit 9c5f418
     - flow, and sign-off's timing and power checks
     - 0.231 routed; 0.243 sign-off
     - 0.000
     - 0.049 routed; -0.040 sign-off, shift mode, ``scan_in[15]``
     - 29
     - 0
     - 1,912,969
     - 70.5% (top, routed)
   * - 54
     - run 53 with the top's inputs under case analysis behind
       ``sg13g2_dlygate4sd3_1``, commit fe245e8
     - flow, and sign-off's timing and power checks
     - 0.147 routed; 0.150 sign-off
     - 0.000
     - 0.032 routed; 0.043 sign-off
     - 44
     - 0
     - 1,926,456
     - 71.0% (top, routed)
   * - 55
     - make signoff on a clean checkout of commit fe245e8
     - whole sign-off, both levels
     - 0.147 routed; 0.150 sign-off
     - 0.000
     - 0.032 routed; 0.043 sign-off
     - 44
     - 0
     - 1,926,456
     - 71.0% (top, routed)
   * - 56
     - azi_top, router mended, both modes in the flow, commit bab89df
     - finish, slack gate failed
     - -0.326 routed (global route -1.623 before repair, -0.635 after)
     - -4.811
     - 0.037 routed
     - 172
     - 0
     - 
     - 
   * - 57
     - azi_top, router mended, functional mode only, release 1.4's partition
     - finish
     - 0.193 routed (global route -0.466, 0.020)
     - 0.000
     - 0.048 routed
     - 40
     - 0
     - 
     - 
   * - 58
     - azi_top, run 57's netlist, both modes, run 56's partition
     - finish
     - 0.150 routed (global route -1.651, 0.055)
     - 0.000
     - 0.061 routed
     - 99
     - 0
     - 
     - 
   * - 59
     - azi_top, run 56's netlist, functional mode only, release 1.4's partition
     - finish
     - 0.217 routed (global route -0.530, 0.162)
     - 0.000
     - 0.055 routed
     - 
     - 0
     - 
     - 
   * - 60
     - azi_top, run 56 with high repair effort at global route, and at the ECO stage
     - finish
     - -0.303 and -0.326 routed
     - 
     - 0.036 and 0.037 routed
     - 
     - 0
     - 
     - 
   * - 61
     - azi_top, ECO stage with useful skew at clock gates on run 56's routed top
     - finish
     - 0.110 routed
     - 0.000
     - 0.083 routed
     - 
     - 0
     - 
     - 
   * - 62
     - CI on a clean clone of commit 62f7bdb
     - partition sign-off layout checks failed (slew 2.644 ns at rebuffer922/A)
     - 0.290 sign-off (partition)
     - 0.000
     - 0.063 sign-off (partition)
     - 
     - 0
     - 
     - 
   * - 63
     - make signoff on a clean checkout of commit 8ee30c9
     - partition passed, top failed (304.4 fF at rebuffer51482/X, shift mode)
     - 0.290 (partition); 0.180 routed (top)
     - 0.000
     - 0.063; 0.085 routed (0.042 shift)
     - 2; 167
     - 0
     - 
     - 
   * - 64
     - make signoff on a clean checkout of commit ad52ced
     - flow, partition sign-off passed; top sign-off failed (flat core_clk skew 0.767 ns), correlation failed (WNS -0.251 ns)
     - 0.178 routed; 0.206 sign-off (partition 0.290)
     - 0.000
     - 0.085 routed (0.042 shift); 0.084 sign-off (partition 0.063)
     - 2; 167
     - 0
     - 
     - 
   * - 65
     - azi_top, synthesis with a late derate of 1.10 and useful skew bounded by the tree's latest arrival, on run 64's partition
     - finish
     - 0.136 routed (global route -2.066, 0.042); 0.126 sign-off slack check
     - 0.000
     - 0.041 routed (0.041 shift); 0.028 sign-off slack check
     - 10
     - 0
     - 
     - 
   * - 66
     - make signoff on a clean checkout of commit ed42f01
     - every step passed; SIGNOFF PASS at both levels
     - 0.136 routed; 0.126 sign-off (partition 0.290)
     - 0.000
     - 0.041 routed (0.041 shift); 0.028 sign-off (partition 0.063)
     - 2; 10
     - 0
     - 
     - 

The target at placement is a WNS no worse than -0.32 ns (5% of the period) at
each level. Runs 6 and 7 were what ``make flow`` built from a clean checkout
of commit dad95ca, and CI ran them with the sign-off early checks and the
floorplan check, all passing, in about three minutes.

Rows 8 to 11 go past placement with propagated clocks, and repair there
loads the slow and the fast corner together. Hold is the worst at the fast
corner. Slack marked sign-off is that of ``make signoff-layout-part`` on
extracted parasitics, worst over both modes. Overflow is the global router's
total over gcell edges. Run 11 starts from the placement of run 7, and its
figures at global route are taken before repair, with congestion allowed.
In run 9 the partition took about 15 seconds from placement to GDS (clock
tree 7 s, global route 2 s, detailed route 3 s, finish 1 s, GDS 1.4 s).

Rows 12 to 20 are the top's routing runs. Their overflow is the number of
tracks over the derated capacity at the first global route, and their slack
at global route is given before and after repair. Run 20 was what
``make final-top VIEWS_FROM=final`` built at commit b53a6e0, and it took about
two and a half minutes from floorplan to the routed and extracted database
(placement 19 s, clock tree 60 s, global route 25 s, detailed route 36 s,
finish 9 s).
Slack marked routed is that of the flow's own extraction, not of sign-off.
Rows 21 to 25 start from the placement of run 20 and try the planned clock
trunk, with slack at global route after repair only.

Rows 26 to 31 are routed tops. Slack marked sign-off is that of a sign-off
run on the same layout, and DRC counts sign-off's markers where a whole run
was made, else the router's. Area and utilization are the top's standard
cells after routing, fill left out, over the strip's free area. Runs 29 and
30 are trials in a copy of the repository at the outline derived at RTL
freeze. Run 33 was the first build of both levels at the outline derived at
RTL freeze, with the ECO and final extraction taking the kit's cut
resistances. Its partition routes at 0.138 ns setup and 0.098 ns hold in the
flow, 0.110 and 0.058 ns at sign-off, with 234,333 um2 of cells (65.6% of
its free core after routing, 62.1% at placement).

Runs 34 to 36 time each corner with sign-off's wire capacitance. Slack
marked sign-off there is that of the slack and parasitics checks alone, and
hold marked routed is the flow's after the ECO stage. Run 36 is the layout
of commit 278468a. Its partition routes at 0.312 ns setup and 0.084 ns hold
in the flow, 0.312 and 0.075 ns at sign-off, with 237,238 um2 of cells
(66.4% of its free core after routing, 62.4% at placement).

Run 37 is ``make signoff`` on a clean checkout of commit 278468a with an
empty build folder. Its final DEFs are byte-identical to those of run 36,
and its sign-off figures are those of the whole runs: SIGNOFF PASS at both
levels, partition setup 0.312 ns and hold 0.075 ns, top setup 0.130 ns and
hold 0.097 ns. Run 37 is the layout of release 1.0, and
``signoff run --release`` passed at both levels on its build (347 s for the
partition, 2,814 s for the top).

Runs 38 to 40 add the spare groups of release 1.1 and take the diodes away
from the partition pins (run record "Spare cells and the top's antennas").
Run 38 is the working build of commit 3715121, and its top was signed off
without the function, drc and project checks. Run 39 is ``make signoff`` on
a clean checkout of the same commit, which rebuilt run 38's final DEFs byte
for byte. Every sign-off check but the top's faults passed, the kit's extra
DRC rules among them, and flat timing failed twice: it counted the spare
gates' 1,950 open outputs as drivers without parasitics, and once they were
counted apart it read -0.023 ns of hold at ``scan_out[0]`` in the shift mode
at the fast corner, where chain 0 ends on a spare flop clocked 0.21 ns
before the port's reference register. The top's fault check failed with it,
because its flat-timing fault stopped at the same count. Run 40 ends every
chain in the port delay cell and is ``make signoff`` on a clean checkout of
commit a912d05, the layout of release 1.1 (record "Whole sign-off of
release 1.1"). Its partition routes at 0.250 ns setup and 0.047 ns hold in
the flow and 0.253 and 0.044 ns at sign-off.

Runs 41 and 42 are release 1.2, the metal-only ECO of release 1.1's top on
two spare gates (run record "Release 1.2, the metal-only ECO of the top").
Run 41 is ``make eco`` of commit 49a5da1 in the working build folder, with
the ECO's own sign-off and the project's checks run on its layout. Run 42 is
``make signoff`` on a clean checkout of commit 966d4df with an empty build
folder: it rebuilt release 1.1's DEFs and release 1.2's top DEF byte for
byte, and gave SIGNOFF PASS for the partition, the base top and the ECO's
top, with every project check passing on both tops, in 3 h 49 min. Rows 41
and 42 show the ECO's top, whose figures equal release 1.1's.

Runs 56 to 64 are release 1.5 (run record "Release 1.5, error flags and
the shift mode in the flow"). Their rows show the top unless they name the
partition. Slack marked routed is the flow's own at the finish stage, worst
over both modes from run 56 on, with global route's before and after repair
in brackets. Runs 57 to 61 start from run 56's netlist, tree or routed
database as their rows say, and run 60 gives the global-route and the ECO
variant in one row. Run 64 is ``make signoff`` on a clean checkout of commit
ad52ced with an empty build folder.

Cell counts
-----------

.. list-table::
   :header-rows: 1

   * - Level
     - Step
     - Logic
     - Buffers
     - Flops
     - Tie cells
     - Macros
   * - azi_part, run 6
     - synthesis
     - 11,311
     - 302
     - 1,492
     - (in logic)
     - 4
   * - azi_part, run 6
     - placement
     - 11,878
     - 1,105
     - 1,492
     - 633
     - 4
   * - azi_top, run 7
     - synthesis
     - 76,575
     - 6,461
     - 17,733
     - (in logic)
     - 13
   * - azi_top, run 7
     - placement
     - 78,624
     - 43,274
     - 17,733
     - 1,376
     - 13
   * - azi_top, run 20
     - synthesis
     - 52,735
     - 4,365
     - 17,601
     - (in logic)
     - 13
   * - azi_top, run 20
     - placement
     - 53,204
     - 35,961
     - 17,601
     - 1,376
     - 13

Buffers include the delay cells, and flops are scan flops after placement.
Logic includes the clock gates (268 at the top in run 20). The top's 13
macros are the four partitions, eight weight table SRAMs and the kernel table.

Records
-------

* ``2026-12-22-partition-early-views.rst``: sign-off could not read the
  placed DEF until the flow took its views from the same copy of the kit.
* ``2026-12-22-top-outline.rst``: the top did not fit beside partitions of
  the planned width, and the partition width was derived from its cells.
* ``2026-12-22-top-placement-timing.rst``: the placed top's worst paths and
  the steps that closed them.
* ``2026-12-22-scan-check.rst``: the floorplan check against broken scan
  traces and a flipped SRAM.
* ``2026-12-22-partition-route.rst``: the routed partition, the cells on
  inputs under case analysis, the stage margins and the first layout checks.
* ``2026-12-22-top-clock-tree.rst``: buffer ladders after the top's clock
  tree, and the congestion that stops its global route.
* ``2026-12-22-top-global-route.rst``: the scan ports, channels and layer
  settings that let the top route, and its clock insertion after routing.
* ``2026-12-22-flat-timing.rst``: the routed top timed with the partitions
  as netlists (``make flat-timing``). In run 20 setup and hold are met, and
  the insertion delay of ``core_clk`` reaches 5.26 ns against 5.1 ns. Its
  section on run 33 meets every limit.
* ``2026-12-22-top-clock-trunk.rst``: the planned trunk and spine of
  ``core_clk`` (runs 21 to 25). The insertion delay fell to 4.35 ns, but
  setup failed after routing, so the flow keeps the tree of run 20.
* ``2026-12-22-equivalence.rst``: the routed netlists of both levels of
  run 20 proved equal to the RTL (``make equiv``), in 5 s for the partition
  and about 15 s for the top. The proof covers the solver registers that the
  sign-off rtl check could not pair.
* ``2026-12-22-top-drc-eco-outline.rst``: the Metal1 keep-out around the
  SRAMs that cleared M1.e, the kit macro copies in the merged GDS, the repair
  pricing and the ECO stage, the top's clock repeater spacing that met the
  insertion delay target, and a trial of the derived outline (runs 28 to
  32).
* ``2026-12-22-extraction-outline.rst``: the top's sign-off setup miss of
  run 32 traced to the cut resistances in the flow's extraction, the fix, and
  the outline derived at RTL freeze built (run 33).
* ``2026-12-22-correlation.rst``: RC correlation, stage margins and
  broadcast stages of both routed levels (run 33), with the top's failing
  figures of run 32.
* ``2026-12-22-corner-rc.rst``: each corner timed with sign-off's wire
  capacitance, array bits named as sign-off's RTL reading names them, the
  pin pitch held at the floorplan and checked, and the stage margins
  measured again (runs 34 to 36).
* ``2026-12-22-make-signoff.rst``: ``make signoff`` from a clean
  checkout (run 37), with SIGNOFF PASS at both levels and every project
  check passing, its figures, the hand-off views and the model accuracy.
* ``2026-12-23-correlation-wns.rst``: the correlation check's own timing
  of sign-off's extraction judged against sign-off's endpoint table (run
  37), and the read-data fault that only that figure catches.
* ``2026-12-23-surviving-mutants.rst``: the proof that the partition's two
  surviving mutants change no port, and why neither can get a port test.
* ``2026-12-23-spare-cells.rst``: the spare groups of both levels and the
  top's antennas without the diodes at the partition pins (run 38).
* ``2026-12-23-make-signoff.rst``: ``make signoff`` of release 1.1 from a
  clean checkout (runs 39 and 40), with the flat-timing miss of run 39, its
  fix, and the release runs.
* ``2026-12-23-release-1.2.rst``: release 1.2, the metal-only ECO of the
  top: how the changed cone was found, the frozen table, the ECO's sign-off
  (run 41) and ``make signoff`` from a clean checkout with all three
  sign-offs (run 42), and the release runs.
* ``2026-12-23-power-breakdown.rst``: release 1.1's power by group and by
  unit at both levels, and the partition's by bank-write phase and compute
  span (run 43), from which release 1.3's savings are chosen.
* ``2026-12-24-release-1.3.rst``: release 1.3's clock gating, clock trees
  and hold repair, the variants tried and taken out, and ``make signoff``
  from a clean checkout (runs 44 and 45).
* ``2026-12-24-area-breakdown.rst``: release 1.3's area by region, class,
  unit and storage group at both levels (run 46), from which release 1.4's
  savings are chosen.
* ``2026-12-24-release-1.5.rst``: the router's error flags, both modes in
  the flow, the top's setup miss at the solver's pivot and its useful skew
  in the ECO stage, the two electrical misses that only extraction showed
  (runs 56 to 63), ``make signoff`` from a clean checkout (run 64), the
  cause of its flat skew and correlation misses and the synthesis margin
  that mends them (run 65), and ``make signoff`` of the mend (run 66).
* ``2026-12-24-release-1.4.rst``: release 1.4's floorplan, the top's RTL
  changes and the closure trials (runs 47 to 54), ``make signoff`` from a
  clean checkout (run 55), and the release runs.
* ``2026-12-22-scan-and-xprop.rst``: a shift through every scan chain of
  the routed partition (8 chains, 186 to 187 flops) and of the routed top (52
  chains, up to 954 flops) of run 28, and a four-state run of the routed top
  in which no control output is unknown after reset (``make scan-sim``,
  ``make xprop-sim``), each seen to fail on a netlist with one fault.

Pictures
--------

Each picture names the run whose layout it shows. ``make picture`` draws the
placed levels with the Metal1 rails left out, and ``make picture-routed``
draws the routed top with its clock tree, repair and fill.

.. list-table::
   :header-rows: 1

   * - Picture
     - Layout
     - Run
   * - ``azi_part_placed.png``
     - placed partition
     - 66
   * - ``azi_top_placed.png``
     - placed top
     - 66
   * - ``azi_top_routed.png``
     - routed top
     - 66
