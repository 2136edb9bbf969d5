Kuchipudi-AZI releases
======================

Release 1.5
-----------

Release 1.5 mends two faults of the ingest router's error flags, and its
flow times, repairs and gates the shift mode as well as the functional one
at both levels, with timing views of the shift mode in the hand-off. It is
a new build from RTL in release 1.4's floorplan, with the same clocks,
pins, limits and throughput, and the same area and power goals.

Release 1.5 is signed off. ``make signoff`` on a clean checkout of commit
ed42f01 with an empty build folder (run 66 of the runs table, record
"Release 1.5, error flags and the shift mode in the flow") built both
levels and gave SIGNOFF PASS for the partition and for the top, and every
project step on the same layout passed: flat timing with sign-off's
extraction, RC correlation, stage margins, broadcast stages, scan shift,
the four-state run, the floorplan checks, the abstract's antenna values
and equivalence. ``signoff run --release`` passed at both levels on the
same build, as did ``make model-accuracy`` and ``make handoff``, and CI
passed on a clean clone of the same commit.

The first sign-off of this release, run 64 on commit ad52ced, failed at
the top: useful skew that the ECO stage added at the solver pivot's clock
gate ``u_out_gate`` took the flat core_clk skew to 0.767 ns against
0.7 ns, and moved the worst path after global route, so the top's RC
correlation missed by -0.251 ns against 0.2 ns. Both are mended at their
cause (below).

What changed
~~~~~~~~~~~~

* A header of another type and a typed configuration payload beat wait
  for the idle decoder before they raise ``status_err_packet``, so a
  ``CLEAR`` ahead of them in the stream no longer clears their flag, and
  the router decodes a beat only while the ingest domain is open, so an
  ingest reset that cuts a read raises no flag even when its synchronizer
  passes it one edge late (specification, section Ingest FIFO and router).
  The bench run ``clear_order`` and two cuts in ``ingest_tb`` failed on
  release 1.4's RTL and pass now.
* Every layout stage holds both modes at each of its corners. Hold repair
  covers the paths from ``scan_in`` and into the partitions' scan pins, and
  the flow's slack gate stops on negative slack in either mode at both
  levels. CI runs the gate on the finished top and on a copy of the shift
  constraints that makes shift-mode hold fail (``make
  check-slack-gate-fault``). The top's inputs under case analysis stand
  behind the ports' ``sg13g2_dlygate4sd1_1`` again, since repair now pads
  their paths.
* Each level has Liberty views of the shift mode at the three corners,
  written from the shift constraints, which ``make handoff`` delivers and
  ``make model-accuracy`` compares with the netlists (integration notes,
  section Timing views).
* The ECO stage delays the clock gate of registers that miss the route
  margin where the paths that they launch have room, and repairs slew and
  capacitance that only the extracted wires show (flow reference, section
  Stages). It never clocks a gate's registers later than every other
  register of the level, so useful skew cannot widen the flat skew; in
  run 66 it added none.
* Synthesis of the top keeps a late derate of 1.10, 5% over the layout's,
  since it times ideal clocks and the top's tree spreads its registers by
  about 0.5 ns (timing constraints, section Timing constraints and
  budgets). Its netlist of 78,956 cells (79,790 in run 64) closes at the
  route margin without useful skew.

Figures
~~~~~~~

Release 1.4's figures are those of run 55 and release 1.5's those of run
66, at sign-off unless marked flow.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4
     - Release 1.5
   * - Partition setup / hold (ns)
     - 0.291 / 0.037
     - 0.290 / 0.063
   * - Partition power (mW)
     - 35.85
     - 36.52 (goal 36.87)
   * - Partition static drop
     - 0.068%
     - 0.129%
   * - Top setup / hold over both modes (ns)
     - 0.150 / 0.043
     - 0.126 / 0.028
   * - Top shift-mode hold, flow extraction (ns)
     - 0.032
     - 0.041
   * - Top power (mW)
     - 211.99
     - 214.58 (goal 233.89)
   * - Flat core_clk skew (ns)
     - 0.574
     - 0.449
   * - Flat setup / hold (ns)
     - 0.150 / 0.037
     - 0.125 / 0.028
   * - RC correlation at the top, mean delay / WNS
     - 0.24% / 0.026 ns
     - 0.51% / 0.011 ns
   * - Top static drop
     - 0.068%
     - 0.082%
   * - Top global-route overflow
     - 44
     - 10
   * - Useful skew buffers, ECO hold buffers at the top
     - none
     - none, none
   * - CI on a clean clone
     - 574 s
     - 1,500 s, beside a sign-off run

Release 1.4
-----------

Release 1.4 has release 1.3's function, clocks, pins by edge, limits,
throughput and power budgets in a die 5% smaller: 2901.4 x 2231.9 um
(6,475,635 um2, 1.30:1) against release 1.3's 2977 x 2290 um
(6,817,330 um2), under the goal of 6,476,463 um2 (specification, section
Area recovery outline). It is a new build from RTL. The partition is
release 1.3's, and its layout and views are the same byte for byte.

Release 1.4 is signed off by ``make signoff`` on a clean checkout of commit
fe245e8 with an empty build folder (run 55 of the runs table, record
"Release 1.4, area recovery"), which gave SIGNOFF PASS for the partition
and the top with the area goal and both power budgets as goals, and every
project check passed on the same layout. ``signoff run --release`` then gave SIGNOFF PASS on run 55's build for the
partition (30 checks, about 310 s, mutants 28 of 30 and 18 of 20 at the
release bars) and for the top (32 checks, about 1,560 s), and ``make
handoff`` wrote both levels' views there in 36 s without rebuilding a
stage.

What changed
~~~~~~~~~~~~

Each change was chosen from the area breakdown of release 1.3 (run 46,
record "Area breakdown of release 1.3"). The strip runs over the whole die
height, so the height came from where it costs the strip nothing, and the
top's cells shrank where the specification's rates did not need them.

* The channels between the partitions are 40.66 um in place of 59.56 um,
  the north margin 19.68 um in place of 21.08 um, and soft placement
  blockages cover the column's margins. The strip is 1539.16 um wide in
  place of 1614.76 um.
* The top's RTL holds 874 flip-flops and 5 clock gates fewer: the
  sequencer reads the round's settings bank in place of a round copy, back
  substitution drops two registers that no update reads, the weight table
  writes each set as the solver offers it, and the merger's FIFO is written
  from the result link registers and holds exactly its 15-cycle credit
  loop (specification, sections Sequencer and weight broadcast and
  Merger). The outputs, their order and every bench figure are unchanged.
* The weight and kernel tables' read capture flops are placed and fixed by
  the floorplan at their SRAM pins (specification, section Top strip).
* The top places at a density of 0.80 in place of 0.85, and its inputs
  under case analysis stand behind a ``sg13g2_dlygate4sd3_1`` (flow
  reference, sections Placement and repair and Clock tree).

Figures before and after
~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3's figures are those of runs 45 and 46 (the same layout), and
release 1.4's those of run 55. The partition's figures are the same in both
releases.

.. list-table:: Floorplan
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Release 1.4
   * - Die (um)
     - 2977 x 2290
     - 2901.4 x 2231.9
   * - Die area (um2)
     - 6,817,330
     - 6,475,635
   * - Partition outline (um)
     - 1346.88 x 515
     - 1346.88 x 515
   * - Channels between partitions (um)
     - 59.56
     - 40.66
   * - West, south and north margins (um)
     - 15.36, 30.24, 21.08
     - 15.36, 30.24, 19.68
   * - Strip width (um)
     - 1614.76
     - 1539.16
   * - Free area of the strip (um2)
     - 2,881,398
     - 2,621,441
   * - Top's cells in the strip, routed
     - 68.8% of its free area
     - 73.2% of its free area
   * - Top's cells, routed, over the whole free area
     - 65.2%
     - 71.0%
   * - Global-route overflow, partition and top
     - 0, 12
     - 0, 44

.. list-table:: Routed cell area by class (um2)
   :header-rows: 1

   * - Class
     - Partition
     - Top 1.3
     - Top 1.4
   * - Logic
     - 112,175
     - 528,685
     - 516,400
   * - Flip-flops
     - 95,276
     - 1,117,855
     - 1,062,337
   * - Clock gates
     - 894
     - 9,377
     - 9,223
   * - Tree buffers
     - 6,407
     - 73,255
     - 71,320
   * - Hold cells
     - 5,432
     - 27,789
     - 15,060
   * - Repair buffers
     - 16,705
     - 166,847
     - 181,903
   * - Repair gates
     - 494
     - 28,996
     - 33,686
   * - Spare cells
     - 2,885
     - 25,964
     - 26,541
   * - Tie cells
     - 4,594
     - 9,986
     - 9,986
   * - Total
     - 244,862
     - 1,988,755
     - 1,926,456

.. list-table:: Layout, power and timing
   :header-rows: 1

   * - Figure
     - Partition
     - Top 1.3
     - Top 1.4
   * - Synthesized cells
     - 13,450
     - 81,160
     - 79,546
   * - Flip-flops (spare flops aside)
     - 1,500
     - 17,601
     - 16,727
   * - Wire length (m)
     - 0.82
     - 7.29
     - 7.15
   * - Clock buffers
     - 566
     - 5,148
     - 4,801
   * - Hold cells (hold repair)
     - 692
     - 3,458
     - 1,868
   * - Power, sign-off (mW)
     - 35.85
     - 213.23
     - 211.99
   * - Top's own cells (mW): clock network, sequential, combinational,
       SRAMs, leakage
     -
     - 69.84: 16.38, 34.12, 16.14, 3.20, 0.027
     - 68.61: 15.48, 33.93, 16.01, 3.20, 0.026
   * - Setup and hold slack at sign-off (ns)
     - 0.291, 0.037
     - 0.145, 0.061
     - 0.150, 0.043
   * - Flat setup and hold (ns)
     -
     - 0.144, 0.037
     - 0.150, 0.037
   * - Flat core_clk insertion and skew (ns)
     -
     - 4.66, 0.503
     - 4.60, 0.574
   * - Static drop, VDD
     - 0.068%
     - 0.082%
     - 0.068%
   * - Longest scan chain (flops)
     - 190
     - 962
     - 907

The top's flip-flops fell by 55,518 um2. Its hold cells fell by half with
the new placement and tree, and its repair buffers and gates rose by
19,746 um2 in the denser strip. The top's power fell by 1.2 mW with the
flip-flops.

Known limitations
~~~~~~~~~~~~~~~~~

* The flat core_clk skew (0.574 ns) is within its 0.7 ns limit but above
  the plan's aim of 0.3 ns, and rose from release 1.3's 0.503 ns with the
  placement density of 0.80, which spreads the solver.
* The top's placement and clock-tree stages lose 0.115 and 0.460 ns near
  their margins of 0 and 0.25 ns (``make stage-margins``, run 55), with no
  escape.
* The top's timing views keep no bound on the reset inputs, and read 4.1
  ns (slow) and 1.6 ns (fast) more setup slack at ``core_rst_n`` than the
  netlist (``make model-accuracy`` on run 55's build). Every other port of
  the top's views is within +0.155 and -0.188 ns of the netlist, and the
  partition's views within +0.028 and -0.116 ns.
* The lost reset of the partition's ``u_fetch.first_word_q`` survives the
  partition benches; ``make mutant-proof`` proves it equal at the ports.
* The partition keeps release 1.3's layout. About 12,000 um2 of its cells
  (tie cells, hold cells at its pin registers and bank inputs, tree and
  read-data buffers) could come out, which would narrow it by about 38 um
  at 62% and widen the strip by as much, but that needs the partition laid
  out and signed off anew (record "Release 1.4, area recovery").
* The layout gives each tied SRAM pin a tie cell of its own (1,374 at the
  top, 632 in the partition).
* Release 1.3's limitations on the weight path, the ingest port register
  and gated registers that hold across a reset still stand.

Release 1.3
-----------

Release 1.3 has release 1.2's function at the same clocks, outline, pins,
floorplan, limits and throughput, with less power: 35.85 mW for the
partition and 213.23 mW for the top at sign-off, against the budgets of
36.87 and 233.89 mW (specification, section Power budget) and release
1.1's 40.97 and 259.88 mW. It is a new build from RTL. Release 1.2's change
to ``status_pivot`` is part of ``rtl/`` and ``model/``, and its patches and
ECO configuration stay at commit 2d1c281, which builds and signs off
releases 1.1 and 1.2.

Release 1.3 is signed off by ``make signoff`` on a clean checkout of commit
409199b with an empty build folder (run 45 of the runs table, record
"Release 1.3, power recovery"), which gave SIGNOFF PASS for the partition
and the top with both power budgets as goals, and every project check
passed on the same layout. ``signoff run --release`` then gave SIGNOFF PASS on run 45's build for the
partition (30 checks, about 225 s, mutants 28 of 30 and 18 of 20 at the
release bars) and for the top (32 checks, about 1,710 s), and ``make
handoff`` wrote both levels' views there in 34 s without rebuilding a
stage.

What changed
~~~~~~~~~~~~

Each change was chosen from the breakdown of release 1.1 (run 43, record
"Power breakdown of release 1.1"), whose largest lines were the clock pins
of registers that load unchanged data: 23.2 mW in the partition's
bank-write phase with no command, and 49.6 mW of flip-flops and 26.3 mW of
clock network in the top's own 96.0 mW.

* The partition's datapath registers load through clock gates only in the
  cycle their data is new (specification, section Gated registers). The
  accumulator, the output stage and ``cfg_shift_q`` still load every cycle,
  because an enable there would show at ``res_data`` while ``res_valid`` is
  low, where no bench looks.
* At the top, the router's read stages, the geometry state, the solver's
  lane, pivot, reciprocal and back-substitution registers, the line-bank
  links and the result and output registers are gated, each with its enable
  also kept in its own process (specification, section Clock gating).
  ``out_tdata`` now holds its last beat, or zero after a core reset, while
  ``out_tvalid`` is low (interface specification, section Top-level ports).
* The clock trees take fewer levels in the partition and larger leaf
  clusters at the top, and hold repair keeps 0.10 ns only at the SRAM
  inputs and 0.03 ns elsewhere (flow reference, section Clock tree).

Figures before and after
~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.1's figures are those of runs 40 and 43 (the same layout), and
release 1.3's those of run 45.

.. list-table:: Power by group (mW), sign-off's power check
   :header-rows: 1

   * - Group
     - Partition 1.1
     - Partition 1.3
     - Top's own cells 1.1
     - Top's own cells 1.3
   * - Clock network
     - 4.04
     - 3.31
     - 26.27
     - 16.38
   * - Sequential
     - 13.90
     - 10.24
     - 49.63
     - 34.12
   * - Combinational
     - 6.95
     - 6.21
     - 16.91
     - 16.14
   * - Macro
     - 16.08
     - 16.08
     - 3.20
     - 3.20
   * - Leakage
     - 0.004
     - 0.004
     - 0.027
     - 0.027
   * - Total
     - 40.97
     - 35.85
     - 96.01
     - 69.84
   * - Sign-off figure, partitions counted at their own run's figure
     -
     -
     - 259.88
     - 213.23

.. list-table:: Power by unit (mW), from sign-off's instance tables
   :header-rows: 1

   * - Unit
     - 1.1
     - 1.3
   * - Partition line banks (SRAMs)
     - 16.08
     - 16.08
   * - Partition ``u_mac``
     - 7.94
     - 5.66
   * - Partition ``u_fetch``
     - 3.95
     - 3.39
   * - Partition clock tree
     - 4.04
     - 3.09
   * - Partition pin registers
     - 1.58
     - 1.02
   * - Partition logic without a unit name
     - 6.95
     - 6.21
   * - Top ``u_solver``
     - 28.25
     - 21.80
   * - Top clock tree
     - 25.54
     - 15.54
   * - Top ``u_router``
     - 5.23
     - 1.27
   * - Top ``u_merger``
     - 2.45
     - 0.74
   * - Top ``u_sequencer``
     - 1.85
     - 0.67
   * - Top registers outside a unit (partition links, result capture)
     - 3.37
     - 1.32
   * - Top ``u_broadcast``, ``u_weight_table`` and their SRAMs
     - 6.63
     - 6.58
   * - Top logic without a unit name
     - 16.91
     - 16.16

.. list-table:: Layout and timing
   :header-rows: 1

   * - Figure
     - Partition 1.1
     - Partition 1.3
     - Top 1.1
     - Top 1.3
   * - Synthesized cells
     - 13,229
     - 13,450
     - 75,860
     - 81,160
   * - Cell area (um2)
     - 240,480
     - 244,862
     - 1,954,713
     - 1,988,755
   * - Wire length (m)
     - 0.77
     - 0.82
     - 7.05
     - 7.29
   * - Clock buffers
     - 434
     - 566
     - 7,371
     - 5,148
   * - Clock gates
     - 0
     - 29
     - 268
     - 304
   * - Hold cells
     - 675
     - 692
     - 3,799
     - 3,458
   * - Setup slack at sign-off (ns)
     - 0.253
     - 0.291
     - 0.068
     - 0.145
   * - Hold slack at sign-off (ns)
     - 0.044
     - 0.037
     - 0.048
     - 0.061
   * - Flat core_clk insertion and skew (ns)
     -
     -
     - 3.86, 0.523
     - 4.66, 0.503

The partition's clock tree has more buffers than release 1.1's, since each
of its 29 gates drives a tree of its own, yet takes 0.73 mW less, because
the trees behind the gates stop with their registers. Its wire grew by 7%
with the gates' enables and trees. The top's figures fell at every line
but the SRAMs, the weight path, which loads every cycle (the record says
why), and the ingest side, whose port register has no enable in front of
it.

Known limitations
~~~~~~~~~~~~~~~~~

* The flat core_clk skew (0.503 ns) is within its 0.7 ns limit but above
  the plan's aim of 0.3 ns. The partitions' SRAM clocks arrive 0.110 ns
  ahead of the earliest register, and the registers alone spread by 0.394
  ns. The flat insertion delay rose from 3.86 to 4.66 ns (limit 5.1) with
  the trees behind the new clock gates.
* The top's placement and clock-tree stages lose 0.143 and 0.379 ns near
  their margins of 0 and 0.25 ns (``make stage-margins``, run 45), with no
  escape.
* The top's timing views keep no bound on the reset inputs, and read 4.2
  ns (slow) and 1.7 ns (fast) more setup slack at ``core_rst_n`` than the
  netlist (``make model-accuracy`` on run 45's build). Every other port of
  the top's views is within +0.183 and -0.213 ns of the netlist, and the
  partition's views within +0.029 and -0.116 ns.
* The lost reset of the partition's ``u_fetch.first_word_q`` survives the
  partition benches; ``make mutant-proof`` proves it equal at the ports.
* The weight path and the ingest port register load every cycle (record
  "Release 1.3, power recovery").
* A gated register that holds its value across a core reset, such as the
  line-bank links, the result links and ``out_tdata``, would let its lost
  reset survive if the mutant check drew it, because the benches do not
  compare data while its valid bit is low. None was drawn in run 45; the
  gated tap positions, whose lost reset was drawn and survived, load every
  cycle again.
* Wire length grew with the gates and their trees, by 7% in the partition
  (0.77 to 0.82 m) and 3% at the top (7.05 to 7.29 m), so the plan's aim of
  less wire is not met.

Release 1.2
-----------

Release 1.2 changes one rule of the status outputs: ``CLEAR`` no longer
clears ``status_pivot``, which a core reset alone clears (interface
specification, section Top-level ports, with the reason). The change is
made in metal on release 1.1's spare cells, and the partition is release
1.1's. Release 1.1's RTL, bench and stage scripts are unchanged, so that
``make flow`` still rebuilds release 1.1. The RTL and bench changes are the
patches ``eco/rtl.patch`` and ``eco/bench.patch``, and ``make eco`` builds
release 1.2 from release 1.1's routed top (flow reference, section
Functional ECO).

Release 1.2 is signed off by ``make signoff`` on a clean checkout of commit
966d4df with an empty build folder (run 42 of the runs table, record
"Release 1.2, the metal-only ECO of the top"). In one run of 3 h 49 min it
built release 1.1's levels and then the ECO, and gave SIGNOFF PASS for the
partition (558 s), for release 1.1's top (5,675 s) and for the ECO's
configuration ``signoff/azi_top_eco.toml`` (5,916 s, 32 checks, with the
kit's extra DRC rules), and every project check passed on both tops'
layouts. The ECO's layout is byte for byte that of run 41, the first build
of the ECO in the working build folder, and every figure below but the run
times is the same in both runs. ``signoff run --release`` passed for the
ECO's configuration and for the partition on run 42's build (33 checks in
2,827 s, and 29 checks in 368 s), as it had on run 41's. CI rebuilt both
releases' top DEFs byte-identical to these runs from a clean clone.

The change
~~~~~~~~~~

Synthesis of the patched copy and the cone derivation found exactly one
changed register input, ``u_status.status_pivot``'s D, whose new function
``status_pivot | (out_pivot & out_valid)`` of three existing registers
replaces ``(status_pivot & ~clear) | (out_pivot & out_valid)``. Synthesis
mapped it onto two spare gates, which the ECO stage connected in the group of
tile 11_2, about 60 um from the flop. The old cone's gates stay in place and
drive nothing.

.. list-table::
   :header-rows: 1

   * - Spare cell
     - Master
     - Place (um)
     - Connection
   * - ``spare_11_2_aoi0``
     - ``sg13g2_a21oi_1``
     - 2306.88, 502.74
     - A1 ``out_pivot``, A2 ``out_valid``, B1 ``status_pivot``
   * - ``spare_11_2_inverter1``
     - ``sg13g2_inv_2``
     - 2296.80, 495.18
     - drives ``status_pivot``'s D

No spare diode was needed: after the route, which cured antennas with metal
bridges alone, no net broke an antenna rule.

Figures before and after
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (run 40)
     - Release 1.2 (runs 41, 42)
   * - Cells added, removed, resized, moved (sign-off, frozen)
     - 
     - 0, 0, 0, 0
   * - Nets routed again (sign-off, frozen)
     - 
     - 9 (the 8 that the stage touched and one neighbour)
   * - GDS layers of the top cell that differ
     - 
     - Metal1 to Metal5, Via1 to Via3
   * - Setup, hold at sign-off, top
     - 0.068, 0.048 ns
     - 0.068, 0.048 ns
   * - Setup, hold in the ECO stage's extraction
     - 0.059, 0.047 ns
     - 0.059, 0.047 ns
   * - Flat setup, hold (sign-off's extraction)
     - 0.068, 0.044 ns
     - 0.068, 0.044 ns
   * - Flat ``core_clk`` insertion, skew
     - 3.857, 0.523 ns
     - 3.857, 0.523 ns
   * - RC correlation, top
     - 0.34%, -0.037 ns
     - 0.34%, -0.037 ns
   * - ECO stage run time (8 threads)
     - 
     - 25 s in run 41, 20 s in run 42, with its two extractions
   * - Top sign-off, whole run
     - 6,113 s in run 40, 5,675 s in run 42
     - about 5,470 s in run 41, 5,916 s in run 42

``make eco-report`` gives the frozen figures, slack and layers, and ``make
eco-bench`` shows the new bench run ``pivot_kept`` failing on release 1.1's
RTL (``status_pivot is 0, expected 1``) and all eleven runs of release 1.2
passing on the patched copy.

Release 1.1
-----------

Release 1.1 adds spare cells to both levels of release 1.0 and takes the
diodes away that release 1.0 stood beside every partition pin. Its layout is
the one that ``make signoff`` built from a clean checkout of commit
a912d05 with an empty build folder (run 40). RTL, constraints and the
function of the block are those of release 1.0, and release 1.0 still
builds from its own commit, eb309e0.

What changed
~~~~~~~~~~~~

* Spare cells. Every 200 um tile of either level with free rows holds one
  group of ordinary gates (two ``inv_2``, two ``nand2_1``, two ``nor2_1``,
  a ``mux2_1``, an ``a21oi_1``, an ``o21ai_1`` and a ``buf_2``), a scan flop
  of the design's reset style and two antenna diodes, with its inputs tied
  and its outputs open, and the weight table's seven channels between SRAMs
  hold three groups each. The flops take the clock tree and the scan
  chains. The specification, section Spare cells, gives the plan and the
  query that finds the cells.
* Antennas. The top's antenna repair and sign-off's antenna check judge each
  net that crosses a partition's edge with the antenna values of the
  partition's abstract, which ``make check-antenna-lef`` recomputes from the
  routed partition. The top needs no diode for them.
* Scan outputs. Every chain ends in the port delay cell ahead of its output
  buffer, which holds the scan output in the shift mode.
* Sign-off. Every whole run of the top runs the kit's extra DRC rules, and
  ``make signoff`` also proves both routed netlists equal to their RTL and
  runs the antenna-value and floorplan fault checks. The correlation check
  judges its own timing of sign-off's extraction.
* Surviving mutants. The lost resets of ``u_mac.weight_q`` and ``u_fetch.word_q``
  still survive and stay listed. ``make mutant-proof`` proves both equal to
  the RTL at the partition's ports, the second under the interface's rules,
  and finds a third lost reset different. No port test can exist for either
  (verification plan, section Mutant proofs).

Figures before and after
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (run 37)
     - Release 1.1 (run 40)
   * - Spare groups, partition
     - none
     - 15 (255 cells, 2,885 um2)
   * - Spare groups, top
     - none
     - 135 (2,295 cells, 25,964 um2)
   * - Diodes beside the partition pins
     - 993
     - none
   * - Antenna nets at the top (sign-off)
     - 0
     - 0
   * - Kit's extra DRC rules at the top
     - not run
     - 862 rules, no marker
   * - Top drc check
     - 1,795 s
     - 5,936 s
   * - make signoff
     - 64 minutes
     - 130 minutes
   * - Partition utilization, placed
     - 62.4%
     - 63.2%
   * - Longest top chain
     - 954 flops
     - 962 flops
   * - Setup, hold at sign-off, partition
     - 0.312, 0.075 ns
     - 0.253, 0.044 ns
   * - Setup, hold at sign-off, top
     - 0.130, 0.097 ns
     - 0.068, 0.048 ns
   * - Setup, hold, flat
     - 0.130, 0.067 ns
     - 0.068, 0.044 ns
   * - core_clk insertion, skew, flat
     - 3.68, 0.571 ns
     - 3.86, 0.523 ns
   * - Power, partition and top
     - 41.2, 255.9 mW
     - 41.0, 259.9 mW
   * - Static IR drop, worst rail
     - 0.073%, 0.066%
     - 0.135%, 0.072%
   * - Top global route overflow
     - 553 tracks
     - 200 tracks
   * - Cells, top (counted, synthesized)
     - 70,698, 75,387
     - 71,145, 75,860
   * - CI on a clean clone
     - 858 s
     - 1,079 s
   * - Release runs, partition and top
     - 347 s, 2,814 s
     - 270 s, 2,319 s

Verdicts
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Run
     - azi_part
     - azi_top
     - Time
   * - ``make signoff`` (whole runs with ``--record``, then the project's
       checks)
     - SIGNOFF PASS
     - SIGNOFF PASS
     - 130 minutes in all
   * - ``signoff run --release`` on the same build
     - SIGNOFF PASS, 270 s
     - SIGNOFF PASS, 2,319 s
     - 43 minutes

Every project check of ``make signoff`` passed: flat timing with sign-off's
extraction, RC correlation, stage margins, broadcast stages, scan shift
through all 52 chains, the four-state run, the floorplan checks with their
faults, the partition abstract's antenna values and the equivalence of both
routed netlists. Run 39, the same run on the commit before, failed at flat
timing, which read -0.023 ns of hold at ``scan_out[0]`` in the shift mode,
where chain 0 ended on an early-clocked spare flop, and counted the spare
gates' open outputs as unannotated drivers. The delay cell at every chain's
end and the count of loaded drivers only are the fix. The figures are in
the run record "Whole sign-off of release 1.1" and in ``runs/signoff.csv``.

Known limitations
~~~~~~~~~~~~~~~~~

* The top's placement, clock-tree and global-route stages lose more than
  their margins near them (up to 0.221, 0.581 and 0.623 ns against 0, 0.25
  and 0.25 ns) on single long solver nets and SRAM reads. No endpoint
  escapes, and the route margin covers its loss.
* The top's ECO stage ends at 0.059 ns in the flow's extraction, short of
  its 0.10 ns route margin, while sign-off reads 0.068 ns.
* The flat core_clk skew is 0.523 ns, within the 0.7 ns limit but above the
  plan's aim of 0.3 ns.
* The top's timing views keep no bound on ``core_rst_n`` and
  ``ingest_rst_n`` and are optimistic there (3.4 ns at ``core_rst_n``, slow
  corner). The chip must bound both resets itself.
* A release run leaves the kit's extra DRC rules out by the sign-off
  command's own rule, so they count in the whole runs of ``make signoff``.
  No run checks metal density, since the block holds filler cells but no
  metal fill.
* The lost resets of ``u_mac.weight_q`` and ``u_fetch.word_q`` survive as
  mutants, proved to change no port of the partition. At the top the second
  rests on an argument from the RTL. The line-bank probe that catches three
  more partition mutants runs only in the extra bench.
* Hold repair is not held to the listed hold cells. It used only the
  buffers of drive 1, 2 and 4.

Release 1.0
-----------

Release 1.0 is the azimuth interpolator ``azi_top`` with its four
``azi_part`` partitions, signed off on IHP SG13G2 at 155 MHz. The layout is
the one that ``make signoff`` built from a clean checkout of commit 278468a
with an empty build folder (run 37). Commit f2602c7 later split the flow's
settings into files of their own, and its rebuild gave byte-identical DEF,
SPEF, netlists, LEF and Liberty at both levels. The sign-off configurations
(but for one comment), RTL, constraints and testbenches are unchanged since
278468a, and this note is part of the release commit.

Verdicts
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Run
     - azi_part
     - azi_top
     - Time
   * - ``make signoff`` (whole runs with ``--record``, then the project's
       checks)
     - SIGNOFF PASS
     - SIGNOFF PASS
     - 64 minutes in all
   * - ``signoff run --release`` on the same build
     - SIGNOFF PASS, 347 s
     - SIGNOFF PASS, 2,814 s
     - 53 minutes

Every project check of ``make signoff`` passed: flat timing with sign-off's
extraction (setup 0.130 ns, hold 0.067 ns, core_clk insertion 3.68 ns, skew
0.571 ns), RC correlation (0.31% and -0.025 ns in the partition, 0.18% and
0.010 ns at the top), stage margins (no escape), broadcast stages (5 for all
four partitions), scan shift through all 52 chains, the four-state run and
the routed floorplan check. At the release bars, which do not count the
partition's extra bench, the partition's benches catch 27 of 30 mutants and
18 of 20 in control logic. The figures of each run are in the run record
"Whole sign-off from a clean checkout" and in ``runs/signoff.csv``.

Hand-off views
~~~~~~~~~~~~~~

``make handoff`` writes each level's views into ``build/handoff/LEVEL/``:
the merged GDS, the LEF abstract, Liberty at the slow, typical and fast
corners of sign-off, the Verilog netlist with and without supply pins, SPEF
at the three corners, and a stand-alone SDC of each mode with the port
delays resolved. The integration notes, section Hand-off views, list each
file, how it is made and what it was checked against, and give the accuracy
of the timing models.

Known limitations
~~~~~~~~~~~~~~~~~

* The top's placement, clock-tree and global-route stages lose more than
  their margins near them (up to 0.150, 0.428 and 0.297 ns against 0, 0.25
  and 0.25 ns) on single long solver nets. No endpoint escapes, and the
  route margin covers its loss.
* The top's ECO stage ended at 0.081 ns in the flow's extraction, short of
  its 0.10 ns route margin, while sign-off reads 0.130 ns.
* The flat core_clk skew is 0.571 ns, within the 0.7 ns limit but above the
  plan's aim of 0.3 ns.
* The top's timing views keep no bound on ``core_rst_n`` and
  ``ingest_rst_n`` and are optimistic there. The chip must bound both resets
  itself. At its outputs the views read up to 46 ps more hold slack than the
  netlist at the fast corner.
* The kit's extra DRC rules were not run at the top, and sign-off checked
  no metal density there (its notes on the release run).
* The lost reset of ``u_mac.weight_q`` (partition) and of ``u_fetch.word_q``
  (top) survive as mutants. The line-bank probe that catches three more
  partition mutants runs only in the extra bench.
* Hold repair is not held to the listed hold cells. It used only the
  buffers of drive 1, 2 and 4.
