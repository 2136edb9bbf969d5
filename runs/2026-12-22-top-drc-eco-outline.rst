Top DRC, ECO stage, clock spacing and the derived outline
=========================================================

Runs 28 to 32 of the runs table. They take the top from its second whole
sign-off run, which failed only on DRC, to the layout that goes to the final
sign-off of this pass, and try the outline derived at RTL freeze.

Metal1 beside the SRAMs (run 28)
--------------------------------

The whole sign-off run of the layout of run 27 left two markers of the kit's
rule M1.e under weight-table SRAM 1, at (2407, 676) and (2508, 676). The
SRAM's lower edge, its pin edge, lies at y = 676.06 um. The kit's layout of
the SRAM has a Metal1 band along that edge, from x = 1.45 to 595.03 um of
the macro, starting on the boundary itself, and M1.e asks 0.22 um from a
Metal1 shape wider than 0.3 um. The abstract gives the router only one
Metal1 obstruction over the whole macro, and the router kept the plain
Metal1 spacing: Via1 landings of the top's wires in the capture channel stood
0.2 um below the edge.

Fix: the top's floorplan puts a Metal1 routing obstruction in a ring 0.5 um
wide around each of its nine SRAMs. The SRAMs' pins are on Metal2, so pin
access is unchanged, and the ring lies inside the 12 um halo, which holds no
cells. After it, no Metal1 shape of the top lies within 0.5 um of an SRAM
edge (a scan of the routed DEF), the router reports no violation, and the
flow's slack is 0.100 ns setup and 0.087 ns hold.

Whole sign-off run of run 28 (``signoff run signoff/azi_top.toml -j 8
--record``, 36 minutes):

.. code-block:: text

   PASS  slack        45 of 45 items passed, 246 s
   FAIL  drc          3 of 5 items passed, 1581 s
         fail rule/metal1_pin_Offgrid: 12288 of '3.1 metal1_pin_Offgrid: ...' at (1196.63, 2178.94) in azi_top ...
         fail pending/rule/M1.e: nothing fails under the pending row azi_top:drc:rule/M1.e: remove the row
   ERROR lvs          12 of 13 items passed, 861 s
         error inside/azi_part: nothing shows that this macro is clean: ...
   FAIL  levels       0 of 1 items passed, 0 s
         fail azi_part: no run of its own has judged this GDS; see 'signoff help levels'
   figures: ... setup_slack_ns=0.038726 hold_slack_ns=0.05304 ... power_mw=91.091 ...

M1.e is gone. The 12,288 new markers all lie inside the sixteen SRAMs of the
partitions, 768 in each, and none in the top's own nine. The GDS merge reads
the kit's SRAM layout and then the partition's layout, which carries its own
copy of the same SRAM; the reader renames that copy
``RM_IHPSG13_1P_256x48_c2_bm_bist$1``. Sign-off treats the kit's macros as
black boxes by name, so it checked the inside of the renamed copy, whose
pin shapes are not on the 5 nm grid. The merge now compares each such copy
with the kit's cell, hierarchy included, replaces it by the kit's cell when
they are equal and stops when they differ; a copy with one shape added to a
subcell was seen to fail the comparison.

The lvs and levels items fail because the partition's GDS was rebuilt on
this machine and no sign-off run of the partition has judged it yet. The
partition's own whole run comes first in the final sign-off.

Repair pricing and the ECO stage (runs 29 to 31)
------------------------------------------------

In run 28 the setup repair after the tree and on the global routes stopped
short of the stage margins (0.25 ns at both) with the note that area was not
short: 1.06 to 1.09 mm2 free, 54 to 55% of the cell area, with a percent of
the period priced at 2.8% of area. The strip has that room, so the top's
repair now prices area low (the tool layer's repair pricing). There was also
no stage that repaired the routed database, and the route stage's margin of
0.20 ns was only reported. The new ECO stage times the routed database with
the flow's extraction at both corners and repairs there when setup is under
the route margin or hold is missed.

The first ECO also repaired hold at every endpoint under the 0.10 ns hold
margin and inserted 4,414 hold buffers for 38 endpoints on a database whose
worst hold slack was 0.087 ns. It now repairs hold only where it is missed.

Derived outline (runs 29 and 30)
--------------------------------

The outline derived at RTL freeze (section Derived outline of the
specification) narrows the partition from 1350.72 to 1346.88 um and the die
from 2980 to 2977 um. A copy of the repository with only those two sizes
changed went through the whole flow:

.. list-table::
   :header-rows: 1

   * - Run
     - Outline
     - Pricing, ECO
     - Partition setup, hold (ns)
     - Top after tree
     - Top global route, before and after repair
     - Top routed
     - Top after ECO, setup and hold
   * - 29
     - derived
     - neither
     - 0.139, 0.086
     - 0.029
     - -0.107, -0.080
     - -0.106
     - no ECO stage (-0.040 and 4,414 hold buffers with the first ECO)
   * - 30
     - derived
     - both
     - 0.139, 0.086
     - 0.029
     - -0.285, 0.023
     - 0.022
     - 0.022, 0.083 (one cell changed)
   * - 31
     - present
     - both
     - 0.192, 0.091
     - 0.194
     - -0.321, 0.212
     - 0.099
     - 0.187, 0.085 (18 cells changed, 35 nets routed again)

The partition places at 62.1% at the derived outline, against 61.7% at the
present one. In run 29 the worst top path ran from the square-root pipeline
to the pivot's ``out_scale`` register, 0.106 ns short. In run 30 the worst
paths are the reads of weight-table SRAM 2 into its capture registers, at
0.022 ns: the SRAM's clock pin is reached 0.22 ns before its capture
registers in the built tree (4.75 against 4.97 ns at global route), and the
5% derates on the branches below their split, which is high in a tree about
37 buffers deep, turn that into a lag of 0.39 ns in the report (SRAM clock at
5.129 ns launch, capture at 4.744 ns). The read then keeps only 0.022 ns.

Run 31 has the present outline with the pricing and the ECO stage, 0.187 ns
of setup and 0.085 ns of hold in the flow's extraction. The derived outline
waits for the closure pass, where the SRAM clock pins run as early as the
specification allows (section Read path).

Clock repeater spacing (run 32)
-------------------------------

Flat timing of run 31 with the flow's extraction still gave a ``core_clk``
insertion delay of 5.202 ns against 5.1 ns (4.683 ns at the earliest sink,
skew 0.519 ns). The worst launch path of run 29 shows why: from the
south-west pin the clock passed about 37 tree buffers of 0.11 to 0.19 ns
each before the solver's leaves, because the tree buffers stood at most
151.2 um apart, the partition's spacing, on a die 2980 um wide. The top's
clock nets are estimated and routed on TopMetal1 and TopMetal2, whose
resistance lets a buffer drive far longer spans, so the top's spacing was
set to 400 um and the partition's kept.

.. list-table::
   :header-rows: 1

   * - Figure (flow extraction, slow corner)
     - Run 31
     - Run 32
   * - Flat ``core_clk`` insertion, latest sink
     - 5.202 ns
     - 3.752 ns
   * - Flat ``core_clk`` insertion, earliest sink
     - 4.683 ns
     - 3.252 ns
   * - Flat skew
     - 0.519 ns
     - 0.500 ns
   * - Flat setup, hold (slow corner)
     - 0.187, 0.259 ns
     - 0.192, 0.174 ns
   * - Flat hold, fast corner
     - 
     - 0.083 ns
   * - Top setup, hold after the ECO stage
     - 0.187, 0.085 ns
     - 0.206, 0.083 ns

Run 32 is the layout of this pass. Every flat limit is met in both modes at
both corners; the open item on the insertion delay is closed.

Not done
--------

The early SRAM clock is not built. The ECO was not tried on sign-off's own
extraction, and only one ECO round runs. The derived outline was tried with
the partition's repeater spacing at the top, before run 32.
