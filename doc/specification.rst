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
     - Equalizing registers, output FIFO and output register
     - 17 entries of 129 bits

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
port can deliver (99.2%). The ingest stream is the slower side, and the
router waits on the FIFO.

Configuration decoder and table control
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The decoder carries out the five writes of a beat in order, one a cycle. The
settings of one bank (``settings_t`` in ``azi_pkg``) are 350 bits, and there
are two banks, one bound to each weight table. The solver latches the fill
table's bank at its start. The sequencer and the partitions read only the
active table's bank, which cannot change during a round. Table control
applies the rules of the interface specification, section Tables, rounds and
commands. Where those rules hold a settings write or a start
(``status_wait`` high), it is released when the last result of the running
round has left the partitions. A select that arrives while its table is being
solved is remembered.

Weight solver
~~~~~~~~~~~~~

For each output j the solver forms the tap positions and fractions of the
four channels, reads 36 kernel entries (8 for the right-hand side and 28 for
the off-diagonal Gram terms), and builds the Gram matrix with the
regularization on its diagonal. The single kernel table port is therefore busy
36 cycles of every 56.

The factorization engine runs Cholesky on the bordered 9x9 matrix, which gives
the factor and the forward solution together in eight pivot steps. Each pivot
needs a square root and a reciprocal, which run in parallel in pipelined
digit-recurrence units. Four pipelined multipliers carry the column scaling
and the trailing updates. A pivot step takes about 12 cycles, so one set takes
about 100 cycles, and two sets are interleaved in the engine to reach about
one set per 50 cycles. Back substitution takes about 40 cycles in a unit of
its own while the engine works on later sets. The weights are rounded to 12
bits and written as one 96-bit set.

A tap index outside 0 to 510 is clamped, and a pivot below the minimum
positive pivot is replaced by it. The weights are saturated to 12 bits. Each
case sets its sticky flag. The number formats, the minimum pivot and the
rounding are given in the weight solver arithmetic specification, and the
reference model reproduces them bit for bit.

Sequencer and weight broadcast
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sequencer starts a round when all sixteen banks hold a complete line group
and a table is active. It computes the tap positions of each output from the
active bank, spaces the commands by the rule of the interface specification,
section Partition ports, and reads the weight set so that taps and weights
meet at the partitions' MAC input registers.

After the table read, a weight set passes five registers: the capture
register at the SRAM's pin edge, the select register between the two tables,
the branch register of each partition, the partition's input register, and
its MAC input register. Every partition's MAC input register therefore loads
set j exactly 5 cycles after the table read of set j. The branch registers are placed near
the partition pins, which keeps every hop at 1.3 mm or less. An RTL assertion
and a stage count on the netlist check that the four paths are equal.

Merger
~~~~~~

The merger takes the four results of an output in the same cycle, passes them
through equalizing registers, and writes one 129-bit entry (128 bits of data
and ``tlast``) into its FIFO. ``out_tready`` drives the output register's load
enable and the FIFO pop directly.

The sequencer issues a command only while it holds a credit, and a credit
returns when an entry leaves the FIFO. The FIFO depth is the credit loop plus
two entries, so that a full-rate round with ``out_tready`` high never waits
for a credit.

.. list-table::
   :header-rows: 1

   * - Credit loop step
     - Cycles
   * - Command from the sequencer to the partition pins
     - 1
   * - Command to result at the partition pins (``PART_RESULT_LATENCY``)
     - 10
   * - Result capture and transport to the merger
     - 2
   * - FIFO write
     - 1
   * - Pop and credit return to the sequencer
     - 1
   * - Loop
     - 15

A stage added to this loop adds an entry to the FIFO.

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
     - at most 56 cycles a set (design target)
   * - Solver, fill
     - at most 200 cycles from the start to the first set written (design
       target)
   * - Table of 512 sets
     - at most 32,768 core cycles from the start (locked goal)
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
7. One set is read from, or written to, the two SRAMs of one pair.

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
which their short paths from launch registers beside the macro can spare.

Floorplan
---------

The partitions form a column along the west edge, and the top owns a strip on
the east side over the full height. Every partition is placed R0 with all its
pins on its east edge, facing the strip.

::

   north edge: ingest pins over the strip
   +--------------------------------------------+---------------------------+
   | u_part3  [bank][bank]       tap, MAC  pins | ingest FIFO, router,      |
   |          [bank][bank]                      | decoder, table control    |
   +------------------ 60 um channel -----------+                           |
   | u_part2                                    | sequencer,   weight table |
   +--------------------------------------------+ broadcast    4 pairs      |
   | u_part1                                    | registers                 |
   +--------------------------------------------+                           |
   | u_part0                                    | solver, kernel table,     |
   |                                            | merger, east edge pins    |
   +--------------------------------------------+---------------------------+
   south-west corner: core_clk       south edge: test pins under the strip

Die
~~~

.. list-table::
   :header-rows: 1

   * - Dimension
     - Derivation
     - um
   * - Partition
     - planned outline
     - 2040 x 515
   * - Die height
     - 30 (south margin) + 4 x 515 + 3 x 60 (channels) + 20 (north margin)
     - 2290
   * - Die width
     - 15 (west margin) + 2040 + 925 (top strip)
     - 2980
   * - Partition pitch
     - 515 + 60
     - 575

The die is 6.82 mm2 with an aspect ratio of 1.30:1, which leaves 2.6% of area
before the 7 mm2 limit. The south margin is 30 um because its rows hold the
clock root buffer. The channels and margins carry routing and power straps
only. The outline is replaced at RTL freeze, as described under Outline at RTL
freeze below.

Partition
~~~~~~~~~

The core is inset from the partition outline by six sites (2.88 um) on the
west and east and by one row (3.78 um) on the south and north. The four line
banks sit at the partition's west end, two along the north edge (R0, pins
facing south) and two along the south edge (MX, pins facing north). They are
placed 4.8 um from the outline with 19.2 um between the two banks of a row,
so they span x = 4.8 to 1216.96 um, the south banks y = 4.8 to 123.58 um and
the north banks y = 391.42 to 510.2 um. Each bank keeps a 12 um halo, and no
cell is placed between the two banks of a row. The 243.84 um band between the
halos holds the bank read capture registers and the tap fetch. The MAC array
and the output stage fill the 808 um east of the halos up to the pins.

.. list-table::
   :header-rows: 1

   * - Item
     - Derivation
     - um2
   * - Core
     - 2034.24 x 507.44
     - 1,032,255
   * - Banks with halos
     - 2 x 1226.08 x 131.8
     - 323,195
   * - Free area
     - difference
     - 709,060
   * - Cell area at 62%
     - 0.62 x 709,060
     - 439,600

Utilization is standard-cell area over the core less the macro footprints and
halos. At 26,000 instances the free area allows an average of 16.9 um2 an
instance.

Top strip
~~~~~~~~~

The weight table is placed on the strip's east side, 20 um from the east edge
(x = 2363.52 to 2960 um). It is built of four facing pairs, each a lower macro
placed MX and an upper macro placed R0, with 60 um between them. The pins of
both macros face that gap, and the pair's 96-bit capture and write registers
sit in the 36 um left between the 12 um halos, so each pair has its own
channel that opens west toward the select register. A pair is 297.56 um tall,
the pairs are 19.2 um apart, and the stack of 1,247.84 um is centred on the
partition column (y = 526.08 to 1773.92 um). Pair p, counted from the south,
holds SRAMs ``2p`` and ``2p + 1``.

The sequencer and the broadcast registers lie in the 300 um west of the
weight table, beside the partition pins. The ingest FIFO, router, decoder and
table control are placed north of the weight table, under the ingest pins.
The solver and the kernel table are at the south end. The kernel table is
placed MX with its pins facing north toward the solver. The merger is at the
south-east, with its output register beside the east-edge pins.

.. list-table::
   :header-rows: 1

   * - Item
     - Derivation
     - um2
   * - Strip area
     - 925 x 2290
     - 2,118,250
   * - Weight table with halos
     - 8 x 620.48 x 142.78, less the halo overlap between pairs
     - 699,802
   * - Kernel table with halo
     - 440.64 x 142.78
     - 62,915
   * - Free area
     - difference
     - 1,355,533
   * - Cell area at 62%
     - 0.62 x 1,355,533
     - 840,400

At the partition's average of 16.9 um2 an instance, the top's 30,000
instances need about 507,000 um2, which is 60% of that room. The rest is kept
for buffers on the long broadcast, result and line-bank wires.

Pins
~~~~

Pins are placed by script from port-name queries.

.. list-table::
   :header-rows: 1

   * - Pins
     - Count
     - Edge
     - Layer
     - Pitch (um)
     - Span (um)
   * - ``ingest_t*``, ``ingest_clk``, ``ingest_rst_n``
     - 261
     - top, north, over the strip
     - Metal4
     - 2.88
     - 749
   * - ``out_t*``, ``status_*``
     - 140
     - top, east, below the weight table
     - Metal3
     - 2.52
     - 350
   * - ``core_clk``, ``core_rst_n``
     - 2
     - top, south, at the south-west corner
     - Metal4
     -
     -
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - 106
     - top, south, under the strip
     - Metal4
     - 2.88
     - 302
   * - ``lb_*``
     - 59
     - partition, east, y = 367.5 to 505
     - Metal3
     - at least 0.84
     -
   * - ``wt_*``, and ``core_clk`` at y = 257.5
     - 98
     - partition, east, y = 152.5 to 362.5
     - Metal3
     - at least 0.84
     -
   * - ``tap_*``, ``cfg_*``, ``res_*``, ``core_rst_n``, test ports
     - 93
     - partition, east, y = 10 to 147.5
     - Metal3
     - at least 0.84
     -

Each top pitch is a whole number of routing tracks (six Metal4 tracks of
0.48 um, or six Metal3 tracks of 0.42 um). The partition's pins are spread by
the pin placer within their group's range, at least two Metal3 tracks apart,
and the clock pin sits at mid-height so that the partition's tree starts on
its centre line. Every macro keeps its pin edge toward logic that
can be reached on Metal2 and Metal4.

Routing layers
~~~~~~~~~~~~~~

The partitions route on Metal1 to Metal5. The top routes on Metal1 to
TopMetal2 and crosses the partitions on TopMetal2 only.

Clocking
--------

``core_clk`` enters at the south-west corner, where the chip's clock generator
sits. A root buffer in the rows of the south margin drives a trunk east on
TopMetal2 along that margin to the strip, and from there a spine runs north on
TopMetal1 beside the partition pins. Taps from the spine feed the four
partition clock pins at equal delay and the top's own leaf trees. The SRAM
strips block Metal1 to Metal4, so the top's clock crosses them on the upper
layers.

Each partition builds its own tree from its clock pin at mid-height. The top
balances its registers and SRAMs to the partition pin delay plus the
partition's internal insertion delay, which the partition's timing model
carries.

The farthest partition clock pin (``u_part3``, at 2,055 um east and 2,012.5 um
north of the corner) is about 4.1 mm of wire from the root, and the farthest
top register about 5.2 mm. The trunk and spine were estimated at 2.5 to 3.5 ns
of insertion delay.

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Aim
   * - Insertion delay, any register
     - at most 5.1 ns
     - 4 ns
   * - Skew over all registers of the flat design
     - within 0.7 ns
     - 0.3 ns

Both are measured by the project's flat timing script across the hierarchy.
SRAM clock pins may be up to 0.3 ns early, as derived under Read path.

``ingest_clk`` enters on the north edge and clocks only the ingest port
registers and the FIFO write side, all placed under the ingest pins.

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

.. list-table::
   :header-rows: 1

   * - Item
     - Plan
   * - ``azi_part`` instances
     - 26,000 (estimate)
   * - ``azi_top`` instances, own logic
     - 30,000 (estimate)
   * - Whole block
     - about 134,000 instances
   * - ``MAC_COLUMNS``
     - 8, accepted 2, 4 or 8

The instance counts are estimates until the first full synthesis, whose
counts replace them in the runs table. ``MAC_COLUMNS`` sets most of the
partition's size. At 4 columns the output rate is halved and at 2 it falls to
a quarter.

Outline at RTL freeze
---------------------

At RTL freeze the outline is derived from the measured cell area of the
partition, and it joins the locked limits as a goal on the die area. The
partition utilization stays at 62%, the aspect ratio at 1.3:1 and the
channels at 60 um, with the margins, core inset and bank placement above.
For a partition of width W and height H and a strip of width S, the die is
4H + 230 um high and 15 + W + S um wide. An aspect ratio of 1.3:1 then gives

   W = 5.2 H + 284 - S,

and the measured cell area C fixes H through

   C = 0.62 x ((W - 5.76) x (H - 7.56) - 323,195 um2).

With S = 925 um and H = 515 um this gives W = 2037 um and C = 438,700 um2,
which agrees with the planned outline. The die must stay within 7 mm2, which
allows at most about 461,000 um2 of cells in each partition (H = 522.6 um,
W = 2076.6 um, die 3017 x 2320 um). A larger partition needs a
lower ``MAC_COLUMNS`` or a narrower strip. The strip keeps its 925 um unless
the top's measured cell area exceeds 62% of its free area.
