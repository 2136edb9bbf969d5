Kuchipudi-AZI interface
=======================

Kuchipudi-AZI takes corner-turned lines of four azimuth channels on a 256-bit
AXI4-Stream and returns the resampled azimuth line of four range bins on a
128-bit AXI4-Stream. Configuration rides in-band on the input stream. This
document gives what is seen at the ports of the top level (``azi_top``) and of
the hardened partition (``azi_part``), the packet and register formats, and the
outcome wherever two requests can meet on one address or resource. Package
``azi_pkg`` holds every size and code named here.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Description
   * - ``core_clk``
     - 155 MHz (6.45 ns). Clocks everything except the ingest write side.
   * - ``ingest_clk``
     - 125 MHz (8.0 ns), asynchronous to ``core_clk``. Clocks the ingest port
       registers and the write side of the ingest FIFO.
   * - ``core_rst_n``
     - Active low, asserted asynchronously, released through a synchronizer
       on ``core_clk``.
   * - ``ingest_rst_n``
     - Active low, asserted asynchronously, released through a synchronizer
       on ``ingest_clk``.

Both clocks must run while either reset is asserted, and each reset must be
held low for at least four cycles of the slower clock (32 ns), because the two
domains exchange a reset handshake. ``ingest_clk`` may stop outside a reset.
Either clock may run below its rated frequency. The throughput figures hold
at the rated ones. In scan mode (``test_mode`` high) the reset
synchronizers are bypassed and both resets act directly.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``ingest_tdata``
     - in
     - 256
     - ingest_clk
     - Stream data, formats below
   * - ``ingest_tvalid``
     - in
     - 1
     - ingest_clk
     -
   * - ``ingest_tlast``
     - in
     - 1
     - ingest_clk
     - Last beat of a packet
   * - ``ingest_tready``
     - out
     - 1
     - ingest_clk
     - Registered. Low while either domain is in reset or its handshake has
       not completed
   * - ``out_tdata``
     - out
     - 128
     - core_clk
     - Lane p (bits 32p+31:32p) is partition p, I in the upper 16 bits and Q
       in the lower 16. While ``out_tvalid`` is low it holds the last beat, or
       zero after a core reset
   * - ``out_tvalid``
     - out
     - 1
     - core_clk
     - Low while the core domain is in reset
   * - ``out_tlast``
     - out
     - 1
     - core_clk
     - Set on the last output of a round
   * - ``out_tready``
     - in
     - 1
     - core_clk
     - Drives the output register's load enable and the merger FIFO's pop
       directly, with no register between
   * - ``status_table_ready``
     - out
     - 1
     - core_clk
     - A weight table is ready and not yet active
   * - ``status_solving``
     - out
     - 1
     - core_clk
     - The solver is filling a table
   * - ``status_round_active``
     - out
     - 1
     - core_clk
     - A round is in progress (first command to last result)
   * - ``status_wait``
     - out
     - 1
     - core_clk
     - A start command or a settings write is held until the current round
       ends
   * - ``status_err_packet``
     - out
     - 1
     - core_clk
     - Sticky. A malformed packet was dropped, or a write named an unmapped
       address
   * - ``status_err_refused``
     - out
     - 1
     - core_clk
     - Sticky. A write, start or select was refused
   * - ``status_err_dropped``
     - out
     - 1
     - core_clk
     - Sticky. A line group was dropped because no table could use it
   * - ``status_clamp``
     - out
     - 1
     - core_clk
     - Sticky. The solver or a round clamped a tap index at a line end
   * - ``status_pivot``
     - out
     - 1
     - core_clk
     - Sticky. The solver replaced a Cholesky pivot by the minimum pivot, or
       saturated a weight. From release 1.2 a core reset alone clears it
   * - ``scan_en``
     - in
     - 1
     - none
     - Scan shift enable; also the test enable of every clock gate
   * - ``test_mode``
     - in
     - 1
     - none
     - Scan mode; bypasses the reset synchronizers
   * - ``scan_in``
     - in
     - ``TOP_SCAN_CHAINS``
     - none
     - Chain inputs. Chains 0 to 15 are core_clk chains of the top, 16 to 19
       ingest_clk chains of the top, and 20 + 8p to 27 + 8p the chains of
       partition p
   * - ``scan_out``
     - out
     - ``TOP_SCAN_CHAINS``
     - none
     - Chain outputs, low until the chains are stitched

Every status output is registered. The sticky flags are cleared by a core
reset and by the ``CLEAR`` command, except ``status_pivot`` from release 1.2,
which only a core reset clears.

Release 1.2 changes this one rule. ``status_pivot`` reports that a weight
table was solved with a replaced pivot or a saturated weight, so that its
weights fall short of the accuracy that the specification gives. It
describes the tables, which ``CLEAR`` leaves as they are, and a host that
clears the stream's error flags with a ``CLEAR`` in each configuration
packet lost the warning while the table it concerns was still in use. In
release 1.1 and earlier ``CLEAR`` clears ``status_pivot`` with the other
flags. ``status_solving`` rises in the cycle after
the solver accepts a start, and ``status_table_ready`` rises within two cycles
after the last weight set of that table is written. The distance between the
two rising edges is taken as the solver's table time.

Except for ``out_tready``, every port has a register directly behind its pin
buffer, with no logic between.

Packets
-------

Every packet starts with a header beat. The packet type is held in header bits
255:240, and every other beat of a packet must have zeros there. Header bits
239:0 are reserved and ignored.

.. list-table::
   :header-rows: 1

   * - Type (bits 255:240)
     - Packet
     - Payload beats
   * - ``0x0001``
     - Line group
     - exactly 820
   * - ``0x0002``
     - Configuration
     - any number, including none
   * - other
     - Malformed
     - dropped up to ``tlast``, ``status_err_packet`` set

A packet is also dropped up to its ``tlast`` and flagged in
``status_err_packet`` when a payload beat has a nonzero bit in 255:240, or when
a line group's ``tlast`` does not fall on its 820th payload beat. In a
configuration packet, the writes of the beats before it stay. A line group
that is dropped after some of its words were written leaves the line banks
empty, and the next line group loads from the start.

Because a payload beat never carries a packet type, the router resynchronizes
on the next header after any cut packet. A source that continues a packet cut
by an ingest reset sees the rest of it dropped and flagged, and a source that restarts
at a header is served normally.

Line group
~~~~~~~~~~

A line group carries one range bin for each partition, all four channels, 512
PRIs a channel. The payload is 4096 words of 48 bits, five words a beat in
bits 239:0 (word k of a beat in bits 48k+47:48k). The last beat holds one word
in bits 47:0. Its bits 239:48 are ignored, and bits 255:240 must be zero as in
every payload beat.

Word w (counted over the whole payload) goes to partition ``w mod 4``, channel
``(w div 4) mod 4`` and bank address ``w div 16``. Bank address a holds PRIs
2a (bits 23:0) and 2a+1 (bits 47:24). A sample holds I in bits 23:12 and Q in
bits 11:0, both signed 12-bit.

Configuration packet
~~~~~~~~~~~~~~~~~~~~

Each payload beat carries five register writes, pair k in bits 48k+47:48k, with
the 16-bit address in the upper 16 bits and the 32-bit data in the lower 32.
Address ``0xFFFF`` is padding and is ignored. Writes are carried out in stream
order, pair 0 first.

Registers
---------

The block settings exist in two banks, one bound to each weight table. A
settings write goes to the bank of the table that the next start will fill
(the fill table, below). All settings are write-only. Their values after a
core reset are given in the table.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Format
     - Reset
     - Description
   * - ``0x0000``
     - ``T0``
     - signed Q16.16
     - 0
     - Position of output 0, in PRIs
   * - ``0x0001``
     - ``SPACING``
     - signed Q16.16
     - 0
     - Output spacing, in PRIs
   * - ``0x0002``
     - ``COUNT``
     - unsigned, bits 9:0
     - 512
     - Outputs per round, 1 to 512. A write whose 32-bit data is outside
       that range is refused
   * - ``0x0003``
     - ``SHIFT``
     - unsigned, bits 3:0
     - 0
     - Output scaling, a right shift of the accumulator
   * - ``0x0004``
     - ``REGULARIZATION``
     - unsigned Q2.14, bits 15:0
     - 0
     - Added to the diagonal of the Gram matrix
   * - ``0x0010`` + c
     - ``OFFSET[c]``
     - signed Q16.16
     - 0
     - Phase-centre offset of channel c, in PRIs
   * - ``0x0014`` + c
     - ``DRIFT[c]``
     - signed Q8.24
     - 0
     - Change of ``OFFSET[c]`` per output
   * - ``0x0100`` + e
     - ``KERNEL[e]``
     - two signed Q2.14
     - none
     - Kernel entry e: value in bits 31:16, slope per 1/64 PRI in bits 15:0
   * - ``0x0200``
     - ``COMMAND``
     - bits 2:0
     - none
     - Bit 2 ``CLEAR`` (sticky flags, from release 1.2 all but
       ``status_pivot``), bit 1 ``SELECT``, bit 0 ``START``,
       carried out in that order when several are set

Data bits above a register's field are ignored. ``COUNT`` is checked on all
32 bits.

Any other address is ignored and sets ``status_err_packet``. The kernel table
is a single 256 x 32 SRAM. Its contents are not changed by a reset.

Geometry and weights
--------------------

For output j of a round (0 to ``COUNT`` - 1) and channel c:

* ``t(j) = T0 + j * SPACING``, Q16.16, 32-bit two's complement.
* ``o(c, j) = OFFSET[c] + floor(j * DRIFT[c] / 256)``, Q16.16, modulo 2^32.
* ``x(c, j) = t(j) - o(c, j)``, formed without overflow.
* ``n(c, j) = floor(x(c, j))``, clamped to 0 to 510. A clamp sets
  ``status_clamp``.

Output j is the sum of eight taps, PRIs ``n(c, j)`` and ``n(c, j) + 1`` of each
channel, times real weights. Tap i = 2c + k is PRI ``n(c, j) + k`` of channel c.
The weight set of output j holds weight i in bits 12i+11:12i, signed Q2.10.
The solver computes all 512 sets of a table from the same geometry, whatever
``COUNT`` is. The arithmetic of the solver is given in the weight solver
arithmetic section of the specification.

The accumulator of each part (I and Q) is ``acc = sum(w_i * s_i)`` over the
eight taps, with 10 fractional bits. The result is ``acc`` shifted right by
``SHIFT`` with rounding half up (``(acc + 2^(SHIFT-1)) >> SHIFT``, and no
rounding term when ``SHIFT`` is 0), saturated to signed 16-bit.

Tables, rounds and commands
---------------------------

Each weight table is free, solving, ready or active. A table is selected as
active for the rounds that follow, and stays active until another table
replaces it. A round processes one line group: it starts when the sixteen line
banks hold a complete group and a table is active, issues ``COUNT`` outputs,
and ends when its last result has left the partitions. The banks are released
for the next line group at the round's last tap read.

The fill table is the table that the next start fills. It is table 0 after a
core reset and alternates at every accepted start.

.. list-table::
   :header-rows: 1

   * - Request
     - Condition
     - Outcome
   * - settings or kernel write
     - the solver is busy
     - refused, ``status_err_refused``
   * - settings write
     - the fill table is free
     - written to the fill table's bank
   * - settings write
     - the fill table is active, a select of the other table is pending
     - held (``status_wait``) until the current round ends and the select
       takes effect, then written. The decoder reads nothing else meanwhile
   * - settings write
     - the fill table is ready, or active with no select pending
     - refused, ``status_err_refused``
   * - kernel write
     - the solver is idle
     - written
   * - ``START``
     - the solver is busy
     - refused, ``status_err_refused``
   * - ``START``
     - the fill table is free
     - the solver latches the fill table's bank and fills that table
   * - ``START``
     - the fill table is active, a select of the other table is pending
     - held (``status_wait``) until the current round ends, then as above
   * - ``START``
     - the fill table is ready, or active with no select pending
     - refused, ``status_err_refused``
   * - ``SELECT``
     - the last started table is solving
     - remembered, and carried out when the table becomes ready
   * - ``SELECT``
     - the last started table is ready
     - it becomes active at once if no round is running, else when the
       current round ends; the other table becomes free
   * - ``SELECT``
     - the last started table is neither solving nor ready
     - refused, ``status_err_refused``
   * - line group header
     - the banks hold a complete group, no table is active and no select is
       pending
     - the group is dropped up to its ``tlast`` unchecked,
       ``status_err_dropped`` alone
   * - line group header
     - the banks hold a complete group, and a table is active or a select is
       pending
     - the group waits until the round that uses the banks has read its last
       tap

Packets take effect in stream order. A line group is complete when its last
word has been written into the banks, and its round starts at that moment if a
table is active. The router passes no later beat to the decoder before that
decision, so a select or start that follows a line group in the stream finds
that group's round running and acts at its end. A remembered select that
becomes due while rounds run takes effect at the end of the round then
running. Which round that is depends on the solver's time, so a source that
needs a given line group processed on the new table waits for
``status_table_ready`` before it sends the select.

A table that becomes ready always shows in ``status_table_ready`` for at
least one cycle, even when a remembered select makes it active in the next
cycle.

The last rule keeps the stream moving: a configuration packet behind a line
group that no table can use is still read. A source that sends ``SELECT``
after its ``START`` and before the second line group never loses one.

A round uses the settings of the active table's bank (``COUNT``, ``SHIFT`` and
the geometry) from its first command to its last result. No write reaches that
bank while a round runs, by the rules above.

Resets
------

.. list-table::
   :header-rows: 1

   * - Event
     - Outcome
   * - ``core_rst_n`` alone
     - Every core register is cleared: both tables become free, the banks
       empty, any round is abandoned, the merger FIFO is emptied and
       ``out_tvalid`` is low. Settings return to their reset values, and the
       sticky flags clear. On the ingest side, ``ingest_tready`` falls on an
       ``ingest_clk`` edge within three cycles; beats accepted up to then are
       discarded with the FIFO. The ingest side keeps track of packet
       boundaries across this reset and drops the rest of a packet that the
       reset cut, up to its ``tlast``, without a flag.
   * - ``ingest_rst_n`` alone
     - ``ingest_tready`` falls at once. The FIFO and the router's packet state
       are cleared, on ``core_clk`` edges, by a synchronized copy of the
       reset. A line group that was loading is discarded and the banks are
       empty. A complete line group already in the banks stays. Register
       writes already carried out stay, and the rest of a configuration beat,
       a held write or start included, is discarded. Tables, settings, a
       round in progress and its outputs are untouched.
   * - release
     - ``ingest_tready`` rises only when both domains are out of reset and
       the FIFO has been cleared on both sides. The first beat offered then
       is accepted normally and must be a header.

Neither reset clears a register of the other domain asynchronously. Each
domain sees the other's reset through a synchronizer, and clears its share of
the ingest path on its own clock edge.

Partition ports
---------------

The partition (``azi_part``) has no knowledge of packets or tables. Its inputs
come from registers of the top, and its outputs go to registers of the top.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``core_clk``
     - in
     - 1
     - Partition clock, pin at the middle of the east edge
   * - ``core_rst_n``
     - in
     - 1
     - Core reset from the top's synchronizer, released on a ``core_clk`` edge
   * - ``lb_valid``
     - in
     - 1
     - Line-bank write
   * - ``lb_channel``
     - in
     - 2
     - Bank (channel) of the write
   * - ``lb_addr``
     - in
     - 8
     - Word address
   * - ``lb_data``
     - in
     - 48
     - Word (PRIs 2a and 2a+1)
   * - ``tap_valid``
     - in
     - 1
     - Output command
   * - ``tap_pri``
     - in
     - 36
     - ``n(c, j)`` of channel c in bits 9c+8:9c
   * - ``wt_valid``
     - in
     - 1
     - Weight set of a command
   * - ``wt_data``
     - in
     - 96
     - Weight i in bits 12i+11:12i
   * - ``cfg_shift``
     - in
     - 4
     - ``SHIFT`` of the active bank, steady during a round
   * - ``res_valid``
     - out
     - 1
     - Result of a command
   * - ``res_data``
     - out
     - 32
     - I in bits 31:16, Q in bits 15:0
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - As at the top
   * - ``scan_in``, ``scan_out``
     - in, out
     - ``PART_SCAN_CHAINS``
     - Chains of the partition, all on ``core_clk``

Cycle k at the partition's pins is the cycle whose ending edge samples the
inputs. For a command in cycle c:

* its weights are at the pins in cycle c + 3 (``wt_valid`` high), and
  ``wt_valid`` is high in no other cycle, so it stays low for the first
  three cycles after ``core_rst_n`` is released;
* the partition's MAC input register loads its taps and its weights together
  at the edge that ends cycle c + 4;
* its result is at the pins in cycle c + ``PART_RESULT_LATENCY``.

Commands are at least ``max(MAC_PASSES, 1 + s)`` cycles apart, where s is 1
when any channel's ``n(c, j)`` is odd, so that its pair straddles two words
and needs a second bank read. Line-bank writes never fall inside a round; the
top guarantees it, and the partition checks it with an assertion.

``core_rst_n`` clears every register of the partition, whatever its inputs
do while it is low, so no result appears after its release that was not
commanded after it. While ``scan_en`` is high the line banks are neither read
nor written, so scan shifting leaves their contents as they were; the same
holds for every SRAM of the top.
