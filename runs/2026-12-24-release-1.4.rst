Release 1.4, area recovery (runs 47 to 55)
==========================================

Release 1.4 gives back 5% of the die at release 1.3's function, clocks,
pins by edge, limits, throughput and power budgets. The goal is a die of at
most 6,476,463 um2 at 1.30:1, against release 1.3's 6,817,330 um2
(2977 x 2290 um), which cuts each side by at least 2.53%. Every saving was
chosen from the area record of release 1.3 (run 46,
``2026-12-24-area-breakdown.rst``). Runs 47 to 49 judged the new floorplan
with release 1.3's RTL, runs 50 to 54 the top's new RTL in it, and run 55
is ``make signoff`` on a clean checkout of commit fe245e8 with an empty
build folder. The partition is release 1.3's, and every run but 51, which
synthesized it anew, built its final DEF byte for byte as run 45 did
(SHA-256 9627c459...).

Floorplan
---------

Run 46 showed that the strip runs over the whole die height, so at a fixed
die its area depends only on the die width and the partition width. The
die was therefore made as tall as the goal allows, 2901.4 x 2231.9 um
(6,475,635 um2, 1.3000:1), and the partitions kept their 1346.88 x 515 um.
The 58.1 um of height came from the channels, 59.56 to 40.66 um (a pitch of
147 rows in place of 152), and the north margin, 21.08 to 19.68 um. A
channel held only spare groups, the tree buffers that clock their flops,
a dozen repair buffers and, at its west end, one partition's 16 scan ports
(run 46). At 40.66 um it keeps two halos and three rows, and the 16 scan
pins take 27 um of it at four Metal3 tracks, so they now stand 2 um from
the partition edges in place of 10 um. The specification, section Area
recovery outline, gives the whole derivation, with the lower and the taller
partition that were not taken and the SRAM halos.

The expected loss of the strip was 0.26 mm2 (7% of the strip), for the
top's cells at 72 to 74% of the strip's free area unless they shrank.
Measured, the free area east of the column fell from 2,881,398 to
2,621,441 um2 (-259,957 um2, 9.0% of that free area), and with the
savings below the top's routed cells in the strip stand at 73.2% of it
(68.8% in release 1.3).

.. list-table:: Floorplan trials, release 1.3's RTL
   :header-rows: 1

   * - Run
     - Change
     - Global-route overflow
     - Setup after global-route repair (ns)
     - Outcome
   * - 47
     - the new die, the column's margins open
     - 2,517, tightest near (1108.8, 28.8) um
     - 0.187
     - 596 of the strip's cells stood in the rows under ``u_part0``
       (among them 25 broadcast registers and 370 repair buffers), and
       their wires overflowed where they turned into the strip
   * - 48
     - soft placement blockages over the column's south and north margins
     - 70, spread over the strip
     - 0.106
     - routed with no violation, 0.138 ns at the finish stage and 0.159 ns
       at sign-off, flat skew 0.492 ns
   * - 49
     - run 48 with slew and capacitance repair margins of 0 at the top
     - 39
     - 0.201
     - 5,734 um2 (0.3%) less cell area and 0.026 ns of hold at the finish
       stage, not taken

The weight table's 384 read capture flops and the kernel table's 32 are
placed and fixed by the floorplan in the two rows beyond each SRAM's halo,
in pin order, so no placement, repair or legalization moves them (section
Weight table read path below).

Cells
-----

Run 46 put 56% of the top's routed cell area in flip-flops, the solver at
54% with its logic, repair at 8.4%, the tree at 3.7% and hold cells at
1.4%. A review of every storage group of the top against the rates of the
specification listed what the rates do not need. The four changes below
were taken, each with its line of run 46 and its expected saving written
before the run. The ingest FIFO (8 entries for a round trip of 7.2 ingest
cycles), the router's stages, the two settings banks, the solver's three
slots and every width are what the specification's rates and formats need,
and stay.

.. list-table:: Top RTL changes
   :header-rows: 1

   * - Change
     - Line of run 46
     - Expected
     - Flip-flops
     - Synthesized area
   * - The sequencer reads the round's settings bank in place of its round
       copy, since the bank cannot be written while its round runs
     - sequencer group, ``round_drift`` and ``round_offset`` 128 bits each
     - 334 flops, 21,000 um2
     - -334, one clock gate
     - -20,241 um2
   * - Back substitution drops ``scale_q[7]`` and the ``L[7][6]`` factor
       register, which no update reads
     - solver storage, ``u_backsub.factor_q`` 588 bits
     - 45 flops, 2,900 um2
     - -45
     - -4,224 um2
   * - The weight table writes each set in the cycle the solver offers it,
       without the write-request copy
     - sequencer, broadcast and weight table group
     - 107 flops, 6,800 um2
     - -107, one clock gate
     - -207 um2 (-5,246 um2 of flops; the solver's buffers moved by as
       much between builds)
   * - The merger writes its FIFO from the result link registers, and the
       FIFO holds exactly the credit loop
     - merger, ``storage`` 17 x 129 and ``equal_data`` 128 bits
     - 259 flops, 16,400 um2
     - -388, three clock gates
     - -23,924 um2

The merger's change corrected the specification's credit loop, which had
left out the sequencer's command register: the loop was 16 cycles against
17 entries, and without the equalizing register it is 15 cycles and 15
entries. A copy of the sequencer unit bench at 14 entries stalls once every
14 commands, and at 15 it keeps the full rate. The top loses 874 of its
17,601 flip-flops and 5 of its 304 clock gates, each with the registers it
clocked, and no register that stays lost its gate. Synthesis falls from
4,628,222 to 4,579,625 um2 (macros included), and the routed flip-flops
from 1,117,855 to 1,062,337 um2. A review of the four changes against the
specification found no fault in the RTL. It found one sentence of the
specification's section Clock gating that claimed a hold condition for
every gated register, and that sentence now names the groups without one.

Each change passed the locked benches of both levels with the bench figures
unchanged (27,438 cycles of table fill, 2,865 / 2,865 compute cycles, 2,922
cycles for 2,000 results), the mutant check (30 of 30 and 20 of 20 at the
top), the solver unit bench (53.31 cycles a set, 196 cycles of fill) and the
top unit benches. The top unit benches' lint target had failed since
release 1.3 on the result links' per-partition processes, and now waives
them as it waives the other gated groups.

The new netlist did not close at first in the new strip:

.. list-table:: Top trials, release 1.4's RTL
   :header-rows: 1

   * - Run
     - Change
     - Global-route overflow
     - Finished database (ns)
     - Outcome
   * - 50
     - placement density 0.85, as release 1.3
     - not kept
     - -0.159 setup, 65 endpoints
     - the finish stage stopped. The path from the square root's
       ``root[2]`` to the pivot's ``out_scale[17]`` ran through about 35
       cells, and its capture clock behind the pivot's output gate arrived
       0.46 ns before its launch clock
   * - 51
     - synthesis keeping the best of four draws (both levels)
     - 1,363, over the solver's lane storage
     - 0.131 setup
     - routed clean, but the partition was built anew and the overflow
       stood where the lanes meet the broadcast registers
   * - 52
     - run 51 at placement density 0.80
     - 680
     - not routed
     - 0.097 ns after global-route repair
   * - 53
     - release 1.4's RTL, one synthesis draw, placement density 0.80
     - 29
     - 0.231 setup, 0.049 hold
     - sign-off timing 0.243 ns of setup, but shift-mode hold missed by
       0.040 ns at ``scan_in[15]`` (below)
   * - 54
     - run 53 with the top's inputs under case analysis behind
       ``sg13g2_dlygate4sd3_1``
     - 44
     - 0.147 setup, 0.032 hold
     - sign-off timing 0.150 and 0.043 ns

At 0.80 the placer spreads the solver's lanes over the strip, for a longer
tree: flat insertion rose from 4.16 ns (run 48) to 4.62 ns and flat skew
from 0.492 to 0.601 ns, both within their limits. In run 53 the chain head
behind ``scan_in[15]`` (``u_merger.storage[539]``) stood on a later leaf
than the register that the input budget follows, and the port's
``sg13g2_dlygate4sd1_1`` gave only 0.10 ns at the fast corner::

   fail hold/shift/fast_1p32V_m40C: -0.039998 ns (at least 0), scan_in[15] to u_merger.storage[539]$_DFF_PP0_/SCD

Hold repair never sees those paths, since the inputs are held by case
analysis in the flow's constraints, so the top's delay cell on them is now
a ``sg13g2_dlygate4sd3_1`` (shift setup has 40 ns). The partition keeps
its own.

Two more ideas were measured and not taken. Synthesis for area on paths
with slack (goal area in place of balanced) saved 2,706 um2 (0.3% of the
logic) and lowered synthesis's own slack estimate from 0.030 to 0.002 ns.
Global placement's routability option changed nothing, since the placer
already estimates routing at every step. Found and not done: the layout
gives each tied SRAM pin a tie cell of its own (1,374 at the top, 632 in
the partition), and electrical repair splits any shared tie net again.

Partition
~~~~~~~~~

The same review of the partition found its 1,500 flip-flops and its logic,
almost all sixteen 12 x 12 multipliers at the partition's tightest path,
at their least. About 12,000 um2 could come out of the layout: the tie
cells above (4,600 um2), hold cells at the pin registers and the bank
inputs (3,700 um2), tree buffers (2,500 um2) and the buffers on the bank
read data (1,400 um2). A saving there shrinks the die only if the
partition's outline is derived again, about 3.2 um of width for each
1,000 um2 at 62%, so about 38 um of strip, with a new partition layout and
sign-off. Release 1.4 keeps the partition signed off in release 1.3.

Weight table read path
----------------------

The capture flops now stand at the SRAM pins by construction. The read
path, the top's worst setup path at sign-off, kept the following slack at
the slow corner.

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 48 (release 1.3's RTL)
     - Run 55
   * - Placement
     - 0.255
     - 0.255
   * - Global route
     - 0.106
     - 0.140
   * - Finished database, the flow's extraction
     - 0.173
     - 0.147
   * - Sign-off
     - 0.159
     - 0.150

Sign-off
--------

Run 55 took 4,006 s: the flow 385 s, the partition's sign-off 365 s and
the top's 3,050 s, the project checks the rest. Its summary, each line cut
at 100 characters::

   both     flow               PASS     385 s  test -s build/azi_top/views/azi_top_slow.lib && test -s
   azi_part signoff            PASS     365 s  SIGNOFF PASS azi_part: 29 passed; not applicable: frozen
   azi_top  signoff            PASS    3050 s  SIGNOFF PASS azi_top: 31 passed; not applicable: frozen,
   both     flat-timing        PASS      21 s  flat timing: every limit met
   both     correlation        PASS       8 s  CORR level=azi_top figure=wns_recomputed_difference valu
   both     stage-margins      PASS      13 s  MARGIN level=azi_top stage=route figure=escapes value=0
   azi_top  broadcast-stages   PASS      10 s  BROADCAST figure=equal_for_all_partitions value=yes resu
   both     scan-shift         PASS      12 s  scan-sim: every chain of both levels shifts, and the cut
   azi_top  four-state         PASS       4 s  xprop-sim: no control output of the routed top is unknow
   both     floorplan          PASS     100 s  check-floorplan-fault: the flipped bank, the lost spare
   azi_part antenna-values     PASS       4 s  check-antenna-lef: the abstract's antenna values match t
   both     equivalence        PASS      33 s  equiv: both routed netlists are proved equal to the RTL,
   make signoff: PASS

The top's goals passed, among them ``die_area_um2`` at 6,475,635 um2
against 6,476,463 um2 and ``power_mw`` at 211.99 mW against 233.89 mW,
where the top counts each partition with the 35.85 mW of its own run. Setup
and hold at sign-off are 0.150 and 0.043 ns for the top, and the
partition's 0.291 and 0.037 ns are release 1.3's. Flat timing with
sign-off's extraction reads 0.150 ns of setup and 0.037 ns of hold, 4.60
ns of core_clk insertion and 0.574 ns of skew. Correlation reads 0.24% and
0.026 ns for the top. The top's timing ECO stage found nothing to repair
(0.147 ns of setup, 0.032 ns of hold). The stage margins lost up to 0.115
ns at placement, 0.460 ns at the tree, 0.205 ns at global route and 0.034
ns at route, with no escape. The mutant check caught 30 of 30 and 20 of
20 at the top, and 29 of 30 and 20 of 20 in the partition (the lost reset
of ``first_word_q`` survives). The scan shift ran through all 52 chains,
the longest of 907 flops. Both final DEFs equal those of the working
builds of runs 54 and 45, byte for byte.

Release runs
------------

On run 55's build, ``signoff run --release`` gave SIGNOFF PASS for the
partition (30 checks in about 310 s; mutants 28 of 30 and 18 of 20 without
the extra bench, the lost reset of ``first_word_q`` surviving, as in
release 1.3) and for the top (32 checks in about 1,560 s, its five goals
among them; the kit's extra rules are left out of a release by the
command's rule). Both record checks passed against ``runs/signoff.csv``,
which run 55 wrote. ``make handoff`` then wrote the views of both levels in
36 s without rebuilding a stage, and its read-back of the written
constraints gave the project's figures at both levels. ``make
model-accuracy`` on the same build found the top's views within +0.155 and
-0.188 ns of the netlist at every port but the resets, where they read
4.1 ns (slow) and 1.6 ns (fast) more setup slack at ``core_rst_n``. CI
passed on a clean clone of commit fe245e8 in 653 s, while the top's release
run ran beside it. Excerpts are in ``runs/release-azi_part.txt`` and
``runs/release-azi_top.txt``.

What was not run
----------------

Glitch power is not counted, since the activity comes from runs without
cell delays, and the top counts each partition at its own run's 35.85 mW.
The partition was not laid out again, so none of its savings above was
measured. The taller, narrower partition and halos under 12 um were
derived or argued, not built. Runs 50 to 52 kept no area figure, and run
50 kept no global-route report. Synthesis for area and the routability
option of global placement were judged from synthesis's estimate and from
an unchanged layout, without a run number of their own.
