Top size
========

The first synthesis of the top (commit dad95ca) gave 100,782 cells, of which
94,300 count against the sign-off size check once buffers are set aside. The
check allows 1.5 times the specification's 60,000, so 90,000. The weight
solver alone was about 64,600 cells, and the top's other units about 35,900.

Cause
-----

Two things made the top large. Synthesis keeps every register under its own
name, so that equivalence and the sign-off RTL check can pair them, and under
that policy it infers no clock gates: every wide register that loads under an
enable kept a multiplexer for each bit. The FIFOs, the settings banks, the
router's stage registers and the solver's matrix storage hold about 15,000
such bits. In the solver, each lane's two-stage multiplier and the operand
selection across three slots were also built wide and deep, and two paths
missed the period after placement by 0.49 and 0.26 ns::

    u_solver.u_engine.g_lane[2].u_lane.multiplier_q[3] -> low_q[33]   -0.490  26 gates
    u_solver.u_engine.set_q[1][5] -> g_lane[3].u_lane.accumulate_q     -0.261  28 gates

Fix
---

The wide storage groups now sit behind ``azi_clock_gate`` instances, with
``scan_en`` on each gate's test enable: 74 gates in the top's own units and
194 in the solver. The solver's lane multiplier became three stages, the
oldest ready slot is picked from registered age flags, the operand selects
are registered a cycle ahead, and the back substitution's second multiplier
was narrowed to 21 bits. Every change is bit-exact with the model, and the
ten bench runs pass.

.. list-table::
   :header-rows: 1

   * - Figure
     - dad95ca
     - 0a5e573
   * - Top cells, buffers aside
     - 94,308
     - 70,192
   * - Logic, buffers, flops, clock gates
     - 76,575, 6,461, 17,733, 0
     - 52,323, 4,633, 17,601, 268
   * - Placed WNS (worst slack)
     - 0.000 (+0.230)
     - 0.000 (+0.274)
   * - Top utilization after placement
     - 75.8%
     - 65.4%
   * - Solver interval and fill (cycles)
     - 48.99, 185
     - 53.31, 196
   * - Table fill in the workload run (cycles)
     - 25,219
     - 27,438

The solver's interval is still within its 56-cycle target and the table
within 28,816 cycles, but the fill has only 4 cycles of margin left to its
200-cycle target. The bench's ten runs took 16 s instead of 2.6 s, because
each gated clock is a clock of its own in the simulator. The clock tree,
clock-gate hold and scan shift through the gates are not checked yet.
