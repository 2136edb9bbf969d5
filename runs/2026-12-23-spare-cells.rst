Spare cells and the top's antennas (run 38)
===========================================

Release 1.1 adds spare groups to both levels and takes away the diodes that
release 1.0 stood beside every partition pin. Run 38 is the build of commit
7f2d4b0 and its successors up to 3715121 in the working build folder, and
its final DEFs and netlists are byte-identical to those that ``make
signoff`` later built from a clean checkout of 3715121 (run 39).

Placing the groups
------------------

The first version put one group in every 200 um tile that held logic after
global placement, at the tile's logic cell nearest its centre, and left the
tie cells that it made at the origin. The top's placement slack fell from
0.238 ns (run 37) to -0.046 ns, at the weight table's read capture flops::

   Startpoint: u_weight_table.g_macro[5].u_sram.u_macro
   Endpoint: u_weight_table.capture[282]$_DFF_PP0_
     0.070    0.047    0.137    5.955 ^ rebuffer44373/X (sg13g2_buf_16)
                                   -0.046   slack (VIOLATED)

``capture[282]`` had been moved to its SRAM pin at y = 1328.18 um and was
legalized at (2957.28, 1859.76), 530 um away. A probe session that repeated
the placement stage and recorded every cell's move in legalization showed
2,041 cells moved by more than 50 um with the groups and 66 without them.
Keeping the groups off the SRAM halos and out of the capture channels did
not change this. The cause was the 472 tie cells left at (0, 0). With
every cell of a group,
tie cells too, set side by side at the group's site before legalization,
93 cells moved by more than 50 um, none of them spare cells or capture
flops, and the top placed at 0.184 ns.

Groups placed at logic cells also missed two kinds of logic. In the
channels between the partitions the repair buffers come after global
placement, and the weight table's capture flops stand in soft blockages,
so the floorplan check found logic cells up to 666 um from a group at the
top. The final rule takes every tile with free rows, at its free point
nearest the centre, and three groups along each channel between two SRAMs.
The check then found every logic cell within 184 um of a group at the top
and 129 um in the partition.

.. list-table::
   :header-rows: 1

   * - Level
     - Groups
     - Cells
     - Area (um2)
     - Farthest logic cell
     - Longest chain
     - Placed utilization
   * - Partition
     - 15
     - 255
     - 2,885
     - 129 um
     - 189 (was 187)
     - 63.1% (was 62.4%)
   * - Top
     - 135 (21 in the weight table)
     - 2,295
     - 25,964
     - 184 um
     - 962 (was 954)
     - 67.3%

Antennas at the top
-------------------

The partition's LEF abstract already carried antenna values on 249 of its
250 signal pins: the abstract writer takes the gate and diffusion areas and
the partial metal, side and cut areas from the routed partition.
``test_mode`` has no load inside and no value. ``scripts/check_antenna_lef.py``
recomputes every value from the routed netlist and DEF and the kit's LEF
views and found all of them equal. A copy with ``lb_valid``'s gate area
raised by 1.0 um2 fails::

   FAIL lb_valid gate area Metal3: LEF 1.180700, recomputed 0.180700
   antenna LEF: FAIL (1 failures)

In a session on run 37's routed top, removing the 993 diodes beside the
partition pins left 31 antenna violations in the check, 28 of them at
partition pins, an upper bound since the diodes' wire stubs stayed. With
the diodes gone from the global route stage, run 38's repair found 129
violations on the global routes and the router's own repair after
detailed routing left none, both by moving wire to other layers. No diode
was placed besides the 270 of the top's spare groups, against 993 in run
37. Sign-off's antenna check passed (``check_antennas``, 1 of 1 items).

Timing and sign-off
-------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 37
     - Run 38
   * - Partition setup, hold at sign-off (ns)
     - 0.312, 0.075
     - 0.297, 0.072
   * - Partition power (mW)
     - 41.18
     - 41.34
   * - Top placement slack (ns)
     - 0.238
     - 0.184
   * - Top global route overflow (tracks)
     - 553
     - 373
   * - Top ECO stage, setup before and after (ns)
     - 0.060, 0.081
     - 0.078, 0.079
   * - Top setup, hold at sign-off (ns)
     - 0.130, 0.097
     - 0.081, 0.027
   * - Top power (mW)
     - 255.9
     - 260.1

The partition passed a whole sign-off run and a ``--release`` run on run
38's build. The top passed every check of sign-off but the lock, function,
size, rtl, drc and project checks, which were not run, in a run of 1,795 s
with ``--only``. The top's setup now binds at an SRAM read
(``g_macro[6]/A_DOUT[14]`` to ``capture[302]``), and its hold at
``scan_in[15]`` into the first flop of chain 15 in the shift mode at the
fast corner, whose order changed with the spare flops.
