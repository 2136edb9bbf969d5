RC correlation, stage margins and broadcast stages
==================================================

Three targets of the specification are not measured by sign-off: the RC
correlation of the global-route estimate with sign-off extraction, the stage
setup margins, and the register stages of the weight broadcast. Each has a
script of its own and a make target, and each was run on the routed
partition and the routed top of run 33 (commit 68a6283, the outline derived
at RTL freeze)::

   make correlation
   make stage-margins
   make broadcast-stages

The first two read a finished sign-off run of each level (``SIGNOFF_OUT_azi_part``
and ``SIGNOFF_OUT_azi_top``, by default the folders of a whole run under
``build/signoff``) and stop when its ``report.json`` is missing or names
another final DEF than the one in the build. ``CORR_INPUT`` can point the
targets at copies of ``build/azi_part`` and ``build/azi_top`` while the flow
rewrites them.

Method
------

``scripts/rc_correlation.tcl`` runs twice at each level. The first session
reads ``global_route.odb`` with the functional constraints at the slow
corner, estimates parasitics from the global routes and keeps the 500 worst
setup paths, one for each endpoint (register setup and output checks, not
recovery). The second reads ``final.odb`` with sign-off's slow-corner SPEF
and times the same start and end points again. Path delay is the data
arrival at the endpoint minus the clock arrival at the launching instance's
clock pin, so the clock-to-output arc is in and the clock tree is out. WNS
at sign-off is the worst setup slack of sign-off's own endpoint table for
the functional mode at the slow corner. The session also prints the WNS
that it computes itself from the same SPEF, as a check that the reading is
the same.

``scripts/stage_margins.tcl`` runs once for each stage and level, and times
the stage's database as the flow did at that stage: placement on ideal
clocks with the placement estimate, the clock tree stage on propagated
clocks with the placement estimate, global route with the global-route
estimate, and detailed route with the flow's own extraction. Every endpoint
of sign-off's table (setup, output and recovery, functional mode, slow
corner) is looked up. An endpoint that cannot be found stops the script. An
endpoint whose stage slack is at least the stage's margin in
``flow/settings.tcl`` and whose sign-off slack is negative is listed and
fails the stage. The script also prints the largest loss from the stage to
sign-off among the endpoints that passed within 0.5 ns above the margin.

``scripts/broadcast_stages.py`` reads both routed netlists and the kit's
Liberty, and walks forward from every ``A_DOUT`` bit of the eight weight
table SRAMs through logic and into each partition instance. A register is
entered at its functional data pin only (scan inputs are left out), and each
register passed adds one stage. Every MAC input register
(``u_mac.weight_q``) of every partition must be reached at exactly 5
stages, and the count must be the same for the four partitions.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - azi_part
     - azi_top
   * - Mean path delay, global route / sign-off (ns)
     -
     - 5.170 / 5.213
     - 5.603 / 5.610
   * - Mean delay error
     - within 5%
     - -0.83%
     - -0.12%
   * - Setup WNS, global route / sign-off (ns)
     -
     - 0.246 / 0.110
     - -0.020 / 0.093
   * - WNS difference (ns)
     - within 0.2
     - 0.136
     - -0.113
   * - Paths not found on the routed database
     - 1 in 50
     - 0 of 500
     - 0 of 500
   * - Endpoints that passed a stage margin and fail at sign-off
     - 0
     - 0
     - 0
   * - Broadcast register stages, u_part0 to u_part3
     - 5, equal
     - 5, 5, 5, 5 (384 of 384 registers)
     - run 33

The partition's 500 paths are 279 in ``u_mac``, 192 in ``u_fetch`` (line
bank reads) and 29 at the outputs. Path by path the estimate lies between
8.5% below and 1.3% above sign-off, and slack between 0.08 ns worse and
0.46 ns better. The top's 500 paths are 381 weight-table reads, 112 in the
solver and 7 in the sequencer; the estimate lies between 3.9% below and 2.9%
above sign-off, and slack between 0.15 ns worse and 0.24 ns better. The
earlier scratch comparison in ``2026-12-22-partition-route.rst`` (1.1% low,
0.219 against 0.173 ns) left the clock-to-output arc out of the delay, which
is why its mean was 2.348 ns.

At run 32, before the flow's extraction took the kit's cut resistances
(``2026-12-22-extraction-outline.rst``), the top missed the WNS limit:
0.224 ns at global route against -0.001 ns at sign-off, a difference of
0.225 ns, with a mean delay error of -0.17%.

The stages of the broadcast, as the walk found them in the routed netlists:

.. code-block:: text

   BROADCAST stage=1 registers=top:u_weight_table.capture
   BROADCAST stage=2 registers=top:u_broadcast.select_data
   BROADCAST stage=3 registers=top:u_broadcast.wt_data
   BROADCAST stage=4 registers=partition:wt_data_q
   BROADCAST stage=5 registers=partition:u_mac.weight_q

Stage margins
-------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Margin (ns)
     - azi_part passing / largest loss (ns)
     - azi_top passing / largest loss (ns)
   * - placement
     - 0.00
     - 4,745 / 0.308
     - 54,494 / 0.160
   * - clock tree
     - 0.25
     - 4,745 / 0.277
     - 54,448 / 0.461
   * - global route
     - 0.10 (partition), 0.25 (top)
     - 4,745 / 0.153
     - 54,404 / 0.455
   * - detailed route
     - 0.07 (partition), 0.10 (top)
     - 4,745 / 0.071
     - 54,494 / 0.409

No endpoint fails at sign-off at either level, so none can escape, and both
levels pass at every stage. The losses show that at both levels the margins
of the clock tree and global route stages are smaller than the worst loss
seen near them, and at the top the route margin as well (0.409 against
0.10 ns): an endpoint that repair leaves just above a margin can still fail
at sign-off. The partition's worst are the products in ``u_mac``
(``q_product_q[7][21]``, ``i_product_q[0][23]``). The top's worst at the
route stage is ``u_solver.u_engine.g_lane[2].u_lane.multiplicand_q[9]``,
0.594 ns in the flow's extraction and 0.185 ns at sign-off. The flow's
extraction now matches sign-off's SPEF, so that loss lies in the timing of
the slow corner, whose wire scaling the flow does not apply; the mean loss
over all of the top's endpoints at the route stage is 0.052 ns. The ECO
stage repairs only to the route margin, so an endpoint on long wires that
repair leaves just above it can still fail at sign-off; in this run none
did. This is listed as a weakness of the route margin.

At run 32 the top had one escape at every stage:
``u_solver.u_backsub.multiplier_q[8]``, 0.277 ns at the route stage and
-0.001 ns at sign-off.

Checks on bad inputs
--------------------

Each script was seen to fail on a bad input:

* Correlation with the top's SPEF given as the partition's sign-off
  extraction: ``CORR level=azi_part error="16807 drivers without parasitics"``.
* Stage margins with one sign-off slack in the partition's table set to
  -0.050 ns (``u_mac.q_product_q[6][23]``): every stage lists it and fails,
  for example
  ``MARGIN_ESCAPE level=azi_part stage=route endpoint=u_mac.q_product_q[6][23]$_DFF_PN0_/D stage_slack=0.209 signoff_slack=-0.050``.
* Broadcast stages on a copy of the top netlist in which one branch
  register of ``u_part2`` (``u_broadcast.wt_data[197]``) was bypassed:
  ``BROADCAST partition=u_part2 mac_input_registers=96 reached=96 stages=4,5 limit=5 result=FAIL``.
* A missing netlist, SPEF or sign-off table stops each script with an error.

Not checked
-----------

Correlation and margins are measured in the functional mode at the slow
corner only. Hold, the shift mode and the fast corner are not compared. At
the top the partitions are timed by their Liberty views, as sign-off does,
so paths inside the partitions count only at the partition level. The
broadcast walk counts registers on the data path and does not check that
each stage is clocked every cycle, which the RTL assertion on
``BROADCAST_STAGES`` covers in simulation.
