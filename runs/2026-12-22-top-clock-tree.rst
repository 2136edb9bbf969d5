Top clock tree and global route
===============================

The placed top (run 7) was taken through the clock tree stage and into
global routing, with the partition's Liberty views from its routed database.
The top's database still holds the partition abstract of the placed
partition, which has the same outline and pins. The top was not
synthesized again for these runs, which start from the netlist and
placement of run 7.

Clock tree
----------

The first run missed setup after its own repair, although the tree alone
had left little to repair. Setup went from -0.055 ns (TNS -1.4 ns, 50
endpoints) before the repair to -0.571 ns after it, and the worst path ran
from ``u_router.stage_beat[768]`` to ``u_router.stage_beat[120]``.

The worst path ran through 30 buffers named ``rebuffer*`` in a row (28 of
them ``sg13g2_buf_16``), 3.4 ns of the path, each driving a few loads and
the next buffer. Setup repair had built these ladders on a side path, and
further repair only made them longer. The clock tree stage now removes
every ``rebuffer`` cell that a buffer drives (17,949 at the top) before it
repairs, and repair_design buffers those nets again.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Hold buffers
   * - tree, repair as after placement
     - -0.571
     - -16.858
     - 0.100
     - 1,619
   * - ladders removed, aim 0.10 ns
     - 0.147
     - 0
     - 0.100
     - 1,864
   * - ladders removed, aim 0.25 ns
     - 0.073
     - 0
     - 0.100
     - 2,406

The last row is the current flow. Its repair aims at the stage margin of
0.25 ns after the tree and reached 0.073 ns, so the endpoints between those
figures are at risk by the partition's measure. The tree has 2,933 buffers on core_clk
and 366 on ingest_clk. At the slow corner core_clk reaches the partition
pins at about 2.55 ns and the top's registers at up to 4.60 ns, and the
partitions add about 1.5 ns inside, so the flat insertion delay is about
4.6 ns against the limit of 5.1 ns. Flat skew was not measured. The tree
builder's own figure (latency 2.69 to 4.41 ns) counts the partition pins as
sinks without their inner delay.

Global route
------------

Global routing did not converge and the stage stopped, as it should. The
congestion report names the crowded gcell edges, the worst of them at the
south edge::

   violation type: Horizontal congestion
           srcs: net:clknet_31_4__f_core_clk net:core_rst_n net:net42846 net:net42860 ...
           comment: capacity:22 usage:39 congestion:17
           bbox = (1360.8000, 21.6000) - (1368.0000, 28.8000) on Layer -

The router's log (excerpts in ``tools/logs/routing.txt``) gives the area
around (1339, 29) um at 240% of what detailed routing can fill, 1.6% of the
die above 100%, and 478 nets that must pass between the weight table SRAMs
4 and 5 and the east edge over 358 tracks.

To judge timing, the route was run once more with congestion allowed, and
stopped before repair:

.. list-table::
   :header-rows: 1

   * - Layer adjustments (Metal2, Metal3, above)
     - Overflow
     - Die above 100%
     - Setup WNS (ns)
     - TNS (ns)
     - Hold (ns)
   * - 0.65, 0.50, 0.15
     - 6,955 (3,739 on Metal3)
     - 1.6%
     - -4.079
     - -86.649
     - -0.018
   * - 0.50, 0.30, 0.15
     - 3,763 (1,354 on Metal3)
     - 1.7%
     - -4.266
     - -93.344
     - -0.027

The worst setup paths start at ``u_broadcast.read_pair[3]`` and end at
``u_broadcast.select_data``. Their select fans out through six
``sg13g2_buf_1`` and ``sg13g2_buf_2`` cells sized at placement, which now
drive up to 0.28 pF over routes that detour around the congestion, with
slews of up to 1.9 ns. Repair at global route would resize these, but it
runs only on a route that converges.

Because most of the overflow was on Metal3, one run gave Metal2 and Metal3
more tracks. That halved the overflow but left the same places above 100%
(the tightest at 220%), so the flow keeps its settings. The two crowded
places are set by the floorplan. The south edge at
x = 1340 um, where the partition column meets the strip, holds the scan
pins (the top puts every port that no rule names on the south edge), and
the pair of weight table SRAMs 4 and 5 stands too close to the east edge
for the nets that pass it. The pins and the SRAM pairs are placed by
``flow/azi_top/floorplan.tcl``.

Diodes at the partitions
------------------------

The partition abstract carries no antenna values, so the global route stage
now puts an ``sg13g2_antennanp`` beside every partition input and beside
every gate that a partition output drives, before it routes. At the top that
is 993 diodes, legalized with at most 52 um of displacement. The route then
stopped on overflow as before (the tightest area at 272%, 1.7% of the die
above 100%), so whether the diodes keep the antenna rules at the partition
pins is not known yet.

Not checked
-----------

Detailed routing, antennas, fill and every sign-off check of the top are
not run. Flat timing across the partitions is not run.
