Release 1.5, error flags and the shift mode in the flow (runs 56 to 64)
========================================================================

Release 1.5 mends two faults of the ingest router's error flags and makes
the flow time, repair and gate the shift mode as well as the functional
one, with shift-mode timing views in the hand-off. Run 56 was the first
build with both modes in the flow and missed setup at the top. Runs 57 to
61 found the cause and judged the mend, runs 62 and 63 found two
electrical misses that only extraction shows, and run 64 is ``make
signoff`` on a clean checkout of commit ad52ced with an empty build folder.

Router flags
------------

A ``CLEAR`` in pair 1 to 4 of a configuration beat cleared the
``status_err_packet`` of a malformed packet that followed it, because a
header of another type raised the flag at once and a typed configuration
payload beat did not wait for ``cfg_ready``, while the decoder was still
carrying out the beat before. The top-level bench run ``clear_order``
failed 40 of its 60 checks on release 1.4's RTL::

  clear_order    FAIL   0.905 s  [6333000] MISMATCH case line 63: status_err_packet is 0, expected 1

An ingest reset that cut a read could raise the flag from the cleared FIFO
word when the ingest-to-core synchronizer passed the reset one core edge
late, since the flags were decoded from stage 2 without ``core_open``.
``ingest_tb`` holds that synchronizer stage for one more edge::

  MISMATCH cut header read: packet errors: 1, expected 0
  MISMATCH cut final beat: packet errors: 2, expected 1

Both branches now wait for the idle decoder, and stage 2 is decoded only
while ``core_open`` is high. Both tests pass, every other bench run passes
with the same cycle counts (27,438; 2,865 / 2,865; 2,922 for 2,000), and
the top's mutants stay at 30 of 30 and 20 of 20.

Shift mode in the flow
----------------------

Each layout stage now holds a scene for each mode and corner, and the slack
gate at the end of the flow judges each mode. On release 1.4's routed top
the gate read 0.147 / 0.032 ns in the functional mode and 4.657 / 0.032 ns
in the shift mode (flow extraction). The top's shift scenes time the
partitions by their shift views, which must be read before the functional
ones, since laypnr takes a cell's arcs from the first view it reads; read
second, the partition's ``scan_in`` checks were dropped (STA-1122).

Run 56, with the new RTL and both modes, missed setup at the top:

.. list-table::
   :header-rows: 1

   * - Run
     - Top netlist, flow, partition
     - Global route, before / after repair (ns)
     - Finish, setup / hold (ns)
   * - 56
     - new RTL (synthesis keeps its effort-2 build), both modes, partition
       of the new flow
     - -1.623 / -0.635, overflow 172
     - -0.326 / 0.037
   * - 57
     - new RTL (effort-3 build), functional mode only, release 1.4's
       partition
     - -0.466 / 0.020, overflow 40
     - 0.193 / 0.048
   * - 58
     - run 57's netlist, both modes, run 56's partition
     - -1.651 / 0.055, overflow 99
     - 0.150 / 0.061
   * - 59
     - run 56's netlist, functional mode only, release 1.4's partition
     - -0.530 / 0.162
     - 0.217 / 0.055

Synthesis reads the partition's slow view, and the new partition's view
made it keep its effort-2 build (by 0.1% of its rating) where release
1.4's gave effort 3. Runs 57 to 59 show that neither the netlist nor the
second mode alone loses the setup: run 56's netlist closes with the
functional flow and run 57's with both modes. Run 56's failing paths all
end at ``u_solver.u_engine.u_pivot.out_scale``, 5.5 ns of logic from the
square root's ``root`` registers, whose clock gate ``u_out_gate`` the tree
clocked 0.34 ns before the launching registers::

  3.883 ^ u_solver.u_engine.u_pivot.u_sqrt.root[2]$_DFF_PP0_/CLK
  9.992 ^ u_solver.u_engine.u_pivot.out_scale[18]$_DFFE_PP0P_/CLK  (6.452 later)
  -0.326   slack (VIOLATED)

Repair could not win it back: the ECO stage's repair changed 10 cells and
ended at -0.326 ns, and with laypnr's high repair effort the global-route
stage ended at -0.622 ns and the finish at -0.303 ns (run 60), and the ECO
stage at -0.326 ns. The ``out_scale`` registers launch paths with 2.9 ns to
spare, so the ECO stage now delays such a gate's clock by buffers, one at a
time, while its registers miss the route margin and their launch paths
keep it, and then repairs hold to the margin (run 61, on run 56's routed
top): five ``sg13g2_buf_2`` ahead of ``u_out_gate``, setup 0.110 ns and
hold 0.083 ns after routing. Repairing only missed hold there had left
0.012 ns at ``out_scale[11]``.

CI on a clean clone of commit 62f7bdb (run 62) then failed sign-off's
electrical check on the partition::

  fail slew/func/slow_1p08V_125C: 2 pins over; worst rebuffer922/A 2.644 ns (at most 2.507), _12155_/Y 2.64 ns (at most 2.507)

A ``sg13g2_o21ai_1`` drove 780 um of wire to the buffer ahead of bank 0's
``A_ADDR[3]``, which the placement estimate put at 1.12 ns. The ECO stage
now also runs when a pin misses its slew limit on the extracted wires and
buffers such nets first: 5 cells changed, 4 nets routed again, slack
unchanged. CI then passed on a clean clone of commit 8ee30c9 in 1,457 s,
beside a sign-off run.

That sign-off (run 63) gave SIGNOFF PASS for the partition and failed the
top's electrical check in the shift mode::

  fail capacitance/shift/slow_1p08V_125C: 1 pins over; worst rebuffer51482/X 304.4 fF (at most 300)

A ``sg13g2_buf_1`` on the scan link into ``u_router.stage_beat[4]/SCD``
drove a long wire that global route's estimate had passed. The ECO stage
now counts the cells' pins over their slew or capacitance limit, leaving
out SRAM and partition pins, and repairs them: on run 63's routed top, one
pin before and none after, setup 0.178 ns and hold 0.085 ns (0.042 ns in
the shift mode).

Run 64
------

``make signoff SIGNOFF_RECORD=1`` on a clean checkout of commit ad52ced
built both levels in 954 s and gave SIGNOFF PASS for the partition in
666 s (setup 0.290 ns, hold 0.063 ns, 36.52 mW, 0.129% drop). The flow's
slack gate read, with its own extraction:

.. list-table::
   :header-rows: 1

   * - Level
     - Functional, setup / hold (ns)
     - Shift, setup / hold (ns)
   * - azi_part
     - 0.287 / 0.063
     - 22.534 / 0.063
   * - azi_top
     - 0.178 / 0.085
     - 4.210 / 0.042

At the top the ECO stage put three ``sg13g2_buf_2`` ahead of
``u_out_gate`` (setup -0.099 to 0.178 ns), buffered the one pin over its
capacitance limit and repaired hold with 830 buffers. The top's
sign-off (5,831 s) gave SIGNOFF FAIL. 30 checks passed: slack 0.206 ns
setup and 0.084 ns hold over both modes and corners, 215.34 mW against the
233.89 mW goal, a static drop of 0.07%, DRC and LVS clean. The fault
check failed::

  error flat_timing_clock_leaf_cut: the command fails without the fault: make[1]: *** [Makefile:474: flat-timing] Error 1
  FLAT mode=func corner=slow figure=core_clk_skew value=0.770 limit=<=0.7 result=FAIL

``make flat-timing`` with sign-off's extraction then read the same miss
(0.767 ns at the slow corner in both modes; setup 0.205 ns), and ``make
correlation`` missed at the top::

  CORR level=azi_top figure=wns_difference value=-0.251 limit=|x|<=0.2 result=FAIL

``make stage-margins`` passed. Neither miss is analysed yet; both are rows
of ``signoff/pending``. The later steps of ``make signoff`` had not
finished when this record was written, and ``make model-accuracy``
and ``signoff run --release`` were not run on this build. CI passed on a
clean clone of the same commit in 1,332 s beside this run, and ``make
handoff`` wrote both levels' views of both modes in 97 s.

Flat skew and correlation (runs 65 and 66)
------------------------------------------

The flat arrivals of run 64 put the 24 ``out_scale`` registers behind the
three skew buffers last, 0.263 ns after every other register::

  4.269 3.863 u_solver.u_engine.u_pivot.out_scale[5]$_DFFE_PP0P_/CLK
  4.006 3.625 u_solver.u_engine.g_slot[1].g_scale[1].value_q[14]$_DFF_PP0_/CLK
  ...
  3.502 3.169 u_part2/u_banks.g_bank[0].u_sram.u_macro/A_CLK

Without them the spread was 0.504 ns. The useful skew therefore caused the
skew miss, and since it is added after global route, it also moved the
worst path away from the estimate that the correlation compares
(global route -0.045 ns, sign-off 0.206 ns). The miss it closed came from
the netlist: with the layout's own derate of 1.05, synthesis rated its
effort-2 build 0.1% better than its effort-3 build and kept it, and its
5.5 ns path from the square root to ``out_scale`` could not take the
0.34 ns by which the tree clocked ``u_out_gate`` early.

Two changes followed:

* Synthesis of the top reads ``constraints/azi_top.synth_margin.sdc``, a
  late derate of 1.10, since it times ideal clocks and the top's tree
  spreads its registers by about 0.5 ns. It then kept its effort-3 build
  (78,969 cells against 79,803 by synthesis's own count, 78,956 against
  79,790 by sign-off's, the same 16,727 registers, and an estimate
  that meets the clock with 0.01 ns to spare under the larger derate).
  The partition's synthesis reads no such file, and its layout is byte for
  byte that of run 64.
* The ECO stage's useful skew may no longer clock a gate's registers later
  than every other register of the level: a buffer that would is taken out
  again.

Run 65 built the top from this netlist on run 64's partition:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup / hold (ns)
     - Note
   * - Placement
     - 0.274 / -
     - 
   * - Clock tree
     - 0.187 / 0.031
     - 
   * - Global route, before / after repair
     - -2.066 / 0.042, hold 0.064
     - overflow 10 (167 in run 64)
   * - ECO, before / after
     - 0.067 / 0.136, hold 0.041
     - the bound stopped the chain at ``u_solver.u_engine.g_lane[2].u_lane.u_input_gate`` (4.047 ns against 4.004 ns); one resized cell
   * - Finish, shift mode
     - 4.673 / 0.041
     - 

Sign-off's slack check on it (``--only slack,electrical``) read 0.126 ns
of setup and 0.028 ns of hold, and ``make flat-timing`` with the flow's
extraction a core_clk skew of 0.475 ns.

Run 66
------

``make signoff SIGNOFF_RECORD=1`` on a clean checkout of commit ed42f01
with an empty build folder rebuilt run 65's layout (the DEFs of both
levels equal run 65's and those of CI's clean clone byte for byte; the
partition's equals run 64's) and passed every step:

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - flow
     - PASS, 814 s; slack gate at the top 0.136 / 0.041 ns (functional),
       4.673 / 0.041 ns (shift)
   * - ``azi_part`` sign-off
     - SIGNOFF PASS, 728 s: setup 0.290 ns, hold 0.063 ns, 36.52 mW
   * - ``azi_top`` sign-off
     - SIGNOFF PASS, 5,990 s (DRC 5,856 s of it, beside CI): 31 checks,
       setup 0.126 ns and hold 0.028 ns over both modes and corners,
       214.58 mW against 233.89 mW, 78,956 synthesized cells
   * - flat timing, sign-off extraction
     - PASS: core_clk skew 0.449 ns, insertion 3.496 to 3.944 ns; setup
       0.125 ns, hold 0.028 ns (fast corner)
   * - correlation
     - PASS: top 0.51% and 0.011 ns, partition 0.86% and -0.036 ns
   * - stage margins
     - PASS: no escapes; the top's placement and global-route stages lose
       up to 0.160 and 0.503 ns near their margins
   * - broadcast stages, scan shift, four-state run, floorplan checks,
       antenna values, equivalence
     - PASS

The flat skew that failed sign-off's fault check in run 64 is 0.449 ns,
and the fault check passes. ``make model-accuracy`` with sign-off's
extraction passed in 31 s. Away from the resets the views read within
0.115 ns of the netlists, the largest at the top's ``scan_in[1]`` (setup,
shift mode, slow corner, 0.115 ns optimistic against 29.572 ns of slack);
at the top's resets they are optimistic by up to 3.5 ns, a row of
``signoff/pending``. ``make handoff`` wrote
both levels' views of both modes in 69 s on CI's clone of the same layout.
CI passed on a clean clone of commit ed42f01 in 1,500 s beside this run.
``signoff run --release`` then passed on the same build: ``azi_part`` in
328 s (30 checks) and ``azi_top`` in 3,273 s (32 checks, with the record
compared against ``runs/signoff.csv``).
