Kuchipudi-AZI flow
==================

The flow takes each hardened level from its RTL to a routed and extracted
database, a merged GDS and the abstract and timing views that the level above
reads. It is a chain of Tcl stages that make runs in order, one session of the
layout tool a stage, on the IHP SG13G2 kit under ``$PDK_ROOT`` and the flow
platform's copy of it under ``$FLOW_HOME``. Every stage reads the settings of
``flow/settings.tcl``, which takes the design's outline from
``flow/design.tcl`` and each level's own settings from
``flow/LEVEL/settings.tcl``, and each level keeps its floorplan and power grid
in that folder too. The partition ``azi_part`` is built first.
The top ``azi_top`` places it four times as a macro and reads its views.
Synthesis, the layout tool and the simulator, their versions and the step that
each one runs are listed in ``tools/``, which also holds the make include that
calls them and the hooks that hold their own commands.

Stages
------

A level is built by ``make gds-part views-part`` and ``make gds-top
views-top``, and ``make flow`` builds both. Each stage has a target of its
own (``synth-part``, ``floorplan-part``, ``place-part``, ``cts-part``,
``global-route-part``, ``route-part``, ``eco-part``, ``final-part``,
``gds-part``, ``views-part``, and the same with ``-top``). Paths in the table
are those under ``build/LEVEL/``, except for the kit set-up.

.. list-table::
   :header-rows: 1

   * - Stage
     - Scripts
     - Reads
     - Writes
   * - kit
     - ``flow/kit/views.tcl``, ``cells.tcl``, ``layers.tcl``
     - the kit's LEF, Liberty, exclusion lists, tracks and flow set-up, and
       the platform's copies of the views
     - ``build/kit/``: ``views.tcl``, ``dont_use.txt``,
       ``clock_cells.txt``, ``hold_cells.txt``, ``layer_rc.tcl``,
       ``extraction_rc.tcl``, ``layers_LEVEL.tcl``, ``tracks_LEVEL.tcl``
   * - synthesis
     - ``tools/synth.tcl``
     - the RTL files of ``designs/LEVEL.json``, the functional constraints,
       the kit views, the don't-use list, the layer RC table at the slow
       corner's scale, and the LEF and slow Liberty of each hardened block
     - ``synth.v``, ``cells.txt``, ``counts.txt``, ``results.txt``
   * - floorplan
     - ``flow/floorplan.tcl``, ``flow/LEVEL/floorplan.tcl``,
       ``flow/scan_swap.tcl``, ``flow/sram_capture.tcl`` (where
       ``sram_capture_fixed`` is set), ``flow/LEVEL/pdn.tcl``
     - ``synth.v``, the functional constraints, the settings, the kit
       set-up
     - ``floorplan.odb``
   * - place
     - ``flow/place.tcl``, ``flow/spares.tcl``, ``flow/scan_stitch.tcl``,
       ``flow/sram_capture.tcl``
     - ``floorplan.odb``
     - ``place.odb``, ``place.def``, ``place_paths.rpt``,
       ``place_electrical.rpt``, ``place_failing.tsv``
   * - cts
     - ``flow/cts.tcl``
     - ``place.odb``, ``clock_cells.txt``, the hardened blocks' views at
       every corner
     - ``cts.odb``, ``cts.def``, ``cts_latency.rpt``, ``cts_paths.rpt``,
       ``cts_hold_paths.rpt``, ``cts_sram_read.rpt``,
       ``cts_electrical.rpt``
   * - global_route
     - ``flow/global_route.tcl``
     - ``cts.odb``
     - ``global_route.odb``, ``global_route_congestion.rpt``,
       ``global_route_paths.rpt``, ``global_route_hold_paths.rpt``,
       ``global_route_electrical.rpt``
   * - route
     - ``flow/route.tcl``
     - ``global_route.odb``
     - ``route.odb``, ``route_drc.rpt``, ``route_wiring.txt``, or
       ``route_unclean.odb`` when it stops
   * - eco
     - ``flow/eco.tcl``, ``flow/extract.tcl``
     - ``route.odb``, ``extraction_rc.tcl``
     - ``eco.odb``, the extraction of each corner before the repair
       (``eco_before_CORNER.spef``) and, where it repairs, after it
       (``eco_after_CORNER.spef``),
       ``eco_congestion.rpt``, ``eco_drc.rpt``, or ``eco_unclean.odb`` when
       it stops
   * - finish
     - ``flow/finish.tcl``, ``flow/extract.tcl``
     - ``eco.odb``, ``extraction_rc.tcl``, ``signoff/pending``
     - ``final.odb``, ``final.def``, ``final.v``, ``final_power.v``,
       ``final_slow.spef``, ``final_typ.spef``, ``final_fast.spef``,
       ``final_paths.rpt``, ``final_hold_paths.rpt``,
       ``final_electrical.rpt``
   * - gds
     - ``flow/gds.py``
     - ``final.def``, the layouts of the kit's cells and SRAMs, the
       hardened blocks' LEF and GDS
     - ``final.gds``
   * - views
     - ``flow/views.tcl``, one session for each corner and mode
     - ``final.odb`` and that corner's SPEF (``final_CORNER.spef``), or
       ``place.odb`` with ``VIEWS_FROM=place``, the constraints of the mode,
       and the hardened blocks' views of the mode
     - ``views/LEVEL.lef``, the functional mode's ``views/LEVEL_slow.lib``,
       ``views/LEVEL_typ.lib``, ``views/LEVEL_fast.lib``, and the shift
       mode's ``views/LEVEL_shift_slow.lib``, ``views/LEVEL_shift_typ.lib``,
       ``views/LEVEL_shift_fast.lib``

Every layout stage starts in ``flow/load.tcl``. It reads the database of the
stage before (the floorplan reads the kit's LEF and the hardened blocks'
abstracts instead), the Liberty of the stage's corners and the level's layer
set. It applies the layer RC table at each corner of the session with that
corner's capacitance scale (section Layer RC) and sets the don't-use list.
The floorplan and placement load the slow corner. From the clock tree on, a
session loads the slow and the fast corner together, so that setup and hold
repair see both. Every layout stage times both modes: each corner of each
mode is a scene of its own (``slow``, ``fast``, ``shift_slow``,
``shift_fast``), ``read_constraints`` reads the functional and the shift
constraints into their modes, and repair, reports and the slack gate cover
all scenes. The shift scenes time a hardened block by its shift views, which
are read before its functional views, because a cell takes its arcs from the
first Liberty read and a later view gives only delays. Constraints that the
flow adds itself are set in each mode. The constraints are read again with
``clock_tree_built`` set once the tree exists, which propagates the clocks
and counts the port delays from the mean clock arrival at the port
registers. Each stage calls the hooks of
``tools/hooks/`` at its named points (``floorplan``, ``place``,
``place_reports``, ``cts``, ``cts_reports``, ``global_route``,
``global_route_reports``, ``route``, ``route_reports``, ``eco``, ``finish``,
``finish_reports``).

The stages do the following.

* Synthesis reads the RTL with the bits of every unpacked array numbered
  over the whole array (``u_mac.i_group_q[51]``, not
  ``u_mac.i_group_q[1][25]``), and a register that drives an output port
  takes the port's name, as sign-off's RTL reading names them. Sign-off's rtl
  check then pairs every register, and neither level's configuration holds a
  ``[[retimed]]`` entry. In the partition it proves 1,076 of the 1,492 next
  states, with the MAC's products and group sums on random runs, in 164 s
  against 1,053 s at run 33 (run 34). Netlist names therefore differ from
  RTL names in places. The MAC's input register ``weight_q``, for example,
  is named after each column's weight wire (``u_mac.g_column[k].weight[j]``),
  and the broadcast-stage check looks for that name.
  Synthesis of the top also reads its margin file (timing constraints,
  section Timing constraints and budgets).
* The floorplan sets the outline and core, places the macros and pins, cuts
  the rows under the halos, swaps every flop for its scan twin (``SCE`` on
  ``scan_en``), at the top places and fixes the SRAM read capture flops
  beyond their SRAMs' halos, and builds the power grid. It stops when the
  macro count or a scan twin is missing. Some pins are placed by hand first
  (the partition's clock, the top's clocks and the scan ports of its own
  chains), and the pin placer keeps its pitch only among the pins that it
  places itself. The level's floorplan script therefore excludes a stretch
  of one pitch on each side of every hand-placed pin (0.84 um in the
  partition, 1.92 um at the top) before the placer runs.
* Placement runs timing-driven global placement, adds the spare groups,
  stitches the scan chains by location, the spare flops with them, ends each
  chain in the port delay cell and a buffer that hold its scan output, moves
  each SRAM read capture flop that the floorplan has not fixed to its SRAM
  pin, buffers the ports (keeping the input buffers at the top), repairs
  slew, capacitance and fanout, legalizes, and repairs setup to the place
  margin of the stage table.
* The clock tree stage puts the ports' delay cell (``case_port_delay_cell``) before
  each input under case analysis, builds the tree of the level's root, tree
  and leaf buffers from the kit's list with the leaves aimed at the clock
  slew setting, reads the constraints again with propagated clocks,
  removes ladders of repair buffers, and repairs electrical limits and
  setup at its margin, at both corners. Hold is repaired in two passes: the SRAM inputs first to their
  own margin, with every register out of the hold checks for that pass,
  then every endpoint to the hold margin.
* Global route routes, repairs on the global routes at its margin, with hold
  repaired as after the tree, repairs antennas with the hardened blocks' own
  antenna values and places the fill. It stops on overflow.
* Detailed route stops on a router marker or an antenna violation.
* The ECO stage extracts the routed database, writes the SPEF of each corner
  and repairs where setup is under the route margin, hold is negative or a
  pin of a cell misses its slew or capacitance limit. A long net can pass
  the estimates of the earlier stages and miss its limits once extracted,
  so they are repaired on the extracted wires. SRAM and partition pins whose
  limits no cell meets are left to sign-off's list of macro pins.
  Where the registers behind a clock gate miss the route margin and the
  paths that they launch keep it, it first delays the gate's clock by a
  chain of buffers (useful skew), one at a time, and then repairs hold to
  the hold margin at every endpoint. A buffer that would clock the gate's
  registers later than every other register is taken out again, so useful
  skew stays inside the tree's spread and never widens the flat skew that
  the requirements bound. Only new and resized cells are legalized, and the nets whose pins changed
  lose their wiring and are routed again. A database that meets all three
  passes through unchanged.
* Finish writes the final database, DEF and netlists before it extracts,
  since the extraction drops the router's patches, then reports and stops on
  negative setup or hold slack in either mode that ``signoff/pending`` does
  not list (``flow/slack_gate.tcl``, one line for each mode). ``flow/gate.tcl``
  runs the same gate on a finished database.
* The GDS merge reads the DEF with the layouts of the kit's cells and SRAMs
  and of each hardened block. It stops on a placed cell without a layout, and
  on a block's copy of a kit SRAM that differs from the kit's.
* The views are written one corner a session from that corner's SPEF, so
  that no view takes another corner's delays, with ``timing_views`` set. The
  constraints of both levels then leave the input driving cell out, since a
  timing view would count the driver into every arc. The abstract is written
  with the functional mode's slow session.
* Each mode has views of its own, because the constraints of one mode hold
  pins constant that the other times. The functional views keep no arc at
  ``scan_in``, and the shift views, written from the shift constraints,
  carry setup and hold at every ``scan_in`` and clock to output at every
  ``scan_out``. ``scan_en`` and ``test_mode`` are held constant in both
  modes and have no arc. A shift session reads the hardened blocks' shift
  views only, since a second Liberty view of a cell replaces its delays but
  adds none of the arcs that the first lacks. The library of a view is named
  after its file (``azi_part_shift_slow`` and so on) and the cell after the
  level in both modes.

Functional ECO
~~~~~~~~~~~~~~

A functional change of a released top is made in metal on the spare cells,
and the release's RTL, benches and stage scripts stay as they were, so that
``make flow`` still rebuilds the released database. The change is a set of
patches in ``eco/`` for the RTL, the reference model and the case generator,
a design description ``designs/azi_top_eco.json`` of the patched copy, a
sign-off configuration ``signoff/azi_top_eco.toml`` that includes the
locked ``signoff/azi_top_eco.limits.toml``, and ``ECO_SCOPE``, the instances
that the patches change. ``make eco`` builds it in ``build/eco``, where the
partition and the top's stages up to detailed routing are links to the base
build. With no patch in ``eco/`` the stage stops at once. Release 1.2 was
made so (commit 2d1c281 holds its patches and configuration), and release
1.3 carries its change in ``rtl/``.

* The patches are applied to a copy of ``rtl/`` and ``model/`` in
  ``build/eco/src``, and the copy is synthesized with the design
  description ``designs/azi_top_eco.json`` as the new reference netlist.
* ``scripts/eco_derive.py`` compares the reference with the base's
  synthesized netlist. Register and macro inputs outside the instances that
  the patch changes (``ECO_SCOPE``) must agree under 2,048 random patterns,
  and each one inside is proved equal or different by a SAT proof, since a
  decoded command such as ``CLEAR`` never shows under random patterns. The
  new cone of each changed input is cut at nets of the old netlist with the
  same random signature, each cut proved by SAT, and the old netlist with
  the cone added is proved equal to the reference at every changed input.
  The stage stops when an input outside the scope changes, a register is
  added or removed, or the cone exceeds 40 gates.
* Synthesis maps the cone onto the masters of the spare groups' gates
  (``ECO_SPARE_KINDS``), and the plan lists each gate with its sources.
* ``flow/functional_eco.tcl`` runs on a copy of the released top's final
  database. Each gate takes the free spare of its master nearest its own
  sources and targets, its inputs leave their tie nets, and the changed
  register pins take the new nets. No cell is placed, moved or resized, and
  the fill stays. The nets whose pins changed lose their wiring and are
  routed again, with antenna violations cured by metal bridges only. A net
  still in violation takes the nearest free spare diode, up to three rounds.
  The stage stops on a router marker, an antenna net or negative slack at
  either corner, and writes ``functional_eco.txt`` with the spares, the
  nets routed again, slack before and after, and its run time.
* The finish stage, the GDS merge and the views then run on the ECO's build
  folder as for any level.

The stage repeats the timing ECO stage's routing set-up and its
remove-wires, route and marker-count steps, since that stage's script was
part of release 1.1's build. The two should share one procedure at the next
change of the flow's scripts. The spare diode step has not yet run, because
release 1.2's nets broke no antenna rule.

``make eco-report`` collects sign-off's frozen figures and slack of the base
and the ECO, the stage's record and the GDS layers of the top cell that
differ from the base (``scripts/mask_diff.py``, which fails once on a copy
with one cell moved).

Checks
~~~~~~

.. list-table::
   :header-rows: 1

   * - Target
     - Reads
     - Fails when
   * - ``check-floorplan``, ``check-routed``
     - ``place.def``, ``final.def`` of both levels
     - macro orientation and keep-outs, channels, pin edges, routing layers
       or scan chains break the settings, the top's aspect ratio is more
       than ``aspect_tolerance`` off ``aspect_ratio``, the cells overfill
       the free area,
       neighbouring pins on an edge and layer stand closer than four tracks
       at the top or two in the partition, or the placed partition is more
       than two points off its 62% utilization. A routed level's
       utilization is only reported, since the tree, repair and fill add
       cells. It fails too when a spare group lacks a planned cell, a spare
       input is not on a tie cell, a spare gate drives a net, or a logic
       cell has no spare group within ``spare_pitch``. On the ECO's top the
       spares that its record names are in use and left out of the last
       two rules
   * - ``check-floorplan-fault``
     - a placed partition with one bank flipped, one whose spare groups of
       two tile columns are renamed away, and the placed top widened to
       2977 um at its height, 1.3338:1 (``tests/cases/floorplan_wide_die.sed``)
     - the check passes the flipped bank, or its failures do not name the
       lost spare groups or the wide top's aspect ratio
   * - ``check-slack-gate-fault``
     - the finished top, its SPEF, and a copy of the shift constraints with
       the scan inputs' minimum input delay at -2 ns
       (``tests/cases/shift_hold_fault.sed``)
     - the slack gate fails the top with its own constraints, or passes the
       copy, or fails it for another reason than shift-mode hold
   * - ``check-antenna-lef``
     - the partition's LEF, ``final.v`` and ``final.def``, the kit's LEF
       views
     - a pin's gate, diffusion, metal, side or cut area in the LEF differs
       from that recomputed from the routed partition, or a copy with one
       gate area changed passes
   * - ``early``
     - ``place.def`` of both levels
     - sign-off's constraint and tap checks fail
   * - ``signoff-layout-part``
     - the routed partition
     - sign-off's layout and constraint checks fail
   * - ``function``
     - RTL and benches
     - sign-off's lock, design, bench, coverage or mutant checks fail
   * - ``equiv``
     - ``final.v`` of both levels and of the ECO's top
     - a routed netlist is not proved equal to its RTL, the ECO's top to the
       patched copy, or a netlist with one gate changed is
   * - ``scan-sim``, ``xprop-sim``
     - copies of ``final.v``
     - a chain does not shift, a control output is unknown after reset, or a
       netlist with one fault passes
   * - ``broadcast-stages``
     - ``final.v`` of both levels
     - a MAC input register is not 5 register stages from the weight table
   * - ``flat-timing``
     - final netlists and SPEF of both levels
     - setup, hold, insertion delay or skew misses its limit across the
       hierarchy
   * - ``correlation``, ``stage-margins``
     - the routed levels and a finished sign-off run of the same DEF
     - a figure of the sections Layer RC or Stage margins misses its limit
   * - ``handoff``
     - the final database, DEF, GDS, netlists, views and SPEF of both levels
     - a merged GDS does not match its DEF, or the written SDC read back
       alone does not give the project SDC's slow-corner figures, or a copy
       of it without reference pins does
   * - ``model-accuracy``
     - the hand-off views of both modes and the netlists of both levels,
       with sign-off's extraction by default
     - a pin of a view cannot be matched with the netlist timing in either
       mode, a scan pin is timed by neither side in the shift mode, or the
       copy of a functional table without one partition pin, or of the
       shift tables with one partition ``scan_in`` untimed, passes

``make ci`` runs ``function``, ``flow``, ``early``, ``check-floorplan``,
``check-floorplan-fault``, ``check-slack-gate-fault``, ``check-routed``, ``check-antenna-lef``,
``signoff-layout-part``, ``equiv``, ``scan-sim``, ``xprop-sim`` and
``broadcast-stages``. The whole sign-off runs and the
targets that read them (``flat-timing``, ``correlation``, ``stage-margins``,
``model-accuracy``), and ``handoff``, run outside CI. The integration notes,
section Hand-off views, list what ``handoff`` writes.

Whole sign-off
~~~~~~~~~~~~~~

``make signoff``, the last target of the Makefile, runs the steps below in
order, writes one line for each in ``build/signoff/summary.txt`` (verdict,
seconds and the last line of its log) and fails if any step fails or cannot
run. A failed build stops it. The other steps run after a failure, so that
the summary is complete.

.. list-table::
   :header-rows: 1

   * - Step
     - What it runs
   * - ``flow``
     - ``make kit flow``, both levels to GDS and views with their ECO
       stages. From a clean checkout every stage runs, and otherwise those
       whose stamps changed
   * - ``signoff``, partition then top
     - ``signoff run`` of each level's configuration. ``SIGNOFF_RECORD=1``
       adds ``--record`` and ``SIGNOFF_RELEASE=1`` adds ``--release``. The
       step passes only on SIGNOFF PASS
   * - ``flat-timing``
     - flat timing with both levels' netlists and extraction taken from
       those sign-off runs
   * - ``correlation``, ``stage-margins``
     - against the same sign-off runs
   * - ``broadcast-stages``, ``scan-shift``, ``four-state``
     - ``make broadcast-stages``, ``scan-sim`` and ``xprop-sim``
   * - ``floorplan``
     - ``make check-routed check-floorplan check-floorplan-fault``
   * - ``antenna-values``
     - ``make check-antenna-lef``
   * - ``equivalence``
     - ``make equiv``, the routed netlists of both levels against their RTL

A functional ECO, when there is one, adds ``make eco``, its sign-off run and
the same project checks on the ECO's build folder.

The design is signed off when one such run passes every step.

Run 55, ``make signoff SIGNOFF_RECORD=1`` on a clean checkout of commit
fe245e8 with an empty build folder, passed every step in 66 min 46 s. The
flow took 385 s, the partition's sign-off run 365 s and the top's 3,050 s,
and the project's checks 205 s together, of which the floorplan step took
100 s.

Restarting a stage
------------------

Each stage's database depends on a stamp, ``build/LEVEL/STAGE.hash``, that
holds the SHA-256 of every input of the stage: the database of the stage
before, the stage's scripts, the settings files, the hooks, the
constraints, the kit set-up files and the hardened blocks' views. Make checks
the stamp on every call, and the stamp is rewritten only when a hash changes.
A stage therefore reruns when the content of an input changes, not when a file
is only touched, and each later stage reruns only if the database before it
came out different. The kit set-up has a stamp of its own over its three
scripts.

A stage can be run again on unchanged inputs by removing its stamp::

   rm build/azi_top/route.hash
   make route-top

This reruns detailed routing from ``global_route.odb`` as it stands, and
``make flow`` afterwards takes the later stages again only where the routed
database changed. A stage that stops leaves the database before it in place,
so a fix to the stage's script or settings is rerun from there. Note the
following.

* The settings files are inputs of every layout stage from the floorplan
  on, so any change of a setting, even one that only detailed routing reads,
  reruns the level from its floorplan.
* The kit stamp covers the set-up scripts, not the installed kit. After a
  change of the kit, ``build/kit`` must be removed (``make clean`` removes it
  with both levels).
* The top's synthesis and floorplan read the partition's LEF and slow
  Liberty, and its stages from the clock tree on read the partition's views
  at every corner. A partition rebuilt with new views therefore rebuilds the
  top from synthesis, and new shift views alone rebuild it from the clock
  tree.
* ``VIEWS_FROM=place`` writes the partition's views from its placement, so
  that the top can start before the partition routes.

Kit set-up
----------

``make kit`` runs three scripts with ``tclsh``. Each reads only the installed
kit and its flow platform, stops on a missing or unreadable file, and only
removes cells or layers from what the kit offers.

.. list-table::
   :header-rows: 1

   * - Script
     - Reads
     - Writes
   * - ``flow/kit/views.tcl``
     - the technology and cell LEF, the cell Liberty at the slow
       (1.08 V, 125 C), typical (1.2 V, 25 C) and fast (1.32 V, -40 C)
       corners, and the SRAM LEF and Liberty (fast SRAM corner -55 C)
     - ``views.tcl``, the path of each view. A view is taken from the flow
       platform where it has one, else from the kit, because sign-off reads
       the platform's technology LEF, whose top via rules are named apart
       from the kit's
   * - ``flow/kit/cells.tcl``
     - the kit's slow Liberty and its synthesis and layout exclusion lists
     - ``dont_use.txt`` with a reason on each line, ``clock_cells.txt``
       (root, buffers, inverters) and ``hold_cells.txt`` (``sg13g2_buf_1``,
       ``_2``, ``_4``)
   * - ``flow/kit/layers.tcl``
     - the technology LEF, the kit's track file and its flow set-up
     - ``layer_rc.tcl`` (the tables ``layer_rc_table`` and ``via_rc_table``
       and the scale ``corner_cap_scale``), ``extraction_rc.tcl``, and for
       each level
       ``layers_LEVEL.tcl`` (routing layers up to Metal5 in the partition
       and TopMetal2 at the top, signal routing from Metal2) and
       ``tracks_LEVEL.tcl`` (0.48 um in x and 0.42 um in y on Metal1 to
       Metal5, 2.28 um on TopMetal1, 4.0 um on TopMetal2)

The cell lists, with the reason for every removal and where a listed cell is
still placed by name, are generated into the document Cell lists by
``make cell-tables`` (``scripts/cell_tables.tcl``). They cover the don't-use,
clock-tree, hold and delay, fill, tie and antenna cells. Note the following
from those lists.

* The clock tree is built of the root and those buffers of the list that
  the level's settings name (section Settings by stage). The inverters of
  the list are not passed to the tree builder.
* The hold list holds the buffers of drive 4 and less, among which hold
  repair chooses. The file is read by no stage, and hold repair is given no
  list of its own, so the list records what repair was seen to use: in run 36
  the hold buffers of the top were 2,743 ``sg13g2_buf_1``, 290
  ``sg13g2_buf_2`` and 61 ``sg13g2_buf_4``, and those of the partition 508,
  97 and 8. The kit's delay cells are on the don't-use list and are placed
  only by name, one before each input under case analysis.

* The tie cells are not listed by the flow. Synthesis picks them, and the
  electrical repair after placement gives groups of nearby loads their own
  (1,376 at the top and 633 in the partition after placement, runs table,
  section Cell counts).

Layer RC
--------

The placement, clock tree and global route stages estimate wires from the
layer RC table of ``build/kit/layer_rc.tcl``, which ``flow/kit/layers.tcl``
writes. Metal1 to Metal5 take the kit's fitted values from its flow set-up.
TopMetal1 and TopMetal2 have no fit and take the technology LEF's sheet
resistance with its plate and edge capacitance at minimum width. Signal nets
are estimated with the mean of the signal layers (Metal2 up), and clock nets
with the mean of the two highest layers of the level. The file holds the
layers in ``layer_rc_table``, the cuts in ``via_rc_table`` and the
capacitance scale of each corner in ``corner_cap_scale`` (slow 1.12, typical
1.00, fast 0.88). ``flow/load.tcl`` applies the table at each corner loaded
in the session with that corner's capacitance scale and the resistance
unchanged, and synthesis applies it at the slow corner. The scale is
sign-off's own. Its SPEF files of run 33 carry ``*C_UNIT 1.12 PF`` at the
slow corner, ``1 PF`` at the typical and ``0.88 PF`` at the fast, on the same
extraction.

.. list-table::
   :header-rows: 1

   * - Layer
     - R, every corner (ohm/um)
     - C slow (fF/um)
     - C typical (fF/um)
     - C fast (fF/um)
     - Source
   * - Metal1
     - 8.546
     - 0.000
     - 0.000
     - 0.000
     - kit fit
   * - Metal2
     - 2.535
     - 0.189
     - 0.169
     - 0.149
     - kit fit
   * - Metal3
     - 1.543
     - 0.205
     - 0.183
     - 0.161
     - kit fit
   * - Metal4
     - 0.631
     - 0.186
     - 0.166
     - 0.146
     - kit fit
   * - Metal5
     - 0.684
     - 0.096
     - 0.086
     - 0.075
     - kit fit
   * - TopMetal1
     - 0.0128
     - 0.124
     - 0.111
     - 0.098
     - technology LEF
   * - TopMetal2
     - 0.00725
     - 0.101
     - 0.090
     - 0.079
     - technology LEF

The kit's fit gives Metal1 a capacitance of 1e-10 pF/um, which the table
shows as zero. Metal1 carries no estimated signal wire, because signal
routing starts at Metal2.

.. list-table::
   :header-rows: 1

   * - Cut
     - Estimate (ohm)
     - Extraction (ohm)
   * - Cont
     - 2.2
     - 22
   * - Via1 to Via4
     - 2.0
     - 20
   * - TopVia1
     - 0.4
     - 4
   * - TopVia2
     - 0.22
     - 2.2

The estimates take the kit's fitted cut resistances. The ECO and finish
stages extract the routed database with the platform's nominal rules file and
the technology LEF's cut resistances (``build/kit/extraction_rc.tcl``), as
sign-off's extraction does. One extraction is written as the typical SPEF
(``BASE_typ.spef``), and the slow and fast SPEF (``BASE_slow.spef``,
``BASE_fast.spef``) are copies of it with the capacitance unit line scaled to
``*C_UNIT 1.12 PF`` and ``*C_UNIT 0.88 PF``. The extraction stops when the
typical SPEF has no ``*C_UNIT 1 PF`` line. Each corner of a session reads its
own, and each corner's timing view is written from its own. At run 33 and
before, the table was applied unchanged at every corner, and one SPEF
(``final.spef``) served them all. Up to run 32 the
extraction also took the fitted cut resistances, and the top's setup after
the ECO stage read 0.207 ns better than at sign-off (record Extraction with
the kit's cut resistances, and the derived outline).

The requirement is that at each level the global-route estimate of the 500
worst setup paths lies within 5% of sign-off's extraction in mean delay, and
its WNS within 0.2 ns. ``make correlation`` measures it against a finished
sign-off run. The table gives run 33, before the corner scaling, and run 36,
with it. Run 36 is the layout of commit 278468a, and the clean rebuild of
``make signoff`` at that commit gave byte-identical final DEFs. Its sign-off
figures come from sign-off runs of the slack and parasitics checks alone
(record Corner RC, register names and pin pitch).

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - azi_part, run 33
     - azi_part, run 36
     - azi_top, run 33
     - azi_top, run 36
   * - Mean path delay, global route / sign-off (ns)
     -
     - 5.170 / 5.213
     - 5.059 / 5.043
     - 5.603 / 5.610
     - 5.569 / 5.559
   * - Mean delay error
     - within 5%
     - -0.83%
     - 0.31%
     - -0.12%
     - 0.18%
   * - Setup WNS, global route / sign-off (ns)
     -
     - 0.246 / 0.110
     - 0.286 / 0.312
     - -0.020 / 0.093
     - 0.140 / 0.130
   * - WNS difference (ns)
     - within 0.2
     - 0.136
     - -0.025
     - -0.113
     - 0.010

The check also times the routed database with sign-off's extraction itself
and compares that WNS with the worst setup slack of sign-off's table, so that
an extraction that was read wrongly, or that does not match the table, fails
it even when the estimate agrees with the table. The limit of that
comparison and its reason are given in the Kuchipudi-AZI verification
document, section Project checks. At run 37, whose final DEFs equal those of
run 36, the two agreed within 0.001 ns at both levels (record WNS of
sign-off's extraction in the correlation check).

Stage margins
-------------

Each stage repairs setup to a margin of its own, which is its aim for an
endpoint to be safe at sign-off. The margins are set in
``stage_setup_margin`` of ``flow/LEVEL/settings.tcl``, and placement, the clock
tree, global route and the ECO stage each take theirs from it. The ECO stage repairs the routed
database to the route margin, and finish counts the endpoints under it.
``make stage-margins`` (``scripts/stage_margins.tcl``) times each stage's
database as the stage did, looks up every endpoint of a finished sign-off run
(functional mode, slow corner) and fails on an endpoint that kept the margin
and fails at sign-off (an escape). It also gives the largest loss from the
stage to sign-off among the endpoints within 0.5 ns above the margin. The
table gives run 33, before the corner scaling (record RC correlation, stage
margins and broadcast stages), run 36, with it (record Corner RC,
register names and pin pitch), run 40, release 1.1 with its spare cells
(record Whole sign-off of release 1.1), run 45, release 1.3 (record
Release 1.3, power recovery), and run 55, release 1.4 (record Release 1.4,
area recovery). Run 55 rebuilt the partition of run 45 byte for byte and
measured the same losses in it.

.. list-table::
   :header-rows: 1

   * - Level
     - Stage
     - Margin (ns)
     - Largest loss, run 33 (ns)
     - Largest loss, run 36 (ns)
     - Largest loss, run 40 (ns)
     - Largest loss, run 45 (ns)
     - Largest loss, run 55 (ns)
     - Escapes, runs 33, 36, 40, 45 and 55
   * - azi_part
     - place
     - 0.00
     - 0.308
     - -0.032
     - 0.032
     - -0.012
     - -0.012
     - 0
   * - azi_part
     - cts
     - 0.25
     - 0.277
     - 0.005
     - 0.028
     - -0.006
     - -0.006
     - 0
   * - azi_part
     - global_route
     - 0.10
     - 0.153
     - 0.016
     - 0.010
     - 0.014
     - 0.014
     - 0
   * - azi_part
     - route
     - 0.07
     - 0.071
     - 0.011
     - 0.010
     - 0.011
     - 0.011
     - 0
   * - azi_top
     - place
     - 0.00
     - 0.160
     - 0.150
     - 0.221
     - 0.143
     - 0.115
     - 0
   * - azi_top
     - cts
     - 0.25
     - 0.461
     - 0.428
     - 0.581
     - 0.379
     - 0.460
     - 0
   * - azi_top
     - global_route
     - 0.25
     - 0.455
     - 0.297
     - 0.623
     - 0.249
     - 0.205
     - 0
   * - azi_top
     - route
     - 0.10
     - 0.409
     - 0.009
     - 0.033
     - 0.051
     - 0.034
     - 0

With the corner scaling, the route stage's extraction reads the endpoints
near its margin within 0.011 ns of sign-off in the partition and 0.009 ns at
the top (run 36), and within 0.011 and 0.034 ns in run 55, so the route
margin covers the loss from route to sign-off at both levels. Since the
ECO stage repairs the routed database to that margin, an endpoint that an
earlier stage leaves short is judged again on the routed layout before
sign-off. The repair can stop short of the margin, however.
At run 36 the top's ECO stage ended at 0.081 ns of setup slack in the flow's
extraction, under its route margin of 0.10 ns, and sign-off read 0.130 ns.
At run 40 it ended at 0.059 ns, and sign-off read 0.068 ns. At run 45,
release 1.3, it ended at 0.149 ns, and sign-off read 0.145 ns. At run 55,
release 1.4, the routed database read 0.147 ns of setup and 0.032 ns of
hold in the flow's extraction, so the stage had nothing to repair, and
sign-off read 0.150 ns.

In the partition every loss from an earlier stage lies within its margin.
At the top, placement, the tree and global route lose more than their
margins up to release 1.1, and placement and the tree still do at releases
1.3 and 1.4, where global route loses 0.249 and 0.205 ns against its
0.25 ns margin. The losses come from single long solver nets that detailed
routing lengthens, and at release 1.4 placement's largest loss is on the
weight table's read path (``u_weight_table.capture[150]``). Over a sample
of 4,869 nets of the routed top the global-route estimate of wire
capacitance is within 3.2% of extraction, and within 2.2%
over 402 solver nets, but the five nets of one solver path read 20 to 70%
more after routing. Such a spread is not a bias that the layer table could
take out. Run 35 raised the top's placement and global-route margins to 0.15
and 0.40 ns, and the losses moved up with them (0.260, 0.471 and 0.578 ns at
placement, the tree and global route), because the window of
near-critical endpoints moves up with the margin. The earlier margins
therefore stay repair aims. That the top's earlier margins do not cover
their losses stays listed as open.

Placement runs on ideal clocks and is repaired again after the tree, so its
margin is zero. The partition's tree and global-route margins were set from
its first routed run (0.257 ns lost from the tree stage, 0.066 ns from the
flow's own extraction, record Partition clock tree, routing and first layout
checks). The top keeps 0.25 ns at global route because sign-off's slow
extraction read 0.20 ns worse than the flow's on the solver's long paths
(run 26). That gap came from the cut resistances, which the extraction now
takes from the kit. The top's route margin of 0.10 ns was kept for the slow
corner's wire scaling before the flow applied it, and the loss of run 36
(0.009 ns) lies well within it. No margin was changed for run 36.

Settings by stage
-----------------

The settings of ``flow/settings.tcl``, ``flow/design.tcl`` and
``flow/LEVEL/settings.tcl`` are given below by stage. Where the two
levels differ the value is given as partition / top. A reason is given for
every value that is a choice of this flow, and where no run record or comment
gives one the table says so. Values that the tool takes by default are marked.

Floorplan
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Setting
     - Value
     - Reason
   * - ``site_width``, ``row_height``
     - 0.48, 3.78 um
     - the kit's core site
   * - ``macro_halo``
     - 12.0 um
     - the SRAM halo, which holds the fan-out of an SRAM's pin edge
       (specification, section Area recovery outline)
   * - ``edge_gap``
     - 4.8 um
     - the macros' gap to the outline, ten sites. Its value is not derived
   * - ``partition_size``, ``top_size``
     - 1346.88 x 515, 2901.4 x 2231.9 um
     - the partition derived at RTL freeze from its placed cell area at 62%
       (specification, section Derived outline), and the die of release
       1.4, 5% under the frozen outline at 1.30:1 (specification, section
       Area recovery outline)
   * - ``aspect_ratio``, ``aspect_tolerance``
     - 1.30, 0.005
     - the requirement's outline. The floorplan check fails the top outside
       it
   * - ``partition_origin``, ``partition_pitch``
     - (15.36, 30.24), 555.66 um
     - whole sites and rows, so that the partitions' rows and tracks line up
       with the top's. The south margin holds three rows for the clock root.
       The pitch of 147 rows gives channels of 40.66 um and a north margin
       of 19.68 um (specification, section Area recovery outline)
   * - ``partition_count``
     - 4
     - four range bins side by side
   * - ``channel_max``
     - 60.0 um
     - the requirement on channels between partitions, checked by the
       floorplan check
   * - ``table_east_channel``
     - 36.0 um
     - wires between the weight table pairs and the strip's east side pass
       east of the table. With a 24 um channel the first global route left
       2,726 tracks over capacity (run 14), and with 36 um and the partition
       channels blocked 1,339 (run 16)
   * - ``utilization_target``
     - 62.0%
     - the requirement on partition utilization
   * - ``pin_edges``
     - partition: every pin east. Top: ingest north, output and status east,
       ``core_clk`` south, scan ports by chain, the rest south
     - the requirements' edges. Scan ports stand on the edge nearest their
       chain, because on the south edge the partitions' 64 ports crowded the
       corner where the column meets the strip (runs 12 and 13)
   * - ``sram_capture_fixed``
     - 0 / 1
     - at the top the floorplan places the 416 read capture flops of the
       weight and kernel tables in the two rows beyond each SRAM's halo, in
       the order of its data pins, and fixes them, so that no later
       placement, repair or legalization moves them. When they were moved
       after global placement, release 1.3's CI once failed on the weight
       table's read path (specification, section Top strip). The partition
       moves its bank capture flops to their pins after global placement

The top's floorplan script also places soft placement blockages over the
three channels and, from the west edge to the strip, over the column's south
and north margins. Without the margin blockages, global placement put 596 of
the strip's cells into the south margin and global routing overflowed there
by 2,517 tracks (run 47). With them the overflow was 70 tracks spread over
the strip (run 48). In a channel the partitions' scan ports keep
``channel_pin_margin`` (2 um) from the partition edges instead of
``pin_margin`` (10 um), because sixteen ports at four Metal3 tracks take
27 um of the 40.66 um channel.

Placement and repair
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Setting
     - Value
     - Reason
   * - ``place_density``
     - 0.70 / 0.80
     - partition: the placer's default. Top: at 0.88 the solver's rows held
       more pins than global routing had tracks for (runs 17 and 19). In
       release 1.4's smaller strip the new netlist at 0.85 missed setup by
       0.159 ns at the finish stage (run 50), and with synthesis keeping
       the best of four draws it overflowed global routing by 1,363 tracks
       where the solver's lanes meet the broadcast registers (run 51). At
       0.80 the lanes spread, global routing overflowed by 29 tracks and
       the finished database met 0.231 ns (run 53), for a longer clock tree
       (flat insertion with the flow's extraction 4.62 ns against 4.16 ns in
       run 48)
   * - ``place_seed``
     - 1
     - the placer's default
   * - ``keep_pin_buffers``
     - 0 / 1
     - at the top, repair rebuffered an input's pin buffer and later removed
       it, which left ``ingest_rst_n`` on logic (run 26). The partition's
       pins kept their buffers without it
   * - ``slew_margin``, ``cap_margin``
     - 10%, 10%
     - not recorded. The tool's default is 0
   * - ``stage_setup_margin``, place
     - 0.0 ns
     - placement repairs only the few ends that it left short, on ideal
       clocks, and the later margins take over after the tree (section
       Stage margins)
   * - ``scan_chains``
     - partition: 8 on ``core_clk``. Top: 16 on ``core_clk`` and 4 on
       ``ingest_clk``
     - chains are separate for each clock and at most 1,000 flops long
       (specification, section Test)
   * - ``scan_band``
     - 20.0 um
     - not recorded
   * - ``scan_chain_max``
     - 1000
     - the specification's chain length
   * - ``spare_pitch``
     - 200.0 um
     - one spare group a tile with free rows, every logic cell within this
       distance of a group (specification, section Spare cells)
   * - ``spare_channel_groups``
     - 3
     - groups along each channel between two SRAMs, which the tiles' groups
       keep out of (specification, section Spare cells)
   * - ``spare_grid``
     - 10.0 um
     - the grid on which a tile's free point nearest its centre is found
   * - ``spare_group``
     - two ``inv_2``, two ``nand2_1``, two ``nor2_1``, one each of
       ``mux2_1``, ``a21oi_1``, ``o21ai_1``, ``buf_2`` and ``sdfrbpq_1``,
       two ``antennanp``
     - the gates of a small functional change, a flop of the design's scan
       and reset style, and diodes for rerouted nets (specification,
       section Spare cells)
   * - ``spare_tie_low``, ``spare_tie_high``, ``spare_tie_fanout``
     - ``tielo``, ``tiehi``, 8
     - the kit's fanout limit of 8
   * - ``spare_group_width``
     - 40.0 um
     - a group's cells are set side by side in rows of this width before
       legalization. With every tie cell left at the origin instead, the
       legalizer moved 2,040 cells over 50 um, the weight table's capture
       flops among them, and placement slack fell to -0.046 ns

Clock tree
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Setting
     - Value
     - Reason
   * - ``clock_cluster_size``
     - 8
     - the kit's fanout limit of 8 applies to clock nets too
   * - ``clock_sink_slew``
     - 0.15 ns
     - the tree builder aims the leaves at the transition limit of the clock
       paths, within twice the library's own pace, which gives 0.115 ns. At
       the library's aim of 0.084 ns a ``sg13g2_buf_2`` leaf of the
       partition drove four or five flops and its tree took 434 buffers.
       Sign-off allows 0.15 ns at register clock pins at the typical corner
   * - ``clock_tree_buffers``
     - partition: ``sg13g2_buf_4``, ``_2``. Top: every buffer of the kit's
       list
     - in the partition the larger sizes went into the upper levels and cost
       more power than the buffers they saved. With the library's slew aim
       the whole list gave 430 buffers and 4.07 mW of clock power estimated
       after the tree, ``_4`` and ``_2`` alone 417 buffers and 3.65 mW. At
       the top a tree of ``_4`` and ``_2`` alone was 32 levels deep, with
       up to 4.96 ns of latency and -0.055 ns of setup after the tree
   * - ``clock_leaf_buffer``
     - ``sg13g2_buf_2`` / none
     - partition: a leaf of ``_2`` drives six to eight flops at the slew aim.
       The tree then has 7 levels, 3.04 mW of estimated power and 0.29 ns
       between registers by the timer, against 9 levels, 3.26 mW and
       0.39 ns with leaves sized by the tree builder. Top: its
       120 um leaves need more drive, so the tree builder sizes them
   * - ``clock_root_buffer``
     - ``sg13g2_buf_16`` / ``sg13g2_buf_4``
     - every clock gate's tree starts at a root cell of its own. With the
       kit's ``_16`` as the root at the top, 262 of the 268 clock gates
       drove one, and a ``_4`` root took the tree's estimated power from
       24.3 to 23.3 mW. The partition has no gates, and a ``_4`` root there
       added 0.16 ns of latency for 0.07 mW
   * - ``clock_cluster_diameter``
     - 60.0 / 120.0 um
     - partition: the slew aim bounds the leaves first, and wider clusters
       took larger leaf buffers or split into smaller ones. Top: the storage
       behind the clock gates is placed by bit, so the registers of one gate
       stand about 18 um apart and 60 um leaves took two or three of them.
       At 120 um the top's tree had 4,314 buffers in place of 6,741 and
       24.3 mW of estimated power in place of 24.7 mW
   * - ``clock_buffer_distance``
     - 302.4 / 400.0 um
     - partition: at 40 rows apart the way from the east clock pin to the
       west sinks took 13 levels. At 80 rows it takes 7, with 1.20 to
       1.36 ns of latency in place of 1.87 to 1.98 ns after the tree. At
       120 rows the tree's skew rose by 0.09 ns. Top: at 151.2 um the path
       to the far sinks was a chain of about 37 buffers and the flat
       insertion delay 5.20 ns. The clock routes on TopMetal1 and TopMetal2,
       where a buffer drives 400 um, and the insertion fell to 3.75 ns with
       the flow's extraction (run 32). At 302.4 um the top's latency rose to
       4.5 ns after the tree
   * - ``clock_max_skew``
     - 0.25 ns
     - keeps the tree inside the plan's skew aim of 0.3 ns. The tree builder
       otherwise spends skew on data paths. At 0.10 ns the partition's tree
       kept 0.06 ns of its own skew, but setup after the tree fell from
       0.278 to 0.196 ns and hold repair took 341 buffers in place of 253
   * - ``port_delay_cell``
     - ``sg13g2_dlygate4sd1_1``
     - a plain ``sg13g2_buf_2`` before ``scan_in[7]`` left 9 ps of shift
       hold, and the delay cell leaves at least 86 ps on every scan input.
       Every chain ends in this cell at both levels
   * - ``case_port_delay_cell``
     - ``sg13g2_dlygate4sd1_1``
     - the cell put before each input that placement's port buffering
       skips because the functional constraints hold it constant. Hold
       repair pads the shift paths behind it in the shift scenes
   * - ``stage_setup_margin``, cts
     - 0.25 ns
     - section Stage margins
   * - ``sram_hold_margin``
     - 0.10 ns
     - hold into the kit's SRAMs needed 0.1 ns to survive sign-off
       extraction. Their inputs lost up to 0.053 ns from the tree stage to
       the routed partition of release 1.1
   * - ``hold_margin``
     - 0.03 ns
     - every other endpoint. Register endpoints gain hold slack from the
       tree stage to the routed database. On the partition's present tree
       0.03 ns took 515 hold buffers in place of 621 at 0.10 ns, and
       sign-off read 0.051 ns of hold. The ECO stage repairs missed hold to
       this margin, and every endpoint after useful skew
   * - ``useful_skew_buffer``, ``useful_skew_buffers``
     - ``sg13g2_buf_2``, 6
     - the ECO stage's chain ahead of a clock gate whose registers miss the
       route margin while the paths that they launch keep it, one buffer at
       a time (about 0.1 ns each). Six cover the top's spread of clock
       arrivals; the chain also stops where one more buffer would clock the
       registers later than every other register

Global route, fill and detailed route
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Setting
     - Value
     - Reason
   * - ``layer_adjustments``
     - partition: Metal2 0.65, Metal3 0.50, Metal4 to TopMetal2 0.15. Top:
       Metal2 0.50, Metal3 0.45, Metal4 0.10, Metal5 to TopMetal2 0.15
     - Metal2 carries the pin access and Metal3 most short wires, so both
       are derated hard. At the partition's values the top's solver used all
       of Metal2 and Metal4 that they leave, and its values took the
       overflow from 631 to 116 tracks (runs 17 and 18)
   * - ``antenna_diode``
     - ``sg13g2_antennanp``
     - the kit's antenna diode
   * - ``antenna_ratio_margin``
     - 10%
     - not recorded. The tool's default is 0
   * - ``fill_cells``
     - ``sg13g2_fill_8``, ``_4``, ``_2``, ``_1``
     - the decap cells break M1.b in the kit's deck
   * - ``route_bottom_layer``
     - Metal1
     - not recorded
   * - ``stage_setup_margin``, global_route and route
     - 0.10 and 0.07 / 0.25 and 0.10 ns
     - section Stage margins. The ECO stage repairs to the route margin

Settings outside this file
~~~~~~~~~~~~~~~~~~~~~~~~~~

Two settings that name the tool's own commands stand in ``tools/hooks/``.
The tree builder's skew bound is passed from ``clock_max_skew`` there. At the
top only, setup repair after the tree, on global routes and in the ECO stage
prices area low (a percent of the period is worth up to 20% of area), because
the repair stopped short of the stage margin with more than half of the
strip's cell area free (runs 28 to 31). That hook tests the level's name.

Settings of each block
----------------------

``flow/settings.tcl`` holds the values that hold for any block on this kit,
and sources two files of the block at its end: ``flow/design.tcl``, the
design's outline (``partition_size``, ``top_size``, ``partition_origin``,
``partition_pitch``, ``partition_count``, ``aspect_ratio``,
``aspect_tolerance``, ``channel_max``, ``table_east_channel`` and
``utilization_target``), and
``flow/LEVEL/settings.tcl``, the level's own ``pin_edges``,
``pin_pitch_tracks``, ``place_density``, ``keep_pin_buffers``,
``scan_chains``, ``stage_setup_margin``, ``clock_buffer_distance`` and
``layer_adjustments``, and at the top ``sram_capture_fixed``,
``clock_cluster_diameter``,
``clock_tree_buffers``, ``clock_leaf_buffer`` and ``clock_root_buffer``,
which replace the generic values. Every stage's content stamp includes all
three files, and the split left the rebuilt layouts of both levels
byte-identical. The
level names ``azi_part`` and ``azi_top`` are still written into
``flow/kit/layers.tcl`` (the highest routing layer of each level),
``flow/picture.tcl`` (picture resolution), ``tools/hooks/repair_pricing.tcl``
(the top's repair pricing), ``scripts/check_floorplan.tcl`` (outline and
checks of each level) and ``scripts/flat_timing.tcl`` (the top and its
partition instances). The Makefile names the two levels (``PART``, ``TOP``)
with their SRAMs and hardened blocks. ``flow/scan_stitch.tcl`` keeps a chain
from ending on a flop whose name contains ``stage``, which is how this
design's synchronizer stages are named, and ``flow/scan_swap.tcl`` and
``flow/scan_stitch.tcl`` name the kit's flops and buffer.

A new block
-----------

A new block on this flow supplies the following.

.. list-table::
   :header-rows: 1

   * - Item
     - Where
   * - RTL, its file list, clocks, resets and bench
     - ``rtl/``, ``designs/LEVEL.json`` for each level
   * - Constraints of each mode, naming only ports and clocks. They source
       sign-off's ``sdc.tcl`` for ``at_mean_arrival``, propagate the clocks
       when ``clock_tree_built`` is set, and leave out the input driving
       cell when ``timing_views`` is set
     - ``constraints/LEVEL.MODE.sdc``. The flow reads ``func``
   * - Floorplan: outline, macros, halos, blockages and pins, found by
       query, with a stretch of one pin pitch excluded on each side of every
       pin placed by hand
     - ``flow/LEVEL/floorplan.tcl``
   * - Power grid and the macros' grids
     - ``flow/LEVEL/pdn.tcl``
   * - The design's outline, the settings of each level named under
       Settings of each block, and the highest routing layer
     - ``flow/design.tcl``, ``flow/LEVEL/settings.tcl``,
       ``flow/kit/layers.tcl``
   * - Levels, SRAMs and hardened blocks of each level
     - ``PART``, ``TOP``, ``MACROS_LEVEL``, ``BLOCKS_LEVEL`` in the Makefile
   * - Sign-off configuration and its locked limits
     - ``signoff/LEVEL.toml``, ``signoff/LEVEL.limits.toml``
   * - Floorplan and scan targets of the check
     - ``scripts/check_floorplan.tcl``

The kit set-up, the generic stages, the scan swap and stitching, the SRAM
capture placement, the extraction, the GDS merge and the views need no change
on the same kit. A block with more than two levels needs new make rules,
since the Makefile builds exactly one partition and one top.
