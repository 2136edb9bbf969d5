Kuchipudi-AZI integration
=========================

Kuchipudi-AZI is delivered to the chip as one hard block, ``azi_top``, with
its four partitions and all 25 SRAMs inside. Its outline is 2980 x 2290 um
until RTL freeze, when it is derived again from the measured cell area as the
specification describes (section Outline at RTL freeze). Every pin lies on the
block's edge. The block uses every routing layer up to TopMetal2, so the chip
routes no wire across it.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Pin
     - Source
     - Requirement
   * - ``core_clk``
     - Chip clock generator, at the block's south-west corner
     - 155 MHz. Jitter must fit within the setup uncertainty of the timing
       constraints document
   * - ``ingest_clk``
     - Clock of the corner-turn memory controller, on the north edge
     - 125 MHz, no phase relation to ``core_clk`` required
   * - ``core_rst_n``
     - Chip reset controller
     - Asserted at any time, released at any time
   * - ``ingest_rst_n``
     - Reset of the ingest source
     - Asserted at any time, released at any time

Both resets are released inside the block through synchronizers, so the chip
needs no reset synchronizer of its own for them. Both clocks must keep running
while either reset is asserted, and each reset must be held for the minimum
pulse given in the interface specification, section Clocks and resets. Either
reset may be applied alone, with the outcome given in the interface
specification, section Resets. Note that the insertion delay of ``core_clk``
inside the block can reach 5.1 ns, and the block's timing model carries it.

Port budgets
------------

The budgets below are those of the timing constraints document, seen from the
chip. Each is the time that the chip's own path may use outside the block,
measured from the mean clock arrival at the block's port registers at the slow
corner.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Direction
     - Chip's share (ns)
   * - ``ingest_tdata``, ``ingest_tvalid``, ``ingest_tlast``
     - ``ingest_clk``
     - in
     - 3.6
   * - ``ingest_tready``
     - ``ingest_clk``
     - out
     - 3.6
   * - ``out_tdata``, ``out_tvalid``, ``out_tlast``
     - ``core_clk``
     - out
     - 2.6
   * - ``out_tready``
     - ``core_clk``
     - in
     - 2.6
   * - ``status_*``
     - ``core_clk``
     - out
     - 3.5

Every port except ``out_tready`` has a register directly behind its pin
buffer. ``out_tready`` drives the output register's load enable and the merger
FIFO's pop inside the block without a register, as AXI4-Stream requires, so
its 2.6 ns must not be exceeded even where the sink is far from the east edge.

Pins and supplies
-----------------

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
   * - North, over the east strip
     - ``ingest_t*``, ``ingest_clk``, ``ingest_rst_n``
   * - East, below the weight table
     - ``out_t*``, ``status_*``
   * - South, at the south-west corner
     - ``core_clk``
   * - South, under the east strip
     - ``core_rst_n``, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
   * - West and east
     - ``VDD`` and ``VSS`` strap ends on TopMetal2

Exact positions, layers and pitches are given in the specification, section
Floorplan, and the pins are placed by the floorplan script from the port
names.

The block runs from one supply, ``VDD`` at 1.2 V, and ``VSS``. The chip's grid
must connect to the TopMetal2 strap ends on both the west and the east edge.
The block uses the whole 3% static IR-drop limit from its own supply pins
inward, shared between its two levels as the specification describes
(section Power). Any drop in the chip's grid up to those pins is outside that
share and must be budgeted by the chip.

Hand-off views
--------------

The views of each level are written into ``build/LEVEL/views/`` (for example
``build/azi_part/views/``). The flow reaches placement at both levels, so only
the partition's abstract and timing models are built now, from its placed
database, because the top's flow reads them. GDS, SPEF and the netlists come
with routing, and there is no make target for the whole hand-off yet.

.. list-table::
   :header-rows: 1

   * - View
     - Content
     - Built now
   * - GDS
     - Full layout, with the standard cells, SRAMs and, for the top, the
       partitions merged in
     - no, comes with routing
   * - LEF
     - Abstract with pins, obstructions on every routing layer, and supply
       pins
     - partition only (``azi_part.lef``)
   * - Liberty
     - Timing models at the slow (1.08 V, 125 C), typical and fast corners
     - partition only (``azi_part_slow.lib``, ``azi_part_typ.lib``,
       ``azi_part_fast.lib``), with placement parasitics
   * - Netlist
     - Routed Verilog netlist with scan chains stitched
     - no, comes with routing
   * - SPEF
     - Extracted parasitics of the routed netlist
     - no, comes with routing
   * - SDC
     - Constraints of the functional and the shift mode
     - yes, ``constraints/LEVEL.MODE.sdc``

The partition's Liberty views rest on placement parasitics and ideal clocks,
so every timing figure of the top that uses them is an estimate. Timing
figures that rest on an abstract or a typical-only SRAM model are estimates
too, and the runs table marks them as such.

.. list-table::
   :header-rows: 1

   * - Make target
     - Builds or runs
   * - ``kit``
     - Kit set-up: view selection, don't-use, clock-cell and hold-cell
       lists, layer sets, tracks and the layer RC table
   * - ``synth-part``, ``synth-top``
     - Synthesized netlist of the level
   * - ``floorplan-part``, ``floorplan-top``
     - Floorplan, scan flip-flop swap and power grid
   * - ``place-part``, ``place-top``
     - Placement with scan stitching, SRAM capture placement and repair
   * - ``views-part``
     - Partition LEF and Liberty at three corners, from placement
   * - ``check-floorplan``
     - Floorplan and scan targets of both placed levels
   * - ``picture``
     - Pictures of both placed levels
   * - ``early``
     - Early sign-off checks on both placed levels
   * - ``function``
     - Sign-off's lock, design, bench, coverage and mutant checks at both
       levels
   * - ``ci``
     - ``function``, the flow through placement, ``early`` and
       ``check-floorplan``

Scan
----

The block has full scan with separate chains for each clock. All chains are
reached through the top's ports.

.. list-table::
   :header-rows: 1

   * - Chains (``scan_in``, ``scan_out`` bits)
     - Clock
     - Level
   * - 0 to 15
     - ``core_clk``
     - top
   * - 16 to 19
     - ``ingest_clk``
     - top
   * - 20 + 8p to 27 + 8p
     - ``core_clk``
     - partition p

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - Clocks
   * - Functional
     - 0
     - 0
     - 155 MHz and 125 MHz
   * - Shift
     - 1
     - 1
     - both at 25 MHz

The chip must hold ``scan_en`` and ``test_mode`` low in functional operation.
During a scan test ``test_mode`` stays high, and both resets act directly from
their pins, so the tester drives them like any other scan input. Capture
cycles are applied with ``scan_en`` low at the shift frequency. The SRAMs are
disabled while ``scan_en`` is high and are not tested by scan.

Stream rules for the source
---------------------------

The block accepts any stream that follows the interface specification, but a
source that must not lose data keeps to the following:

* Packets are sent whole and in order, each starting with a header beat, and
  every payload beat has zeros in bits 255:240. After a reset of either
  domain the source restarts at a header.
* After power-up all 256 kernel entries are written before the first
  ``START``, because a reset does not clear the kernel table.
* Settings, kernel writes and ``START`` follow the table rules of the
  interface specification, section Tables, rounds and commands. In practice
  the next block's settings and its ``START`` are sent while
  ``status_solving`` is low and after the ``SELECT`` of the table that the
  previous ``START`` filled. A write that breaks the rules is refused and sets
  ``status_err_refused``.
* When a given line group must be processed on the new table, the source
  waits for ``status_table_ready`` before it sends ``SELECT``, and sends that
  line group after the select. Without the wait, the select takes effect at
  the end of whichever round is running when the table becomes ready.
* After a core reset, ``SELECT`` is sent before the second line group, or the
  source waits for ``status_table_ready`` before sending more line groups.
  Otherwise a line group is dropped and ``status_err_dropped`` is set.
* ``out_tready`` may be held low for any time. No output is lost, and the
  block stops taking input when its line banks and FIFOs are full.

The sticky flags (``status_err_*``, ``status_clamp`` and ``status_pivot``)
should be watched by the chip and cleared with the ``CLEAR`` command.
