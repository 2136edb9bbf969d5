Extraction with the kit's cut resistances, and the derived outline (run 33)
=========================================================================

Report
------

The whole sign-off run of the top at run 32 failed on one item:

.. code-block:: text

   setup/func/slow_1p08V_125C  -0.000862 ns
   u_solver.u_engine.factored_q[2] -> u_solver.u_backsub.multiplier_q[8]

The flow's own extraction of the same layout read 0.206 ns on that path
after the ECO stage, 0.225 ns better than sign-off, and the RC correlation of
the top missed its WNS limit by the same amount (0.225 ns against 0.2 ns).

Diagnosis
---------

The partition was rebuilt on this machine and signed off, and its routed
database was extracted in three ways. Each SPEF was compared net by net with
sign-off's (16,821 nets; ratios are this extraction over sign-off's):

.. list-table::
   :header-rows: 1

   * - Extraction
     - Total resistance
     - Median net resistance
     - Total capacitance
   * - The flow's, rules file, cut resistances of the kit's fit (2 ohm)
     - 0.211
     - 0.152
     - 1.037
   * - The same, wire resistance from the technology LEF
     - 0.514
     - 0.360
     - 1.037
   * - The flow's, rules file, cut resistances of the technology LEF
     - 0.9945
     - 0.9945
     - 1.037

A short net (``cfg_shift[0]``, one buffer input) read 11.1 ohm in the flow
against 47.1 ohm at sign-off. Sign-off's SPEF files are the same at all
three corners, and its help says that it takes the via resistances as for
its IR analysis, that is the kit's: 22 ohm a contact, 20 ohm a cut from
Via1 to Via4, 4 and 2.2 ohm for the top vias. The flow set the cut layers
to the kit's fitted values (2 ohm for Via1 to Via4) for its estimates, and
its extraction took them from there. Nets with many cuts, such as the
solver's long nets that climb to the upper layers, were therefore read far
too fast.

Fix
---

* The kit set-up writes ``extraction_rc.tcl`` with the technology LEF's
  resistance for every cut layer. The ECO and finish stages source it before
  they extract, so the ECO repairs, and the final SPEF and the partition's
  timing views are read, with sign-off's cut resistances. The placement,
  tree and global-route estimates keep the fit.
* The top's route margin falls from 0.20 ns, which stood for the gap, to
  0.10 ns, kept for the slow corner's wire scaling, which the flow's timing
  does not apply.
* Both levels are built at the outline derived at RTL freeze (partition
  1346.88 x 515 um, die 2977 x 2290 um). The trials at that outline (runs 29
  and 30) had left the top at 0.022 ns in the flow's extraction.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 32 (2980 x 2290 um, fitted cuts)
     - Run 33 (2977 x 2290 um, kit's cuts)
   * - Partition routed, setup / hold (flow)
     - not kept
     - 0.138 / 0.098, no ECO needed
   * - Partition sign-off, setup / hold
     - 0.174 / 0.085
     - 0.110 / 0.058, SIGNOFF PASS
   * - Top global route, before / after repair
     - not kept
     - -0.230 / -0.020
   * - Top before the ECO (flow)
     - 0.150
     - 0.012
   * - Top after the ECO (flow), cells changed
     - 0.206, 19
     - 0.122, 2
   * - Top sign-off setup (func, slow)
     - -0.000862
     - 0.093
   * - Flow minus sign-off, top setup
     - 0.207
     - 0.029
   * - RC correlation of the top, WNS difference
     - 0.225 (fails 0.2)
     - -0.113
   * - Stage-margin escapes at the top
     - 1 at every stage
     - 0

The top figures of run 33 at sign-off are those of its whole run
(``runs/signoff-azi_top.txt``, SIGNOFF PASS); a run of the slack and
electrical checks on the same layout read the same setup slack (0.09272 ns)
and hold slack (0.085891 ns).

The first two whole runs of the top on this layout failed one check, rtl:
1,145 of 9,221 registers' next states differed, because 8,401 registers of
the RTL, most of the solver's, had no partner in the netlist. In both runs
the check's proof against the RTL as written ran for about 13 minutes and
stopped, and the check then read the RTL in a form whose memory registers
are named flat (``centre_state_q[81]`` where the netlist has
``centre_state_q[0][0]``). The top's configuration gave every tool three
times its time-out; at six times (``patience = 6``) the proof finished, and
the whole run passed with the rtl check at 4,030 s. 431 of its 55,951
compare points rest on the check's random runs; the equivalence run
(``make equiv``) proves the routed netlist in full. The partition figures are from its whole run, which passes.
The partition's routed setup at sign-off fell from 0.174 to 0.110 ns, which
is its own reading of the cut resistances on the MAC's product paths.

What stays open
---------------

The route stage's margin at the top is below the worst loss that the
stage-margin script finds there (0.409 ns on a solver lane register with
long wires), because the flow does not apply the slow corner's wire scaling
(``2026-12-22-correlation.rst``).
