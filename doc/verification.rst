Kuchipudi-AZI verification
==========================

The top-level testbench (``tb/azi_tb.sv``) drives the block at its ports from
case files that the reference model writes, and checks every output beat, the
status outputs and the throughput figures. It has no knowledge of the RTL's
inside.

Case files
----------

Each bench run reads ``tests/cases/NAME.case`` (the stimulus and the waits) and
``tests/cases/NAME.expect`` (the output beats and the measured rounds). Both
are text, one record a line, and ``#`` starts a comment. The model
(``model/gen_cases.py``) writes them; they are committed with it.

Stimulus records (``NAME.case``), carried out in order:

.. list-table::
   :header-rows: 1

   * - Record
     - Meaning
   * - ``B L HEX``
     - Offer one ingest beat, ``tlast`` = L, ``tdata`` = HEX (64 hex digits),
       and hold it until it is accepted
   * - ``G N``
     - Keep ``ingest_tvalid`` low for N ``ingest_clk`` cycles
   * - ``Q N``
     - Wait until N output beats have been received since the start of the
       run
   * - ``S NAME V``
     - Wait until ``status_NAME`` equals V (0 or 1)
   * - ``K NAME V``
     - Check now that ``status_NAME`` equals V
   * - ``R core N`` / ``R ingest N``
     - Assert that reset, between clock edges, for N cycles of its own clock,
       and release it. A core reset moves the expected stream to its next
       segment. An ingest reset leaves the outputs untouched and does not
       move it
   * - ``T MODE``
     - ``out_tready`` from now on: ``high``, or ``random`` (a seeded pattern
       with long low stretches)
   * - ``M begin`` / ``M end``
     - The rounds that start between these records are measured for
       ``compute_cycles``; ``out_tready`` must be high there
   * - ``F solver``
     - The next table fill is measured for ``solver_table_cycles``, from the
       rise of ``status_solving`` to the rise of ``status_table_ready``
   * - ``D N``
     - Wait N ``core_clk`` cycles
   * - ``E``
     - End of the stimulus; wait until every expected beat has arrived, then
       check that no more arrive for 2,000 cycles

Expected records (``NAME.expect``):

.. list-table::
   :header-rows: 1

   * - Record
     - Meaning
   * - ``O L HEX``
     - Next output beat, ``tlast`` = L, ``tdata`` = HEX (32 hex digits)
   * - ``X``
     - End of a segment. A core reset in the stimulus ends the current segment:
       the beats received before it must be a prefix of the segment's beats,
       and the beats after it are matched from the next segment
   * - ``A COUNT STRADDLED``
     - One measured round: its ``COUNT``, and how many of its outputs 0 to
       ``COUNT`` - 2 have a straddled pair

Figures
-------

The workload run prints, as its last lines before ``BENCH PASS``:

* ``FIGURE solver_table_cycles N``: the measured table fill, in core cycles.
* ``FIGURE compute_cycles N``: the sum, over the measured rounds, of each
  round's span from its first to its last output beat, inclusive, in core
  cycles.
* ``FIGURE compute_cycles_allowed N``: the sum of the same spans as the
  spacing rule allows them, ``1 + sum(max(MAC_PASSES, 1 + s_j))`` over outputs
  0 to ``COUNT`` - 2 of each round, with ``MAC_PASSES`` from ``azi_pkg``.

Loading between rounds is outside both compute figures.

Runs
----

The testbench is built once in Verilator and run once for each line of the
table below, from the project's root. ``tb/run.sh`` builds it and runs the
named runs, or all of them, and prints each verdict and the total time. The
sign-off command adds ``+period_ns`` (the ``core_clk`` period, 6.4516 ns by
default). ``ingest_clk`` runs at 8.0 ns, and ``+seed`` moves its phase against
``core_clk`` and seeds the ``out_tready`` pattern. The runs must take less than
40 s together, because the mutant check repeats all of them for every mutant.
A table fill costs more than 25,000 ``core_clk`` cycles, which is most of a
run's time, so the cases use as few fills as their checks allow.

.. list-table::
   :header-rows: 1
   :widths: 12 22 30 26 10

   * - Run
     - Plusargs
     - Applies
     - Checks
     - Finding
   * - smoke
     - ``+test=smoke``
     - Kernel table, settings, one table fill, one line group with its spare
       bits 239:48 set in the last beat, and one round
     - Every beat, status waits
     -
   * - workload
     - ``+test=workload``
     - Sustained rounds with ``out_tready`` high
     - Every beat, ``solver_table_cycles``, ``compute_cycles`` and
       ``compute_cycles_allowed``
     - R4, R8, R9
   * - backpressure
     - ``+test=backpressure +seed=1``
     - Rounds with random ``out_tready`` and long low stretches, then one
       round at each of five ``SHIFT`` values from 0 to 15, with settings
       written in reverse order and samples that drive results into
       saturation both ways and onto exact half steps
     - Every beat exactly once and in order, output stream rules, rounding
       and saturation
     - R2, R9
   * - midsegment
     - ``+test=midsegment``
     - The next block's settings and start arrive while rounds run on the
       active table
     - Every output of the remaining rounds, ``status_wait``
     - R1, S2
   * - swap
     - ``+test=swap``
     - Select and start together at a round boundary
     - Outputs of both tables, the status wait
     - R3
   * - reset_core
     - ``+test=reset_core``
     - ``core_rst_n`` alone while output beats flow and commands are in
       flight, with ``out_tready`` high and then random early in a round,
       while a line group loads and right after a ``tlast``, then the rest
       of the cut group
     - Each cut segment's beats as a prefix, reset behaviour of the ports,
       no flag for the cut group, the ready state of a table under a
       remembered select, recovery
     - R5, S3
   * - reset_ingest
     - ``+test=reset_ingest``
     - ``ingest_rst_n`` alone during a round with the next group waiting,
       while a line group loads, and while a settings write and a start are
       held behind a select
     - Outputs of the running round, ``status_err_packet``, reset behaviour
       of the ports, the held write and start discarded and the select kept
     - R5, S3, S4
   * - early_groups
     - ``+test=early_groups``
     - After a core reset, two line groups before the select, and a select
       before the line groups
     - ``status_err_dropped``, recovery and its outputs
     - R6, S1
   * - line_ends
     - ``+test=line_ends``
     - ``t - o`` of -0.5 at the first output and 511.5 at the last,
       coincident phase centres, a clamp at the first output alone, and
       command bits under an unmapped address
     - Outputs, ``status_clamp``, ``status_pivot``, no select or clear
       from the unmapped write, ``status_pivot`` still high after the last
       ``CLEAR``
     - R7, S5
   * - bad_packets
     - ``+test=bad_packets``
     - Unknown types, nonzero spare bits in payload beats, early and late
       ``tlast``, an empty configuration packet, an unmapped address, refused
       writes and commands, ``COUNT`` data out of range in its upper bits
     - ``status_err_packet``, ``status_err_refused``, outputs of the packets
       that follow
     - S4
   * - pivot_kept
     - ``+test=pivot_kept``
     - One solve that raises ``status_pivot`` and ``status_clamp``, an
       unmapped address, a refused write and two dropped line groups, then
       a ``CLEAR`` and, 200 cycles later, a core reset
     - After the ``CLEAR`` ``status_pivot`` is high and the other four
       sticky flags low, and after the core reset every flag is low
     - E1
   * - clear_order
     - ``+test=clear_order``
     - A configuration packet whose ``CLEAR`` stands in pair 0 to 4, then
       at once a header of another type, or a configuration packet with a
       typed payload beat, each at six phases of ``ingest_clk``
     - ``status_err_packet`` high 100 cycles later, since the malformed
       packet follows the ``CLEAR`` in the stream
     - S4

Release 1.2 changed the clearing of ``status_pivot`` (interface
specification, section Top-level ports) and, with it, the last check of
``line_ends`` and the run ``pivot_kept``. Release 1.2 was built as a metal
change of release 1.1, and ``pivot_kept`` failed on release 1.1's RTL with
``MISMATCH case line 1726: status_pivot is 0, expected 1``. Since release
1.3 the change is part of ``rtl/`` and ``model/``.

Partition mutants
~~~~~~~~~~~~~~~~~

The partition's coverage and mutant checks run the partition testbench
(section Partition bench), not this one. Several partition mutants change
nothing at the top's ports, because the top takes ``res_data`` only with
``res_valid`` and never sees the line banks' pins.

Checks in every run
~~~~~~~~~~~~~~~~~~~

Outputs are sampled just before each rising edge, and inputs change at least
0.5 ns away from the rising edges of both clocks. A failed check prints a
``MISMATCH`` line, and the run then ends with ``BENCH FAIL``. Every run checks
the following.

* Every output beat is compared with the expected file, in order, and none
  may be missing, repeated or extra. The segment rule applies at each core
  reset.
* While ``out_tvalid`` is high and ``out_tready`` low, ``out_tvalid`` must
  stay high and ``out_tdata`` and ``out_tlast`` must hold, except across a
  core reset.
* ``out_tvalid`` must be low at every ``core_clk`` edge from the one that
  ends the cycle in which ``core_rst_n`` is asserted until its release.
* ``ingest_tready`` must be low at every ``ingest_clk`` edge from the one
  that ends the cycle in which either reset is asserted until that reset is
  released.
* Once a reset has acted, no control output (``out_tvalid``,
  ``ingest_tready``, ``status_*``) may be unknown, and neither may
  ``out_tdata`` and ``out_tlast`` while ``out_tvalid`` is high.
* The ``S`` and ``K`` records of the case file must hold.

The ``ingest_tready`` rule follows the requirement that no port accepts a
transfer while the logic behind it is in reset. It is stricter than the
interface specification, section Resets, which lets ``ingest_tready`` fall up
to three ``ingest_clk`` edges after a core reset alone is asserted.

Case rules
~~~~~~~~~~

The testbench holds both resets for ten ``ingest_clk`` cycles at the start of
every run. A reset, this first one included, must be followed by a ``B``
record before any record that waits (``T``, ``M``, ``F`` and ``K`` may come
between), so that a beat is offered in the first cycle after the release. An
``R`` record must hold its reset for at least 32 ns. The rounds measured by
``M`` are those in which ``status_round_active`` rises between ``M begin`` and
``M end``, and their beat counts must match the ``A`` records. A case that
breaks these rules fails.

A run also fails when no beat moves and no record completes for 100,000
``core_clk`` cycles, or when it passes 1,000,000 cycles. The random
``out_tready`` pattern alternates high stretches of 1 to 40 cycles with low
stretches of 1 to 3 cycles (70%), 4 to 30 (20%) and 100 to 600 (10%).

Partition bench
~~~~~~~~~~~~~~~

The partition testbench (``tb/azi_part_tb.sv``) drives ``azi_part`` at its own
pins, following the interface specification, section Partition ports. It is
the testbench that the partition's design description names, so the sign-off
command runs it for the partition's bench, gate-level, coverage and mutant
checks, counts it at a release, and takes the partition's power activity from
its workload run. It reaches what the top-level testbench cannot: a core reset
while every link input is active, scan shifting, and the pins of the line
banks.

Each run reads ``tests/cases/part_NAME.case``, which
``model/gen_part_cases.py`` writes for all five runs with expected results
from the reference model's MAC, rounding and saturation. Its ``--check``
compares the committed files with a fresh generation. Records are carried
out in order.

.. list-table::
   :header-rows: 1

   * - Record
     - Meaning
   * - ``W C A HEX``
     - Line-bank write of word ``HEX`` to channel C, address A, in one cycle
   * - ``C G PRI WEIGHTS RESULT``
     - Tap command (``tap_pri`` = PRI) with its weight set, and G cycles to
       the next record. ``RESULT`` is the expected ``res_data``, or ``x``
       where the result is not judged
   * - ``I N``
     - N idle cycles
   * - ``D``
     - Idle until every command has given its result
   * - ``S V``
     - ``cfg_shift`` = V from the next cycle
   * - ``N V``
     - ``scan_en`` = V from the next cycle
   * - ``R N PRI WEIGHTS C A HEX``
     - Core reset, asserted between edges and held for N cycles, with
       ``tap_valid``, ``wt_valid`` and ``lb_valid`` high and the other link
       inputs set to the given values. The next record drives the first
       cycle after the release

The bench is built from the project's root with the kit's SRAM and cell
models and run once for each plusarg set in the table below, with
``+period_ns`` as in the top-level runs. Adding ``-DBANK_PROBE`` to the build
gives the bench with the line-bank probe::

   verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -DFUNCTIONAL \
     --top-module azi_part_tb -Mdir build/partbench/obj \
     $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
     $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
     $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
     $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
     rtl/azi_pkg.sv rtl/azi_clock_gate.sv rtl/azi_sram_256x48.sv rtl/azi_line_banks.sv \
     rtl/azi_tap_fetch.sv rtl/azi_mac.sv rtl/azi_output_stage.sv rtl/azi_part.sv tb/azi_part_tb.sv
   build/partbench/obj/Vazi_part_tb +test=reset

Inputs change a quarter period after each rising edge, and outputs are read
just before it. For a command in cycle c the weights are driven in cycle
c + ``TAP_TO_WEIGHT``, and the result must be at the pins in cycle
c + ``PART_RESULT_LATENCY``, bit-exact. ``res_valid`` in any other cycle fails
the run, and so does ``res_valid`` high while ``core_rst_n`` is low. A reset
abandons every command in flight. The bench refuses a case that breaks the
command spacing, names a tap index above 510, or writes the banks or changes
``cfg_shift`` while results are owed. The watchdog ends a run at 200,000
cycles.

The specification does not say in which cycle a write reaches its bank, so a
word written in the last two cycles before a reset is unknown to the
generator. The reset case writes such words again before reading them.

The flip-flops of the scan-stitched netlist shift while ``scan_en`` is high,
and the specification does not define their contents when a shift ends.
The bench therefore judges no stray ``res_valid`` and no bank read while
``scan_en`` is high and for ``PART_RESULT_LATENCY`` cycles after it falls.
The RTL keeps its state through a shift, so this window changes nothing
there.

Line-bank probe
^^^^^^^^^^^^^^^

Built with ``BANK_PROBE``, the bench binds a probe into every
``RM_IHPSG13_1P_256x48_c2_bm_bist`` macro. At each edge of the macro's clock
the probe passes ``A_MEN``, ``A_WEN`` and ``A_REN``, as the macro samples
them, to the bench, which fails the run on a break of any rule below. A read
is an edge with ``A_MEN`` and ``A_REN`` high, and a write one with ``A_MEN``
and ``A_WEN`` high.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Rule
     - Source
   * - Every bank is read only at the edge that ends the cycle after a tap
       command, and bank c also at the next edge when the command's
       ``n(c, j)`` is odd
     - The specification, section Partition units (tap fetch), and the
       interface specification, section Partition ports
   * - A bank is never read at an edge that writes it
     - The specification, section Partition units ("line-bank writes and
       tap reads never meet on a bank")
   * - A bank is written only at the edge after a line-bank write of its
       channel
     - The specification, section Partition units (bank write port)
   * - No bank is read or written while ``scan_en`` is high
     - The interface specification, section Partition ports

Neither specification says in so many words that a bank is read at no other
time. The probe takes the tap fetch's reads, as the specification lists them,
as the only ones allowed.

The bind is made by module name, so the probe finds the macros in the RTL, in
the mutant check's flattened copy and in the netlists. It reads the bank from
the ``g_bank[N]`` part of the macro's instance path, and a run in which a
probe has no bank index, or no probe sees an edge, fails. The sign-off
design check refuses a bench that reaches inside the design in the
testbench that the design description names, so the probe is compiled only
where ``BANK_PROBE`` is defined. The partition's sign-off configuration adds
the bench again as an extra bench with that define, which counts in every
normal sign-off run but not at a release.

The probe cannot move into the counted bench. The pins that it judges
(``A_MEN``, ``A_WEN`` and ``A_REN``) are not partition ports, so a probe that
sees them has to be bound into the macros. A copy of the design description
whose bench has the define fails the design check
(``signoff run --only design``) with this item::

   fail bench/inside: 1 places where the bench reaches inside the design: tb/azi_part_tb.sv:422 bind RM_IHPSG13_1P_256x48_c2_bm_bist

Partition runs
^^^^^^^^^^^^^^

The counted bench runs workload, normal, reset and shift. The extra bench
with the probe runs these four and the scan run.

.. list-table::
   :header-rows: 1
   :widths: 12 48 40

   * - Run
     - Applies
     - Checks
   * - ``+test=workload``
     - All four banks loaded, then 2,000 commands at the spacing rule with
       no gap: 600 with every pair in one word (one a cycle), 400 with a
       straddled pair in each (one per two cycles), and 1,000 of both kinds
       mixed, at ``SHIFT`` 9 and 11
     - Every result in its cycle. Prints ``FIGURE cycles``, from the first
       command to the last result, and ``FIGURE results``
   * - ``+test=normal``
     - All four banks loaded, rounds at ``SHIFT`` 0, 10, 3, 15 and 7 with
       both command spacings and longer gaps, the line ends, and part of the
       banks rewritten between rounds
     - Every result, with saturation both ways
   * - ``+test=reset``
     - Four core resets: with commands and weights in flight, with results
       about to leave, in the middle of a bank load, and right after a single
       command. A write or a command follows in the first cycle after each
     - No stray result, the words named by the held writes unchanged, every
       result after each release, and every bank word read back at the end
   * - ``+test=shift``
     - With ``scan_en`` high and ``test_mode`` low, 48 writes spread over the
       four banks and 16 commands, whose results are not judged. The shift
       ends under a core reset, which is asserted while ``scan_en`` is high
       and released after it falls
     - Every word offered during the shift, and the word named by the write
       held through the reset, still holds its earlier contents, and every
       bank word is read back at the end
   * - ``+test=scan``
     - As the shift run, but the shift ends without a reset
     - As the shift run

The workload run takes 2,922 cycles for its 2,000 results: 2,905 cycles of
command spacing (1,095 commands at one a cycle and 905 at one per two), one
drain at the change of ``SHIFT`` and the result latency. Every result arrives
in its cycle, so the partition keeps the rates of the specification, section
Throughput and latency, for as long as the commands come.

The sign-off power check takes the partition's activity from this run.
``signoff run signoff/azi_part.toml --only power`` on the partition layout
built after run 33 gives 42.75 mW at the typical corner, against the
16.40 mW recorded for run 33 from the top-level workload, in which the
partition idles through most of a table fill.

The scan run passes on the RTL but fails on the scan-stitched netlist
(``signoff run signoff/azi_part.toml --only gatesim`` with it among the
counted runs: two results wrong after the shift, from every start). The pin
registers hold shifted data when ``scan_en`` falls, and the first edge after
it writes a bank from them. The interface specification keeps the banks'
contents through the shift itself and says nothing of that edge, so the
counted runs end their shift under a reset, and the scan run is kept in the
extra bench for the RTL. With the shift run in its place, the gate-level
check (``--only gatesim``) passes all four counted runs on the synthesized and
the routed netlist.

Broken copies
^^^^^^^^^^^^^

Each run was seen to fail on a broken copy of the RTL, with the RTL's
assertions turned off as in the mutant check, and to pass on the RTL itself.
Each entry gives the result without the probe and then with it.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 14 14

   * - Broken copy
     - workload
     - normal
     - reset
     - shift
     - scan
   * - ``wt_valid_q`` without reset
     - pass, pass
     - pass, pass
     - fail, fail
     - pass, pass
     - pass, pass
   * - ``lb_valid_q`` without reset
     - pass, pass
     - pass, pass
     - fail, fail
     - fail, fail
     - pass, pass
   * - No rounding term in the output stage
     - fail, fail
     - fail, fail
     - fail, fail
     - fail, fail
     - fail, fail
   * - Second read of a straddled pair at the first word's address
     - fail, fail
     - fail, fail
     - fail, fail
     - fail, fail
     - fail, fail
   * - ``tap_valid_q`` without reset
     - pass, pass
     - pass, pass
     - pass, fail
     - pass, pass
     - pass, pass
   * - ``tap_valid`` term of the bank read enable tied high
     - pass, fail
     - pass, fail
     - pass, fail
     - pass, fail
     - pass, fail
   * - ``A_REN`` tied high
     - pass, fail
     - pass, fail
     - pass, fail
     - pass, fail
     - pass, fail
   * - SRAM wrapper access tied high
     - pass, fail
     - pass, fail
     - pass, fail
     - fail, fail
     - fail, fail
   * - ``scan_en`` term removed from the SRAM wrapper's access
     - pass, pass
     - pass, pass
     - pass, pass
     - fail, fail
     - fail, fail
   * - ``u_mac.weight_q`` without reset
     - pass, pass
     - pass, pass
     - pass, pass
     - pass, pass
     - pass, pass
   * - ``u_fetch.word_q`` without reset
     - pass, pass
     - pass, pass
     - pass, pass
     - pass, pass
     - pass, pass

The probe fails the reset run on a lost reset of ``tap_valid_q`` because the
reset case holds ``tap_valid`` high while the reset is low, and the copy then
reads every bank during the reset and in the first cycle after it. In the
shift run that reset falls while ``scan_en`` is high, which blocks the read.

Mutants and survivors
^^^^^^^^^^^^^^^^^^^^^

The partition's mutant check draws the same 30 mutants and 20 in control
logic in every run below. Coverage was 100% of lines (120 of 120) and of
branches (33 of 33) in each. ``--release`` refuses ``--only``, so the release
bars were measured on a copy of the partition's configuration without its
``[[extra_bench]]`` entry, which is what a release counts.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Run of ``--only lock,design,bench,coverage,mutants``
     - All (at least 26)
     - Control (at least 14)
   * - Top-level testbench around the partition, without the extra bench
       (the bench counted at a release before this change)
     - 25 of 30, fail
     - 14 of 20
   * - Partition testbench, counted, with the probe build as extra bench
       (``signoff/azi_part.toml``)
     - 29 of 30
     - 20 of 20
   * - Partition testbench alone, as a release counts it
     - 27 of 30
     - 18 of 20

Against the top-level testbench, the partition runs and the probe add these
catches.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Mutant
     - Caught by
   * - ``tap_valid`` stuck at 1 in the bank read enable
     - The probe, in every run (bank read with no tap command)
   * - ``~write`` stuck at 1 at ``A_REN`` (two draws)
     - The probe, in every run (bank read during its write)
   * - ``tap_valid_q`` without reset
     - The probe (the command held at the pins during a reset reads the
       banks)
   * - SRAM wrapper access stuck at 1
     - The shift run, and the probe
   * - ``~scan_en`` stuck at 1 or ``scan_en`` stuck at 0 in the SRAM
       wrapper's access (four draws)
     - The shift and scan runs
   * - ``wt_valid_q`` without reset
     - The reset run

Neither remaining survivor can be caught by a run that keeps to the
interface specification. ``make mutant-proof`` proves both equal to the RTL
at the partition's ports (section Mutant proofs).

.. list-table::
   :header-rows: 1
   :widths: 26 44 30

   * - Survivor
     - Why no run catches it
     - Shown by
   * - Lost reset of ``u_mac.weight_q`` (partition draw)
     - With eight MAC columns the MAC input register reloads taps and
       weights in every cycle, and the reset clears the taps and the
       products. The weights differ only from the reset's fall to the next
       edge, where they meet zero taps, so no output changes. The mutant
       check's own proof does not finish in its time
     - Proved equal at every output and macro pin in every cycle, with
       ``scan_en`` low and the other inputs free
   * - Lost reset of ``u_fetch.word_q`` (drawn at the top as
       ``u_part3.u_fetch.word_q``, not in the partition's draw)
     - Its old read data reaches the MAC input register only at the second
       edge after a release. A result from it needs weights at the pins in
       the first cycle after the release, which belong to a command issued
       during the reset, and the partition's reset rule excludes them. Other
       old data reaches ``res_data`` only while ``res_valid`` is low, which
       the interface specification leaves free
     - Proved equal at the partition's ports under the interface's rules,
       and argued at the top below
   * - At a release only: ``tap_valid`` stuck at 1 in the bank read enable,
       ``~write`` stuck at 1 at ``A_REN`` (two draws) and ``tap_valid_q``
       without reset
     - Each reads a bank when no command asks for it. Only the probe sees
       the reads, and the design check keeps it out of the counted bench
     - The run as a release counts it, in the table above

The proof does not change the count of the mutant check, which still lists
the lost reset of ``u_mac.weight_q`` as a survivor.
``signoff run signoff/azi_part.toml --only bench,mutants`` gave 29 of 30 and
20 of 20 in 55 s, and 90.0% of both draws by the partition testbench alone,
as before.

Clock gates
^^^^^^^^^^^

Release 1.3 gates the clocks of the partition's datapath registers
(specification, section Gated registers). A gate whose enable is stuck at 1
loads its registers at every edge, as release 1.1 did, so no run can catch
it, and the mutant check counts it as a survivor unless its own proof settles
it. Each enable is therefore kept only where ``make mutant-proof`` proves the
copy with that enable tied to 1 equal to the RTL (section Mutant proofs). On
a scratch copy with the enable tied to 0, each fails the workload and normal
runs of the partition testbench at the first result:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Enable tied to 0
     - First failing line of ``+test=workload``
   * - ``lb_valid`` at the line gate
     - ``MISMATCH cycle 1039: result 00000000, expected 24f8f347``
   * - ``tap_valid`` at the ``tap_pri_q`` gate
     - ``MISMATCH cycle 1039: result f733bb42, expected 24f8f347``
   * - ``wt_valid`` at the ``wt_data_q`` gate, ``word_load_q``,
       ``first_load_q``, ``load`` at the MAC input, ``product_load``,
       ``group_load``
     - ``MISMATCH cycle 1039: result 00000000, expected 24f8f347``

The check draws the mutants of the changed text anew. On the gated RTL,
coverage is 100% of lines (144 of 144) and of branches (45 of 45).

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Run of ``--only lock,design,bench,coverage,mutants``
     - All (at least 26)
     - Control (at least 14)
   * - Partition testbench, counted, with the probe build as extra bench
     - 29 of 30
     - 20 of 20
   * - Partition testbench alone, as a release counts it
     - 28 of 30
     - 18 of 20

The survivor of both runs is the lost reset of ``u_fetch.first_word_q``.
After a release the old words stay until the channel's next read, and they
reach a product only with weights at the pins in the first cycles after the
release that no command asked for, which the interface's weight rule
excludes. ``make mutant-proof`` proves it equal under that rule. The lost
reset of ``u_mac.weight_q`` is no longer drawn and is still proved. The check
set aside ``first_load_q[3]`` stuck at 1, which loads ``first_word_q`` as its
gate's enable stuck at 1 does, and a gate's test pin stuck at 0, which shows
only in scan mode. At a release the three mutants that only the probe
catches survive, as before.

A gate on ``u_fetch.second_addr_q`` was tried and removed. With its clock
pin inverted the register loads half a cycle early, which neither the runs
nor the check's proof can see, and that mutant survived.

The top's check, whose draw takes the partition's RTL four times, catches 30
of 30 and 20 of 20 on the gated RTL. The lost reset of ``u_fetch.word_q`` is
no longer drawn there, and a gate's enable stuck at 0 at the pin of
``u_part0.u_tap_gate`` is caught by the smoke run.

Mutant proofs
^^^^^^^^^^^^^

``make mutant-proof`` compares the RTL with copies that each carry one
mutant, from a patch in ``tests/cases``. A patch that ties a gate's enable to
1 names its mutant in its first line. Every copy must be proved equal to the
RTL at the partition's ports and line-bank pins in every cycle, and a copy
with the lost reset of ``wt_valid_q``, which the reset run catches, must be
found to differ.

.. list-table::
   :header-rows: 1
   :widths: 40 20 10 30

   * - Copy
     - Wrapper
     - Cycles
     - Result
   * - ``mutant_lb_gate_open.patch``
     - function mode
     - 3
     - proved, 36 s
   * - ``mutant_tap_pri_gate_open.patch``
     - function mode
     - 3
     - proved, 63 s
   * - ``mutant_wt_data_gate_open.patch``
     - function mode
     - 3
     - proved, 35 s
   * - ``mutant_word_gate_open.patch``
     - function mode
     - 3
     - proved, 45 s
   * - ``mutant_first_word_gate_open.patch``
     - function mode
     - 3
     - proved, 39 s
   * - ``mutant_input_gate_open.patch``
     - function mode
     - 3
     - proved, 97 s
   * - ``mutant_product_gate_open.patch``
     - function mode
     - 3
     - proved, 34 s
   * - ``mutant_group_gate_open.patch``
     - function mode
     - 3
     - proved, 59 s
   * - ``mutant_weight_q_reset.patch``
     - function mode
     - 3
     - proved, 68 s
   * - ``mutant_word_q_reset.patch``
     - port rules
     - 3
     - proved, 26 s
   * - ``mutant_first_word_q_reset.patch``
     - port rules
     - 6
     - proved, 37 s
   * - ``mutant_wt_valid_q_reset_fault.patch``
     - port rules
     - 3
     - differs, found in a 16-cycle search, 126 s

The function-mode wrapper (``tests/cases/azi_part_function_mode.sv``) holds
``scan_en`` low, as in every functional cycle. With ``scan_en`` high every
gate is open and the scan flip-flops, which the RTL does not have, take
their chain data. The rules wrapper (``tests/cases/azi_part_port_rules.sv``)
also holds ``scan_en`` low, holds ``res_data`` at zero while ``res_valid`` is
low, and drives ``wt_valid`` high exactly three cycles after each
``tap_valid`` since the last release. While the reset is low it leaves
``wt_valid`` free. The weight rule is that of the interface specification,
section Partition ports, and the reset rule there excludes the weights of a
command that the reset abandoned. That section does not say in so many words
that ``wt_valid`` stays low in the three cycles after a release, but the
RTL's assertion on ``wt_valid_q`` requires it, and the RTL itself would give
a stray result otherwise.

Yosys reads both copies with the proof's own models from
``tests/cases/azi_part_proof_models.sv``. The clock gate cell is a latch open
while the clock is low and an AND, and each gated register becomes a
register with an enable on ``core_clk``. The script stops if a latch is left,
because an unconverted gate would let its registers load at every edge. Each
line-bank macro passes its pins out as the macro reads them: address and
controls while ``A_MEN`` is high, data and bit mask only in a write. Its read
data comes in from outside, so both copies get the same read data.

The two copies are compared at every signal that they share by name, from a
start of zeros. That is the state after a reset, since every register of the
partition resets to zero, and the reset stays a free input in every later
cycle. The asynchronous resets act at the clock edges in this model, which is
exact because the partition's reset is released on a ``core_clk`` edge. The
pairs are proved together by induction over the number of cycles in the
table and checked over as many cycles from zeros, with the SMT solver Yices.
A pair that fails either is left out and the rest tried again, and the proof
stands when every pair that is left holds and every output and macro pin is
among them. The multipliers become one uninterpreted function of their
operands, so that the solver compares products without multiplying, and a
proof holds for any function in their place. When an output leaves the
pairs, a search of 16 cycles from zeros with the real multipliers must find
the difference, else the result is undecided. An undecided result, or one
past ``PROOF_LIMIT_S`` (900 s), fails the target. The target runs four
proofs side by side, in about 4 minutes in all.

The old words of ``first_word_q`` meet a command's weights only after the
fetch, four cycles after the command, so its proof needs six cycles of
induction. With three it left the outputs and gave no answer.

Earlier releases unrolled the miter over 13 cycles from a free state of both
copies, because every register of the partition reloaded from its inputs
within nine cycles. A clock-gated register holds its value for any number of
cycles, so that window no longer covers the design. ABC's induction on the
miter and Yosys's own induction over the shared signals gave no answer within
600 s and 900 s wherever a product had to be compared across cycles (the gate
of the MAC input and the lost reset of ``u_mac.weight_q``), which the
uninterpreted function removed. The equivalence checker's sequential mode had
given no answer for ``u_mac.weight_q`` before (Tools, section Equivalence).

The proof covers the partition. A reset pulse that ends between two edges is
outside it. At the top, the four partitions carry the lost reset of
``u_fetch.word_q`` together, and the top is not proved as a whole. The top
keeps the wrapper's rules by construction: ``part_tap_valid`` is
``issue_valid`` one register later and ``part_wt_valid`` four registers
later, through the weight broadcast, all cleared by the core reset. The
merger writes a result entry only when ``res_valid`` of partition 0 is high,
with the four partitions in step (assertion ``lanes_in_step``), and the
partition's assertion that ``wt_valid_q`` follows ``tap_valid_q`` by
``TAP_TO_WEIGHT`` holds in every run of the top-level testbench. With the
partition proof, no top port can show the mutant, but this is an argument
from the RTL and not a proof.

Project checks
--------------

Besides the testbenches, the project checks the built layouts with scripts of
its own, for what sign-off does not measure. Every such check must fail on a
bad input. Six make targets repeat their check on a damaged copy and
require it to fail. Three checks have a fault in the top's sign-off
configuration, which every whole run of the top plants in a copy of the
project and its build, where the check must pass without the fault and fail
with it. The remaining checks were seen to fail once, as the run records
named below show. The damaged inputs are ``tests/cases/*fault*`` and the
``.sed`` files that the make targets name.

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - Check
     - Command
     - Failing run on a bad input
   * - Floorplan of the placed levels
     - ``make check-floorplan``
     - Fault step ``make check-floorplan-fault``, with the partition's first
       MX bank turned to R0
   * - Pin pitch in the floorplan check
     - ``make check-floorplan``
     - Once, on the layout of run 33, whose hand-placed pins stood one to
       three tracks from their neighbours (record "Corner RC, register names
       and pin pitch")
   * - Partition utilization in the floorplan check
     - ``make check-floorplan``
     - Once, on the placed partition of run 36 against a target set to 55%
       in a scratch copy of the settings: ``FAIL utilization 62.4% ...;
       target 55.0% within 2.0 points at placement``
   * - Spare groups in the floorplan check
     - ``make check-floorplan``, ``make check-routed``
     - Fault step ``make check-floorplan-fault``, with the spare groups of
       the partition's tile columns 2 and 3 renamed away
       (``spare_groups_lost.sed``): ``FAIL 13 spare groups, 2500 um2; a
       logic cell beyond 200 um of one (worst 315 um ...)`` on the placed
       partition of run 38
   * - Antenna values of the partition's abstract
     - ``make check-antenna-lef``
     - Fault step, with ``lb_valid``'s gate area raised by 1.0 um2
       (``antenna_lef_wrong_value.sed``)
   * - Floorplan of the routed levels
     - ``make check-routed``
     - Sign-off fault ``routed_partition_off_column``, with ``u_part2`` moved
       east off the partition column in the routed top
   * - Flat timing
     - ``make flat-timing``
     - Sign-off fault ``flat_timing_clock_leaf_cut``, with the input of the
       first ``core_clk`` leaf buffer of the partition netlist tied low
   * - RC correlation
     - ``make correlation``
     - Once, with the partition's sign-off extraction at doubled capacitance
       (``correlation_capacitance_fault.sed``) and with ten times the ground
       capacitance at the line bank read data pins
       (``correlation_read_data_fault.sed``), in the run record "WNS of
       sign-off's extraction in the correlation check"
   * - Stage margins
     - ``make stage-margins``
     - Once, with one endpoint of the partition's sign-off table at
       -0.050 ns (``stage_margins_slack_fault.sed``), and in the same run
       record
   * - Broadcast stages
     - ``make broadcast-stages``
     - Sign-off fault ``broadcast_register_bypassed``, with the branch
       register ``u_broadcast.wt_data[197]`` of ``u_part2`` replaced by a
       buffer
   * - Equivalence
     - ``make equiv``
     - Fault step, with one NAND of the partition netlist turned into a NOR
   * - Scan chain trace and shift
     - ``make scan-sim``
     - Fault step, with the scan data pin of one partition register tied low
   * - Four-state run
     - ``make xprop-sim``
     - Fault step, with the reset of ``status_err_packet`` tied high in the
       top
   * - Router markers and antenna nets
     - route stage of the flow
     - Once, in the run record "Partition clock tree, routing and first
       layout checks", section Route checks
   * - Surviving mutants of the partition
     - ``make mutant-proof``
     - Fault step, with the lost reset of ``wt_valid_q``, which must be found
       to differ at the ports
   * - Partition testbench
     - sign-off's bench and mutant checks
     - The broken copies in section Partition bench
   * - Top-level testbench
     - sign-off's bench and mutant checks
     - The mutants that sign-off's mutant check kills

The correlation and stage-margin checks read sign-off's extraction and
endpoint table, but a sign-off fault's copy of the project holds only
``report.json`` of each sign-off folder, so these two cannot be sign-off
faults. Each damaged input is applied to a copy of the partition's sign-off
folder, and the make target is pointed at the copy with
``SIGNOFF_OUT_azi_part``. The stage-margin target was run on the layout
rebuilt after run 33 with the synthesis script's new register names, against
a slack-only sign-off run of that partition (``signoff run --only slack``).
The correlation target was run on the layout of run 37 against that run's
sign-off folders.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Check
     - Clean input
     - Damaged input
   * - RC correlation, doubled capacitance
     - mean delay error 0.31%, recomputed WNS within 0.001 ns of the table,
       pass
     - mean delay error -9.09% against 5%, recomputed WNS 0.980 ns below the
       table against 0.02 ns, fail
   * - RC correlation, read data pins
     - as above
     - mean delay error 0.02%, recomputed WNS 0.041 ns below the table
       against 0.02 ns, fail
   * - Stage margins
     - no escape at any stage, pass
     - ``u_mac.q_product_q[68]`` escapes at all four stages, fail

The three sign-off faults were run with
``signoff run signoff/azi_top.toml --only faults`` on the same layout. The
clean copy of each runs first.

.. list-table::
   :header-rows: 1
   :widths: 30 16 16 38

   * - Fault
     - Clean copy
     - With the fault
     - Outcome
   * - ``flat_timing_clock_leaf_cut``
     - pass, 8 s
     - fail, 9 s
     - caught, 32 register clock pins reached by no clock
   * - ``routed_partition_off_column``
     - pass, 24 s
     - fail, 25 s
     - caught, the partition off the column and cells and rows in its halo
       (12 failures)
   * - ``broadcast_register_bypassed``
     - fail, 13 s
     - not run
     - error, because the clean copy fails

The broadcast check fails on the clean layout, because synthesis now names
the MAC input registers ``u_mac.g_column[k].weight[j]`` and the check still
looks for ``u_mac.weight_q``, so it finds none in any partition. With those
registers named to the check (``--target``), the same fault was caught in a
copy. The clean netlists reach all 384 registers in 5 stages, and the
bypassed branch gives stages 4 and 5 in ``u_part2``.

Flat timing passed a partition netlist with a cut clock leaf until the check
was changed. It counted the register clock pins that no clock reaches but
did not judge them, and left them out of the insertion and skew figures, so
108 such pins on the layout of run 33 (27 in each partition) passed. A clock
pin without a clock now stops the run. Flat timing and the correlation check
accept at most 16 loaded drivers without parasitics. Drivers whose net has
no load are counted apart (``open_outputs``), since a wrong or foreign SPEF
leaves thousands of loaded drivers unannotated. In the flat design of run 55
these are the spare gates' 1,980 open outputs (600 in the four partitions,
1,380 at the top) and one buffer without loads in each partition. The equivalence fault step covers the
partition alone. At the top, changed gates ended with no answer rather than
a difference (run record "Equivalence of the routed netlists to the RTL",
section Bad inputs).

The correlation check's WNS figure compares the estimate with sign-off's
endpoint table and does not use the extraction that the check reads. The check
therefore also times sign-off's extraction itself (``wns_recomputed``) and
fails when that WNS differs from the worst setup slack of the table
(functional mode, slow corner) by more than 0.02 ns
(``wns_recomputed_difference``). Both timings read the same netlist and
extraction. At run 37 they agreed within 0.001 ns in WNS at both levels, and
within 0.011 ns on each of the 864 paths, outputs aside, that have the same
start and end point in both. The largest of these differences were the
partitions' reset inputs at the top (``u_part1/core_rst_n``), which are timed
through the partition's Liberty view. The read data fault loads only the line
bank read data nets, which are the first nets of the partition's worst paths.
It moves no other figure out of its limit, and the check passed it before this
figure was judged.

The two timings differ at output ports, because sign-off's port-delay script
refers each output delay to the clock pin of a port register, and the
project's constraints do not. At run 37 the top's ``status_wait`` and
``status_err_refused`` read 0.147 ns worse in the check's timing than in the
table. Every output lay 0.86 ns or more above WNS, so the figure did not see
this. An output that becomes the worst endpoint can fail the check on this
difference alone.
