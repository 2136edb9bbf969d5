Kuchipudi-AZI specification
===========================

Kuchipudi-AZI is the azimuth interpolator of an HRWS SAR onboard processor. It
resamples four azimuth channels of a corner-turned line onto a uniform output
grid. Every output sample is the sum of eight taps, two consecutive PRIs from
each channel, multiplied by real weights. The weights come from an 8x8
least-squares solve against a windowed-sinc kernel, once for every output
position of an azimuth block, and are kept in a double-buffered table of 512
weight sets. Four range bins are processed side by side, one in each of four
identical partitions. The block is built on IHP SG13G2 and runs at 155 MHz.

The ports, packet formats, registers, table rules and resets are specified in
the Kuchipudi-AZI interface specification. The solver's number formats are
given in the weight solver arithmetic specification, and the clocks, port
budgets and timing exceptions in the timing constraints document. This
document describes how the block is built.

Levels
------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Contents
   * - Top
     - ``azi_top``
     - one
     - Ingest FIFO and router, configuration decoder, table control, weight
       solver, weight table, sequencer, weight broadcast, merger, 9 SRAMs
   * - Partition
     - ``azi_part``
     - ``u_part0`` to ``u_part3``
     - Line banks, tap fetch, MAC array and output stage, 4 SRAMs

The partition is hardened once and placed four times. Sizes, formats and the
sizing parameter ``MAC_COLUMNS`` are held in the package ``azi_pkg``. SRAMs,
clock gates and synchronizers are instantiated only through their wrappers
(``azi_sram_256x48``, ``azi_sram_256x32``, ``azi_clock_gate``, ``azi_sync``
and ``azi_reset_sync``).

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Clocks
   * - ``core_clk``
     - 155 MHz
     - Everything except the ingest write side, including all four partitions
   * - ``ingest_clk``
     - 125 MHz, asynchronous to ``core_clk``
     - The ingest port registers and the write side of the ingest FIFO

The block has two modes. In the functional mode (``func``) both clocks run at
their own frequency with ``scan_en`` and ``test_mode`` low. In the shift mode
(``shift``) both are high and both clocks run at 25 MHz. Only the ingest FIFO
crosses between the clocks, through Gray-coded pointers, and the reset
handshake described under Resets below.

Data flow
---------

Corner-turned lines enter on the 256-bit ingest stream at 125 MHz and cross
into the core domain through the ingest FIFO. The router decodes each packet
header. It sends the words of a line group to the four partitions over one
line-bank link each, and passes configuration beats to the decoder. The
decoder writes the block settings, the kernel table and the commands.

A start command makes the weight solver fill a free weight table from the
settings bank bound to that table. A select command makes a ready table
active. When the sixteen line banks hold a complete line group and a table is
active, the sequencer starts a round. For each output it sends the tap
positions to all four partitions and reads the weight set, which the broadcast
delivers to the four partitions at the same cycle. Each partition fetches its
eight taps, multiplies and accumulates, and returns a 32-bit result. The
merger packs the four results of an output into one 128-bit beat of the
output stream.

The four partitions run in lockstep. The tap positions depend only on the
output index and the geometry, which are common to the four range bins, so
the sequencer alone decides when a partition stalls.

Top units
---------

.. list-table::
   :header-rows: 1

   * - Unit
     - Job
     - Size
   * - Ingest FIFO
     - Carries beats and ``tlast`` from ``ingest_clk`` to ``core_clk``, with
       Gray-coded pointers through ``azi_sync``
     - 8 entries of 257 bits
   * - Ingest router
     - Reads one beat a cycle, decodes the header type, distributes line
       words to the four line-bank links, passes configuration beats to the
       decoder
     - two-word buffer per partition link
   * - Configuration decoder
     - Register writes in stream order, two settings banks, kernel table
       writes, commands, sticky flags
     - 2 x 350 bits of settings
   * - Table control
     - Holds each weight table's state (free, solving, ready or active), the
       fill table, a pending select and held writes
     - two tables
   * - Weight solver
     - Computes the 512 weight sets of a table
     - kernel table SRAM, four multipliers
   * - Weight table
     - Two tables of 512 sets of 96 bits. The solver writes one table while
       the sequencer reads the other
     - 8 SRAMs
   * - Sequencer
     - Starts rounds, computes the tap positions, spaces the output commands,
       reads weight sets, keeps the credit count of the merger FIFO
     -
   * - Weight broadcast
     - Capture, select and one branch register per partition
     - 5 stages
   * - Merger
     - Output FIFO and output register
     - 15 entries of 129 bits at 8 columns

Ingest FIFO and router
~~~~~~~~~~~~~~~~~~~~~~

The write side takes a beat in every ``ingest_clk`` cycle in which
``ingest_tvalid`` and ``ingest_tready`` are high. The pointer round trip (one
write-pointer register, two synchronizer stages on ``core_clk``, the read, and
two synchronizer stages back on ``ingest_clk``) is about 7.2 ingest cycles at
worst, so 8 entries carry the stream at full rate.

Word w of a line group goes to partition ``w mod 4``, so a beat of five words
gives at most two words to one partition, and four beats give exactly five
words to each. The router therefore reads four beats in five core cycles,
which is 124 million beats a second against the 125 million that the ingest
port can deliver (99.2%). The router is the slower side, and
``ingest_tready`` falls to match it.

A beat is decoded two core cycles after it is read, and only while the
ingest domain is open (``core_open``), so a word that an ingest reset
cleared under a read is flushed even when the synchronizer passes the reset
one edge late. A header of another type and a configuration payload beat
with a type wait until the decoder is idle before they raise
``status_err_packet``, so that a ``CLEAR`` ahead of them in the stream
takes effect first. A line-group header waits for the decoder in any case.

Configuration decoder and table control
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The decoder carries out the five writes of a beat in order, one a cycle. The
settings of one bank (``settings_t`` in ``azi_pkg``) are 350 bits, and there
are two banks, one bound to each weight table. The solver latches the fill
table's bank at its start. Table control applies the rules of the interface
specification, section Tables, rounds and commands. Where those rules hold a
settings write or a start (``status_wait`` high), it is released when the
last result of the running round has left the partitions. A select that
arrives while its table is being solved is remembered.

The sequencer and the partitions read the bank of the round's table through
the bank select, and no copy of it is kept. That bank cannot change during a
round. A settings write goes only to the fill table's bank and only while
that table is free, and a start takes only a free table. The round's table is
active from the round start, and a select can free it only at the round end
(``round_end``, when the last result has left the partitions). A write to its
bank therefore reaches ``cfg_shift`` two cycles after ``round_end`` at the
earliest, six cycles after the value that the output stage uses for the last
result.

Weight solver
~~~~~~~~~~~~~

For each output j the solver forms the tap positions and fractions of the
four channels, reads 36 kernel entries (8 for the right-hand side and 28 for
the off-diagonal Gram terms), and builds the Gram matrix with the
regularization on its diagonal. The single kernel table port is therefore busy
36 cycles of every 53.

The factorization engine runs Cholesky on the bordered 9x9 matrix, which gives
the factor and the forward solution together in eight pivot steps. Each pivot
needs its inverse square root from a pipelined digit-recurrence unit, and four
pipelined multiplier lanes carry the column scaling and the trailing updates.
A pivot step takes 17 to 18 cycles, so the engine holds three sets at once to
reach one set every 53.3 cycles. Back substitution runs in a unit of its own
while the engine works on later sets. The weights are rounded to 12 bits and
written as one 96-bit set. The engine's schedule is given in the weight solver
arithmetic specification, sections Factorization engine and Cycle figures.

A tap index outside 0 to 510 is clamped, and a pivot below the minimum
positive pivot is replaced by it. The weights are saturated to 12 bits. Each
case sets its sticky flag. From release 1.2 the flag of the pivot and the
weights, ``status_pivot``, is cleared by a core reset alone (interface
specification, section Top-level ports). The number formats, the minimum
pivot and the rounding are given in the weight solver arithmetic
specification, and the reference model reproduces them bit for bit.

Sequencer and weight broadcast
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sequencer starts a round when all sixteen banks hold a complete line group
and a table is active. It computes the tap positions of each output from the
bank of the round's table, spaces the commands by the rule of the interface
specification, section Partition ports, and reads the weight set so that
taps and weights meet at the partitions' MAC input registers.

After the table read, a weight set passes five registers: the capture
register at the SRAM's pin edge, the select register between the two tables,
the branch register of each partition, the partition's input register, and
its MAC input register. Every partition's MAC input register therefore loads
set j exactly 5 cycles after the table read of set j. The branch registers are placed near
the partition pins, which keeps every hop at 1.3 mm or less. An RTL assertion
and a stage count on the netlist check that the four paths are equal.

Merger
~~~~~~

The merger writes the four results of an output as one 129-bit entry (128
bits of data and ``tlast``) into its FIFO. The partitions run in lockstep, and
their result link registers hold the four results in the same cycle, so the
FIFO entries load straight from those registers. ``out_tready`` drives the
output register's load enable and the FIFO pop directly. ``out_tdata`` loads
only with a beat taken from the FIFO, so while ``out_tvalid`` is low it holds
the last beat, or zero after a core reset.

The sequencer issues a command only while it holds a credit, and a credit
returns when an entry leaves the FIFO. The FIFO has one entry for every
credit and cannot overflow. A credit can be taken again one credit loop
after the issue that took it, counted from the issue cycle to the first cycle
in which the returned credit allows an issue. A full-rate round with
``out_tready`` high therefore needs as many credits as the loop has cycles,
and the FIFO is exactly that deep.

.. list-table::
   :header-rows: 1

   * - Credit loop step
     - Cycles
   * - Command register of the sequencer (``issue_valid``)
     - 1
   * - Tap link register, to the command at the partition pins
     - 1
   * - Command at the partition pins to result at the partition pins
       (``PART_RESULT_LATENCY`` = 8 + ``MAC_PASSES``)
     - 9
   * - Result link register (``res_valid``)
     - 1
   * - FIFO write, to the entry seen by the pop
     - 1
   * - Pop, to the registered credit return (``credit_return``)
     - 1
   * - Credit count, to the next issue
     - 1
   * - Loop
     - 15

The loop and the FIFO are 15 at 8 columns, 16 at 4 columns and 18 at 2
columns. Fewer columns would need fewer credits, because commands then come
at most once every ``MAC_PASSES`` cycles, but the FIFO is kept at the loop.
A stage added to the loop adds an entry to the FIFO. With one entry fewer, a
full-rate round waits for a credit once every 14 commands.

Clock gating
~~~~~~~~~~~~

Registers that hold data for a later valid cycle are clocked through an
``azi_clock_gate`` whose enable is the condition under which they take new
data, so they hold still between reads, commands, results and tables. The
valid bits, tags and control state beside them are not gated. The gated
registers of the table below also keep that condition in their own
processes and take new data only while it holds. Their values then never
depend on the gate, for example when ``scan_en`` opens every gate, so a
mutant of either enable alone changes no output and the mutant check's
proof settles it. The merger FIFO's entries, the sequencer's command
registers and the back substitution's load group load on their gated clock
alone, with no condition in the process, so while ``scan_en`` opens the
gates they take new data in every cycle.

The weight path (the capture, select and branch registers) and the tap
positions of the partition links load every cycle. A gate on the weight path
could not keep its condition in the process: the capture has nothing in
front of its data pins, because the SRAM's read data arrive late in the
cycle, and a hold multiplexer on the select or branch registers makes each
feed itself, so that the stage count on the netlist no longer finds exactly
five registers from the table read to the MAC input. A gate alone there
would leave a stuck-open mutant that the benches cannot catch. Gated tap
positions keep their value across a core reset, and their lost reset
survived the mutant check.

.. list-table::
   :header-rows: 1

   * - Unit
     - Registers
     - Loaded when
   * - Partition links
     - ``part_lb_channel``, ``part_lb_addr`` and ``part_lb_data``, one gate
       per partition
     - ``lb_valid`` of that partition
   * - Ingest router
     - ``stage_beat`` of each read stage
     - a beat moves into the stage (the FIFO read for stage 0). The process
       keeps only the condition that the source holds a beat
   * - Geometry of the sequencer and of the solver
     - position and centre state
     - ``load`` or ``advance``
   * - Solver lanes
     - ``multiplicand_q``, ``multiplier_q``, ``accumulate_q``
     - ``issue``
   * - Solver lanes
     - ``piece_q``, ``partial_accumulate_q``
     - ``input_valid_q``
   * - Solver lanes
     - ``rounded_q``, ``sum_accumulate_q``
     - ``partial_valid_q``
   * - Pivot unit
     - ``capture_value_q``, ``capture_tag_q``
     - ``in_valid``
   * - Pivot unit
     - ``mantissa_q``
     - ``capture_valid_q``
   * - Pivot unit
     - each stage of the reciprocal
     - the pivot in front of the stage is valid (``normal_valid_q`` for
       stage 0, ``valid_delay_q`` of the stage before for the others)
   * - Pivot unit
     - ``out_scale``
     - the last recurrence stage is valid
   * - Back substitution
     - ``low_q``, ``high_q`` and ``other_low_q``, ``other_high_q``
     - ``input_valid_q`` of their multiplier
   * - Factorization engine
     - ``diag_q``
     - ``diag_valid``
   * - Result links
     - ``res_data``, one gate per partition
     - ``res_valid`` of that partition at its pins
   * - Merger
     - ``out_tdata``
     - a beat leaves the FIFO (``pop``)

The stages of the square root are not gated, because their stage-to-stage
paths leave no room for the skew of a gated clock and the hold multiplexer.
The SRAMs are enabled only for an access whose data is used. A weight table
pair is read only for the set of a command, and the kernel table only for the
36 entries of a set and the diagonal entry at the start of a table.

Partition units
---------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Job
     - Size
   * - Line banks
     - One bank per channel. Word k holds PRIs 2k and 2k+1
     - 4 SRAMs of 256 x 48
   * - Bank write port
     - Takes the line-bank link, one write a cycle
     -
   * - Tap fetch
     - Reads word ``n div 2`` of each channel, and word ``n div 2 + 1`` in
       the next cycle where n is odd. Selects PRIs n and n+1 into the tap
       registers
     - 8 taps of 24 bits
   * - MAC array
     - ``MAC_COLUMNS`` columns, each with a 12x12 multiplier for I and one for
       Q, an adder tree, and an accumulator over ``MAC_PASSES`` cycles
     - 16 multipliers at 8 columns
   * - Output stage
     - Rounding, scaling by ``cfg_shift``, saturation to 16-bit I and Q
     - one result register

Line-bank writes and tap reads never meet on a bank, because a round starts
only when its line group is complete and the next group loads only after the
round's last tap read. The cycle positions at the partition pins are given in
the interface specification, section Partition ports.

Gated registers
~~~~~~~~~~~~~~~

The partition's datapath registers load only in the cycles in which their
data is new. Each group takes its clock from an ``azi_clock_gate`` whose
enable is high in the cycle before the loading edge. For a command in cycle c
at the partition pins, as the interface specification counts cycles in its
section Partition ports, the groups load at the edges that end the cycles
below.

.. list-table::
   :header-rows: 1

   * - Registers
     - Gates
     - Enable
     - Loads at the end of cycle
   * - ``lb_channel_q``, ``lb_addr_q``, ``lb_data_q``
     - 1
     - ``lb_valid``
     - each line-bank write at the pins
   * - ``tap_pri_q``
     - 1
     - ``tap_valid``
     - c
   * - ``u_fetch.word_q``
     - 1 per channel
     - ``word_load_q``, the channel's bank read enable one cycle later
     - c + 2, and c + 3 for a straddled pair
   * - ``u_fetch.first_word_q``
     - 1 per channel
     - ``first_load_q``, ``word_load_q`` one cycle later
     - c + 3, and c + 4 for a straddled pair
   * - ``wt_data_q``
     - 1
     - ``wt_valid``
     - c + 3
   * - ``u_mac.tap_q``, ``u_mac.weight_q``
     - 1 per column
     - ``load`` (``wt_valid_q``)
     - c + 4
   * - ``u_mac.i_product_q``, ``u_mac.q_product_q``
     - 1 per column
     - any bit of ``input_pass_q``
     - c + 5, and each later pass
   * - ``u_mac.i_group_q``, ``u_mac.q_group_q``
     - 1 per column group
     - any bit of ``product_pass_q``
     - c + 6, and each later pass

Each enable is either the enable of the group's source one cycle later, or
the cycle in which the group's input is valid (pins, read data, a command's
taps and weights). A register that is not loaded therefore holds what it
would load, or is read in no cycle before its next load, so the same design
with every register loading at every edge gives the same ports and line-bank
pins in every cycle while ``scan_en`` is low. With fewer than eight columns
the shifting groups of the MAC input register load at every edge.

The accumulator, the output stage, ``cfg_shift_q``,
``u_fetch.second_addr_q`` and the valid, pass and control bits load at every
edge. An enable on the accumulator or the output stage would show at
``res_data`` in the cycles with ``res_valid`` low, so neither a bench nor a
proof could settle its mutant. ``second_addr_q`` is read only in the cycle
after it loads, so its gate with an inverted clock gave a mutant that no run
and no proof settles. The proofs of the enables are listed in the
Kuchipudi-AZI verification document, section Mutant proofs.

Throughput and latency
----------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Partition rate at 8 columns
     - one output a cycle when every channel's pair lies in one word, one per
       two cycles when any pair straddles two words
   * - Partition rate at 2 columns
     - one output per four cycles
   * - Solver, sustained
     - at most 56 cycles a set (design target), 53.3 measured
   * - Solver, fill
     - at most 200 cycles from the start to the first set written (design
       target), 196 measured
   * - Table of 512 sets
     - at most 32,768 core cycles from the start (locked goal), 27,438
       measured in the workload run at commit 0a5e573
   * - Weight broadcast
     - exactly 5 cycles, equal for the four partitions
   * - Line group load
     - about 1,030 core cycles
   * - Round of 512 outputs
     - about 1,030 cycles of load, then 512 to 1,024 cycles of compute

The locked goal of 32,768 cycles is 512 sets at 64 cycles. The fill must fit
inside it, so the solver is designed to

   511 x 56 + 200 = 28,816 cycles,

which leaves 3,952 cycles (12%) of margin. A table is needed once per
segment of 256 range bins, which is 64 rounds of at least 1,542 cycles each
(about 98,700 cycles), so the solver is never the bottleneck.

A line group carries 1,024 words for each partition, and each link takes one
word a cycle. With the router's pipeline the load takes about 1,030 cycles.
The banks are single-port, so the next group loads only after the last tap
read of the round. The measured figures and the way they are summed are given
in the Kuchipudi-AZI verification document, section Figures.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Use
     - Macro
     - Count
     - Level
   * - Line banks
     - ``RM_IHPSG13_1P_256x48_c2_bm_bist``
     - 16
     - partition, 4 each
   * - Weight table
     - ``RM_IHPSG13_1P_256x48_c2_bm_bist``
     - 8
     - top
   * - Kernel table
     - ``RM_IHPSG13_1P_256x32_c2_bm_bist``
     - 1
     - top

The 256x48 macro is 596.48 x 118.78 um and the 256x32 macro is 416.64 x
118.78 um, as read from the kit's LEF. All signal pins lie on the macro's
bottom edge on Metal2. The macros block Metal1 to Metal4, and their supply
pins run upright on Metal4.

Weight-table SRAM ``4 * table + 2 * j[8] + half`` holds set j of that table at
address ``j[7:0]``, where half 0 holds weights 0 to 3 and half 1 weights 4 to
7. One set is read from, or written to, the two SRAMs of one pair. The
solver's set is written in the cycle in which back substitution's output
registers offer it (``wt_write``), with no register between, and the
solver's ``done`` follows the last write by two cycles.

The wrappers tie the BIST inputs off, tie ``A_DLY`` to 1 and hold ``A_MEN``
low while ``scan_en`` is high, so that shift never writes an array.

Read path
~~~~~~~~~

The slow-corner clock-to-output of the 256x48 macro is 5.32 ns against a
6.45 ns period. The budget of the read path is:

.. list-table::
   :header-rows: 1

   * - Item
     - ns
   * - Period
     - 6.45
   * - Clock-to-output, slow corner
     - -5.32
   * - Setup uncertainty (3%)
     - -0.19
   * - 5% OCV on the macro delay
     - -0.27
   * - Left for the wire and the capture register's setup
     - 0.67

Read data is therefore captured by a register at the macro's pin edge with no
logic between, which leaves about 0.34 ns of slack. SRAM clock pins may be
clocked up to 0.3 ns ahead of the capture registers. That raises the read
slack to about 0.64 ns and eases the hold requirement of about 1 ns on the
SRAM inputs at the slow corner. The inputs lose the same 0.3 ns of setup,
which their paths can spare, because each input comes from a register
through at most the enable logic and the address select.

At the top the capture registers are placed and fixed by the floorplan
(section Top strip). The weight table's read path then kept the following
slack at the slow corner (run 55).

.. list-table::
   :header-rows: 1

   * - Stage
     - Slack (ns)
   * - Placement
     - 0.255
   * - Global route
     - 0.140
   * - Finished database, the flow's extraction
     - 0.147
   * - Sign-off timing
     - 0.150, the top's worst setup path

Floorplan
---------

The partitions form a column along the west edge, and the top owns a strip on
the east side over the full height. Every partition is placed R0 with all its
pins on its east edge, facing the strip. The macros, the pins, the soft
placement blockages and the read capture flops of the top's SRAMs are placed
by script. The rest of the logic is placed by the placer, drawn toward its
pins and macros.

::

   north edge: ingest pins and the outputs of the top's scan chains
   +----------------------------+----------------------------------------+
   | u_part3 [bank]    [bank]   | ingest port and FIFO, router, decoder  |
   |         tap fetch, MAC  -> |                                        |
   |         [bank]    [bank]   |                    +---------------+   |
 s +---- channel, blocked ------+ sequencer,         | weight table, |   |
   | u_part2                    | broadcast  solver  | 4 pairs,      | c |
 s +---- channel, blocked ------+ registers          | channels      | h |
   | u_part1                    |                    | blocked       | . |
 s +---- channel, blocked ------+                    +---------------+   |
   | u_part0                    | [kernel table]   merger      east pins |
   +----------------------------+----------------------------------------+
   core_clk   scan of u_part0     reset, test and the top's scan inputs
   s: scan ports of u_part1 to u_part3     ch.: 36 um channel, blocked

Die
~~~

.. list-table::
   :header-rows: 1

   * - Dimension
     - Derivation
     - um
   * - Partition
     - width from its placed cells at 62% (Derived outline, below)
     - 1346.88 x 515
   * - Partition pitch
     - 515 + 40.66 (channel), 147 rows
     - 555.66
   * - Die height
     - 30.24 (south margin) + 4 x 515 + 3 x 40.66 + 19.68 (north margin)
     - 2231.9
   * - Die width
     - 1.3 x 2231.9, rounded down to 0.1 um; 15.36 (west margin) + 1346.88
       + 1539.16 (top strip)
     - 2901.4

The die is 6,475,635 um2 (6.48 mm2) with an aspect ratio of 1.30:1. That is
828 um2 under the area goal of 6,476,463 um2, 5% under the 6,817,330 um2 of
the outline derived at RTL freeze. The column origin (15.36, 30.24) and the
pitch are whole numbers of sites and rows, so the partitions' rows and
tracks line up with the top's. The partitions stand at y = 30.24, 585.90,
1141.56 and 1697.22 um, and the column ends at y = 2212.22 um. The south
margin holds three rows below the partition halos for the clock root buffer
and for the scan ports of ``u_part0`` with their delay cells. The sizes are
derived under Area recovery outline below.

Soft placement blockages cover the three channels between the partitions
over the column's width, and the column's south margin (y = 0 to 30.24 um)
and north margin (y = 2212.22 to 2231.9 um) from the west edge to the strip
at x = 1362.24 um. Global placement keeps logic out of them, because link
logic placed in the channels crowded the wires that run west from the
partition pins. The channels and margins therefore carry wires and hold only
the cells that legalization and repair put there. Without the margin
blockages, global placement put 596 of the strip's cells into the south
margin, among them 25 broadcast registers and 370 repair buffers, and global
routing overflowed there by 2,517 tracks against 12 in release 1.3, most
tightly near (1108.8, 28.8) um (run 47). With them the overflow was 70
tracks spread over the strip, and the router ended with no violation (run
48). The scan chains of ``u_part1`` to ``u_part3`` enter and leave at the
west ends of the channels (see Pins).

Partition
~~~~~~~~~

The core is inset from the partition outline by six sites (2.88 um) on the
west and east and by one row (3.78 um) on the south, and holds 134 rows of
2,794 sites. The four line banks are placed at the partition's west end, two
along the north edge (R0, pins facing south) and two along the south edge
(MX, pins facing north), 4.8 um from the outline with 19.2 um between the two
banks of a row. Aligned to the routing grid, they span x = 5.22 to
1217.06 um, the south banks y = 4.8 to 123.58 um and the north banks
y = 391.42 to 510.2 um. Each bank keeps a 12 um halo, and no row is left
between the two banks of a row.

The logic is placed in the 243.84 um band between the bank halos and in the
114.94 um column between the halos' east end and the pins. The read capture
registers stand at the bank pin edges, and the tap fetch and the MAC array
spread along the band.

.. list-table::
   :header-rows: 1

   * - Item
     - Derivation
     - um2
   * - Core
     - 1341.12 x 506.52 (134 rows)
     - 679,304
   * - Banks with halos
     - 1226.18 x (131.80 + 130.88), cut at the core edge and the rows
     - 322,066
   * - Free area
     - difference, as the floorplan check counts it
     - 357,238
   * - Cell area at 62%
     - 0.62 x 357,238
     - 221,488

Utilization is standard-cell area over the core less the macro footprints and
halos. The width was first derived from the partition's first placement,
whose cells took 222,019 um2 (2,814 sites), and again at RTL freeze from the
placed cells of the frozen RTL (Derived outline, below). The core 1341.12 um
wide holds the placed cells at 62.1% (221,774 um2, run 33 of the runs
table), and the outline is a whole number of sites (2,806).

Top strip
~~~~~~~~~

The strip runs from x = 1362.24 um to the east edge, 1539.16 um wide. The
weight table stands on its east side at x = 2264.58 to 2861.06 um. Its west
edge is the die width less the 4.8 um edge gap, a 36 um routing channel and
the SRAM width (2264.12 um), moved 0.46 um east onto the routing grid. The
channel lets wires between the pairs and the strip's east side pass east of
the table. The table is built of four facing pairs, each a lower
macro placed MX and an upper macro placed R0 with a capture channel of 16
rows (60.48 um) between them. The pins of both macros face that channel, and
the pair's 96-bit capture registers stand in the 36.48 um left
between the halos, so each pair has its own channel that opens west toward
the select register. A pair is 298.04 um tall, the pairs are 10 rows
(37.8 um) apart, and the stack of 1,305.56 um is centred on the partition
column (y = 468.45 to 1774.01 um). Pair p, counted from the south, holds SRAMs
``2p`` and ``2p + 1``.

The kernel table is placed MX at the south end of the strip, two halos east of
the partition column (x = 1386.66 um, y = 4.8 um), with its pins facing north
toward the solver.

Soft placement blockages cover the four capture channels, the three gaps of
10 rows between the pairs and the east channel, which runs from the table to
the edge gap over the table's height with its halos (y = 456.45 to
1786.01 um). Global placement keeps out of them. Without the blockages,
global placement filled the capture channels with the broadcast select and
the write-data buffers of the other pairs, whose wires the channel mouths
could not carry.

The 416 read capture flops of the weight and kernel tables (8 x 48 and 32)
are placed by the floorplan, before global placement, in the two rows
beyond the halo on each SRAM's pin side. They stand in the order of the
SRAM's data pins and are fixed there, so that no later placement, repair or
legalization can move them and the read path (section Read path) does not
depend on the placer. Release 1.3 moved them to their pins after global
placement, and one such placement missed the read path by 0.013 ns in CI.
The partition still moves its bank capture flops to their pins after global
placement.

The placer keeps the strip's logic together at a target density of 0.85. At
0.88 the solver's rows held more pins than global routing could serve, and
at 0.80 the solver spread far enough to lengthen the top's clock tree. In
the placed top the ingest port and FIFO lie under the ingest pins with the
router and decoder beside them, the sequencer and the broadcast registers on
the strip's west side beside the partition pins, the solver over the middle
of the strip, and the merger along the south edge toward the east pins.

.. list-table::
   :header-rows: 1

   * - Item
     - Derivation
     - um2
   * - Core
     - 2895.36 x 2222.64 (588 rows of 6,032 sites)
     - 6,435,343
   * - Partitions with halos
     - 4 x 1370.88 x 539
     - 2,955,617
   * - Weight table with halos
     - 8 x 620.48 x 142.78
     - 708,737
   * - Kernel table with halo
     - 440.64 x 131.80, cut at the core edge
     - 58,076
   * - Free area
     - difference
     - 2,712,912
   * - Free area in the strip
     - east of x = 1362.24, less the partitions' halos
     - 2,621,290

The figures are computed from the outline and the macro places with exact
halos. The die record of run 48 counts as the floorplan check does, with
every halo inset by 0.01 um, and gives 2,713,194 um2 of free area, of which
2,621,441 um2 lie in the strip.

The soft blockages count as free area, because cells may be legalized in
them.

The top has no utilization target of its own. Its cells must fit the free
area at a density that the placer can reach. With the partitions at their
planned 2040 um the strip was 925 um wide, and the top's cells needed 123% of
its free area. The measured figures are in the runs table.

Spare cells
~~~~~~~~~~~

Both levels carry spare cells in the base layers, so that a functional change
after the base masks are made can be built and protected in metal alone. The
cells stand in groups, and every group holds the same cells.

.. list-table::
   :header-rows: 1

   * - Kind
     - Cell
     - Count
     - Inputs
   * - ``inverter``
     - ``sg13g2_inv_2``
     - 2
     - tied low
   * - ``nand``
     - ``sg13g2_nand2_1``
     - 2
     - tied low
   * - ``nor``
     - ``sg13g2_nor2_1``
     - 2
     - tied low
   * - ``mux``
     - ``sg13g2_mux2_1``
     - 1
     - tied low
   * - ``aoi``
     - ``sg13g2_a21oi_1``
     - 1
     - tied low
   * - ``oai``
     - ``sg13g2_o21ai_1``
     - 1
     - tied low
   * - ``buffer``
     - ``sg13g2_buf_2``
     - 1
     - tied low
   * - ``flop``
     - ``sg13g2_sdfrbpq_1``
     - 1
     - ``D`` tied low, ``RESET_B`` tied high, ``CLK`` on the tree, ``SCE``
       on ``scan_en``, ``SCD`` on its chain
   * - ``diode``
     - ``sg13g2_antennanp``
     - 2
     - tied low
   * - ``tie_low``, ``tie_high``
     - ``sg13g2_tielo``, ``sg13g2_tiehi``
     - 3, 1
     - at most eight loads each

A group takes 192.5 um2. Its outputs are left open. The flop is of the
design's own scan and reset style. It is clocked from the root net of the
clock that most flops of its tile use, so the tree builder gives it a leaf
and the scan stitch puts it on a chain of that clock. It is not dont_touch,
because a dont_touch flop stops the tree builder. The other cells and the tie
nets are dont_touch, so repair leaves them as placed. The diodes are there for
an ECO's rerouted nets, since a metal-only change cannot place new ones.

Cells are named ``spare_G_KINDn``, where ``G`` is the group and ``KIND`` the
kind in the table. A group placed by tile is ``C_R``, its tile's column and
row counted from the core's south-west corner, and a group in a channel
between two SRAMs is ``cK_P``, part ``P`` of channel ``K``. The query
``get_cells spare_*`` finds every spare cell, and
``get_cells spare_*_flop*`` the flops.

The groups are created after global placement, before the chains are
stitched. The core is cut into tiles of 200 um, and each tile with free rows
gets one group at its free point nearest the tile's centre, on a 10 um grid.
No tile group stands over a macro's halo or in a placement blockage beside an
SRAM. Each channel between two SRAMs of the weight table (the four capture
channels and the three gaps between pairs) gets three groups along its
centre line instead, a sixth of the table's width from each end and in the
middle.

The pitch comes from the two logic areas. The partition's logic lies in a
band of 243.84 um between its bank halos and a column of 114.94 um at its
east end, so 200 um tiles give it two rows of groups along the band and a
third in the column's north end, and its 15 groups add 0.8 points of
utilization, inside the floorplan check's two points. The top's strip is
1539.16 um wide, about eight tiles, and the channels between the partitions
are tiles of their own, so every logic cell lies within 200 um of a group, the
capture flops of the weight table within about 100 um of a channel group.
A spare gate 200 um away adds about 200 um of wire to the net that it
joins. The floorplan check measures the distance on the placed and the
routed levels and fails above 200 um.

.. list-table::
   :header-rows: 1

   * - Level
     - Groups
     - Cells
     - Flops
     - Area
     - Farthest logic cell
   * - Partition
     - 15
     - 255
     - 15
     - 2,885 um2 (0.8% of the free area)
     - 129 um
   * - Top
     - 117 by tile, 21 in the weight table
     - 2,346
     - 138
     - 26,541 um2 (1.0% of the free area)
     - 177 um placed and routed

The partition's figures are those of release 1.1 (run 40 of the runs
table) and the top's those of release 1.4 (run 55), placed and routed alike
where one figure is given. With its spare flops the top's ``core_clk``
chains are at most 907 flops long.

Pins
~~~~

Pins are placed by script from port-name queries. The pin placer puts each
pin within its group's range, near the logic that it connects, and at least
the given pitch from its neighbours. Scan ports stand on the edge nearest
their chain.

.. list-table::
   :header-rows: 1

   * - Pins
     - Count
     - Edge
     - Layer
     - Pitch at least (um)
     - Range (um)
   * - ``ingest_t*``, ``ingest_rst_n``
     - 260
     - top, north
     - Metal4
     - 1.92
     - x = 1372.24 to 2891.4
   * - ``ingest_clk``
     - 1
     - top, north
     - Metal4
     -
     - x = 2131.82, the strip's middle
   * - ``scan_out[15:0]``, ``scan_in[19:16]``, ``scan_out[19:16]``
     - 24
     - top, north
     - Metal4
     - spread evenly
     - x = 1372.24 to 2891.4, one every 63.30
   * - ``out_t*``, ``status_*``
     - 140
     - top, east
     - Metal3
     - 1.68
     - y = 10 to 456.45, below the weight table's halo
   * - ``core_clk``
     - 1
     - top, south
     - Metal4
     -
     - x = 7.68, the south-west corner
   * - ``scan_in[27:20]``, ``scan_out[27:20]`` (``u_part0``)
     - 16
     - top, south
     - Metal4
     - 1.92
     - x = 25.36 to 1350.24, under the column
   * - ``core_rst_n``, ``scan_en``, ``test_mode``
     - 3
     - top, south
     - Metal4
     - 1.92
     - x = 1814.88 to 2891.4, east of the kernel table
   * - ``scan_in[15:0]``
     - 16
     - top, south
     - Metal4
     - spread evenly
     - x = 1814.88 to 2891.4, one every 67.28
   * - ``scan_in[35:28]``, ``scan_out[35:28]`` (``u_part1``)
     - 16
     - top, west
     - Metal3
     - 1.68
     - y = 547.24 to 583.9, channel below ``u_part1``
   * - ``scan_in[43:36]``, ``scan_out[43:36]`` (``u_part2``)
     - 16
     - top, west
     - Metal3
     - 1.68
     - y = 1102.9 to 1139.56, channel below ``u_part2``
   * - ``scan_in[51:44]``, ``scan_out[51:44]`` (``u_part3``)
     - 16
     - top, west
     - Metal3
     - 1.68
     - y = 1658.56 to 1695.22, channel below ``u_part3``
   * - ``lb_*``
     - 59
     - partition, east
     - Metal3
     - 0.84
     - y = 367.5 to 505
   * - ``wt_*``
     - 97
     - partition, east
     - Metal3
     - 0.84
     - y = 152.5 to 362.5
   * - ``core_clk``
     - 1
     - partition, east
     - Metal3
     -
     - y = 257.5, mid-height
   * - ``tap_*``, ``cfg_*``, ``res_*``, ``core_rst_n``, ``scan_*``,
       ``test_mode``
     - 93
     - partition, east
     - Metal3
     - 0.84
     - y = 10 to 147.5

The top's pitches are four routing tracks (Metal4 tracks of 0.48 um, Metal3
tracks of 0.42 um) and the partition's are two Metal3 tracks. The partition's
clock pin sits at mid-height so that its tree starts on the partition's centre
line. Every macro keeps its pin edge toward logic that can be reached on
Metal2 and Metal4.

The ports of the top's own chains have no loads until the chains are
stitched after placement, so the pin placer cannot draw them toward their
logic. They are placed one by one in chain order instead. Each ``core_clk``
chain of the top starts at the south end of its slab of flops and ends at
the north end, so its input is on the south edge and its output on the north
edge. The four ``ingest_clk`` chains enter and leave on the north edge, near
the ingest logic. A partition's chains run east along the channel below it to
the partition's pins, and those of ``u_part0`` come from the south edge under
the column. In a channel the ports keep only 2 um from the partition edges,
so that all sixteen fit (section Area recovery outline). With every scan
port on the south edge under the strip, the partitions' ports crowded the
corner where the column meets the strip and the top's chain outputs ran
about 2 mm back south. The floorplan check holds
every pin to its edge.

Routing layers
~~~~~~~~~~~~~~

The partitions route on Metal1 to Metal5. The top routes on Metal1 to
TopMetal2 and crosses the partitions on TopMetal2 only.

Clocking
--------

``core_clk`` enters at the south-west corner, where the chip's clock generator
sits. In the plan, a root buffer in the rows of the south margin drives a
trunk east on TopMetal2 along that margin to the strip, and from there a spine
runs north on TopMetal1 beside the partition pins. Taps from the spine feed
the four partition clock pins at equal delay and the top's own leaf trees.
The SRAM strips block Metal1 to Metal4, so the top's clock crosses them on
the upper layers. The top balances its registers and SRAMs to the partition
pin delay plus the partition's internal insertion delay, which the
partition's timing model carries.

The farthest partition clock pin (``u_part3``, at 1,366 um east and 2,011 um
north of the clock pin) is about 3.4 mm of wire from the root, and the
farthest top register, at the north-east corner, about 5.3 mm. The trunk and
spine were estimated at 2.5 to 3.5 ns of insertion delay.

``ingest_clk`` enters on the north edge and clocks only the ingest port
registers and the FIFO write side, all placed under the ingest pins.

Trees as built
~~~~~~~~~~~~~~

Each partition builds its own tree from its clock pin at mid-height on its
east edge. A leaf drives at most 8 sinks, the kit's fanout limit, and tree
buffers stand at most 151.2 um (40 rows) apart.

The top's tree is built by the tree builder from the ``core_clk`` pin at the
south-west corner, with the same leaf rule. Its clock nets route on
TopMetal1 and TopMetal2, and its tree buffers stand up to 400 um apart: at
the partition's 151.2 um the path to the far sinks was a chain of about 37
buffers. The planned TopMetal2 trunk and TopMetal1 spine are not built; the
builder's tree with that spacing meets both targets. The builder counts each
partition clock pin as one sink and does not see the partition's inner
delay, so the top's registers are balanced against the partitions' only as
far as the flat figures below show.

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Aim
     - Estimate now
     - Run
   * - Insertion delay, any register or SRAM, flat
     - at most 5.1 ns
     - 4 ns
     - 4.25 ns, with sign-off's extraction
     - 33, routed
   * - Skew over all registers and SRAMs of the flat design
     - within 0.7 ns
     - 0.3 ns
     - 0.42 ns, with sign-off's extraction
     - 33, routed

The run numbers are those of the runs table. The figures are those of
``make flat-timing`` on the routed netlists of both levels, with each
partition's netlist and extraction read for all four instances, at the slow
corner with the late derate. The skew is above the plan's aim of 0.3 ns:
the partitions' own trees are about 1.5 ns deep and the top's registers are
balanced to the partition pins, not to the partitions' inner sinks.

With the builder's tree at the partition's spacing the top missed the
insertion target (design review, finding L4: 5.26 ns at run 20, 5.20 ns at
run 31). Five forms of the planned trunk and spine reached 4.35 to 4.77 ns
but cost setup (runs 21 to 25). The longer repeater spacing on the upper
layers met the target at run 32 with setup and hold kept (3.85 ns). At
run 33 it is 4.25 ns; that run changed the outline and the extraction from
which the partition's timing views are written, and the top balances its
own registers to the partitions' inner insertion delay that the views give.

SRAM clock pins may be up to 0.3 ns early, as derived under Read path. No
such advance is built on purpose: the tree builder balances the SRAMs' clock pins
with the registers' (flat timing of run 33 puts the earliest SRAM clock pin
0.125 ns ahead of the earliest register), and the read paths meet setup at
sign-off without a planned advance.

Resets
~~~~~~

Each domain has its own reset synchronizer (``azi_reset_sync``), which asserts
at once and releases on its own clock. Each domain sees the other's reset
through a synchronizer and clears its share of the ingest path on its own
clock edge, so no register is cleared asynchronously by the other domain's
reset. The FIFO pointers are cleared under a handshake between the two sides,
and ``ingest_tready`` falls on an ``ingest_clk`` edge. The packet-boundary bit
of the ingest side is fed from registers that the core reset does not clear.
The outcome of each reset is specified in the interface specification,
section Resets.

Power
-----

.. list-table::
   :header-rows: 1

   * - Level
     - Grid
     - Supply pins
     - Static drop
   * - Partition
     - Metal1 rails and TopMetal1 straps. Over the SRAMs, Metal5 straps cross
       their Metal4 supply pins and rise to TopMetal1
     - TopMetal1 straps
     - 1.5%
   * - Top
     - Metal1 rails, Metal5 straps over its SRAMs, TopMetal1 and TopMetal2
       straps. TopMetal2 straps join the partitions' TopMetal1 pins
     - TopMetal2 strap ends on the west and east edges
     - 1.5%

The supplies are ``VDD`` (1.2 V) and ``VSS``. The SRAMs' ``VDD!`` and
``VDDARRAY!`` connect to ``VDD`` and ``VSS!`` to ``VSS``. The drops of the two
levels add, so the 3% static limit of each rail is shared as 1.5% in each
level. Each level is judged from its own supply pins.

Power budget
~~~~~~~~~~~~

From release 1.3 the block's budget is 10% under release 1.1's sign-off
power, at the typical corner with the activity of each level's workload
run, as sign-off measures it.

.. list-table::
   :header-rows: 1

   * - Level
     - Release 1.1 (run 40)
     - Budget
   * - Partition
     - 40.97 mW
     - 36.87 mW
   * - Top, each partition at its own run's figure
     - 259.88 mW
     - 233.89 mW

Of the top's 259.88 mW, 96.01 mW is its own logic and SRAMs and 163.87 mW
the four partitions. The partition's budget therefore gives 16.4 mW of the
top's cut of 26.0 mW, and the top's own logic must give the other 9.6 mW.
Both budgets are goals in the levels' sign-off configurations. The
breakdown of release 1.1's power by group, phase and unit is in the runs
(run 43).
Release 1.4 measures 35.85 mW for the partition and 211.99 mW for the top
(run 55).

Test
----

Every flip-flop is a scan flip-flop. Chains are separate for each clock,
stitched by location after a first placement, and at most 1000 flip-flops
long.

.. list-table::
   :header-rows: 1

   * - Level
     - Clock
     - Chains
     - Flip-flops at most
   * - Partition
     - ``core_clk``
     - 8 (``PART_SCAN_CHAINS``)
     - 8,000
   * - Top
     - ``core_clk``
     - 16
     - 16,000
   * - Top
     - ``ingest_clk``
     - 4
     - 4,000

Clock gates are ``azi_clock_gate`` instances on ``sg13g2_slgcp_1``, with
``scan_en`` on the test enable, so every gated register shifts. ``test_mode``
bypasses the reset synchronizers, so that both resets act directly from their
pins during a scan test. The SRAMs are disabled during shift by their
wrappers. Each mode is set by case analysis on ``scan_en`` and ``test_mode``
in its own constraint file. A simulation shifts a pattern through every chain.

Sizes
-----

The planned sizes were estimates. The figures below were measured at the
first synthesis (commit dad95ca) and after the top's storage was clock-gated
and the solver restructured (commit 0a5e573).

.. list-table::
   :header-rows: 1

   * - Item
     - Estimate
     - Measured at dad95ca
     - Measured at 0a5e573, planned now
   * - ``azi_part`` instances
     - 26,000
     - 13,109 (11,311 logic, 302 buffers, 1,492 flip-flops, 4 SRAMs)
     - 13,109
   * - ``azi_top`` instances, own logic
     - 30,000
     - 100,782 (76,575 logic, 6,461 buffers, 17,733 flip-flops, 9 SRAMs
       and the 4 partitions)
     - 74,838 (52,323 logic, 4,633 buffers, 17,601 flip-flops, 268 clock
       gates, 9 SRAMs and the 4 partitions)
   * - Weight solver, within ``azi_top``
     -
     - about 64,600
     - about 51,700
   * - Whole block
     - about 134,000
     - about 153,000
     - about 127,300
   * - ``MAC_COLUMNS``
     - 8, accepted 2, 4 or 8
     - 8
     - 8

``MAC_COLUMNS`` sets most of the partition's size and is already at 8, the
highest accepted value, so the partition cannot grow toward its estimate and
its planned size is corrected to the measured one. At 4 columns the output
rate is halved and at 2 it falls to a quarter.

The top's own logic is about two and a half times its estimate, and the
weight solver accounts for most of the difference. A pivot step takes more
cycles than the 12 that the estimate assumed, so the engine holds three sets
in flight instead of two, each with its own copy of the matrix. The planned
size of the top is corrected to the measured one. Without buffers it is
70,192 cells, within the 90,000 that the sign-off size check allows.

Outline at RTL freeze
---------------------

At RTL freeze the outline is derived from the measured cell areas, and it
joins the locked limits as a goal on the die area. Release 1.4 keeps the
partition derived here and replaces the die with a smaller one (Area
recovery outline, below). The partition utilization stays at 62%, the
aspect ratio at 1.3:1 and the channels at 59.56 um (at most 60 um), with
margins of 30.24 um south and 21.08 um north and the core inset and bank
placement above. For a partition of width W and height H and a strip of
width S, the die is 4H + 230 um high and 15.36 + W + S um wide. An aspect
ratio of 1.3:1 then gives

   W + S = 5.2 H + 283.64,

and the partition's measured cell area C fixes W for a given H through

   C = 0.62 x ((W - 5.76) x (H - 7.56) - 323,200 um2).

The floorplan check counts whole rows, which gives a free area within 0.1% of
this.
The strip takes the rest of the width, and it must hold the top's measured
cells at a density that the placer reaches (75.8% at commit dad95ca). The
bank rows with their halos are 1229 um long, so W cannot fall below about
1232 um. The die must stay within 7 mm2, which allows a height of at most
2320 um (H = 522.6 um) and a width of 3017 um. That is about 176,000 um2 more
than the present die, which would let the top's placed cells grow by about 5%
at the same density. A larger top needs a smaller solver.

RTL freeze
~~~~~~~~~~

The RTL is frozen as it stands at commit 0a5e573, the last commit that
changed ``rtl/``. Both levels have since been through the whole flow and a
whole sign-off run, and no report, review or failing test has asked for an
RTL change. A later change needs such a reason, recorded in the runs.

Derived outline
~~~~~~~~~~~~~~~

The partition's placed cells take C = 221,493 um2 (floorplan check on the
placed partition of the frozen RTL). At 62% they need a free area of
C / 0.62 = 357,247 um2. The partition height stays at H = 515 um, which
holds the bank row with its halos and the logic rows above it, so

   W - 5.76 = (357,247 + 323,200) / (515 - 7.56) = 1340.90 um,

and W = 1346.66 um, which rounds up to 2,806 sites, W = 1346.88 um. The die
is 4 x 515 + 230 = 2290 um high, and 1.3 x 2290 = 2977 um wide, which leaves
the strip S = 2977 - 15.36 - 1346.88 = 1614.76 um. The channels stay at
59.56 um.

.. list-table::
   :header-rows: 1

   * - Figure
     - Derived
     - Built (run 33)
   * - Partition outline
     - 1346.88 x 515 um
     - 1346.88 x 515 um
   * - Partition utilization at placement
     - 62.0%
     - 62.1%
   * - Die outline
     - 2977 x 2290 um, 1.30:1
     - 2977 x 2290 um, 1.30:1
   * - Die area with the SRAMs
     - 6,817,330 um2 (6.82 mm2)
     - 6,817,330 um2 (6.82 mm2)
   * - Top cells in the strip at placement
     - 
     - 65.8% of its free area

The derived die area, 6,817,330 um2, is the goal on the die area from the
freeze on, and the layout is built at it from run 33 of the runs table on.
The passes before were 8 sites wider in each partition and 3 um wider
overall (2980 x 2290 um). A first trial at the derived outline (runs 29 and
30) left the top at 0.022 ns of setup slack in the flow's own extraction,
and the layout stayed at the wider outline until the flow's extraction read
the layout as sign-off does (run 33). The planned SRAM clock advance of the
section Read path was not needed for that, and is not built.

Area recovery outline
~~~~~~~~~~~~~~~~~~~~~

Release 1.4 must give back 5% of the die, so the die area is at most
6,476,463 um2 against the 6,817,330 um2 derived above, still at 1.30:1. At a
fixed aspect ratio the area goes with the square of a side, so each side is
cut by at least 1 - sqrt(0.95) = 2.53%, to at most 2232.0 um high and
2901.6 um wide.

The strip runs over the whole die height, and for a die of width W_die it
is S = W_die - 15.36 - W um wide. At a fixed die its area thus depends only
on the die width and the partition width, not on how the column's height is
shared between channels and margins. The die is taken as large as the goal
allows, 2231.9 um high (within 0.1 um of the limit)
and 2901.4 um wide, which is 828 um2 under the goal.

The partitions keep their height of 515 um and the south margin its
30.24 um, which holds three rows below the partition halos for the clock
root buffer and for the scan ports of ``u_part0`` with their delay cells.
The channels take whole rows of what is left. At a pitch of 147 rows
(555.66 um) the channels are 40.66 um wide and the north margin is 19.68 um,
at least the core inset of 3.78 um and the 12 um halo. A pitch of 148 rows
would leave 8.34 um for the north margin.

A channel holds the halos of the two partitions beside it (24 um, and the
floorplan check requires a channel wider than that), rows for the scan port
delay cells and buffers at its west end, and the spare groups. In release
1.3 each channel held 7 spare groups, 25 to 35 tree buffers leading to the
spare flops and a dozen repair buffers, and at its west end the 16 scan
ports of one partition with their delay cells (run 46). A channel of
40.66 um leaves three rows between the halos. The 16 scan pins of one
partition at four Metal3 tracks (1.68 um) take 27 um of the west edge, which
the channel holds with 2 um kept from each partition edge. The 10 um kept
in release 1.3 would leave only 20.66 um.

A lower, wider partition at the same 62% was considered and not taken. With
the die height fixed, every micron of partition height given up widens the
partition, by W - 5.76 = (C / 0.62 + 323,200) / (H - 7.56) (section Outline
at RTL freeze), and narrows the strip by as much. A taller, narrower partition
would widen the strip. With channels of two halos and one row (27.78 um) it
could be at most (2231.9 - 30.24 - 15.78 - 3 x 27.78) / 4 = 525.6 um high,
and then W = 1319.3 um, which would widen the strip by 27.6 um, about
61,600 um2. That partition would have to be laid out and signed off anew,
so release 1.4 keeps the partition signed off in release 1.3, whose layout
and views are unchanged byte for byte. The partition's 250 signal pins stand
on its east edge on Metal3 at two tracks (0.84 um) and take 210 um of its
515 um edge, so the pins do not bind its height.

The SRAM halos stay 12 um. Each SRAM has 268 signal pins (48 ``DOUT``, 48
``DIN``, 48 ``BM``, 8 ``ADDR``, the controls and the BIST pins, which are
tied off) along its 596.48 um pin edge on Metal2, on average 2.2 um apart.
The 12 um halo holds 28 Metal3 tracks in which those nets fan out before
the first row. The supply connection needs only 2 um of it for the SRAMs'
macro grid, whose Metal5 straps cross the SRAM's Metal4 pins inside its
footprint. Release 1.3 routed every SRAM pin edge without a violation at
12 um, and a smaller halo was not tried.

The strip is 1539.16 um wide, 75.6 um narrower than in release 1.3, and has
259,956 um2 (9.0%) less free area, 2,621,290 um2 against 2,881,246 um2
with exact halos (section Top strip).
