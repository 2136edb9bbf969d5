Top outline and partition width
================================

The first placement of the top, with the four partitions at the plan's
2040 x 515 um and the die at 2980 x 2290 um, stopped in global placement,
because the top's cells needed 122.9% of the free core (the placer's message
is in ``tools/logs/placement.txt``).

Cause
-----

The plan sized the top for about 30,000 instances. Synthesis gave 100,782
cells (1.66 mm2 of standard cells before scan), of which 17,733 are flops,
and the scan swap adds about a third to each flop. The strip east of the
partitions, less the weight table and the kernel table with their halos, has
about 1.4 mm2 of free core. At the same time each partition's placed cells
filled only 31% of its free core, against the 62% target.

Fix
---

The partition width is now derived from the partition's placed cells, as the
plan does for the outline at RTL freeze. The placed partition holds
222,000 um2 of standard cells, which at 62% needs 358,000 um2 of free core.
The line banks with their halos block 1229 um of each bank row, so a core
width of about 1345 um gives that area, and the partition outline becomes
1350.72 x 515 um (a whole number of sites). The die, the partition height and
pitch, the column position and the 59.56 um channels are unchanged, and the
strip widens from 925 um to 1614 um.

.. list-table::
   :header-rows: 1

   * - Figure
     - 2040 um partitions
     - 1350.72 um partitions
   * - Partition utilization
     - 31.3%
     - 61.9%
   * - Strip width
     - 925 um
     - 1614 um
   * - Top free core (strip, channels and margins)
     - about 1.9 mm2
     - 3.06 mm2
   * - Top placement
     - fails at 123%
     - places, 75.8% utilization

The top still stands at 75.8% after placement, because timing-driven
placement buffered its nets by 21% of their area (43,274 buffers after
placement against 6,461 from synthesis). The top's cell count is over the
sign-off limit of 90,000 (1.5 times the planned 60,000), which only the RTL can
change. This floorplan change alters the plan's partition outline and has
not been through the plan's review.
