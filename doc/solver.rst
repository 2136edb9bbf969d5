Weight solver arithmetic
========================

The weight solver turns the settings of one bank and the kernel table into the
512 weight sets of a table. For output j it places the eight taps, looks up the
kernel for every pair of taps and for every tap against the output position,
factors the bordered Gram matrix by Cholesky and solves for the weights. Every
step works on integers in the fixed-point formats below, and the reference
model (``model/solver.py``) reproduces each step bit for bit.

Notation
--------

``round(v, s)`` is ``floor((v + 2^(s-1)) / 2^s)``, rounding half up for both
signs, and ``round(v, 0)`` is v. A value written Qm.f has m + f bits in all,
the sign included for a signed value, and f of them are fractional.
``sat(v, Qm.f)`` clips v to the range of a signed Qm.f value, ``-2^(m+f-1)``
to ``2^(m+f-1) - 1`` in units of ``2^-f``. Divisions by powers of two are
floors.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Format
     - Bits
     - Range or rule
   * - t(j), o(c, j)
     - signed Q16.16
     - 32
     - two's complement, wraps
   * - x(c, j)
     - signed Q17.16
     - 33
     - exact
   * - tap distance d(i)
     - signed Q18.16
     - 34
     - exact
   * - kernel distance D
     - unsigned Q2.16
     - 18
     - saturated just below 4 PRIs
   * - matrix entry A
     - signed Q4.18
     - 22
     - saturated
   * - factor L, right side y, solution w
     - signed Q3.18
     - 21
     - saturated
   * - pivot mantissa u
     - unsigned
     - 16
     - 2^14 to 2^16 - 1
   * - inverse root s
     - unsigned Q6.18
     - 24
     - at most 2^23
   * - weight
     - signed Q2.10
     - 12
     - saturated

Geometry
--------

For output j and channel c, with the registers of the interface specification
(section Geometry and weights):

* ``t(j) = T0 + j * SPACING``, modulo 2^32.
* ``o(c, j) = OFFSET[c] + floor(j * DRIFT[c] / 256)``, modulo 2^32. The
  product is kept to 40 bits, whose bits 39:8 give the second term exactly.
* ``x(c, j) = t(j) - o(c, j)`` as a 33-bit signed difference.
* ``n(c, j) = floor(x / 2^16)``, clamped to 0 to 510. The set's clamp flag is
  raised when the clamp changed n.

Tap i = 2c + k is PRI ``n(c, j) + k`` of channel c, and its distance from the
output position is ``d(i) = x(c, j) - (n(c, j) + k) * 2^16``. Without a clamp,
d(i) lies in [0, 1) for k = 0 and in [-1, 0) for k = 1. After a clamp it can be
far larger, and the lookups below saturate it.

Kernel lookup
-------------

Entry e of the kernel table holds ``K(e/64)`` as a signed 16-bit value v(e)
with 14 fractional bits in bits 31:16, and the slope per 1/64 PRI in the same
format as s(e) in bits 15:0. A distance Δ in Q.16 is looked up as follows:

#. ``D = min(|Δ|, 2^18 - 1)``, which holds every distance of 4 PRIs or more
   at the last entry.
#. ``e = floor(D / 2^10)`` and ``f = D mod 2^10``.
#. ``K(Δ) = round(v(e) * 2^10 + s(e) * f, 6)``, a Q4.18 value. The sum before
   rounding is exact in 27 bits.

The bordered matrix has nine rows and columns, of which the lower triangle is
formed:

* ``A[a][b] = K(d(a) - d(b))`` for ``0 <= b < a <= 7`` (the Gram matrix R),
* ``A[8][b] = K(d(b))`` for ``0 <= b <= 7`` (the right-hand side r),
* ``A[a][a] = (v(0) + REGULARIZATION) * 2^4`` for ``a <= 7``, exact in Q4.18.

``A[8][8]`` is never formed or used. The 36 lookups of a set are the 28
off-diagonal Gram terms and the eight terms of r.

Factorization
-------------

Cholesky runs on the bordered matrix in eight pivot steps, k = 0 to 7. Row 8 of
the factor is then ``y = L^-1 r``. In step k:

#. The pivot unit takes ``A[k][k]`` and returns the inverse root ``s(k)``.
#. Column scaling: ``L[i][k] = sat(round(A[i][k] * s(k), 18), Q3.18)`` for
   i = k + 1 to 8.
#. Trailing update: ``A[i][m] = sat(A[i][m] - round(L[i][k] * L[m][k], 18),
   Q4.18)`` for ``k < m <= i <= 8``, except i = m = 8.

Each product is rounded before it is subtracted, and each update saturates.
The updates of an entry are applied in step order. ``y(k) = L[8][k]``.

Pivot unit
~~~~~~~~~~

The minimum pivot is 2^-10 (256 in Q4.18). A pivot below it, whether zero,
negative or small but positive, is replaced by it and raises the set's pivot
flag. The replaced pivot p then lies between 2^8 and 2^21 - 1.

#. Normalization: z is the smallest even number with ``p * 2^z >= 2^20``, so z
   lies between 0 and 12. The mantissa is ``u = floor(p * 2^z / 2^6)``, between
   2^14 and 2^16 - 1.
#. Square root: ``q = floor(sqrt(u * 2^16))``, between 2^15 and 2^16 - 1.
#. Reciprocal: ``h = floor(2^30 / u)``, between 2^14 + 1 and 2^16. Only
   u = 2^14 gives 2^16.
#. Inverse root: ``s = round(q * h, 14) * 2^(z/2)``, which is 1/sqrt(p) in
   Q6.18. The root and the reciprocal are computed in parallel and the inverse
   root is formed as their product.

For a pivot of 1.0 (2^18) this gives z = 2, u = 2^14, q = 2^15, h = 2^16 and
s = 2^18.

Back substitution
-----------------

The weights solve ``L^T w = y`` with the factor of rows 0 to 7, from w(7) down
to w(0):

#. ``total(i) = y(i) - sum over m = i+1..7 of round(L[m][i] * w(m), 18)``,
   summed exactly.
#. ``w(i) = sat(round(sat(total(i), Q4.18) * s(i), 18), Q3.18)``.

Weight i of the set is ``sat(round(w(i), 8), Q2.10)``, in bits 12i+11:12i of
the 96-bit set. A weight that saturates here raises the set's pivot flag.

Flags
-----

Each written set carries two flags. The clamp flag is raised when any of the
four channels was clamped. The pivot flag is raised when any of the eight
pivots was replaced or any weight saturated. The solver pulses
``clamp_flag`` and ``pivot_flag`` with the set's ``wt_write``, and
``status_clamp`` and ``status_pivot`` keep them.

Special cases
-------------

Coincident phase centres give equal rows of R. With channel offsets of 0 and
1 PRI, no regularization and t = 10.3, taps 0 and 2 and taps 1 and 3 share
their positions. Rounding leaves the pivots of taps 2 and 3 near zero, so they
are replaced by the minimum pivot, the pivot flag is raised, and the weight of
each pair falls on its first tap. A regularization below the rounding error
(a few steps of Q2.14) acts the same way.

At the line ends the weights are computed for the clamped taps. For example,
t - o = -0.5 puts both taps of the channel at PRIs 0 and 1 with distances -0.5
and -1.5. Distances between taps come from the same d(i), so the Gram matrix
stays that of the taps actually used. Taps far outside the line look up the last
kernel entry for every pair, and the solve still ends with finite, flagged or
unflagged weights.

Accuracy
--------

``model/solver_accuracy.py`` compares the weights with a double-precision
solve of the same kernel table, interpolated the same way, for 512 outputs of
four normal geometries (kernel bandwidth 3, Kaiser window of beta 5, zero at 4
PRIs, phase centres spread over about one PRI). The limit is 2 steps of
2^-10. The limit is checked on these four geometries only.

.. list-table::
   :header-rows: 1

   * - Geometry
     - Regularization
     - Worst error (steps)
     - RMS error (steps)
   * - uniform, centres 0, 0.25, 0.5, 0.75
     - 0.01
     - 0.94
     - 0.32
   * - uneven with drift
     - 0.01
     - 0.96
     - 0.31
   * - bunched, centres 0, 0.18, 0.55, 0.64
     - 0.01
     - 0.84
     - 0.32
   * - near uniform
     - 0.002
     - 0.90
     - 0.33

The RMS error of rounding alone is 0.29 steps, so the internal formats add
little. These widths were chosen on the bunched geometry: with 16 fractional
bits in the matrix its worst error over 128 outputs was 1.2 steps, and 5.4
steps when the mantissa was also cut to 14 bits.

Implementation
--------------

The solver (``azi_solver``) latches the spacing, drifts, regularization and
target table at ``start``, and loads T0 and the offsets straight into the
geometry unit at the same edge. It then runs five units as a pipeline:

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Work per set
   * - Geometry
     - ``azi_geometry``
     - t(j), o(c, j), n(c, j) and the clamp, for the next j
   * - Kernel lookup
     - ``azi_kernel_lookup``
     - 36 reads of the kernel table, one a cycle, in column order
   * - Factorization engine
     - ``azi_solver_engine``, ``azi_solver_lane``, ``azi_solver_pivot``,
       ``azi_sqrt``, ``azi_recip``
     - eight pivot steps, 43 issue cycles on four lanes
   * - Back substitution
     - ``azi_backsub``
     - 36 products on two multipliers, about 33 cycles
   * - Weight writer
     - ``azi_backsub``
     - one ``wt_write`` a set from its output registers, in the order sets
       finish

The kernel table (``u_kernel_table``) is read through an address register,
and its data goes into a register at the macro with no logic between. Writes
from the configuration decoder reach it only while ``busy`` is low.

Geometry unit
~~~~~~~~~~~~~

``azi_geometry`` is shared with the sequencer. Its state is t(j) and, for
each channel, a 40-bit centre whose bits 39:8 are o(c, j). A ``load`` edge
sets t(0) and the centres to ``OFFSET[c] * 2^8``, and an ``advance`` edge adds
``SPACING`` and the sign-extended ``DRIFT[c]``. ``load`` wins when both are
high, and ``OFFSET[c]`` is read only at a load. ``pri`` and ``clamped`` show
the new j after the next edge:

.. code-block:: systemverilog

   localparam int GEOMETRY_LATENCY = 1;

``position`` and ``centre`` show the state itself, one edge earlier, so a
reader takes all four outputs only while the state stands still. The kernel
lookup waits two cycles after each ``advance``. ``advance`` may be high in
every cycle.

The kernel lookup keeps one distance a channel, ``d(2c)``, and forms
``d(2c+1)`` as ``d(2c) - 2^16``. For row 8 it forms ``-d(b)``, which has the
same magnitude.

Factorization engine
~~~~~~~~~~~~~~~~~~~~

The engine holds three sets at once, each in a slot with its own copy of the
matrix. Four lanes share the work. Lane l keeps rows l + 1 and 8 - l of every
slot, which balances the work of the lanes. A step of a slot is issued as
bundles of up to four operations, one operation a lane. Bundle 0 scales the
lower rows, bundle 1 the upper rows, and the updates follow column by column.
The pivot of the next step is always in bundle 2. In every cycle the oldest
slot whose next bundle is ready issues.

Each lane has three pipeline stages. The first registers the operands. The
second forms three partial products of the 25-bit multiplier, cut into pieces
of 8, 8 and 9 bits. The third adds them with the rounding constant, and the
difference and saturation are written into the slot at its end. The issue
path is kept short in three ways:

* A flag per pair of slots records which holds the older set, set at
  allocation, so the pick compares no set indices.
* Each slot's next operation for every lane is decoded a cycle ahead into a
  register, and so are its two readiness conditions (kernel values loaded,
  inverse root known). An assertion compares them with the slot state.
* Each slot's operands are selected by one-hot registers set a cycle ahead
  from its next operation, and the pick drives only the last multiplexer.

A bundle is ready when its operands are in place:

* A scaling bundle waits for the inverse root of its step.
* The first update bundle comes four cycles after bundle 1, when the scaled
  column is written.

After the last bundle of step 7 the slot is handed to the back substitution
four cycles later, in the cycle after its last result is written.
* In step 0, a bundle waits until the kernel values it reads are loaded.

Kernel values are written into the slot as they arrive. The diagonal of a new
set is not written. A flag per diagonal entry makes its first read return the
regularized ``K(0)`` of the table, and the first update clears the flag. The
scaled column of a step is also kept per slot in Q3.18 (21 bits) for the
update operands, and the hand-over to the back substitution copies the factor
in the same width.

Registers that hold a value for many cycles are clocked through their own
clock gate (``azi_clock_gate``, with ``scan_en`` on the test enable), whose
enable is the write decode of that word. This replaces a hold multiplexer on
every bit. The gated words are:

* every matrix entry of every slot in the lanes (129 gates),
* the scaled column and the scales of every slot in the engine (45 gates),
* the factor and scales taken by the back substitution (one gate), its
  totals and solutions (16 gates) and its output registers (one gate),
* the kernel lookup's tap distances and the latched settings (one gate each).

The pivot unit takes one pivot a cycle and returns the inverse root nine
cycles later (capture, normalization, six recurrence stages of three digits,
and the product). A pivot step therefore takes 18 cycles for k = 1 to 3 and
17 cycles for k = 4 to 7, where the step has no lower-row bundle. The pivot of
step 0 is the same for every set of a table, and is computed once from entry
0 of the kernel table before the first set.

The back substitution has two multipliers. The one on the critical chain
takes the scalings and the updates of ``total(i)`` from ``w(i+1)``, and is
22 by 25 bits. The other takes the remaining products, factor times solution,
and is 21 by 21 bits. Its operands are selected by a one-hot register that
steps through the products in their fixed order, and the factor of the next
chain update is taken into a register when the scaling before it issues. An
update of a total is formed as ``floor((total * 2^18 - P + 2^17 - 1) / 2^18)``
for the raw product P, which equals ``total - round(P, 18)`` and needs one
carry chain instead of two. The output registers of the back substitution drive
``wt_write``, ``wt_set`` and ``wt_data`` directly, and ``clamp_flag`` and
``pivot_flag`` are its flag registers masked with ``wt_write``.

Cycle figures
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Measured
   * - Start to first set written
     - at most 200 cycles
     - 196 cycles
   * - Sustained interval
     - at most 56 cycles a set
     - 53.3 cycles a set
   * - Start to ``done``, 512 sets
     - at most 28,816 cycles
     - 27,439 cycles
   * - Kernel port
     - 36 reads a set
     - busy 36 of 53 cycles

The interval is set by the three slots. A set spends about 160 cycles in a
slot (its 36 lookups, then seven steps of 17 or 18 cycles), and three slots
give one set every 53 cycles. With two slots the same chain would give about
80 cycles a set. The first set has 4 cycles to spare, so a further cycle in
the lane or the pivot chain costs 7 cycles of fill and breaks the 200-cycle
target.

Size and timing
~~~~~~~~~~~~~~~

The figures below come from synthesis of ``azi_solver`` alone at the slow
corner (1.08 V, 125 C) with the top's clock: 6.4516 ns, 0.194 ns setup
uncertainty and 5% derates. They are estimates without the top's placement.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Flip-flops
     - Clock gates
   * - Lanes (four)
     - 27,000
     - 4,000
     - 129
   * - Back substitution
     - 9,100
     - 1,580
     - 18
   * - Engine control, scaled columns and scales
     - 6,300
     - 1,340
     - 45
   * - Pivot unit with root and reciprocal
     - 4,700
     - 510
     - 0
   * - Kernel lookup
     - 2,900
     - 330
     - 1
   * - Geometry
     - 2,400
     - 230
     - 0
   * - Settings and writer
     - 340
     - 220
     - 1

The unit figures come from a build that keeps the hierarchy, which gives
53,100 cells in all. The flat build gives 51,700 cells, of which 8,220 are
flip-flops, 194 are clock gates and 3,300 are buffers.

Synthesis sizes each path to just meet the period, so margin is checked by a
build that keeps 0.5 ns of the period free. That build meets the clock with
0.51 ns to spare for 700 more cells. Two trial placements of the solver alone
(two seeds, ideal clocks, after electrical repair) leave 0.40 and 0.66 ns on
their worst register paths before timing repair. After timing repair every
register path has at least 0.69 ns, and the kernel table's read capture has
0.67 ns.

Verification
------------

The unit bench (``tests/unit/solver``) loads a kernel table through the write
port, starts a table and compares every written set, its table bit and its
flags with the model. ``make test`` in that folder runs the lint, an
elaboration check, the accuracy check, the bench and a run with one wrong
expected weight, which must fail. The lint and the bench read the kit's cell
models for the clock gates, and the elaboration check reads the cell library
as black boxes.

.. list-table::
   :header-rows: 1

   * - Case
     - Settings
     - Flags raised
   * - normal
     - centres 0, 0.26, 0.51, 0.77, drift, regularization 0.01
     - none
   * - coincident
     - centres 0 and 1 PRI for channels 0 and 1, no regularization, t0 = 10.3
     - pivot on every set, clamp on the last 7
   * - line-ends
     - t - o of channel 0 from -0.5 to 511.5
     - clamp on 3 sets
   * - far
     - taps hundreds of PRIs outside the line, large drifts, regularization
       3.99
     - clamp on every set
   * - random-kernel
     - random kernel table, taps inside the line
     - pivot on every set
   * - random-registers
     - every register and the kernel random
     - clamp on every set, pivot on some
   * - random-geometry
     - random centres and drifts, no regularization
     - pivot on some sets

Every case passed for seeds 1 to 3 with all 512 sets equal to the model. The
weights of the normal case agree with the double-precision solve as the
accuracy table shows.
