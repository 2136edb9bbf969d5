Kuchipudi-AZI design review
===========================

The plan was reviewed before any design work by reviewers who had only the
requirements and the plan, and who worked concrete cases through it. Findings
R1 to R9 come from that review and were fixed in the plan. A second review of
the revised plan found S1 to S5, which were settled in the specification.
Findings L1 to L4 were found after the plan's review, by synthesis,
placement, the clock tree and routing at full size. Their fixes change the
floorplan, the solver and the clock tree, and have not yet been through a
review of the same kind. The fix column gives the design as it is now
specified.

The covering runs are runs of the top-level testbench, selected by its
plusargs. A run named with a figure is judged by the locked goal on that
figure. The status column records the result at commit dad95ca, at which all
ten runs pass under ``signoff run --only lock,design,bench`` at both levels,
with the RTL assertions on. For L1 to L4 the covering runs are runs of the
flow, numbered as in the runs table, and the status gives its own commit
where it differs.

Releases 1.1 and 1.2 change the design after release 1.0, so their plan went
through a review of the same kind. Release 1.1 adds spare cells to both
levels and lets the antenna values of the partition's abstract replace the
top's diodes beside the partition pins. Release 1.2 is a metal-only
functional ECO of the top on the spare cells of release 1.1. That review
found E1 to E5, and each fix is part of the plan. Their covering runs are
the ``make signoff`` run of release 1.1 and the sign-off of the ECO under
its own configuration, which is release 1.2 work. The status column says
which have been run.

Release 1.3 recovers power at the same clocks, outline, pins, floorplan,
limits and throughput, so its plan went through a review of the same kind,
which found P1 to P5. P3 is not a fault. Their covers are the power
breakdown of release 1.1 (run 43) and the runs of release 1.3.

Release 1.4 gives back 5% of the die at release 1.3's function, clocks,
pins by edge, limits and throughput, so its plan went through a review of
the same kind, which found A1 to A4. A3 is a case that the design already
handles. Their covers are the area breakdown of release 1.3 (run 46), the
floorplan of release 1.4 (run 48) and the release 1.4 sign-off (run 55). The
top's RTL changes of release 1.4 then went through a review of the same
kind, which traced the credit loop, every write of a settings bank and the
weight table's writes cycle by cycle against the RTL and found V1.

.. list-table::
   :header-rows: 1
   :widths: 5 28 7 30 14 16

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - New block settings and a start arrive while segment k still runs on
       table A. The rest of segment k takes its tap positions from the new
       geometry and its weights from A, so its outputs are wrong.
     - high
     - Two settings banks, one bound to each table. Writes go to the fill
       table's bank, the solver latches it at its start, and rounds read only
       the active bank.
     - midsegment
     - pass
   * - R2
     - With ``out_tready`` behind a register, the ready pattern 1, 1, 0, 1
       repeats one beat and loses another.
     - high
     - ``out_tready`` drives the output register's load and the FIFO pop
       directly.
     - backpressure
     - pass
   * - R3
     - "Select B, start" at the start of a round that still reads A. The
       solver either writes A during the reads or overwrites B.
     - high
     - Tables are free, solving, ready or active. A start fills a free table
       only, is held until the running round ends when a select is pending,
       and is refused otherwise.
     - swap
     - pass
   * - R4
     - At 64 cycles a set and 180 cycles of fill, the last set is written at
       32,884 cycles, over the 32,768 goal.
     - high
     - Solver designed to at most 56 cycles a set and 200 cycles of fill
       (28,816 cycles).
     - workload (``solver_table_cycles``)
     - pass, 25,219 cycles against 32,768
   * - R5
     - An ingest-only reset clears the write pointer while the read pointer
       is 6, so stale beats are replayed. A core-only reset makes the router
       decode a payload beat as a header.
     - high
     - Either reset clears both FIFO sides and the router's packet state.
       ``ingest_tready`` stays low until both sides are out of reset, and the
       rest of a packet cut by a core-only reset is dropped.
     - reset_core, reset_ingest
     - pass
   * - R6
     - After a core reset, two line groups arrive before any configuration.
       The second waits for a round that needs a table, and the start sits
       behind it.
     - high
     - A line group that arrives while the banks are full, no table is active
       and no select is pending is dropped and flagged.
     - early_groups
     - pass
   * - R7
     - t0 = 0 with an offset of +0.5 gives a tap index of -1, sent as 511, and
       the fetch wraps to word 0. The kernel index wraps past 4 PRIs.
     - medium
     - Tap index clamped to 0 to 510 with weights for the taps used, kernel
       index saturated, ``status_clamp`` set. The model matches.
     - line_ends
     - pass
   * - R8
     - Two rounds allow 1,984 compute cycles, but first-to-last over both
       measures about 3,030 with the reload, a ratio of 1.53.
     - high
     - Both compute figures are sums of per-round spans. Loading is outside
       both.
     - workload (``compute_cycles`` ratio)
     - pass, 2,865 cycles against 2,865 allowed
   * - R9
     - A credit loop of 14 to 15 cycles against a 16-entry merger FIFO left
       one or two entries to spare.
     - low
     - The loop is derived in the specification, and the FIFO holds
       exactly the loop. Release 1.3 counted 15 cycles and held 17 entries,
       but its count left out the sequencer's command register, so the loop
       was 16. Release 1.4 writes the FIFO from the result link registers
       without the equalizing register, and the loop and the FIFO are 15.
     - backpressure, workload (no credit stall)
     - pass
   * - S1
     - A second line group that arrives before the select command hangs the
       stream.
     - high
     - A new group is dropped and flagged when the banks are full and no
       table is active or selected. A select that arrives during solving is
       remembered.
     - early_groups
     - pass
   * - S2
     - Settings for the next block overwrite the bank that the current round
       uses.
     - high
     - Such writes and starts are held until the round's last result has
       left the partitions. They are refused and flagged when both tables are
       occupied and no select is pending. A select acts at once when no round
       runs.
     - midsegment
     - pass
   * - S3
     - Each reset asynchronously clears registers that feed running logic in
       the other domain.
     - high
     - Each domain sees the other's reset through a synchronizer and clears
       its share on its own edge. The FIFO pointers are cleared under a
       handshake, ``ingest_tready`` falls on an ``ingest_clk`` edge, and the
       packet-boundary bit is fed from registers that the core reset does not
       clear.
     - reset_core, reset_ingest, crossings check of sign-off
     - The reset runs pass, and the crossings check passes on the routed
       netlists of both levels in their whole sign-off runs (runs 28 and 31
       of the runs table).
   * - S4
     - After an ingest-only reset, the rest of a cut packet can be decoded as
       a new packet.
     - high
     - Packet type in header bits 255:240, and zeros required there in every
       payload beat.
     - reset_ingest, bad_packets
     - pass
   * - S5
     - Coincident phase centres give a zero or negative Cholesky pivot.
     - medium
     - The minimum positive pivot is substituted and flagged, and the
       weights are saturated to 12 bits.
     - line_ends
     - pass
   * - L1
     - With the partition outline at 2040 x 515 um the top strip was 925 um
       wide. The top's measured cells needed 123% of the strip's free area,
       and global placement stopped, while each partition's cells filled
       only 31% of its own free core.
     - high
     - The partition width is derived from its placed cells at 62%
       utilization, which gives 1350.72 x 515 um. The die, the partition
       height and pitch and the column position stay, and the strip widens
       to 1613.92 um.
     - floorplan check, placement runs 3, 6 and 7
     - pass, partition at 61.7% and top placed at 75.8%
   * - L2
     - The top's own logic synthesizes to 100,782 cells against 30,000
       estimated, about three times the estimate and over the 90,000 that
       the sign-off size check allows. The solver takes about 64,600 of them,
       because a pivot step of 15 to 16 cycles needs three sets in flight.
     - high
     - Clock gates on the wide storage of the top and the solver, a
       three-stage lane multiplier and a narrower back substitution; the
       planned size corrected to the measured one.
     - size check of sign-off
     - pass at commit 0a5e573: 70,192 cells without buffers; the ten runs
       pass
   * - L3
     - The top's first global route (run 11) was 6,955 tracks over the
       derated capacity and stopped. The crowding was at the south-edge scan
       pins, where the partition column meets the strip, and at the middle
       weight-table pair, which stood too close to the east edge for the
       wires that pass it.
     - high
     - Scan ports on the edge nearest their chain. Soft placement blockages
       over the four capture channels, the three gaps between pairs and the
       three channels between partitions. A 36 um routing channel east of
       the weight table, also blocked. Top placement density 0.85 and the
       top's own global-route layer derates.
     - global and detailed route of the top, floorplan check (runs 12 to
       20)
     - pass at commit b53a6e0: the top routes with no router violation, 12
       tracks over the derated capacity at global route (run 20)
   * - L4
     - With the tree builder's own tree from the south-west pin, the top's
       own registers are clocked at about 5.26 ns against the 5.1 ns limit,
       and the ``core_clk`` registers are 0.785 ns apart at the tree stage
       against the 0.7 ns limit (run 20, estimated with the partition's
       timing model).
     - high
     - The top's tree buffers stand up to 400 um apart on TopMetal1 and
       TopMetal2, where the partition's 151.2 um spacing chained about 37
       buffers from the south-west pin to the far sinks. The planned trunk
       and spine are not built.
     - flat timing across the hierarchy (``make flat-timing``)
     - pass at run 32: 3.75 ns of insertion and 0.50 ns of skew with the
       flow's extraction (3.85 ns and 0.49 ns
       with sign-off's). Five forms of the trunk and spine had reached 4.35
       to 4.77 ns but left setup at -0.01 to -0.32 ns (runs 21 to 25). At
       run 33 (derived outline) 4.25 ns and 0.42 ns with sign-off's
       extraction
   * - E1
     - The ECO edits ``rtl/`` in place. ``make`` then reruns the top's
       synthesis on the changed RTL, so the base layout that the ECO started
       from can no longer be rebuilt, and the ``[frozen]`` table compares
       the ECO with the wrong layout.
     - high
     - The frozen design's RTL and scripts stay as they are. The change is a
       patch in ``eco/`` that ``make`` applies to a copy of the RTL.
     - ``[frozen]`` table of the ECO's sign-off configuration
       (``signoff/azi_top_eco.toml``)
     - passed in runs 41 and 42: frozen check against release 1.1's final
       DEF, and ``make flow`` still rebuilds release 1.1's top (stage
       margins read its placement, tree and global-route databases; run 42
       rebuilt its final DEF byte for byte from a clean checkout)
   * - E2
     - A ``[frozen]`` table in the top's own sign-off configuration judges
       the base's files against the changed RTL.
     - high
     - The ECO has its own sign-off configuration with the same limits as
       the top, its ``[frozen]`` table and its own targets. The top's
       configuration stays that of the base.
     - whole sign-off run of ``signoff/azi_top_eco.toml``
     - passed in run 41 and in run 42, ``make signoff`` on a clean
       checkout (SIGNOFF PASS, 32 checks, beside SIGNOFF PASS of the
       partition and of the base top); the top's own configuration is
       unchanged
   * - E3
     - A spare flip-flop left off the chains fails the scan shift check, one
       with a tied clock fails flat timing at its clock pin, and one marked
       dont_touch stops the tree builder.
     - high
     - Spare flip-flops take the clock tree, are not dont_touch, and are
       stitched into the chains by location, with every chain within its
       1,000-flop limit. The top's longest ``core_clk`` chain holds 954
       flops at release 1.0, so each of its 16 chains can take 46 more.
     - ``make scan-sim`` and ``make flat-timing`` in the ``make signoff``
       run of release 1.1, and the tree builder in that run's flow
     - passed in run 40: 195 spare flops on the chains, the longest 962
       flops, every register clock pin reached in flat timing
   * - E4
     - ``make equiv`` proves the base's routed netlist against the base's
       RTL. Run unchanged for release 1.2, it proves only the base and not
       the ECO.
     - high
     - The ECO adds its own equivalence step, which proves the ECO's routed
       netlist equal to the patched copy of the RTL.
     - the ECO's equivalence step
     - passed in runs 41 and 42: ``make equiv`` proves the ECO's routed top
       equal to the patched RTL (the equivalence checker's proof ended
       without a difference after 31 s in run 41), and sign-off's equiv and
       rtl checks passed
   * - E5
     - Once the top's blanket diodes beside the partition pins are gone, a
       net that an ECO reroutes may need a diode, which a metal-only change
       cannot place.
     - medium
     - The spare groups hold antenna diodes, which an ECO connects in metal.
     - sign-off's antenna check in the ``make signoff`` run of release 1.1,
       and in the sign-off of ``signoff/azi_top_eco.toml``
     - release 1.1 passed in run 40 (270 spare diodes at the top, no other
       diode, no antenna net); release 1.2 passed in runs 41 and 42 with no
       diode connected and no antenna net
   * - P1
     - At ``MAC_COLUMNS = 8`` every partition datapath register loads every
       cycle and the line banks are enabled only for a used access, so
       gating on enables saves almost nothing in the partition's counted
       workload if the saving is chosen from the partition's power in the
       top's workload, where it idles.
     - high
     - The partition's breakdown is of its own workload run, cut into its
       bank-write phase and its compute span, and its savings come from
       those cycles' clock pins and from the layout, each with its
       expected gain.
     - the breakdown (run 43) and the before-and-after power table of
       release 1.3 (release note)
     - passed: the breakdown of run 43 found 23.2 mW in the bank-write
       phase with no command, 14.3 mW of it in clock pins and the clock
       tree; release 1.3's gates took the partition from 40.97 to 35.85 mW
       (run 45)
   * - P2
     - An enable on a register that feeds ``res_data`` or ``out_tdata``,
       stuck open, behaves as release 1.1 and changes outputs only in
       cycles that the benches do not compare. Sign-off's proof counts
       every cycle, so the mutant survives, and a survivor leaves the
       release open.
     - high
     - Each enable goes through the mutant check with the counted benches
       alone before it lands, and is kept only where its stuck-open mutant
       changes no port in any cycle. One that neither the benches nor the
       proof can settle is not taken into the design.
     - ``make mutant-proof`` with each new enable tied open, and the mutant
       check at the release bars in ``make signoff`` and ``--release`` of
       release 1.3
     - passed: every partition enable tied open proved equal; the top's
       gates keep their enable in their own process; the weight path's
       gates, which could not, and the gated tap positions, whose lost
       reset survived, were taken out. Run 45: 29 of 30 and 20 of 20
       (partition), 30 of 30 and 20 of 20 (top); ``--release`` of the
       partition 28 of 30 and 18 of 20
   * - P3
     - The locked pending row ``*`` looked like a project key that admits
       no sign-off row.
     - none
     - None. With ``*`` locked, the project's own rows and rows such as
       ``azi_part:mutants`` pass ``signoff lock``.
     - ``signoff lock`` in CI
     - passes on the release 1.3 branch
   * - P4
     - A ``[power]`` table with ``macro_mw.azi_part``, a narrowed workload
       window, or a workload run dropped from a design description meets
       both budgets with no design change, and the lock still passes.
     - high
     - Neither configuration has a ``[power]`` table or a window, and the
       counted runs stay as they are but for release 1.2's two cases. The
       phase windows of the breakdown are written into scratch
       configurations under ``build/`` by ``make power-breakdown``.
     - reading of both configurations and design descriptions at release
     - passed at commit 409199b: no ``[power]`` table in either
       configuration, and the counted runs are release 1.1's with
       ``pivot_kept`` added after them
   * - P5
     - The ECO's patch applied to an RTL that already carries it fails, so
       CI and ``make equiv`` fail at the roll-in. Release 1.1's commit lacks
       release 1.2's cases, and the mutant-proof patches are hunks against
       the current text.
     - high
     - The lock holds only the cases that every release shares. The ECO
       steps leave CI, ``make equiv`` and ``make signoff`` in the roll-in
       change (commit 06eab56). The README names commit 2d1c281 for
       releases 1.1 and 1.2. The mutant-proof patches are refreshed with
       any change to their units.
     - CI on the roll-in commit, ``signoff lock`` at every release's commit,
       ``make mutant-proof``
     - ``signoff lock``, design, bench (11 runs), coverage and mutants
       (29 of 30, 20 of 20) passed at the top on commit 06eab56. CI on a
       clean clone of d4277ad, the roll-in with documents after it, failed
       at the top's finish stage (-0.013 ns at the weight table's capture,
       which the roll-in's new synthesis moved); the patch and equivalence
       steps it had removed did not fail. CI passed on 409199b (547 s)
   * - A1
     - A cut of 2.5% on each side keeps 0.975 x 0.975 = 95.06% of the area.
       A die of 2903 x 2232 um is 6,479,496 um2, 3,033 um2 over the goal of
       6,476,463 um2.
     - high
     - Each side is cut by at least 1 - sqrt(0.95) = 2.53%, to at most
       2232.0 um high and 2901.6 um wide. The die is 2901.4 x 2231.9 um.
     - sign-off's goal on ``die_area_um2`` in ``signoff/azi_top.toml``, in
       the release 1.4 sign-off, and the floorplan check's aspect ratio
     - the floorplan of run 48 is 2901.4 x 2231.9 um, 6,475,635 um2 and
       1.3000:1. ``check-floorplan-fault`` fails the top widened to 2977 um
       on its aspect ratio (1.3338:1). The goal passed in the release 1.4
       sign-off (run 55) at 6,475,635 um2
   * - A2
     - The plan's floorplan table still gives 2040 x 515 um partitions and a
       925 um strip (2.11 mm2), so the strip's loss could be read as 10 to
       17% of the strip. Release 1.3's die has 1346.88 x 515 um partitions
       and a 1614.76 um strip (3.70 mm2, 2.88 mm2 free), where the loss is
       0.26 mm2 with the height taken from the channels and margins and
       0.35 mm2 with a lower, wider partition, 7 to 9%.
     - medium
     - The plan takes release 1.3's figures from the specification's die
       table and sizes the top's cell recovery against that loss (9 to 12%
       of the top's cells to stay at 65.2%, else 72 to 74% of the strip's
       free area).
     - the area breakdown of release 1.3 (run 46) and the specification's
       die table
     - run 46 gave release 1.3's strip 2,881,398 um2 of free area and run
       48 gives release 1.4's 2,621,441 um2, both as the floorplan check
       counts it. The loss is 0.26 mm2, 9.0% of the strip's free area
   * - A3
     - After a core reset, a first line group fills the banks, a start sets
       a table solving, a second group arrives and waits, and the select
       behind it is never read.
     - none
     - None in release 1.4. The design drops and flags such a group and
       remembers a select that arrives during solving (S1).
     - early_groups, unchanged and locked
     - passed in the sign-offs of release 1.3 (run 45) and release 1.4
       (run 55). The run is unchanged
   * - A4
     - The plan's floorplan table gives 3 x 60 + 30 + 20 um of channels and
       margins, and its release 1.4 section 3 x 59.56 + 51.32 um. Both add
       to 230 um, but the new derivation needs one starting point.
     - low
     - The starting point is release 1.3's layout as the area record
       measured it (3 x 59.56 + 30.24 + 21.08 um). Each dimension of the
       column is derived again from there.
     - the area breakdown of release 1.3 (run 46) and the specification's
       derivation, section Area recovery outline
     - run 46 measured channels of 59.56 um and margins of 30.24 and
       21.08 um. Run 48 is built with channels of 40.66 um and margins of
       30.24 and 19.68 um, as derived
   * - V1
     - The specification's section Clock gating said that every gated
       register keeps its condition in its own process. The merger FIFO's
       entries, the sequencer's command registers and the back
       substitution's load group load on their gated clock alone, so with
       ``scan_en`` high or an entry's enable stuck open an entry reloads in
       every cycle.
     - low
     - The sentence now covers the registers of the section's table and
       names the three groups that load on the gated clock alone. Hold
       conditions in those processes would cost about 1,900 multiplexers.
     - the specification, section Clock gating, and the mutant check
     - fixed in the specification. None of the three groups had changed
       its gating in release 1.4 but the FIFO's depth

