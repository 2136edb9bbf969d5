Corner RC, register names and pin pitch (runs 34 to 36)
=======================================================

Report
------

Run 33 signed off at both levels, but three of its figures rested on the
flow reading the layout differently from sign-off, and two of its sign-off
configurations listed registers as retimed that synthesis had not moved.

* The stage-margin script found a loss of 0.409 ns from the top's route
  stage to sign-off on ``u_solver.u_engine.g_lane[2].u_lane.multiplicand_q[9]``
  (0.594 ns in the flow's extraction, 0.185 ns at sign-off), against a route
  margin of 0.10 ns.
* The rtl check could not pair 54 of the partition's 1,004 registers (the
  MAC's group sums and accumulators) nor the top's solver arrays, so both
  configurations held ``[[retimed]]`` entries, and the top's check needed six
  times the tools' time-out.
* The pin table of the specification gives a pitch of four tracks at the top
  and two in the partition, but ``scan_out[15]`` stood 0.48 um from
  ``ingest_tdata[46]`` and the partition's ``core_clk`` 0.42 um from
  ``wt_data[92]``. The floorplan check did not look at pitch.

Diagnosis
---------

Sign-off writes one extraction and times its corners with the capacitance
scaled: the header of each SPEF file of run 33 reads ``*C_UNIT 1.12 PF`` at
the slow corner, ``1 PF`` at the typical and ``0.88 PF`` at the fast, with
the same resistance and the same values below. The flow read one unscaled
SPEF at every corner, and its estimates used the layer table unscaled, so
its slow timing was 12% light on wire capacitance. The long solver nets of
the top showed it most.

The rtl check reads the RTL with the bits of an unpacked array counted over
the whole array (``u_mac.i_group_q[51]``), and names a register that drives
an output port after the port. Synthesis named them by element
(``u_mac.i_group_q[1][25]``), which the check paired for some arrays and not
for others.

The pin placer keeps its pitch only among the pins that it places itself.
The pins placed by hand first (both clocks and the top's own scan ports) had
neighbours at one to three tracks.

Fix
---

* The layer RC table is written as a table with a capacitance scale for each
  corner (1.12, 1.00, 0.88). Every stage applies it at each corner that it
  loads, and synthesis at the slow corner. The ECO and finish stages extract
  once and write ``final_slow.spef``, ``final_typ.spef`` and
  ``final_fast.spef`` with the capacitance unit scaled as sign-off's, and the
  partition's timing views are written from the SPEF of their corner.
* Synthesis names array bits over the whole array. Both ``[[retimed]]``
  entries are removed.
* The floorplan scripts exclude a stretch of one pitch on each side of every
  hand-placed pin before the pin placer runs. The floorplan check fails on
  neighbouring pins closer than the pitch, and on a placed partition more
  than two points away from its 62% utilization.

The first run of the new pitch check on the layout of run 33 failed, for
example:

.. code-block:: text

   FAIL  ports ingest_tdata[46] and scan_out[15] stand 0.48 um apart on the north edge, at least 1.92 on Metal4
   FAIL  ports wt_data[92] and core_clk stand 0.42 um apart on the east edge, at least 0.84 on Metal3

Runs
----

Run 34 is the corner RC and the array names. Run 35 raised the top's
placement and global-route margins to 0.15 and 0.40 ns. Run 36 returned to
the margins of run 34 and added the pin exclusions; it is the layout of
commit 278468a, and the clean rebuild of ``make signoff`` gave byte-identical
final DEFs. Sign-off figures here come from runs of the slack and
parasitics checks alone on each layout.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 33
     - Run 34
     - Run 35
     - Run 36
   * - Partition after the ECO stage, setup / hold (flow)
     - 0.138 / 0.098
     - 0.317 / 0.073
     - as run 34
     - 0.312 / 0.084
   * - Partition sign-off, setup / hold
     - 0.110 / 0.058
     - 0.314 / 0.070
     - as run 34
     - 0.312 / 0.075
   * - Top after the ECO stage, setup / hold (flow)
     - 0.122 / 0.069
     - 0.141 / 0.073, no repair
     - 0.194 / 0.070, no repair
     - 0.081 / 0.098, 195 cells changed
   * - Top sign-off, setup / hold
     - 0.093 / 0.086
     - 0.182 / 0.037
     - 0.199 / 0.058
     - 0.130 / 0.097
   * - RC correlation, partition: mean delay, WNS difference
     - -0.83%, 0.136
     - 0.60%, 0.009
     - as run 34
     - 0.31%, -0.025
   * - RC correlation, top: mean delay, WNS difference
     - -0.12%, -0.113
     - 0.64%, -0.066
     - 0.27%, -0.052
     - 0.18%, 0.010
   * - Partition rtl check without retimed entries
     - fails
     - 1,076 of 1,492 proved, rest on random runs, 164 s
     - as run 34
     - as run 34

Stage margins
-------------

Worst loss from each stage to sign-off among the endpoints within 0.5 ns
above the stage's margin, in ns. No endpoint escaped at any stage of any
run.

.. list-table::
   :header-rows: 1

   * - Level, stage
     - Margin
     - Run 33
     - Run 34
     - Run 35 (margin)
     - Run 36
   * - partition, placement
     - 0.00
     - 0.308
     - -0.035
     -
     - -0.032
   * - partition, clock tree
     - 0.25
     - 0.277
     - 0.008
     -
     - 0.005
   * - partition, global route
     - 0.10
     - 0.153
     - 0.018
     -
     - 0.016
   * - partition, route
     - 0.07
     - 0.071
     - 0.004
     -
     - 0.011
   * - top, placement
     - 0.00
     - 0.160
     - 0.109
     - 0.260 (0.15)
     - 0.150
   * - top, clock tree
     - 0.25
     - 0.461
     - 0.173
     - 0.471 (0.25)
     - 0.428
   * - top, global route
     - 0.25
     - 0.455
     - 0.369
     - 0.578 (0.40)
     - 0.297
   * - top, route
     - 0.10
     - 0.409
     - 0.019
     - 0.013 (0.10)
     - 0.009

At the route stage the flow's extraction now reads the layout as sign-off
does, and the route margin covers the loss at both levels. Since the ECO
stage repairs the routed database to that margin, an endpoint that an
earlier stage leaves short is still judged on the routed layout before
sign-off.

At the top, placement, the tree and global route lose more than their
margins. On the worst path of run 35 (``u_solver.u_engine.diag_q[21]`` to
``g_lane[3].u_lane.multiplicand_q[21]``) the global-route estimate read
0.805 ns of slack and the routed layout 0.202 ns, with the same cells. Five
of its nets read 20 to 70% more capacitance after detailed routing. Over a
sample of 4,869 nets of the routed top, the global-route estimate of wire
capacitance is within 3.2% of extraction (402 solver nets: 2.2%), and
within 7% on nets of 20 fF and more, so the loss is the spread of single
long nets and not a bias that the layer table could take out. Raising the
margins (run 35) moved the window of near-critical endpoints up, and the
losses with it, so the earlier margins stay repair aims. This stays open.

What stays open
---------------

* The top's placement, tree and global-route margins do not cover the worst
  loss near them.
* Run 36's ECO stage ended at 0.081 ns in the flow's extraction, short of
  the route margin of 0.10 ns (sign-off 0.130 ns).
* Global-route overflow at the top rose to 553 tracks on 486 edges (run 33:
  104), with no edge short of tracks and no router violation.
* Hold, the shift mode and the fast corner are not in the correlation or the
  stage margins.
