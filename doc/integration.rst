Kuchipudi-AZI integration
=========================

Kuchipudi-AZI is delivered to the chip as one hard block, ``azi_top``, with
its four partitions and all 25 SRAMs inside. Its outline is 2901.4 x
2231.9 um (6,475,635 um2), 5% under the outline derived at RTL freeze
(specification, section Area recovery outline). Every pin lies on the
block's edge. The block uses every routing layer up to TopMetal2, so the chip
routes no wire across it. Release 1.5 is the layout of run 66 of the runs
table, which ``make signoff`` built from a clean checkout of commit ed42f01
and which signed off at both levels. It has release 1.4's outline and pins
with the router's flags mended and the shift mode in the flow and the
views (section Release 1.5 below). Release 1.4 (run 55) builds from commit
fe245e8, release 1.3 from commit 409199b, releases 1.1 and 1.2 (runs 40 and
42) from commit 2d1c281, and release 1.0 (run 37) from commit eb309e0. Each
measured figure below names the run that gave it. Figures of runs 40, 45
and 55 are those of the earlier releases' layouts, and stand where run 66
did not measure them again.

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

``core_clk`` enters on the south edge at x = 7.68 um (Metal4) and
``ingest_clk`` on the north edge at x = 2131.68 um (Metal4), as placed in
run 55. Inside the block the clock reaches every
register and SRAM clock pin of both levels as follows, in flat timing with
sign-off's extraction of both levels (rising edge, 5% late derate). The
earliest arrival is the latest less the skew.

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Insertion, earliest / latest (ns)
     - Skew (ns)
     - Run
   * - ``core_clk``
     - slow
     - 4.023 / 4.597
     - 0.574
     - 55
   * - ``core_clk``
     - fast
     - 1.595 / 1.841
     - 0.246
     - 55
   * - ``ingest_clk``
     - slow
     - 1.457 / 1.538
     - 0.082
     - 55
   * - ``ingest_clk``
     - fast
     - 0.589 / 0.665
     - 0.075
     - 55

The limits are 5.1 ns of insertion and 0.7 ns of skew at the slow corner.

The port budgets count from the mean clock arrival at the block's port
registers, which the top's sign-off of run 40 gave as follows in the
functional mode. They were not measured again for releases 1.3 and 1.4,
whose core_clk trees are up to 0.8 ns longer.

.. list-table::
   :header-rows: 1

   * - Clock
     - Port registers
     - Slow (ns)
     - Typical (ns)
     - Fast (ns)
     - Farthest from the mean, slow (ns)
   * - ``core_clk``
     - 150
     - 3.563
     - 2.244
     - 1.518
     - 0.122
   * - ``ingest_clk``
     - 259
     - 1.273
     - 0.807
     - 0.545
     - 0.039

The chip's registers that exchange data with the block should be clocked at
about the block's own arrivals at its port registers. The release's timing
views carry these arrivals in their arcs.

Both resets are released inside the block through synchronizers, so the chip
needs no reset synchronizer of its own for them. Both clocks must keep running
while either reset is asserted, and each reset must be held for the minimum
pulse given in the interface specification, section Clocks and resets. Either
reset may be applied alone, with the outcome given in the interface
specification, section Resets. The reset pins have no port budget. In the
functional mode each is bounded from its pin to the synchronizers to one
``core_clk`` period, and in the shift mode to half a shift period, where the
resets bypass the synchronizers (section Scan).

Port budgets
------------

The budgets below are those of the timing constraints document, seen from the
chip. Each is the time that the chip's own path may use outside the block,
measured from the mean clock arrival at the block's port registers at the slow
corner. Every minimum delay is 0 ns.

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
   * - ``scan_in``, ``scan_out``, chains 16 to 19
     - ``ingest_clk``
     - in, out, shift mode only
     - 10.0
   * - ``scan_in``, ``scan_out``, other chains
     - ``core_clk``
     - in, out, shift mode only
     - 10.0

Every port except ``out_tready`` has a register directly behind its pin
buffer. ``out_tready`` drives the output register's load enable and the merger
FIFO's pop inside the block without a register, as AXI4-Stream requires, so
its 2.6 ns must not be exceeded even where the sink is far from the east edge.

The budgets assume that an ``sg13g2_buf_4`` drives each input and that each
output drives 25 fF, a buffer input at up to 120 um of wire. The functional
ports keep their budgets in the shift mode too, since the scan flip-flops keep
their data pins.

Timing views
~~~~~~~~~~~~

The chip times the block with its Liberty views at the slow, typical and
fast corners and places it with its LEF abstract (section Hand-off views).
Each view is read at its own corner, one corner a session, so that no corner
takes another's delays. Each level has a set of views for each mode, and the
chip times each of its modes with the block's views of that mode. The arcs
start at the block's clock pins, so they hold the block's clock insertion,
its port registers and the paths behind its pins, and the chip needs to add
nothing for them. The budgets above are what sign-off held the block to. The
views give what the block uses as built, so a chip path that meets them at
every corner works with the block, within the accuracy of the views.

.. list-table::
   :header-rows: 1

   * - Views
     - Written from
     - ``scan_in``
     - ``scan_out``
   * - Functional (``<level>_<corner>.lib``)
     - the functional constraints, ``scan_en``, ``test_mode`` and every
       ``scan_in`` at 0
     - no arc
     - clock to output, not to be timed
   * - Shift (``<level>_shift_<corner>.lib``)
     - the shift constraints, 40 ns clocks, ``scan_en`` and ``test_mode``
       at 1
     - setup and hold
     - clock to output

The scan arcs of the shift views refer to ``ingest_clk`` for chains 16 to 19
and to ``core_clk`` for every other chain, and the functional ports keep
their arcs in both sets. The top's shift views time each partition by its
own shift views. The functional constraints cut the paths to the scan
outputs, but the view writer keeps no exception that ends at a pin, so the
functional views still have an arc at every ``scan_out``, which the chip
must not time in that mode. ``scan_en`` and ``test_mode`` are held constant
in both modes and have no arc (section Scan). Hand-offs of release 1.4 and
earlier hold the functional views only.

The views are written from the flow's extraction, not sign-off's, so they
are estimates (section Estimates). The constraints of both levels leave the
input driving cell out while the views are written, since the view writer
would count it into every arc, so the chip counts its own driver once. The
top's constraints do so from run 36 on, so the views of every release,
those of run 55 among them, leave it out. The top's views written before,
among them those of run 34 in the record "Accuracy of the timing models and
the hand-off views", hold an ``sg13g2_buf_4`` driver in each input arc,
which makes setup at the block's inputs pessimistic and hold optimistic by
about that buffer's delay. This was not measured.

Pins and supplies
-----------------

From release 1.4 the block's outline is 2901.4 x 2231.9 um (6,475,635 um2,
1.30:1), with its origin at the south-west corner (run 55). Every pin keeps
its edge, as the table below gives it. ``core_clk`` enters at (7.68, 0) um
on Metal4, at the south-west corner, and ``ingest_clk`` at the middle of the
east strip on the north edge (x = 2131.68 um in run 55).

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
   * - North, over the east strip
     - ``ingest_t*``, ``ingest_clk``, ``ingest_rst_n``, the scan outputs of
       the top's chains 0 to 19 and the scan inputs of chains 16 to 19
   * - East, below the weight table
     - ``out_t*``, ``status_*``
   * - South, at the south-west corner
     - ``core_clk``
   * - South, at the east end of the partition column
     - scan ports of the chains of ``u_part0``
   * - South, under the east strip, east of the kernel table
     - ``core_rst_n``, ``scan_en``, ``test_mode``, ``scan_in`` of the top's
       ``core_clk`` chains
   * - West, in the channels between the partitions
     - scan ports of the chains of ``u_part1`` to ``u_part3``
   * - West and east
     - ``VDD`` and ``VSS`` strap ends on TopMetal2

The tables below are generated from the routed top's DEF of run 55 by
``make pin-table`` (``scripts/pin_table.tcl``), and the pins are placed by the
floorplan script from the port names. Both clocks and the scan ports of the
top's chains are placed one by one first, and the script excludes a stretch
of 1.92 um on each side of each of them before the pin placer places the
rest, because the placer keeps its pitch only among its own pins. Every pin
therefore stands at least the pitch of the specification's pin table from
its neighbours, 1.92 um (four Metal4 tracks) on the north and south edges and
1.68 um (four Metal3 tracks) on the east and west edges, and the floorplan
check fails on a closer pair. Without the excluded stretch, run 33 had
``scan_out[15]`` 0.48 um from ``ingest_tdata[46]``.

.. include:: top_pins.rst
   :start-after: The integration notes include what follows this line.

The block runs from one supply, ``VDD`` at 1.2 V, and ``VSS``. The chip's grid
must connect to the TopMetal2 strap ends on both the west and the east edge,
every one of them, because the block's drop was computed with every strap end
held at its ideal supply.

The requirement allows a static drop of 3% on each rail, and the two levels of
the block share it, 1.5% each, since their drops add (specification, section
Power, and the locked limits of both levels). Each level is judged from its
own supply pins at the power of the workload run at the typical corner.

.. list-table::
   :header-rows: 1

   * - Level
     - Limit
     - VDD, run 55
     - VSS, run 55
   * - ``azi_part``, from its TopMetal1 pins, at 35.85 mW
     - 1.5%
     - 0.068%
     - 0.055%
   * - ``azi_top``, from its TopMetal2 strap ends, at 211.99 mW
     - 1.5%
     - 0.068%
     - 0.067%

The block thus claims the whole 3% from its strap ends inward, and any drop
in the chip's grid up to those ends is outside that share and must be
budgeted by the chip. The drop measured inside the block is at most 0.14%
(``VDD``, both levels of run 55 added), so a chip that holds 3% end to end
can give its own grid the rest once it accepts the measured figure in place
of the block's budget. The drop is static only.
Dynamic drop and current density were not judged.

Hand-off views
--------------

Both levels are built through detailed routing, extraction and GDS by
``make flow``, which leaves each level's database, netlists, SPEF and GDS in
``build/<level>/`` and its LEF and Liberty views in ``build/<level>/views/``.
``make handoff`` collects from these the views that the chip needs into one
folder for each level, ``build/handoff/azi_part/`` and
``build/handoff/azi_top/``, with the files named after the level and
sign-off's corners. The views are built and not committed.

.. list-table::
   :header-rows: 1

   * - View
     - File in ``build/handoff/<level>/``
     - Made by
     - Checked against
   * - GDS with the standard cells and SRAMs merged in, and at the top the
       partition at its four places
     - ``<level>.gds``
     - ``make gds-part``, ``make gds-top`` (``flow/gds.py``), copied by
       ``make handoff``
     - ``flow/handoff_gds.py`` in ``make handoff``: merged from this final
       DEF, one top cell, a layout for every placed cell, the DEF's
       instance count, every SRAM and partition at its DEF place and
       orientation, and renamed copies of kit cells equal to their originals
   * - LEF abstract with pins, supply pins and obstructions
     - ``<level>.lef``
     - ``make views-part``, ``make views-top`` (``flow/views.tcl``)
     - Written from this final database, whose hash ``make handoff`` finds
       in the views' stamp
   * - Liberty of the functional mode at the slow (1.08 V, 125 C), typical
       and fast corners
     - ``<level>_slow_1p08V_125C.lib``, ``<level>_typ_1p20V_25C.lib``,
       ``<level>_fast_1p32V_m40C.lib``
     - ``flow/views.tcl``, one corner a session, with the flow's
       extraction of that corner
     - Netlist timing with sign-off's extraction at the slow and fast
       corners (``make model-accuracy``, ``scripts/model_accuracy.tcl``),
       figures below
   * - Liberty of the shift mode at the same corners
     - ``<level>_shift_slow_1p08V_125C.lib``,
       ``<level>_shift_typ_1p20V_25C.lib``,
       ``<level>_shift_fast_1p32V_m40C.lib``
     - ``flow/views.tcl`` from ``constraints/<level>.shift.sdc``, one
       corner a session, with the flow's extraction of that corner
     - Netlist timing in the shift mode at the slow and fast corners
       (``make model-accuracy``), figures below
   * - Netlist with the scan chains stitched, without and with supply pins
     - ``<level>.v``, ``<level>_power.v``
     - ``make final-part``, ``make final-top`` (``flow/finish.tcl``)
     - Sign-off's equivalence check against the synthesized netlist, and
       ``make equiv`` against the RTL, which runs in CI and as a step of
       ``make signoff``. Both passed at both levels in run 55
   * - SPEF for each extraction corner of sign-off
     - ``<level>_slow_1p08V_125C.spef``, ``<level>_typ_1p20V_25C.spef``,
       ``<level>_fast_1p32V_m40C.spef``
     - ``flow/finish.tcl`` and ``flow/extract.tcl``: one extraction with the
       kit's nominal rules, and the slow and fast files with its capacitance
       scaled by 1.12 and 0.88, as sign-off scales its corners
     - Sign-off's extraction of the same layout, through the model accuracy
       figures below
   * - SDC of the functional and the shift mode
     - ``<level>.func.sdc``, ``<level>.shift.sdc``
     - ``flow/handoff.tcl`` in ``make handoff``, from
       ``constraints/<level>.<mode>.sdc``
     - Read back alone at the slow corner in ``make handoff``: the same
       worst and total setup and hold slack, and the same worst port
       slack, as the project's SDC

Both levels hold groups of spare cells in their base layers, so that a
functional change after the base masks can be made in metal alone
(specification, section Spare cells). The partition holds 15 groups of 17
cells and the top 138 (run 55, 135 in release 1.3), and ``get_cells
spare_*`` finds every spare cell in the netlists and databases. The spare
gates have their inputs tied and their
outputs open, so a netlist check of the chip will report their outputs as
unloaded. The spare flops take the clock tree and are stitched into the scan
chains (section Scan).

Release 1.5
~~~~~~~~~~~

Release 1.5 has release 1.4's outline, pins, clocks, port budgets and
throughput. Both levels are new layouts from the same floorplan, and their
LEF abstracts keep every pin where release 1.4 had it. The hand-off adds
Liberty views of the shift mode at both levels (section Timing views). The
router no longer lets a ``CLEAR`` clear the error flag of a malformed packet
behind it, and an ingest reset that cuts a read raises no flag (interface
specification, section Packets). The block's power at the typical corner
with the workload run is 214.58 mW, with each partition counted at the
36.52 mW of its own run (run 66), against 211.99 mW in release 1.4. The
top's inputs that the functional constraints hold by case analysis enter
through an ``sg13g2_dlygate4sd1_1`` again, as every other input does, and
the flow repairs the hold of their shift paths.

Release 1.4
~~~~~~~~~~~

Release 1.4 is release 1.3 in a smaller die, with the same function,
clocks, port budgets and partition. Its outline is 2901.4 x 2231.9 um
against release 1.3's 2977 x 2290 um. Every pin keeps its edge, and only
the positions along each edge moved (section Pins and supplies).
``core_clk`` still enters at the south-west corner, at (7.68, 0) um. The
top's RTL holds 874 fewer flip-flops, and the benches' cycle counts are
unchanged. The block's power at the typical corner with the workload run is
211.99 mW, with each partition counted at the 35.85 mW of its own run
(run 55), against 213.2 mW in release 1.3. The top's inputs that the
functional constraints hold by case analysis entered through an
``sg13g2_dlygate4sd3_1`` in place of an ``sg13g2_dlygate4sd1_1``. The top's LEF abstract and timing views are written again from run
55's layout and replace release 1.3's. The partition's layout and views
are those of run 45.

Release 1.3
~~~~~~~~~~~

Release 1.3 is a new layout from RTL with release 1.2's function, at the
same outline, pins, clocks and port budgets. Its power at the typical
corner with the workload run is 35.85 mW a partition and 213.2 mW for the
block (run 45), against 40.97 and 259.9 mW in release 1.1. Clock gates now
hold most of the datapath still between commands and tables, so the
block's current follows its work more than release 1.1's did, and the
chip's dynamic drop budget should allow for the step at the start of a
round. One port behaves differently: ``out_tdata`` holds its last beat, or
zero after a core reset, while ``out_tvalid`` is low (interface
specification, section Top-level ports). The functional ECO of release
1.2 is part of the RTL, so release 1.3's spare gates are all unused.

Release 1.2
~~~~~~~~~~~

Release 1.2 is release 1.1 with one functional change made in metal (the
release notes, section Release 1.2). Its layout is the one that ``make
signoff`` built and signed off from a clean checkout of commit 966d4df (run
42), byte for byte that of run 41. Its GDS differs from release 1.1's
only in the top cell's wires and vias on Metal1, Via1, Metal2, Via2,
Metal3, Via3, Metal4 and Metal5, which ``make eco-report`` finds by
comparing the two GDS files layer by layer. Every other layer, every cell
and its place, the fill, the pins, the outline and the partitions are
release 1.1's, as sign-off's frozen check confirmed (no cell added, removed,
resized or moved, 9 nets routed again). Two spare gates of the top,
``spare_11_2_aoi0`` and ``spare_11_2_inverter1``, are in use from release
1.2, and a netlist check of the chip no longer finds their outputs unloaded.
The views of release 1.2's top are written by ``make handoff`` at commit
2d1c281 into ``build/release-1.2/handoff/azi_top``.

The project's SDC takes its port budgets from sign-off's port-delay
script, which counts each budget from the register nearest the mean clock
arrival and is not part of the hand-off. ``flow/handoff.tcl`` reads the final database at
the slow, typical and fast corners with their SPEF, reads the project's SDC
with the clock tree marked as built, and writes the constraints back from
the timer. Each port delay then stands as a plain number with that
register's clock pin as ``-reference_pin``, chosen over all three corners,
and the file needs nothing from outside. The driving cell is written
without its library name, so that a session of any one corner can read it.

A fresh session then reads the written SDC alone and must give the figures
of the project's SDC at the slow corner, or ``make handoff`` fails. A copy of
the written file without its reference pins must give other figures. The
check was first made in run 34 (record "Accuracy of the timing models and
the hand-off views"). On the build of run 40 every figure was equal in both
modes at both levels (the top's functional mode had 0.059 ns of setup and
0.129 ns of hold slack and no negative slack), and each copy without
reference pins gave other figures (the top's functional setup fell to
-2.714 ns). On the build of run 55, release 1.4, the read-back gave equal
figures again in both modes at both levels (the top's functional mode had
0.147 ns of setup and 0.161 ns of hold slack), and the copies without
reference pins differed again (the top's functional setup fell to
-3.566 ns). ``make handoff`` wrote both levels' views there in 36 s
without rebuilding a stage.

On the build of run 55, release 1.4, ``make model-accuracy`` measured the
Liberty views against netlist timing of the same layout with sign-off's
extraction, in the functional mode. The partition's views were compared
with the partitions as netlists at every partition pin, and the top's views
with the top's netlist at every port. The table gives the range of the
difference in slack, model minus netlist, in ns, so a positive figure is an
optimistic model.

.. list-table::
   :header-rows: 1

   * - Model
     - Pins
     - Corner
     - Setup
     - Hold
   * - Partition
     - 924 partition pins
     - slow
     - -0.033 to +0.028
     - -0.116 to +0.028
   * - 
     - 
     - fast
     - -0.011 to +0.013
     - -0.052 to +0.009
   * - Top
     - 399 ports, resets aside
     - slow
     - -0.188 to +0.069
     - -0.102 to +0.155
   * - 
     - 
     - fast
     - -0.062 to +0.026
     - -0.034 to +0.052
   * - Top
     - ``core_rst_n``
     - slow
     - +4.082
     - 
   * - 
     - 
     - fast
     - +1.617
     -
   * - Top
     - ``ingest_rst_n``
     - slow
     - +1.313
     - 
   * - 
     - 
     - fast
     - +0.530
     -

The partition's largest setup differences are at its ``res_valid`` and
``res_data`` outputs, where at the slow corner the model reads setup up to
33 ps worse than the netlist, and its largest hold difference is at the
``core_rst_n`` pins (116 ps worse). Run 34 made the same comparison against
the flow's own extraction, from which the views are written, and found both
models within 11 ps (resets aside), so the differences come from the two
extractions. The top's model reads the hold slack of its outputs up to
155 ps better than the netlist at the slow corner and 52 ps at the fast
corner (run 55, both at ``status_solving``), which the chip should keep as
margin. The reset inputs are bounded by ``set_max_delay
-ignore_clock_latency``, which the model does not keep, so the chip must
bound both resets itself and not take their slack from the model.

The shift views were compared in the same way with the top's shift
constraints on the build of run 55, against the flow's own extraction
(``MODEL_SOURCE=flow``). Sign-off's extraction was not used for this
comparison. In the shift mode every scan pin is compared, 64 partition pins
and 104 ports, and the comparison fails on a scan pin that neither side
times. The functional views came within 7 ps of the same extraction in the
same run, resets aside.

.. list-table::
   :header-rows: 1

   * - Shift model
     - Pins, resets aside
     - Corner
     - Setup
     - Hold
   * - Partition
     - 984 partition pins
     - slow
     - -0.009 to +0.004
     - -0.004 to +0.009
   * - 
     - 
     - fast
     - -0.003 to +0.003
     - -0.008 to +0.002
   * - Top
     - 503 ports
     - slow
     - -0.014 to +0.007
     - -0.008 to +0.009
   * - 
     - 
     - fast
     - -0.005 to +0.005
     - -0.006 to +0.004

The largest differences, up to 14 ps, are at the scan outputs of
``u_part3`` and at the top's ``scan_out[50]`` and ``scan_out[51]``. The
resets are bounded in the shift mode too by ``set_max_delay
-ignore_clock_latency`` and their hold check is cut. The shift views read
more setup slack than the netlist at ``core_rst_n`` (3.937 ns at the slow
and 1.573 ns at the fast corner), at ``ingest_rst_n`` (1.295 and 0.547 ns)
and at the partitions' ``core_rst_n`` pins (1.844 and 0.755 ns).

The Liberty files keep the library names that they were written with
(``azi_part_slow``, ``azi_part_shift_slow`` and so on), and the cell of both
modes is named after the level. They rest on the flow's extraction and on
abstracts, and are estimates (section Estimates). The SRAMs' fast views are
characterised at -55 C, not at the fast corner's -40 C. The top's views of
run 34 were written with the constraints' input driving cell counted into
their arcs, and those of run 37 and every later release without it (section
Timing views). The merged top GDS holds two different cells named
``RM_IHPSG13_1P_ROWDEC6`` from the two SRAM layouts, the second renamed
``RM_IHPSG13_1P_ROWDEC6$1``, so a chip merge that binds cells by name must
keep them apart.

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
     - Final database, DEF, netlists, extraction and a SPEF for each corner.
       It stops on negative setup or hold slack that ``signoff/pending``
       does not list
   * - ``gds-part``, ``gds-top``
     - Merged GDS of the level
   * - ``views-part``
     - Partition LEF, and Liberty of both modes at three corners, from the
       database that ``VIEWS_FROM`` names (``final`` by default, ``place``
       for early views)
   * - ``views-top``
     - Top LEF, and Liberty of both modes at three corners, for the chip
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
   * - ``handoff``
     - Hand-off views of both levels in ``build/handoff/``, with the GDS
       check and the SDC read back alone, each also on a faulty copy, where
       it must fail. ``HANDOFF_INPUT`` names a folder of copies of the build
   * - ``model-accuracy``
     - Slack of the partition's and the top's Liberty views of both modes
       against netlist timing at the partition pins and the top's ports,
       with sign-off's extraction (``MODEL_SOURCE=signoff``) or the flow's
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

The block has full scan with separate chains for each clock. All 52 chains are
reached through the top's ports. A partition's chains pass through the top on
wire and buffers only. Every one of the 22,925 scan flops (16,865 of the top
and 1,515 in each partition, the spare flops included) is on a chain, as
the scan shift check found in run 55. The chain lengths below are those
that the check traced on the routed netlists of run 55. Every chain ends in
a port delay cell (``sg13g2_dlygate4sd1_1``) ahead of the buffer that drives
its scan output, which holds the output in the shift mode.

.. list-table::
   :header-rows: 1

   * - Chains (``scan_in``, ``scan_out`` bits)
     - Clock
     - Level
     - Flops a chain
     - ``scan_in`` edge
     - ``scan_out`` edge
   * - 0 to 15
     - ``core_clk``
     - top
     - 906 to 907
     - south, east of the kernel table
     - north
   * - 16 to 19
     - ``ingest_clk``
     - top
     - 589 to 590
     - north
     - north
   * - 20 to 27
     - ``core_clk``
     - ``u_part0``
     - 189 to 190
     - south, at the east end of the partition column
     - south, at the east end of the partition column
   * - 20 + 8p to 27 + 8p, p = 1 to 3
     - ``core_clk``
     - ``u_part1`` to ``u_part3``
     - 189 to 190
     - west, in the channel below partition p
     - west, in the channel below partition p

Each port stands on the edge nearest its chain, at the places of the section
Pins and supplies.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - ``scan_in``
     - Clocks
   * - Functional
     - 0
     - 0
     - 0
     - 155 MHz and 125 MHz
   * - Shift
     - 1
     - 1
     - chain data
     - both at 25 MHz
   * - Capture
     - 0
     - 1
     - free
     - both at 25 MHz

The chip must hold ``scan_en``, ``test_mode`` and every ``scan_in`` low in
functional operation. The functional constraints hold them at 0, and the
scan outputs are not timed in that mode. In the shift mode each scan port
has 10 ns of the 40 ns period for the chip's test routing and pads, counted
from the mean clock arrival at the port registers. Chains 16 to
19 shift on ``ingest_clk`` and every other chain on ``core_clk``. The
simulated shift drives both clocks from one 40 ns clock.

``scan_en`` drives the scan enable of every flop, the test enable of every
clock gate, so that gated registers shift, and the SRAM wrappers, which
disable the arrays while it is high, so that shift never writes an SRAM.
``test_mode`` bypasses both reset synchronizers, so that during a scan test
both resets act directly from their pins and the tester drives them like any
other scan input. Both pins are held constant by case analysis in each mode,
so no path from them is timed: the tester must change ``scan_en``,
``test_mode`` and the resets only while both clocks are stopped. The shift
constraints bound the resets to half a shift period for that reason.

Capture cycles are applied with ``scan_en`` low at the shift frequency. The
SRAMs are not tested by scan, and the registers that take an SRAM's read data
capture an unknown value unless every SRAM has been read once before the
capture. The scan shift check of run 55 counted 1,184 such bits in the
routed top, 192 in each partition and 416 at the top, and the tester must
mask them. Run 28 found the same count and placed 384 of the top's bits in
the weight table's capture registers and 32 in the solver's kernel data
register.

``make scan-sim`` shifts a pattern through every chain of both routed levels
and ``make xprop-sim`` checks that no control output of the routed top is
unknown after reset. Both were first run on the routed netlists of run 28
(record Scan shift and four-state runs of the routed netlists), both passed
on those of run 55 in ``make signoff``, and CI runs them on every routed
build. They run without cell delays, make one capture only, and never
combine ``test_mode`` with a reset, so the reset bypass is not simulated.
Shift timing is judged by sign-off's shift mode and by ``make
flat-timing`` in the shift mode, and the flow repairs hold and stops on
negative slack in the shift mode at both levels. Sign-off's top run times
the partitions by their functional views in both modes, since it takes one
Liberty view of a block for each corner, so the paths into the partitions'
``scan_in`` pins are timed at the top by the flow's shift scenes, which
read the partitions' shift views, and by flat timing, which reads their
netlists. In run 66 the flow read 0.041 ns of shift-mode hold at the top
and sign-off 0.028 ns over both modes. The project delivers no test patterns and no fault
coverage figure.

SRAM test pins
--------------

The 25 SRAMs are the kit's single-port macros with a BIST port. Both wrappers
(``azi_sram_256x48``, ``azi_sram_256x32``) tie the test and option pins as
follows, so none of them reaches a pin of the block.

.. list-table::
   :header-rows: 1

   * - SRAM pin
     - Tied to
     - Effect
   * - ``A_BIST_EN``
     - 0
     - the BIST port is never selected
   * - ``A_BIST_CLK``, ``A_BIST_MEN``, ``A_BIST_WEN``, ``A_BIST_REN``
     - 0
     - unused
   * - ``A_BIST_ADDR``, ``A_BIST_DIN``, ``A_BIST_BM``
     - 0
     - unused
   * - ``A_DLY``
     - 1
     - the setting for normal operation. The SRAM model ignores the pin and
       sign-off does not judge it, so no run has checked it
   * - ``A_BM``
     - all ones
     - every write writes the whole word
   * - ``A_MEN``
     - the wrapper's enable and not ``scan_en``
     - the array is disabled during shift
   * - ``A_REN``, ``A_WEN``
     - not ``write``, ``write``
     - every access is a read or a write

The ties are made by the kit's tie cells, which synthesis and the repair after
placement put in, and every spare group holds four more (1,916 tie cells in
the top after placement in run 40, 540 of them in the spare groups, not
counted again for release 1.4). The
block therefore has no memory test access. The SRAMs are neither on a chain
nor reachable through their BIST ports, and a memory test has to run through
the block's function.

Sign-off
--------

In run 66, the layout of release 1.5, ``make signoff`` gave ``SIGNOFF
PASS`` for ``azi_part`` in 728 s and for ``azi_top`` in 5,990 s, most of
it in the kit's extra DRC rules, and the whole of ``make signoff`` took
2 h 12 min beside a CI run (excerpts in the runs folder). In
``azi_part`` 29 checks passed and frozen, rebuilt, levels, faults and
record were not applicable. In ``azi_top`` 31 checks passed and frozen,
rebuilt and record were not applicable. ``signoff run --release`` then
passed at both levels on run 66's build (328 s for ``azi_part``, 30
checks, and 3,273 s for ``azi_top``, 32 checks). It had passed on run
55's build, release 1.4 (about 310 s and 1,560 s), on run 45's, release
1.3 (225 s and 1,710 s), and on run 40's, release 1.1 (270 s and
2,319 s). Each level was timed in both modes at the
slow, typical and fast corners with sign-off's own extraction. The checks
include the testbench on RTL and netlists, coverage, mutants, equivalence,
the RTL check, crossings, placement, macros, grid, routing, antennas, power,
IR drop, DRC and LVS. Flat timing across both levels, the RC correlation,
the stage margins, the broadcast stages, the floorplan check, the partition
abstract's antenna values and ``make equiv`` are the project's own scripts,
run on the same layout, and the scan runs are described under Scan.
Sign-off left out the following, and the chip's own checks must cover what
matters to it.

.. list-table::
   :header-rows: 1

   * - Left out
     - Where
     - Reason or cover
   * - The kit's extra DRC rules, in a release run
     - top
     - every whole run of the top runs them since release 1.1 (862 rules
       and no marker in run 55, where the drc check took 2,950 s).
       ``signoff run --release`` leaves them out by its own rule over
       10,000 cells. The whole runs of release 1.0 left them out
       (``extra_rules = false``)
   * - The kit's density rules
     - both levels
     - not enabled in either configuration. The block holds filler cells
       but no metal fill
   * - Inside the SRAMs
     - both levels
     - the kit's SRAMs are black boxes in DRC and LVS. Their pins, and
       spacing and shorts to their metal, are checked
   * - Inside the partitions
     - top
     - black boxes in the top's DRC and LVS, checked by the partition's own
       passing run on the same GDS
   * - The kit's antenna deck on nets that cross a partition's edge
     - top
     - the partition's LEF abstract gives every signal pin the antenna
       values of the partition's side of its net, as the abstract writer
       takes them from the routed partition. An input carries the gate area
       of every cell input that its net reaches, an output the diffusion
       area of its driver, each on the layer at which the net first joins
       them, and the partial metal, side and cut areas count the
       partition's wire joined to the pin on the pin's layer and each layer
       above. ``make check-antenna-lef`` recomputes all of them from the
       routed netlist and DEF and the kit's LEF views (gate, diffusion and
       cut areas within 1e-4 um2, metal and side areas within 1% plus
       0.002 um2), and fails on a copy with one gate area changed.
       ``test_mode`` has no load inside and no value. The top's antenna
       repair and sign-off's antenna check therefore judge each crossing net
       whole (0 nets over a rule at either level in run 55), and the
       diodes that release 1.0 stood beside every partition pin are gone.
       The kit's KLayout antenna deck, in the stricter form that counts a
       driver joined only through a higher metal, was not run
   * - Paths inside the partitions at the top
     - top
     - the top times each partition by its Liberty view. ``make
       flat-timing`` times both levels flat at the slow and fast corners in
       both modes with sign-off's extraction (setup 0.150 ns, hold 0.037 ns,
       run 55). The typical corner and crosstalk were not timed flat
   * - A full proof in the RTL check
     - both levels
     - in run 55, 16,305 of the top's 16,727 next states were proved and 422
       of its 53,055 compare points rest on 64 random runs of 20,000 cycles,
       which found no difference. In the partition 1,085 of 1,500 next
       states were proved and 415 of its 5,405 compare points rest on 64
       random runs of its own, which found no difference. ``make equiv``
       proves both routed netlists equal to the RTL, with ``scan_en`` held
       low and the scan outputs left out, in CI and as a step of ``make
       signoff``, and passed in run 55
   * - Crossings in the shift mode
     - top
     - not searched. The shift mode's reset entry is listed with its reason
       and not verified, and Gray coding is left to the testbench
   * - Glitch power, dynamic drop, current density
     - both levels
     - activity comes from a run without cell delays, and the drop is
       static with ideal supplies at every supply pin
   * - Some enclosure rules of the technology LEF
     - both levels
     - skipped by the router's checker, covered by the kit's DRC deck

Estimates
---------

The following figures rest on an estimate and are marked so wherever they
are used.

* The Liberty views of both levels are written from the flow's extraction.
  From run 34 on, and so in run 55, that extraction takes sign-off's
  capacitance scale at each corner (1.12 at the slow and 0.88 at the fast
  corner), but it is not sign-off's own extraction. Every figure that the
  chip computes with the views is an estimate. The top's
  views written before run 36 also count an ``sg13g2_buf_4`` driver into
  each input arc (section Timing views).
* The top's sign-off slack in run 66 (setup 0.126 ns, hold 0.028 ns) times
  the partitions by their functional views, in the shift mode too. Flat
  timing with sign-off's extraction of both levels does not, and is the
  figure to use; on run 66 it read setup 0.125 ns and hold 0.028 ns.
* Power, 214.58 mW in run 66, is that of the workload run at the typical
  corner without cell delays, with each partition counted at the 36.52 mW
  of its own run.
* The static drop is computed at that power with ideal supplies at every
  strap end.
* The port budgets rest on an assumed neighbour, an ``sg13g2_buf_4`` driver
  and a 25 fF load.
* Every path through an SRAM is timed with the kit's SRAM Liberty, an
  abstract, at the slow, typical and fast corners.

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
* A source that sends ``SELECT`` after its ``START`` and before the second
  line group never loses one. Otherwise a line group can be dropped, and
  ``status_err_dropped`` is set.
* ``out_tready`` may be held low for any time. No output is lost, and the
  block stops taking input when its line banks and FIFOs are full.

The sticky flags (``status_err_*``, ``status_clamp`` and ``status_pivot``)
should be watched by the chip and cleared with the ``CLEAR`` command.
