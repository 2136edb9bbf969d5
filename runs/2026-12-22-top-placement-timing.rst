Top placement timing
====================

With the derived partition width the top placed, but with timing-driven
global placement, electrical repair and legalization alone it missed the
placement target of -0.32 ns::

   wns max -0.490
   tns max -8.794

The worst paths, from ``build/azi_top/place_paths.rpt``:

.. list-table::
   :header-rows: 1

   * - Start
     - End
     - Slack (ns)
   * - ``u_solver.u_engine.g_lane[2].u_lane.multiplier_q[3]``
     - ``u_solver.u_engine.g_lane[2].u_lane.low_q[33]``
     - -0.490
   * - ``u_weight_table.g_macro[1].u_sram.u_macro``
     - ``u_weight_table.capture[48]``
     - -0.282
   * - ``u_solver.u_engine.set_q[1][5]``
     - ``u_solver.u_engine.g_lane[3].u_lane.accumulate_q[11]``
     - -0.261

Cause
-----

The lane multiplier path had 44 cells, 20 of them buffers that placement
had added on single-fanout nets. The SRAM read path had no logic, but the
capture flop stood about 250 um from the data pin (0.049 pF), after a
clock-to-output of 5.53 ns. With a target density of 0.70 and a minimum
feasible density of 0.77, the placer spread every module over the strip.

Fix
---

Three changes, in this order:

* ``repair_timing -setup`` after detailed placement, followed by a second
  legalization. That left one end, the SRAM capture flop, at -0.242 ns.
* ``flow/sram_capture.tcl`` moves every flop that takes an SRAM data output,
  with any buffers between, in front of its pin after global placement, so
  that the capture registers stand at the macro's pin edge as the plan
  requires. 416 flops move at the top and 191 in the partition.
* The top's target density is 0.88, so that the solver and the other units
  stay compact instead of spreading to the mean density.

.. list-table::
   :header-rows: 1

   * - Step
     - WNS (ns)
     - TNS (ns)
     - Wire (um, placement estimate)
   * - repair_design only, density 0.70
     - -0.490
     - -8.794
     - 7,868,128
   * - with setup repair
     - -0.242
     - -0.242
     - 
   * - with capture placement, density 0.88
     - 0.000 (worst +0.230)
     - 0.000
     - 7,375,431

The worst paths left are the weight table reads into their capture flops, at
+0.23 ns with ideal clocks. The plan's 0.3 ns early SRAM clock is not yet
applied, because there is no clock tree. The partition's worst path,
``u_mac.weight_q[39]`` to ``u_mac.q_product_q[3][22]`` (a 12 x 12 product,
27 cells deep), meets with +0.2 ns.

Setup repair restructured 3,044 logic cones, which will make the equivalence
check of the layout netlist slower. Hold, global-route overflow and
congestion are not measured at this stage. The placement estimate shows the
top 1% of routing regions at 1.2 times their capacity, which is a risk for
routing.
