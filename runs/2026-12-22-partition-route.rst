Partition clock tree, routing and first layout checks
=====================================================

The placed partition was taken through the clock tree, repair at both
corners, global and detailed routing, antenna repair, fill and extraction,
and the sign-off layout checks were run on the routed DEF::

   signoff run signoff/azi_part.toml -j 6 --only slack,electrical,routing,antenna,placement,macros,grid

The first run routed with no router violation, but three checks failed on
content:

.. code-block:: text

   OPEN  grid         6 of 7 items passed
           fail pins: 16 supply pins are on no net of their kind: scan_chain_buffer_0/VDD, ...
   OPEN  electrical   18 of 19 items passed
           fail port_buffers: 8 ports meet logic with no buffer or pad between: scan_in[0], ...
   OPEN  slack        40 of 42 items passed
           fail hold/shift/fast_1p32V_m40C: -0.026016 ns, scan_in[7] to u_mac.group_pass_q$_DFF_PN0_/SCD

Cause
-----

The chain output buffers are created by the scan stitching after the power
grid has connected every cell, so their supply pins were left open.

Placement buffers the ports, but skips inputs under case analysis. In the
functional constraints ``scan_in`` is held at 0, so each chain head took its
scan input straight from the pin. The shift mode times those paths, and the
hold repair of the flow, which runs on the functional constraints, never saw
them. The input delay counts from the mean clock arrival, and the chain head
sits near the pin, so hold at the fast corner was short by 26 ps.

Fix
---

* ``global_connect`` runs before the clock tree stage and the global route
  stage write their databases.
* The clock tree stage puts a cell in front of every input that drives
  anything other than buffers, and marks it dont_touch, because repair
  otherwise removes a buffer on a constant net. A plain ``sg13g2_buf_2``
  left 9 ps of hold on ``scan_in[7]``. The kit's shortest delay cell
  (``sg13g2_dlygate4sd1_1``, a buffer by function) leaves at least 86 ps on
  every scan input, and the shift setup slack of 23 ns does not notice it.

The first top run then showed ladders of ``rebuffer`` cells left by setup
repair (``2026-12-22-top-clock-tree.rst``). The clock tree stage now
removes every ``rebuffer`` cell that a buffer drives before it repairs,
which took out 269 cells in the partition. Last, the stage margins were set
from the endpoint comparison below, and repair after the tree and at global
route aims at them.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup (ns)
     - Hold (ns)
     - Failing checks
   * - no port cells, no late connect
     - 
     - -0.026 (shift, fast)
     - grid, electrical, slack
   * - ``sg13g2_buf_2`` on the inputs, late connect
     - 0.199
     - 0.009 (shift, fast)
     - none
   * - delay cell on the inputs
     - 0.107
     - 0.056 (func, fast)
     - none
   * - ladders removed
     - 0.100
     - 0.082 (func, fast)
     - none
   * - margins 0.25 after the tree, 0.10 at global route
     - 0.174
     - 0.085 (func, fast)
     - none

Slack is sign-off's, worst over both modes and the three corners. Every run
also fails one item of each check, a row of ``signoff/pending`` under which
nothing fails any more (placement, macros, grid, routing, antenna,
electrical, slack).

Final stage figures
-------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Notes
   * - placement (ideal clocks)
     - 0.276
     - 0
     - not timed
     - 
   * - clock tree, repaired
     - 0.209
     - 0
     - 0.102
     - 599 clock buffers, latency 1.45 to 1.60 ns, tree skew 155 ps
   * - global route, repaired
     - 0.217
     - 0
     - 0.100
     - no overflow, 1,020,377 um of route
   * - detailed route, flow extraction
     - 0.192
     - 0
     - 0.091
     - 0 router violations, 0 antenna violations
   * - sign-off extraction
     - 0.174
     - 0
     - 0.085
     - 

Stage margin
------------

The slack of every register data pin was compared between the tree stage
(placement parasitics), the flow's own extraction after routing, and
sign-off's slow-corner parasitics. Of the endpoints within 0.5 ns, the
worst lost 0.257 ns from the tree stage and 0.066 ns from the flow's
extraction. No endpoint that passed any stage failed at sign-off. The
stage-margin table in ``flow/settings.tcl`` therefore holds 0.25 ns after
the tree, 0.10 ns at global route and 0.07 ns after routing. The repair
after the tree reached 0.209 ns of its 0.25 ns aim, and those endpoints
(in ``u_mac``) all passed at sign-off. The comparison at global route was
made on the worst slack alone, not endpoint by endpoint.

RC correlation
--------------

The 500 worst setup paths of the repaired global route were timed again on
the routed database with sign-off's slow-corner parasitics. Their mean data
path delay was 2.348 ns at global route and 2.374 ns at sign-off, 1.1% low,
and WNS was 0.219 ns against 0.173 ns. Both are inside the targets (5% and
0.2 ns). This was measured with a session of its own outside the flow, and
the project has no script for it yet.

SRAM clocks
-----------

The tree treats the line banks' clock pins like register pins. In the last
run, at the slow corner, ``A_CLK`` of bank 2 sees the clock at 1.617 ns and
its capture flops in ``u_fetch`` at about 1.50 ns, so the bank is clocked
about 0.12 ns after them. The worst read path still has 0.232 ns of slack
after routing, and the worst path of the partition is in ``u_mac``, so no
early SRAM clock was applied. An earlier bank clock would also ease hold
into the banks, whose address pins hold the worst hold slack (0.085 ns at
the fast corner).

Route checks
------------

The detailed route stage counts the router's markers and the nets that
break an antenna rule, and stops the flow if either is above zero. Its
database is then written as ``route_unclean.odb``. On the partition both
counts are 0. The check was seen to fail once on a bad input, a scratch copy
of the stage that routed only up to Metal3 and for one iteration::

   [INFO DRT-0199]   Number of violations = 9226.
   [INFO ANT-0002] Found 3 net violations.
   Error: route_bad.tcl, 31 detailed route left 9226 markers and 3 antenna nets

The global route stage stops on overflow, which the top showed
(``2026-12-22-top-clock-tree.rst``). The GDS merge stops when a placed cell
has no layout, which it did when the SRAM layout was left out::

   gds: cells without layout: RM_IHPSG13_1P_256x48_c2_bm_bist

Decks
-----

The kit's DRC and LVS decks then ran on the merged GDS of the last run
(``signoff run ... --only drc,lvs``, 5 minutes). DRC ran 862 rules with no
marker, and LVS compared 30,948 instances, 16,825 nets and 252 ports with no
fault. The SRAMs are black boxes there, and density was not checked.

Other checks
------------

The remaining layout and timing groups were run on the same database
(``--only clocks,corners,parasitics,power,ir,sdc,constrained,exceptions,equiv,structure,crossings``,
under 2 minutes). Each passed on content, apart from the pending rows as
above, except structure, which reports ``test_mode`` as an input that the
partition never reads.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - clock latency (slow)
     - 1.621 ns
   * - clock skew
     - 0.211 ns
   * - port register skew (slow)
     - 0.118 ns
   * - clock slew (typical)
     - 57.8 ps
   * - power
     - 18.0 mW
   * - static drop, VDD and VSS
     - 0.047% and 0.040%
   * - equivalence of the routed netlist
     - 1,492 of 1,492 registers, 33 outputs

Not checked
-----------

The runs of this record leave out the bench, mutants, coverage, gate-level
simulation, the RTL check and the record.

The SRAM read data pins carry a capacitance limit of ``6.4e-14`` in a
library whose unit is the picofarad, so the flow reports 192 false limit
violations on them, while sign-off reads 64 fF and passes.

The partition inputs have no antenna diode of their own. The top's global
route stage puts one beside each partition pin, but no top has been routed
with them yet.

The partition's views for the top are written from the flow's own
extraction, which uses the kit's nominal RC rules at every corner.
