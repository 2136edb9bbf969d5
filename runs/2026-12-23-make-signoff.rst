Whole sign-off of release 1.1 (runs 39 and 40)
===============================================

Run 39
------

``make signoff SIGNOFF_RECORD=1`` ran on a fresh clone of commit 3715121
with an empty build folder, at 8 flow threads and 10 sign-off jobs. It
rebuilt run 38's final DEFs and netlists byte for byte. The partition passed
its whole run (689 s), and the top passed every check but its faults,
the kit's extra DRC rules among them (drc 5,477 s). Three project checks
failed.

.. code-block:: text

   azi_top  signoff            FAIL    5707 s  SIGNOFF FAIL azi_top (not signed off): 30 passed; failed: faults
   both     flat-timing        FAIL      10 s
   both     correlation        FAIL      16 s

Flat timing and correlation stopped at their count of drivers without
parasitics::

   FLAT mode=func corner=slow figure=unannotated_drivers value=1954 limit=<=16 result=FAIL
   CORR level=azi_top error="1353 drivers without parasitics"

All but four of the 1,954 are the spare gates' outputs, which drive no net.
The top's fault check failed with them, because its flat-timing fault
stopped at the same count before it reached the clock pins that it plants.
Once a driver whose net has no load was counted apart (``open_outputs``),
correlation passed, and flat timing found a hold miss in the shift mode at
the fast corner::

   Startpoint: spare_6_11_flop0 (rising edge-triggered flip-flop clocked by core_clk)
   Endpoint: scan_out[0] (output port clocked by core_clk)
      1.550 ^ spare_6_11_flop0/CLK (sg13g2_sdfrbpq_1)
      1.739 ^ scan_out[0] (out)
      1.765 ^ u_part1/u_mac.acc_q[4]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
     -0.023   slack (VIOLATED)

Chain 0 now ends on a spare flop clocked 0.215 ns before the register that
sign-off's port-delay script takes as the output's reference, which in flat
timing is a partition register. The flow repairs hold with the functional
constraints only, where scan outputs are unconstrained, and the next top
scan outputs held by 0.036 to 0.043 ns. Sign-off of the top alone, whose
reference lies among the top's own registers, read 0.027 ns at
``scan_in[15]``.

Fix
---

Every chain now ends in the port delay cell (``sg13g2_dlygate4sd1_1``)
ahead of its output buffer (commit a912d05), and both checks count drivers
without loads apart. On the rebuilt layout flat timing read 0.057 ns of hold
in the shift mode at the fast corner with the flow's extraction, and 0.053 ns
with sign-off's.

Run 40
------

``make signoff SIGNOFF_RECORD=1`` ran on a fresh clone of commit a912d05
with an empty build folder, from 05:59 to 08:09 UTC, alongside one flow
rebuild in the working folder, and every step passed. Its final DEFs and
netlists equal those of the working folder's rebuild of the same commit.

.. code-block:: text

   both     flow               PASS     628 s
   azi_part signoff            PASS     745 s  SIGNOFF PASS azi_part: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
   azi_top  signoff            PASS    6113 s  SIGNOFF PASS azi_top: 31 passed; not applicable: frozen, rebuilt, record
   both     flat-timing        PASS      33 s  flat timing: every limit met
   both     correlation        PASS      18 s
   both     stage-margins      PASS      18 s
   azi_top  broadcast-stages   PASS      15 s
   both     scan-shift         PASS      17 s
   azi_top  four-state         PASS       7 s
   both     floorplan          PASS     120 s
   azi_part antenna-values     PASS       5 s
   both     equivalence        PASS      59 s
   make signoff: PASS

The whole run took 7,778 s (130 minutes), against 3,854 s for run 37. The
top's drc check took 5,936 s with the kit's extra rules (862 rules, no
marker), against 1,795 s without them in run 37, and it binds the top's run:
the longest of the extra decks ran 77 minutes on one core (71 in run 39). The summary is in
``runs/make-signoff-summary.txt`` and the two sign-off runs are excerpted in
``runs/signoff-azi_part.txt`` and ``runs/signoff-azi_top.txt``. The figures
were written to ``runs/signoff.csv`` with ``--record``.

.. list-table::
   :header-rows: 1

   * - Figure
     - azi_part
     - azi_top
   * - Setup slack, worst over modes (slow corner)
     - 0.253 ns
     - 0.068 ns, at an SRAM read into the weight table's capture
   * - Hold slack, worst over modes and corners
     - 0.044 ns
     - 0.048 ns
   * - Synthesized cells (limit 1.5 times the plan)
     - 13,229 (78,000)
     - 75,860; 71,145 counted, buffers and ties aside (90,000)
   * - Power on the workload run (typical corner)
     - 40.97 mW
     - 259.9 mW
   * - Static IR drop, VDD and VSS (limit 1.5%)
     - 0.061%, 0.135%
     - 0.066%, 0.072%
   * - Coverage, lines and branches
     - 100%, 100%
     - 98.07%, 96.81%
   * - Mutants caught, all and control
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
   * - rtl check
     - 1,076 of 1,492 next states proved
     - 17,172 of 17,601 proved, 3,001 s
   * - Antenna nets
     - 0
     - 0, with no diode but the 270 of the spare groups

Flat timing with sign-off's extraction:

.. list-table::
   :header-rows: 1

   * - Figure
     - func, slow
     - func, fast
     - shift, slow
     - shift, fast
   * - Setup WNS
     - 0.068
     - 2.058
     - 5.024
     - 5.919
   * - Hold WNS
     - 0.138
     - 0.044
     - 0.216
     - 0.053
   * - core_clk insertion, latest (limit 5.1)
     - 3.857
     - 1.651
     - 3.857
     - 1.651
   * - core_clk skew (limit 0.7)
     - 0.523
     - 0.214
     - 0.523
     - 0.214

RC correlation: partition 0.56% and -0.011 ns, top 0.34% and -0.037 ns,
and sign-off's table within 0.001 ns of the check's own timing at both
levels. Stage margins: no escape. The top's stages lose up to 0.221 ns
(placement, margin 0), 0.581 ns (tree, 0.25), 0.623 ns (global route, 0.25)
and 0.033 ns (route, 0.10) near their margins, and the partition's at most
0.032 ns. Broadcast stages: 5, 5, 5, 5. Scan shift: 8 chains of 188 to 189
flops in the partition and 52 chains of up to 962 flops at the top, no
mismatch. Floorplan: 63.2% placed and 67.3% routed in the partition, spare
groups within 129 um of every logic cell in the partition and 182 um (placed)
and 189 um (routed) at the top. The top's three faults each failed their
check.

``make handoff`` and ``make model-accuracy`` then ran on the same build. The
partition's views agree with its netlist within 0.034 ns in setup and
0.028 ns in hold at the slow corner. The top's views read 3.436 ns (slow)
and 1.442 ns (fast) more setup slack at ``core_rst_n`` than the netlist,
since they keep no bound on the resets, and are otherwise within 0.108 ns
in setup and 0.089 ns in hold.

Release runs
------------

``signoff run --release`` then ran on run 40's build, one level after the
other: SIGNOFF PASS for ``azi_part`` in 270 s (29 checks passed, not
applicable: frozen, rebuilt, levels, goals, faults) and for ``azi_top`` in
2,319 s (32 passed, not applicable: frozen, rebuilt). Both record checks
passed against the figures that run 40 wrote. At the release bars, which do
not count the partition's extra bench, the partition's benches catch 27 of
30 mutants and 18 of 20 in control logic. The top's release run leaves the
kit's extra DRC rules out by the command's own rule, and its drc check took
1,807 s. Excerpts are in ``runs/release-azi_part.txt`` and
``runs/release-azi_top.txt``.
