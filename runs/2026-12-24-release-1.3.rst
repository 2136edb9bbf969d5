Release 1.3, power recovery (runs 44 and 45)
============================================

Release 1.3 takes the power of both levels under the budget of the
specification (section Power budget) at the same clocks, outline, pins,
floorplan, limits and throughput. The savings were chosen from the
breakdown of release 1.1 (run 43): clock pins of registers that load
unchanged data, in the partition's bank-write phase and between commands,
in the top's idle units between tables and commands, and a clock tree and
hold repair that add fewer cells. Run 44 is the build of commit 409199b in
the working build folder, with sign-off's power, timing and function checks
on it, and run 45 is ``make signoff`` on a clean checkout of the same
commit with an empty build folder. Both runs built the same final DEFs
(SHA-256 9627c459... for the partition, d26d119e... for the top).

Partition
---------

Every datapath register of the partition loaded every cycle at
``MAC_COLUMNS = 8``. Release 1.3 clocks them through ``azi_clock_gate``
cells whose enables are the valid and pass bits that already travel with
the data (specification, section Gated registers). Each enable was judged
at the partition's own flow and power check, about two minutes a build.

.. list-table:: Gating variants of the partition, sign-off's power check
   :header-rows: 1

   * - Variant
     - Power (mW)
   * - Release 1.1 (run 43)
     - 40.97
   * - Line-bank writes, taps, weights, words, products and groups gated,
       MAC taps loading every cycle
     - 38.28
   * - One product gate and one group gate for all columns
     - 38.65
   * - One weight gate for each column
     - 38.31
   * - MAC taps gated from the fetch's read enable
     - 39.08
   * - MAC taps and weights on one gate
     - 37.46
   * - MAC taps and weights on one gate for each column (kept)
     - 36.93
   * - The same with the clock tree and hold settings below (run 44)
     - 35.85

Each kept enable was tied to 1 in a copy of the RTL, and ``make
mutant-proof`` proved every copy equal to the RTL at the partition's ports
in every cycle from a reset. The proof needed a new method, because a gated
register can hold its value for ever and the old 13-cycle window no longer
covers it: it starts from zeros with the clock gates modelled, and proves
by induction with the multipliers as one uninterpreted function. Each
enable tied to 0 failed the partition bench (``MISMATCH cycle 1039: result
00000000, expected 24f8f347 (case line 1030)``). One enable was taken out:
the mutant check drew the clock pin of ``second_addr_q``'s gate inverted,
which loads the register half a cycle early, and neither bench nor proof
could see it.

Top
---

The top's own power was 96.01 mW, 49.6 mW of it in flip-flops and 26.3 mW
in the clock network. Release 1.3 gates the router's read stages, the
geometry state of the sequencer and the solver, the solver's lane, pivot,
reciprocal and back-substitution data registers, the partition line-bank
links, the result links and the merger's output registers. Each of these
also keeps its enable in its own process, so that a mutant of either enable
alone changes nothing, and the mutant check's proof settled one such
mutant (of the reciprocal's hold condition) as equivalent.

Four groups were tried and taken out again:

* The square-root stages, gated with a hold condition, missed setup by
  0.015 ns at 64 endpoints in the finish stage, because the gated clock
  launched each stage 0.43 ns late and the hold multiplexer lengthened the
  path.
* Hold conditions on the weight path's select and branch registers made
  each register feed itself, and ``make broadcast-stages`` counted 5 to 7
  registers from the table read to the MAC input in place of exactly 5.
* Without those hold conditions, the gates of the weight capture, select
  and branch registers (5.2 mW) left stuck-open mutants that neither the
  benches nor the proof could settle, so they load every cycle again.
* Gated tap positions of the partition links kept their value across a
  core reset, and their lost reset survived the mutant check (27 of 30).
  They load every cycle again (0.8 mW), and the draw went back to 29 of 30.

Layout
------

The clock trees and hold repair were changed at both levels.

* The partition's tree buffers stand up to 80 rows apart, and the way from
  the clock pin to the far sinks takes 7 levels in place of 13.
* The tree builder aims the leaves at a register clock slew of 0.15 ns.
* At the top, leaf clusters reach 120 um, where 60 um took only two or
  three of the registers behind one clock gate, every size of the kit's
  clock buffers stays in the list, and each clock gate's tree starts at a
  ``sg13g2_buf_4``. The tree stage's count fell from 6,741 to 4,314
  buffers.
* Hold repair first brings the SRAM inputs to 0.10 ns with every register
  out of the hold checks, and then every endpoint to 0.03 ns, in place of
  0.10 ns everywhere.

Figures
-------

Power is sign-off's, at the typical corner with each level's workload run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition, release 1.1 (run 43)
     - Partition, release 1.3 (run 45)
     - Top, release 1.1 (run 43)
     - Top, release 1.3 (run 45)
   * - Power, sign-off (mW)
     - 40.97
     - 35.85
     - 259.88
     - 213.23
   * - Top's own cells (mW)
     -
     -
     - 96.01
     - 69.84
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

The partition's clock tree has more buffers than release 1.1's, since each
of its 29 gates drives a tree of its own, but its power fell by 0.73 mW,
because the trees behind the gates stop with their registers.

Expected and measured gains
---------------------------

Each gain was estimated before its build from run 43's line (flops, about
5 to 7.6 uW of clock pin a flop, and the fraction of the workload in which
the enable is low) and measured as the drop of that register group's
sign-off power from run 43 to run 44, which has run 45's layout. The clock
tree below the gates and the layout changes are in the group figures.

.. list-table::
   :header-rows: 1

   * - Register group (run 43 line)
     - Run 43 (mW)
     - Expected gain (mW)
     - Run 44 (mW)
     - Measured gain (mW)
   * - Partition products, ``i_product_q`` and ``q_product_q``
     - 3.62
     - 1.5
     - 2.42
     - 1.20
   * - Partition ``word_q`` and ``first_word_q``
     - 3.59
     - 1.1
     - 2.90
     - 0.69
   * - Partition MAC taps and weights
     - 2.63
     - 1.1
     - 1.83
     - 0.79
   * - Partition ``wt_data_q``, ``lb_data_q``, ``tap_pri_q``
     - 1.46
     - 0.7
     - 0.94
     - 0.51
   * - Partition column groups
     - 1.13
     - 0.5
     - 0.77
     - 0.36
   * - Top router ``stage_beat`` and ``beat``
     - 4.61
     - 3.58
     - 0.67
     - 3.94
   * - Top solver lanes, pivot unit (square root aside) and back
       substitution
     - 11.93
     - 3.98
     - 6.87
     - 5.06
   * - Top geometry of the sequencer and the solver
     - 2.42
     - 1.87
     - 0.07
     - 2.35
   * - Top line-bank links ``part_lb_*``
     - 1.52
     - 1.06
     - 0.27
     - 1.25
   * - Top result links and merger output
     - 2.50
     - 1.84
     - 0.20
     - 2.30

The partition's gates saved less than expected, because a command reads
its words in most cycles of the compute span, so the enables stay high in
about 70% of those cycles. Over all flip-flops the partition saved 3.65 mW
and the top 15.5 mW. The clock network saved 0.73 mW in the partition and
9.9 mW at the top.

Sign-off
--------

Run 45 took 3,721 s: the flow 332 s, the partition's sign-off 349 s and
the top's 2,850 s, the project checks the rest. Its summary::

   both     flow               PASS     332 s
   azi_part signoff            PASS     349 s  SIGNOFF PASS azi_part: 29 passed
   azi_top  signoff            PASS    2850 s  SIGNOFF PASS azi_top: 31 passed
   both     flat-timing        PASS      26 s  flat timing: every limit met
   both     correlation        PASS       9 s
   both     stage-margins      PASS      16 s
   azi_top  broadcast-stages   PASS      10 s
   both     scan-shift         PASS      15 s
   azi_top  four-state         PASS       5 s
   both     floorplan          PASS      67 s
   azi_part antenna-values     PASS       4 s
   both     equivalence        PASS      37 s
   make signoff: PASS

Both power goals passed: the partition at 35.85 mW and the top at 213.23
mW, where the top counts each partition with the 35.85 mW of its own run.
Setup and hold at sign-off are 0.291 and 0.037 ns for the partition and
0.145 and 0.061 ns for the top. Flat timing with sign-off's extraction
reads 0.144 ns of setup and 0.037 ns of hold, 4.66 ns of core_clk
insertion and 0.503 ns of skew. Correlation reads 0.45% and -0.028 ns for
the partition and 0.22% and -0.068 ns for the top. The top's timing ECO
stage ends at 0.149 ns, above its 0.10 ns route margin, where release 1.1
ended at 0.059 ns. The mutant check caught 29 of 30 and 20 of 20 in the
partition (the lost reset of ``first_word_q`` survives) and 30 of 30 and
20 of 20 at the top.

Release runs
------------

On run 45's build, ``signoff run --release`` gave SIGNOFF PASS for the
partition (30 checks in about 225 s; mutants 28 of 30 and 18 of 20 without
the extra bench, the lost reset of ``first_word_q`` surviving) and for the
top (32 checks in about 1,710 s; the kit's extra rules are left out of a
release by the command's rule). Both record checks passed against
``runs/signoff.csv``, which run 45 wrote. ``make handoff`` then wrote the
views of both levels in 34 s without rebuilding a stage. Excerpts are in
``runs/release-azi_part.txt`` and ``runs/release-azi_top.txt``.

A failed CI run
---------------

CI on a clean clone of commit d4277ad, the roll-in of release 1.2's change
with the breakdown and the review after it, failed in 574 s at the top's
finish stage::

   worst setup slack -0.013243713378906249 ns, worst hold slack 0.0865140380859375 ns
   Error: finish.tcl, 64 negative slack on azi_top that signoff/pending does not list

The worst path ran from ``u_weight_table.g_macro[1]`` to
``u_weight_table.capture[49]``, and the timing ECO stage could not repair
it (-0.013 ns before and after). The roll-in changed only
``status_pivot``'s next state, so the miss came from a different placement
of the same read path, not from the change. That commit never landed
alone. The release 1.3 build of commit 409199b ends its ECO stage at 0.149
ns, and CI passed on it in 547 s.

What was not run
----------------

Glitch power is not counted, since the activity comes from runs without
cell delays. The top's figure counts each partition at its own run's
35.85 mW, not at its activity inside the top's workload.
