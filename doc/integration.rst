Kuchipudi-AZI integration
=========================

Kuchipudi-AZI is delivered to the chip as one hard block, ``azi_top``, with
its four partitions and all 25 SRAMs inside. Its outline is 2977 x 2290 um
(6,817,330 um2), derived at RTL freeze from the measured cell area as the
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
specification, section Resets. The insertion delay of ``core_clk`` inside
the block may reach the limit of the specification, and the chip must balance
its own ``core_clk`` registers that talk to the block against it. With the
present clock tree the routed block is estimated to exceed that limit at some
of the top's own registers (specification, section Clocking).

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
     - ``ingest_t*``, ``ingest_clk``, ``ingest_rst_n``, and the scan ports
       of the top's chains listed under Scan
   * - East, below the weight table
     - ``out_t*``, ``status_*``
   * - South, at the south-west corner
     - ``core_clk``
   * - South, under the partition column
     - scan ports of the chains of ``u_part0``
   * - South, under the east strip, east of the kernel table
     - ``core_rst_n``, ``scan_en``, ``test_mode``, ``scan_in`` of the top's
       ``core_clk`` chains
   * - West, in the channels between the partitions
     - scan ports of the chains of ``u_part1`` to ``u_part3``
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

Both levels are built through detailed routing, extraction and GDS by
``make flow``. The partition's views are written into
``build/azi_part/views/`` from its routed database, and the top's from its
final database into ``build/azi_top/``.

.. list-table::
   :header-rows: 1

   * - View
     - Partition (``make gds-part views-part``)
     - Top (``make gds-top``)
   * - Database
     - ``final.odb``
     - ``final.odb``
   * - DEF
     - ``final.def``
     - ``final.def``
   * - Netlist, with scan chains stitched
     - ``final.v``, and ``final_power.v`` with supply pins
     - ``final.v``, and ``final_power.v`` with supply pins
   * - SPEF
     - ``final.spef``
     - ``final.spef``
   * - GDS, with the standard cells and SRAMs merged in
     - ``final.gds``
     - ``final.gds``, with the partition's GDS merged in at its four places
   * - LEF abstract with pins, obstructions on every routing layer and
       supply pins
     - ``views/azi_part.lef``
     - ``views/azi_top.lef`` (``make views-top``)
   * - Liberty at the slow (1.08 V, 125 C), typical and fast corners
     - ``views/azi_part_slow.lib``, ``views/azi_part_typ.lib``,
       ``views/azi_part_fast.lib``
     - ``views/azi_top_slow.lib``, ``views/azi_top_typ.lib``,
       ``views/azi_top_fast.lib`` (``make views-top``)
   * - SDC of the functional and the shift mode
     - ``constraints/azi_part.func.sdc``, ``constraints/azi_part.shift.sdc``
     - ``constraints/azi_top.func.sdc``, ``constraints/azi_top.shift.sdc``

The partition's Liberty views are written one corner a session from the
routed database with its built clock tree and the flow's own extraction.
That extraction uses the kit's nominal RC rules and the technology LEF's
cut resistances, as sign-off's does, and one SPEF serves every corner; the
SPEF files of both levels come from it. On the routed partition it matches
sign-off's extraction to 0.6% in resistance and reads 4% more capacitance
(run 33). The slow corner's wire scaling that sign-off applies in its
timing is not in the views, so every timing figure of the top that uses the
partition's views is an estimate, and so is every figure that rests on an
abstract or a typical-only SRAM model. The runs table marks them as such.

The top's LEF and Liberty views, which the chip needs to place and time the
block, are written the same way (``make views-top``): an abstract with the
pins, supply pins and obstructions of the routed top, and a timing view for
each of the slow, typical and fast corners, each in a session of its own.
They rest on the partitions' views and on the flow's extraction, so they
are estimates in the same sense.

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
   * - ``cts-part``, ``cts-top``
     - Clock tree with repair at both corners
   * - ``global-route-part``, ``global-route-top``
     - Global route with repair, antenna repair and fill
   * - ``route-part``, ``route-top``
     - Detailed route. It stops on a router marker or an antenna violation
   * - ``eco-part``, ``eco-top``
     - Timing ECO on the routed database: with the flow's extraction (the
       kit's cut resistances, as sign-off takes them) at both corners, setup under the route stage's margin or a hold miss is
       repaired, only new and resized cells move, the touched nets are routed
       again, and the stage stops on a router marker or an antenna violation.
       A database that meets both passes through unchanged
   * - ``final-part``, ``final-top``
     - Final database, DEF, netlists, extraction and SPEF. It stops on
       negative setup or hold slack that ``signoff/pending`` does not list
   * - ``gds-part``, ``gds-top``
     - Merged GDS of the level
   * - ``views-part``
     - Partition LEF and Liberty at three corners, from the database that
       ``VIEWS_FROM`` names (``final`` by default, ``place`` for early views)
   * - ``views-top``
     - Top LEF and Liberty at three corners, for the chip
   * - ``layout-part``
     - ``gds-part`` and ``views-part``
   * - ``flow`` (default)
     - ``gds-part``, ``views-part``, ``gds-top`` and ``views-top``
   * - ``signoff-layout-part``
     - Sign-off's layout and constraint checks on the routed partition
   * - ``check-floorplan``
     - Floorplan and scan targets of both placed levels
   * - ``check-routed``
     - The same targets on both routed levels, fill cells left out of the
       cell area
   * - ``scan-sim``, ``xprop-sim``
     - Shift through every scan chain of both routed levels, and the
       four-state run of the routed top, each also on a netlist with one
       fault, where it must fail
   * - ``broadcast-stages``
     - Register stages of the weight broadcast in the routed netlists
   * - ``equiv``
     - Equivalence of both routed netlists to the RTL
   * - ``flat-timing``
     - Timing across both levels with the partitions as netlists
   * - ``correlation``, ``stage-margins``
     - The flow's global-route estimate and each stage's endpoint slacks
       against a finished sign-off run of the same layout
   * - ``check-floorplan-fault``
     - The floorplan check on a placed partition with one bank flipped,
       which must fail
   * - ``picture``
     - Pictures of both placed levels
   * - ``early``
     - Early sign-off checks on both placed levels
   * - ``function``
     - Sign-off's lock, design, bench, coverage and mutant checks at both
       levels
   * - ``ci``
     - ``function``, ``flow``, ``early``, ``check-floorplan``,
       ``check-routed``, ``signoff-layout-part``, ``equiv``, ``scan-sim``,
       ``xprop-sim`` and ``broadcast-stages``
   * - ``clean``
     - Removes the build of both levels and the kit set-up

Scan
----

The block has full scan with separate chains for each clock. All chains are
reached through the top's ports.

.. list-table::
   :header-rows: 1

   * - Chains (``scan_in``, ``scan_out`` bits)
     - Clock
     - Level
     - ``scan_in`` edge
     - ``scan_out`` edge
   * - 0 to 15
     - ``core_clk``
     - top
     - south, east of the kernel table
     - north
   * - 16 to 19
     - ``ingest_clk``
     - top
     - north
     - north
   * - 20 to 27
     - ``core_clk``
     - ``u_part0``
     - south, under the partition column
     - south, under the partition column
   * - 20 + 8p to 27 + 8p, p = 1 to 3
     - ``core_clk``
     - ``u_part1`` to ``u_part3``
     - west, in the channel below partition p
     - west, in the channel below partition p

Each port stands on the edge nearest its chain. The exact ranges are given in
the specification, section Pins.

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
