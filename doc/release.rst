Kuchipudi-AZI release 1.0
=========================

Release 1.0 is the azimuth interpolator ``azi_top`` with its four
``azi_part`` partitions, signed off on IHP SG13G2 at 155 MHz. The layout is
the one that ``make signoff`` built from a clean checkout of commit 278468a
with an empty build folder (run 37). Commit f2602c7 later split the flow's
settings into files of their own, and its rebuild gave byte-identical DEF,
SPEF, netlists, LEF and Liberty at both levels. The sign-off configurations
(but for one comment), RTL, constraints and testbenches are unchanged since
278468a, and this note is part of the release commit.

Verdicts
--------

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
--------------

``make handoff`` writes each level's views into ``build/handoff/LEVEL/``:
the merged GDS, the LEF abstract, Liberty at the slow, typical and fast
corners of sign-off, the Verilog netlist with and without supply pins, SPEF
at the three corners, and a stand-alone SDC of each mode with the port
delays resolved. The integration notes, section Hand-off views, list each
file, how it is made and what it was checked against, and give the accuracy
of the timing models.

Known limitations
-----------------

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
