Top global and detailed route
=============================

The top was synthesized again from the current RTL, with the smaller solver
(74,714 cells against 100,782 in run 7), and taken through placement, the
clock tree and global routing with the partition's views from its routed
database. With the floorplan of run 11, global routing still stopped on
overflow (run 12). The same two places were crowded, the south edge where the
partition column meets the strip and the capture channel of one weight table
pair. The changes below took the top through detailed routing with no router
violation (run 20).

Causes
------

Every port that no rule names went to the south edge under the strip. The
pin placer put the 64 scan ports of the partitions next to the corner at
x = 1366 um, nearest the partitions' east-edge pins, and the 40 scan ports of
the top's own chains in one group near x = 1500 um, because those ports have
no loads until the chains are stitched after placement. Each of the top's
chains starts at the south end of its slab of flops and ends at the north
end (the chain ends lay at y = 1,667 to 2,280 um), so 20 scan outputs ran
about 2 mm back to the south edge. The congestion report of run 12 shows the
corner::

   violation type: Horizontal congestion
           srcs: net:clknet_31_4__f_core_clk net:core_rst_n ... net:port_net_scan_in_062291 ... net:scan_out[29] net:scan_out[43]
           comment: capacity:22 usage:39 congestion:17
           bbox = (1360.8000, 21.6000) - (1368.0000, 28.8000) on Layer -

Global placement had filled the capture channels of the weight table with
logic that does not belong there. In run 12 the router found 460 nets that
had to enter the channel of pair 1 over 348 tracks, and in the placed design
485 nets had a pin inside the channel of pair 2 and another outside it. Most
of them were the broadcast select (``a22oi`` and ``nand2`` cells) and
buffers of the write data for the other pairs. The wires that a pair needs
are about 200 (96 write data, 96 captured data, the address and the
controls), against about 350 tracks across the channel's mouth and over its
SRAMs. The table also stood 4.8 um from the east edge, so no wire could pass
east of it.

Once these two were mended, the crowding moved to the channels between the
partitions, where global placement had put link logic (``wt_data`` branches
and sequencer queue registers) up to 700 um west of the partition pins, and
then to the solver's lanes, whose rows held more pins than the derated Metal2
and Metal4 could serve.

Fixes
-----

``flow/azi_top/floorplan.tcl`` and ``flow/settings.tcl`` now do the
following.

* Each scan port stands where its chain is. A partition's chains enter and
  leave on the west edge in the channel below that partition, and run east
  along the channel to its pins. Those of ``u_part0`` take the south edge
  under the column. The top's chain inputs are spread by chain number along
  the south edge east of the kernel table, and their outputs along the north
  edge. The ingest chains enter and leave on the north edge over the ingest
  logic. The pin rules in ``flow/settings.tcl`` say so, and the floorplan
  check holds the pins to them.
* Soft placement blockages cover the four capture channels, the three gaps
  between pairs and the three channels between the partitions. Global
  placement keeps out of them, while the capture flops that are moved to the
  SRAM pins after global placement are legalized there.
* The weight table moves 36 um west (x = 2342.72 to 2939.2 um), which leaves
  a routing channel between its halo and the east edge. It is also covered by
  a soft blockage.
* The top's placement density falls from 0.88 to 0.85.
* The top's global-route layer adjustments become 0.50 on Metal2, 0.45 on
  Metal3 and 0.10 on Metal4 (0.65, 0.50 and 0.15 before). The partition keeps
  its own values.

Runs
----

Runs 13 to 19 started from the same netlist as run 12 and ran the stages of
``make global-route-top`` with four threads. Run 18 changed only the global
route and started from the clock tree database of run 16. Run 20 is
``make final-top VIEWS_FROM=final`` with eight threads, which rebuilt both
levels from the floorplan on. A second build gave the same figures. Overflow
is the number of tracks by which gcell edges exceed the derated capacity at
the first global route, before repair. From run 14 on, no gcell edge was
short of physical tracks. Slack is at the slow corner and hold at the fast
corner.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Overflow
     - Setup WNS before repair (ns)
     - TNS before repair (ns)
     - Setup WNS after repair (ns)
     - Hold after repair (ns)
   * - 12
     - floorplan of run 11
     - 3,932 (97 edges short), stopped
     - not timed
     - not timed
     - 0.015 after the tree
     - 0.100 after the tree
   * - 13
     - scan ports moved, table channels blocked
     - 3,635 (34 edges short)
     - -0.093
     - -0.280
     - -0.208
     - 0.100
   * - 14
     - as 13, east channel of 24 um
     - 2,726
     - -0.255
     - -0.787
     - 0.078
     - 0.098
   * - 15
     - as 14, partition channels blocked
     - 1,994
     - -0.207
     - -1.285
     - 0.065
     - 0.096
   * - 16
     - as 15, east channel of 36 um
     - 1,339
     - -0.330
     - -2.451
     - 0.135
     - 0.092
   * - 17
     - as 16, density 0.80
     - 631
     - -0.230
     - -2.283
     - -0.084
     - 0.097
   * - 18
     - as 16, adjustments 0.50, 0.45, 0.10
     - 116
     - -0.339
     - -3.279
     - 0.118
     - 0.099
   * - 19
     - as 18, density 0.85
     - 14
     - -0.171
     - -0.316
     - 0.140
     - 0.100
   * - 20
     - as 19, flow from a clean top build
     - 12
     - -0.249
     - -0.736
     - 0.123
     - 0.100

Density 0.80 (run 17) spread the solver and cleared most of the overflow, but
the top's clock tree grew from 5.20 to 5.71 ns at its latest register, and
repair at global route no longer closed setup. Other tries gave little. A
Metal2 adjustment of 0.55 or 0.45 alone left 532 and 145 tracks, and 100
congestion rounds in place of 50 ended in the same route, because the rounds
stop once no edge is short of physical tracks. Runs 19 and 20 have the same
settings, and their setup before repair differs by 0.08 ns.

Run 20
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Time (s)
   * - placement
     - 0.265
     - 0.000
     - not timed
     - 19
   * - clock tree
     - 0.144
     - 0.000
     - 0.100
     - 60
   * - global route, after repair
     - 0.123
     - 0.000
     - 0.100
     - 25
   * - detailed route and finish, flow extraction
     - 0.153
     - 0.000
     - 0.088
     - 36 and 9

The floorplan check passes on the placed top at 65.9% utilization. The first
global route left 12 tracks over the derated capacity on 12 gcell edges,
each by one track, and 0.2% of the die above what detailed routing was
expected to fill. Detailed routing ended with no violation, no antenna
violation after its own diode repair, and no wiring fault, and its DRC report
is empty. No endpoint is below the route stage margin of 0.07 ns after
extraction. The partition was rebuilt with the changed settings file and
gave the same result as before (no router marker, 0.192 ns setup and
0.091 ns hold in the flow's extraction).

The electrical report lists 384 capacitance misses, all on the read data
pins of the eight weight table SRAMs, whose Liberty limit is 6.4e-14 in the
library's unit of capacitance, far below any load. The routed partition
shows the same on the 192 read data pins of its line banks.

CI builds the top against the partition's placement views. The same
scripts, run that way through detailed routing, also routed with no router
violation, but the first global route left 485 tracks over the derated
capacity, and setup ended at -0.075 ns after repair at global route and at
-0.173 ns (TNS -0.378 ns, four endpoints under the route margin) after
routing. The worst path ends in an ``a221oi_1`` of the solver's lane 1 that
drives 0.081 pF with a slew of 1.6 ns.

Clock insertion
---------------

At the slow corner after routing, with the flow's extraction and the late
derate of 5%, ``core_clk`` reaches the four partition clock pins at 3.29 to
3.38 ns. The partition's timing model adds 1.61 to 1.70 ns inside, so its
registers are clocked at about 4.9 to 5.1 ns. The top's own registers are
clocked at up to 5.26 ns (a capture flop of the weight table, the farthest
from the clock pin), which is over the 5.1 ns limit on insertion delay. At
the clock tree stage the timer put the registers of ``core_clk`` 0.785 ns
apart, derates included, against the 0.7 ns limit on skew. Both figures are
estimates from the top's timing with the partition's model, not flat
timing.

Two changes to the tree were tried on this floorplan and not kept. Tree
buffers up to 226.8 or 302.4 um apart, in place of 151.2 um, lowered the
tree's latest arrival by 0.06 to 0.12 ns only. Clock nets held to Metal4
and above in routing left the latest arrival at 5.29 ns and setup at
0.010 ns.

Not checked
-----------

The top's GDS, its sign-off checks and flat timing across the partitions
were not run. The shift mode was not timed on the routed top. The antenna
check of the top sees no antenna value on the partition pins, so the diodes
placed beside them are not verified. The new pin and blockage plan has not
been through the plan's review, and the specification's pin table still
gives the south edge for every scan port.
