Area breakdown of release 1.3 (run 46)
======================================

Release 1.4 must give back 5% of the die, at most 6,476,463 um2 for
``azi_top`` against release 1.3's 6,817,330 um2, at the same function,
clocks, pins by edge and limits. Run 46 is ``make area-breakdown`` on
release 1.3's layout, the one that run 45 built and signed off. The final
DEFs are those of run 45 (SHA-256 9627c459... for the partition and
d26d119e... for the top), and the placed DEFs of the same build are
cb88fd7b... and d30e5127.... Nothing was rebuilt. The target reads the
placed and routed DEF of each level with the kit's LEFs and takes the
partition's outline from its routed DEF.

``scripts/area_breakdown.py`` sorts every instance into exactly one class
by its master and the name that the flow gives it, and fails on an
instance that fits no class, an unknown cell, an unparsed DEF line or a
missing section. Before the two levels the target runs it on
``tests/cases/area_breakdown_bad.def``, which holds one unknown cell, and
requires the failure::

   area breakdown: _00002_: unknown cell sg13g2_nand2_9

Cell area is the LEF size of each cell. Fill cells are counted apart and,
as in the floorplan check, kept out of the cell area, which therefore
includes the spare cells and tie cells. Utilization is that area over the
core less the macros grown by their 12 um halos. The routed top's
1,988,755 um2 and 65.2% are the runs table's figures of run 45.

Die
---

.. list-table:: Top by region, routed DEF
   :header-rows: 1

   * - Region
     - um
     - um2
   * - Die
     - 2977 x 2290
     - 6,817,330
   * - Core
     - 2971.2 x 2279.34
     - 6,772,375
   * - Partitions (four, R0)
     - 1346.88 x 515 each, x = 15.36 to 1362.24
     - 4 x 693,643
   * - Channels between partitions (three)
     - 1346.88 x 59.56 each
     - 3 x 80,220
   * - West margin
     - 15.36 x 2290
     - 35,174
   * - South margin
     - 1346.88 x 30.24
     - 40,730
   * - North margin
     - 1346.88 x 21.08
     - 28,392
   * - Strip
     - 1614.76 x 2290, from x = 1362.24
     - 3,697,800
   * - Weight table SRAMs, with 12 um halos
     - 8 x 596.48 x 118.78, with halos 8 x 620.48 x 142.78
     - 566,800, with halos 708,739
   * - Kernel table SRAM, with halo
     - 416.64 x 118.78, with halo to the core edge 440.64 x 131.80
     - 49,488, with halo 58,076
   * - Soft placement blockages
     - the three channels, four capture channels, three gaps between
       pairs, the 36 um east channel
     - 240,660 + 144,300 + 67,641 + 47,864
   * - Hard placement blockages
     - none
     - 0
   * - Macros grown by their halos, within the core
     - partitions, then SRAMs
     - 3,722,149
   * - Free area
     - core less the grown macros
     - 3,050,226
   * - Free area of the strip
     - east of x = 1362.24, less the partitions' halos
     - 2,881,398

The BLOCKAGES section also holds 36 Metal1 rectangles, the 0.5 um ring
around each of the nine SRAMs. The floorplan check insets every halo by
0.01 um, and the two free areas above follow it. With exact halos they are
3,049,944 and 2,881,246 um2, the specification's die table figures within
18 um2.

The partition's die is 1346.88 x 515 um with a core of 679,304 um2. Its four
line banks with their halos take 322,066 um2 of the core and leave
357,238 um2 of free area, the figures of the specification's partition
table.

Cells by class
--------------

.. list-table:: Cell area by class (um2)
   :header-rows: 1

   * - Class
     - Partition placed
     - Partition routed
     - Top placed
     - Top routed
   * - Logic
     - 111,101
     - 112,175
     - 541,600
     - 528,685
   * - Flip-flops (``sg13g2_sdfrbpq``)
     - 95,276 (1,500)
     - 95,276 (1,500)
     - 1,117,855 (17,601)
     - 1,117,855 (17,601)
   * - Clock gates
     - 894 (29)
     - 894 (29)
     - 9,377 (304)
     - 9,377 (304)
   * - Tree buffers (``clkbuf_*``)
     - 0
     - 6,407 (566)
     - 0
     - 73,255 (5,148)
   * - Hold cells (``hold*``, scan port and chain delay cells)
     - 198 (19)
     - 5,432 (709)
     - 737 (80)
     - 27,789 (3,531)
   * - Repair buffers
     - 12,897 (1,775)
     - 16,705 (2,284)
     - 412,413 (39,352)
     - 166,847 (21,310)
   * - Repair gates (``remap*``)
     - 114 (12)
     - 494 (49)
     - 15,568 (1,723)
     - 28,996 (3,000)
   * - Spare cells
     - 2,885 (255)
     - 2,885 (255)
     - 25,964 (2,295)
     - 25,964 (2,295)
   * - Tie cells
     - 4,594 (633)
     - 4,594 (633)
     - 9,986 (1,376)
     - 9,986 (1,376)
   * - Cell area
     - 227,959
     - 244,862
     - 2,133,500
     - 1,988,755
   * - Utilization
     - 63.8%
     - 68.5%
     - 69.9%
     - 65.2%
   * - Fill (not counted)
     - 0
     - 109,936
     - 0
     - 1,011,597

Counts are in parentheses. The kit has no tap or endcap cells, and the only
antenna cells are the spare groups' diodes. Repair buffers are the port
buffers (``input*``, ``output*``, ``scan_chain_buffer_*``) and the
``rebuffer*``, ``fanout*``, ``load_slew*``, ``max_cap*`` and
``max_length*`` cells of repair. Every tree buffer is named ``clkbuf_*``
and drives a clock net. The placed DEFs already hold 11 and 60 hold
buffers, which setup repair at placement inserted in front of SRAM inputs.

Units
-----

Only registers, clock gates and tie cells keep a unit in their names. The
breakdown also counts each logic cell and buffer with the unit that most of
its loads belong to, through other unnamed cells, so that the logic ahead of
a register is counted with it.

.. list-table:: Routed cell area by unit (um2)
   :header-rows: 1

   * - Unit
     - Named cells
     - With their logic and buffers
   * - ``u_solver.u_engine``
     - 377,843
     - 748,052
   * - ``u_solver.u_backsub``
     - 100,966
     - 217,862
   * - ``u_merger``
     - 158,107
     - 195,841
   * - ``u_ingest_fifo``
     - 132,843
     - 142,835
   * - ``u_router``
     - 77,938
     - 134,487
   * - ``u_sequencer``
     - 51,255
     - 86,886
   * - ``u_decoder``
     - 63,357
     - 75,644
   * - Clock tree
     - 73,255
     - 73,255
   * - ``u_weight_table``
     - 40,385
     - 66,944
   * - Partition links (``part_*``, ``res_*``)
     - 33,594
     - 47,051
   * - ``u_solver.u_lookup``
     - 21,123
     - 47,017
   * - ``u_broadcast``
     - 31,180
     - 38,541
   * - ``u_solver.u_geometry``
     - 14,767
     - 37,016
   * - Spare cells
     - 25,964
     - 26,935
   * - ``u_ingest_port``
     - 16,638
     - 21,559
   * - ``u_solver`` own registers
     - 14,098
     - 19,155
   * - Other units and ports
     - 3,109
     - 9,674

The partition's routed cells are ``u_mac`` 170,394 um2 (53,536 named),
``u_fetch`` 31,469, its pin registers 17,092, ``u_banks`` 10,683 (tie
cells and read-path buffers), the clock tree 6,407 and ``u_output`` 5,314.

Top flip-flops by storage group
-------------------------------

.. list-table:: Top flip-flops by storage group, routed DEF
   :header-rows: 1

   * - Group
     - Flops
     - um2
     - Largest arrays (bits)
   * - Weight solver
     - 8,220
     - 522,074
     - ``u_engine`` lane slots ``g_upper entry_q`` 1,914 and ``g_lower
       entry_q`` 924, ``u_backsub.factor_q`` 588, ``u_engine`` slot
       ``g_column value_q`` and ``g_scale value_q`` 504 each, lane
       ``piece_q`` 340
   * - Merger
     - 2,480
     - 157,490
     - ``storage`` 2,193 (17 x 129), ``equal_data`` 128, ``out_tdata`` 128
   * - Ingest port and FIFO
     - 2,350
     - 149,234
     - ``u_ingest_fifo.storage`` 2,056 (8 x 257), ``u_ingest_port.data_q``
       256
   * - Sequencer, broadcast, weight table, table control
     - 1,793
     - 113,912
     - ``u_broadcast.wt_data`` 384, ``u_weight_table.capture`` 384,
       ``u_sequencer.queue`` 144, ``round_drift`` and ``round_offset``
       128 each, ``u_sequencer.u_geometry.centre`` 128
   * - Router stages
     - 1,220
     - 77,475
     - ``stage_beat`` 514, ``beat`` 257, ``lb_data`` 192, ``tail`` 192
   * - Settings banks (configuration decoder)
     - 986
     - 62,617
     - ``bank`` 700 (2 x 350), ``pairs`` 240, ``kernel_wdata`` 32
   * - Partition links
     - 529
     - 33,594
     - ``part_lb_data`` 192, ``part_tap_pri`` 144, ``res_data`` 128
   * - Reset control and status
     - 23
     - 1,461
     - synchronizer stages of two bits

Every flip-flop is a ``sg13g2_sdfrbpq_1`` of 63.5 um2, so the array sizes
above convert to area directly.

Channels and margins
--------------------

No top cell stands over a partition. The channels and margins hold
7,374 um2 of the routed top's cells, against 168,828 um2 of free area
there.

.. list-table:: Routed top cells in the column outside the partitions
   :header-rows: 1

   * - Region
     - Spare cells
     - Tree buffers
     - Repair buffers
     - Hold cells
   * - Channel 1
     - 119 (7 groups), 1,346 um2
     - 35, 363 um2
     - 12, 85 um2
     - 
   * - Channel 2
     - 119, 1,346 um2
     - 27, 276 um2
     - 11, 83 um2
     - 1, 7 um2
   * - Channel 3
     - 119, 1,346 um2
     - 25, 252 um2
     - 13, 98 um2
     - 
   * - South margin
     - 102 (6 groups), 1,154 um2
     - 27, 290 um2
     - 14, 102 um2
     - 8 scan port delay cells, 116 um2
   * - West margin (west ends of the channels)
     - 
     - 
     - 22 scan output buffers, 160 um2
     - 24 scan port delay cells, 348 um2

In the placed top the channels hold the same spare groups and 23 to 25
repair buffers each (mostly ``rebuffer*`` ``sg13g2_buf_8``), and the west
margin 23 scan output buffers. Of the 114 tree buffers in the channels and
the south margin, 26 are the leaves of the spare flops there (one of them
also drives two of the top's flops), and 74 of the other 88 are
single-load repeaters that drive them. Besides the spare
groups, the channels carry only these repeaters and a dozen repair buffers
each, so their width is set by the wires that cross them and the scan ports
at their west ends, not by cells.

What the breakdown shows
------------------------

Flip-flops are 56% of the top's routed cell area and 39% of the
partition's. The solver's 8,220 flops (522,074 um2) and its logic make
the solver 1.07 mm2 with its attributed logic, 54% of the top. The
two FIFOs (4,249 bits of storage, 270,000 um2) and the
router's 514-bit stage and 257-bit beat registers come next. Repair takes
8.4% of the routed top, and the placed top 19% (38,415 ``rebuffer*``
cells, which the tree stage takes out again), so the placed top stands at
69.9% against 65.2% routed. Hold cells are 1.4% and the tree 3.7%.

The top's 65.2% is over the whole free area, channels and margins
included. Over the strip's own free area its cells in the strip stand at
68.8% routed (1,981,381 of 2,881,398 um2) and 73.8% placed, so a strip
that loses 0.26 to 0.35 mm2 needs more recovery than the figures that start
from 65.2%.

Not done here: no layout was built, and the breakdown reads the placed and
routed DEFs only, not the tree or global-route stages. The attribution of
unnamed logic to units follows its loads and is an estimate where logic
feeds several units.
