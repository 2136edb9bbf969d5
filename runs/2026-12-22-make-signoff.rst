Whole sign-off from a clean checkout (run 37)
=============================================

Report
------

``make signoff SIGNOFF_RECORD=1`` ran on a fresh clone of commit 278468a
with an empty build folder, at 8 flow threads and 10 sign-off jobs, from
21:40 to 22:50 UTC. It rebuilt both levels to GDS with their ECO stages, ran
the sign-off command on the partition and then on the top, and then the
project's own checks on the same layout. Every step passed, and the rebuilt
final DEFs equal those of run 36 byte for byte.

.. code-block:: text

   both     flow               PASS     727 s
   azi_part signoff            PASS     548 s  SIGNOFF PASS azi_part: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
   azi_top  signoff            PASS    2419 s  SIGNOFF PASS azi_top: 31 passed; not applicable: frozen, rebuilt, record
   both     flat-timing        PASS      35 s
   both     correlation        PASS      12 s
   both     stage-margins      PASS      23 s
   azi_top  broadcast-stages   PASS      18 s
   both     scan-shift         PASS      27 s
   azi_top  four-state         PASS       8 s
   both     floorplan          PASS      37 s
   make signoff: PASS

The whole run took 3,854 s (64 minutes). The summary is in
``runs/make-signoff-summary.txt``, and the two sign-off runs are excerpted in
``runs/signoff-azi_part.txt`` and ``runs/signoff-azi_top.txt``. The figures
were written to ``runs/signoff.csv`` by the two runs with ``--record``.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - azi_part
     - azi_top
   * - Setup slack, worst over modes (slow corner)
     - 0.312 ns
     - 0.130 ns
   * - Hold slack, worst over modes and corners
     - 0.075 ns
     - 0.097 ns
   * - Synthesized cells (limit 1.5 times the plan)
     - 13,229 (78,000)
     - 75,387; 70,698 counted, buffers and ties aside (90,000)
   * - Power on the workload run (typical corner)
     - 41.18 mW
     - 255.9 mW, each partition at its own 41.18 mW
   * - Static IR drop, VDD and VSS (limit 1.5%)
     - 0.062%, 0.073%
     - 0.064%, 0.066%
   * - Coverage, lines and branches
     - 100%, 100%
     - 98.07%, 96.81%
   * - Mutants caught, all and control
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
   * - rtl check
     - 1,076 of 1,492 next states proved, 240 s
     - 17,170 of 17,601 proved, 431 of 55,677 points on random runs, 2,314 s
   * - Die area (goal at most 6,817,330 um2)
     - 693,640 um2
     - 6,817,330 um2

Flat timing with sign-off's extraction (``make flat-timing`` with both
levels' netlists and SPEF taken from the sign-off runs):

.. list-table::
   :header-rows: 1

   * - Figure
     - func, slow
     - func, fast
     - shift, slow
     - shift, fast
   * - Setup WNS
     - 0.130
     - 2.041
     - 5.040
     - 5.924
   * - Hold WNS
     - 0.275
     - 0.077
     - 0.215
     - 0.067
   * - core_clk insertion, latest (limit 5.1)
     - 3.682
     - 1.598
     - 3.682
     - 1.598
   * - core_clk skew (limit 0.7)
     - 0.571
     - 0.264
     - 0.571
     - 0.264

RC correlation: partition 0.31% and -0.025 ns, top 0.18% and 0.010 ns.
Stage margins: no escape at any stage of either level, with the worst
losses of run 36 (``2026-12-22-corner-rc.rst``). Broadcast stages: 5, 5, 5,
5 for 384 of 384 MAC input registers. Scan shift: 8 chains of 186 to 187
flops in the partition and 52 chains of up to 954 flops at the top, no
mismatch. The routed floorplan check passes at both levels (utilization
62.4% placed and 66.4% routed in the partition, pin pitch, chains, layers).

The top's fault check planted its three faults (a cut clock leaf for flat
timing, a bypassed broadcast register, a partition off its column) and each
failed its check.

Hand-off views and model accuracy
---------------------------------

``make handoff`` and ``make model-accuracy`` then ran on the same build
(85 s together). Each written SDC read back alone gave the project SDC's
figures. The models against the netlists, with sign-off's extraction
(model minus netlist slack, largest in magnitude):

.. list-table::
   :header-rows: 1

   * - Compared
     - Corner
     - Setup
     - Hold
   * - Partition views, 921 partition pins
     - slow
     - -0.026 ns
     - -0.138 ns (u_part1/core_rst_n)
   * - Partition views
     - fast
     - -0.009 ns
     - -0.061 ns
   * - Top views, 401 ports
     - slow
     - +3.003 ns at core_rst_n, else -0.162 ns
     - +0.135 ns
   * - Top views
     - fast
     - +1.276 ns at core_rst_n
     - +0.046 ns

The top's rtl check ran once more on the same layout with the tools'
time-out at three times instead of six (a scratch copy of the configuration
with ``patience = 3``, ``--only rtl``). It passed in 1,628 s with the same
figures (17,170 of 17,601 next states proved), so the register names, and
not the time-out, had held the proof back at run 33. The configuration keeps
``patience = 6``, with which the whole runs of this record were signed.

Release bars
------------

``signoff run --release`` then ran on the same build, the partition first
(SIGNOFF PASS, 347 s) and the top (SIGNOFF PASS, 2,814 s), excerpted in
``runs/release-azi_part.txt`` and ``runs/release-azi_top.txt``. Without the
partition's extra bench its benches catch 27 of 30 mutants and 18 of 20 in
control logic. The record check compared every figure with
``runs/signoff.csv`` and passed at both levels. The top's release run notes
that the kit's extra DRC rules were not run and that density was not
checked.

What failed or went unchecked
-----------------------------

* CI on the same commit, run beside this one in another clean clone, failed
  in the equivalence run of the top: the reference was read with the old
  array names, and the equivalence checker found no partner for 2,014
  registers and ended
  without an answer after 600 s. Commit 9567bdd reads the reference with
  the array names that synthesis now uses, and the top proves in 43 s.
  make signoff of that commit did not run the equivalence checker.
* The top's views are optimistic at ``core_rst_n`` and ``ingest_rst_n``
  because the model keeps no bound of the reset's maximum delay.
* The flat core_clk skew (0.571 ns) meets its limit but is above the plan's
  aim of 0.3 ns, and above run 33's 0.42 ns.
* The step line of flat-timing in the summary shows the recipe's last echo
  and not a figure; its log holds the figures.
* The kit's extra DRC rules were not run at the top (``[decks]
  extra_rules = false``), as the integration notes say.
