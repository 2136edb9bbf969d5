Partition early checks and the kit views
========================================

The first placed partition (``make place-part``) was read by
``signoff run signoff/azi_part.toml --early build/azi_part/place.def``, and
every check that loads the DEF stopped before judging anything::

   ERROR placement    0 of 1 items passed, 0 s
           error run: openroad exited with 1: [WARNING ODB-0167] error: cannot file VIA GENERATE rule in technology (viaTop1Array).
   ERROR sdc          0 of 1 items passed, 0 s
   ERROR exceptions   0 of 1 items passed, 0 s
   ERROR constrained  0 of 1 items passed, 0 s

Cause
-----

The flow had read the technology LEF, cell LEF and Liberty files of the
installed kit (``$PDK_ROOT/ihp-sg13g2/libs.ref``). Sign-off reads the copies in
the flow platform (``$FLOW_HOME/platforms/ihp-sg13g2``). The two technology
LEFs name the generated TopVia1 and TopVia2 rules differently
(``viaTop1Array`` and ``viaTop2Array`` in the kit, ``viagen56`` and
``viagen67`` in the platform), and differ in the TopMetal1 pitch (3.28 and
2.28 um), the TopMetal2 spacing table and the Metal1 wire extension. The
power grid's TopVia1 arrays in the DEF named a rule that sign-off's LEF does
not have. The platform's cell Liberty is also an older revision (0.1.3 against
0.1.4), so timing in the flow would not have matched sign-off's.

Fix
---

``flow/kit/views.tcl`` now writes ``build/kit/views.tcl``, which picks each
view from the platform where it has one and from the kit otherwise, in the
order sign-off uses. Synthesis, every layout stage, the floorplan check and
the pictures read their views from that file. The cell lists, the layer sets,
the tracks and the RC table are still derived from the kit itself, and the
cell names are the same in both copies. The kernel table SRAM
(``RM_IHPSG13_1P_256x32_c2_bm_bist``) has no platform copy and comes from the
kit.

.. list-table::
   :header-rows: 1

   * - Check
     - Kit views
     - Platform views
   * - lock
     - pass
     - pass (2 items)
   * - placement
     - error
     - not applicable (the kit needs no taps)
   * - sdc
     - error
     - pass (20 items)
   * - exceptions
     - error
     - pass (3 items)
   * - constrained
     - error
     - pass (19 items)

The early run timed 9,262 endpoints with 5 exceptions. It judges constraints
only, with ideal clocks and no parasitics, so it says nothing about slack.
