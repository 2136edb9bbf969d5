Top clock trunk and spine
=========================

The clock structure of the plan's clocking section was built in the top's
clock tree stage, in five forms, each from the placement of run 20. All of
them put the insertion delay of ``core_clk`` below 5.1 ns at the tree stage,
and the three that were routed had no router violation, but none kept setup
slack positive after routing. The flow therefore still builds the tree of run 20, and the
insertion delay of 5.26 ns stays open.

Structure
---------

The same trunk stood in every attempt. A ``sg13g2_buf_16`` root buffer was
placed in the rows south of the partitions below the ``core_clk`` pin. A
second one at x = 1384 um, just east of the partitions' halo, drove the
spine north to a buffer at the mean height of the four partition clock pins
(y = 1150 um). That buffer fed one spine buffer for the south half and one
for the north half. Each half drove the taps of its two partitions, placed
beside their clock pins, and the taps of its leaf regions, each at the mean
place of its sinks. The trunk nets got a non-default rule of double width
and spacing on TopMetal1 and TopMetal2, and the router was told to keep them
on those two layers. Every tap stood five buffers from the pin, and the
partition pins were reached at about 1.0 ns before any padding.

The top has 15,272 sinks on ``core_clk``: 4,719 registers, 9 SRAM clock
pins, 4 partition pins, and 260 clock gates with 10,540 registers behind
them.

Attempts
--------

1. **Tree builder on the tap nets.** Eight leaf regions (the strip in two
   columns and four rows at the partition pitch).
   ``clock_tree_synthesis -clk_nets`` was given the leaf tap nets, the 260
   gated nets and the ``ingest_clk`` net. The gated branches were not
   balanced against the rest, and the top's registers arrived between 1.43
   and 4.16 ns. With the gated nets listed first, the tree builder put the
   registers 3.39 ns apart. Not routed.

2. **Leaf clock and padding.** While the trees were built, ``core_clk`` was
   replaced by a clock on the leaf tap outputs, so that the tree builder
   kept the trunk and balanced the gated branches of each region as it does
   from a clock source. The regions came out between 1.53 and 2.97 ns below
   their taps. After the tree, each early tap got a chain of
   ``sg13g2_buf_2`` cells at its input (about 0.11 ns a cell) until the mean
   arrival of its registers matched the latest one. The partitions counted
   with the insertion delay of their timing model.

3. **SRAMs on their own taps.** As attempt 2, with the SRAMs of each half on
   a tap of their own off the spine, each padded to 0.25 ns ahead of the
   mean arrival of the flops that capture its read data. This took 229
   padding cells at the SRAMs, 48 at the partitions and 43 at the leaf
   taps. The same form with the tree builder's skew bound at 0.1 ns in
   place of 0.25 ns gave -0.180 ns after repair at global route and was
   stopped there.

4. **One leaf region, SRAMs on their own taps.** As attempt 3 with the whole
   strip under one leaf tap. The SRAMs needed 32 or 33 padding cells each.
   After repair at global route, the weight table's read paths missed setup
   by 0.864 ns and its write paths missed hold by 0.311 ns. Not routed.

5. **One leaf region, SRAMs in the leaf tree.** As attempt 4, with the
   SRAMs left to the tree builder. Only the four partition taps were padded
   (17 cells each). The tree builder took 235 s in place of 17 s, and it
   delayed the ``ingest_clk`` tree to about 3.9 ns so that paths into
   ``core_clk`` keep hold.

Results
-------

Slack is at the slow corner in the flow's own extraction, hold at the fast
corner. Insertion and skew after routing are from ``make flat-timing`` at
the slow corner (``core_clk``, every register and SRAM clock pin of the flat
design). Overflow is the last global route's.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 20
     - Attempt 2
     - Attempt 3
     - Attempt 5
   * - Setup after the tree (ns)
     - 0.144
     - -0.082
     - -0.123
     - 0.006
   * - Overflow at global route (tracks)
     - 12
     - 115
     - 32
     - 60
   * - Setup after repair at global route (ns)
     - 0.123
     - -0.035
     - -0.184
     - -0.014
   * - Router violations
     - 0
     - 0
     - 0
     - 0
   * - Setup routed (ns)
     - 0.153
     - -0.324
     - -0.212
     - -0.118
   * - Hold routed (ns)
     - 0.088
     - 0.083
     - 0.015
     - 0.073
   * - Endpoints under the route margin
     - 0
     - 111
     - 317
     - 43
   * - Flat insertion delay, mean and max (ns)
     - 5.072, 5.259
     - not run
     - 4.077, 4.348
     - 4.547, 4.768
   * - Flat skew (ns)
     - 0.492
     - not run
     - 0.519
     - 0.512

Limiting cause
--------------

The routed misses are long paths inside the solver, with the clock of the
capture register early. The worst path of attempt 3 runs from
``u_solver.u_backsub.partial_target_q[0][0]`` to
``u_solver.u_backsub.g_total[1].value_q[15]`` through 5.8 ns of logic, and
both registers hang on the same leaf tap::

   3.992 ^ u_solver.u_backsub.partial_target_q[0][0]$_DFF_PP0_/CLK (sg13g2_sdfrbpq_2)
  10.063 ^ u_solver.u_backsub.g_total[1].value_q[15]$_DFF_PP0_/CLK (sg13g2_sdfrbpq_1)
   0.270   clock reconvergence pessimism
  -0.450   slack (VIOLATED)

In attempt 5 the worst path, from ``u_solver.u_engine.factored_q[0]`` to
``u_solver.u_backsub.multiplier_q[14]``, has its capture clock 0.44 ns
before its launch clock. The leaf trees are 20 levels deep or more, mostly
single buffers that the tree builder adds to bring the ungated branches
level with the deepest gated branch, and inside one leaf tree the register
clocks still differ by 0.3 to 0.4 ns. The 5% derate on the part of such a
tree that two registers do not share costs the rest. Run 20's tree is no
shallower (25 to 38 levels), but its repair kept the same paths positive.
The trunk itself is not the limit: it reaches the partition pins in about
1.0 ns, and the padding that follows only makes up the depth of the leaf
trees. Long chains of small buffers in front of an SRAM clock did not hold
their delay from placement to global routing (attempt 4).

Not checked
-----------

The routed layers of the trunk nets, and whether their TopMetal2 wires add
to the TM2.bR markers that the top's GDS already shows, were not checked.
Shift mode, sign-off extraction and every sign-off check were not run on
any attempt. Attempts 1, 2 and 4 were not timed flat. With the clock scripts
back at run 20, ``make final-top`` first reran only the finish stage and gave
0.153 ns setup and 0.088 ns hold. A later build, after changes elsewhere in
the flow, rebuilt both levels: the partition gave its earlier 0.192 ns and
0.091 ns, and the top 0.131 ns and 0.082 ns with no router violation.
