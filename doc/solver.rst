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
four normal geometries (kernel bandwidth 3, Kaiser window, phase centres spread
over about one PRI). The limit is 2 steps of 2^-10.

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

The solver (``azi_solver``) latches the settings and the target table at
``start``, and then runs five units as a pipeline:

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
     - ``azi_solver``
     - one ``wt_write`` a set, in the order sets finish

The kernel table (``u_kernel_table``) is read through an address register,
and its data goes into a register at the macro with no logic between. Writes
from the configuration decoder reach it only while ``busy`` is low.

Geometry unit
~~~~~~~~~~~~~

``azi_geometry`` is shared with the sequencer. Its state (t, the four drift
sums and o) moves to j = 0 at a ``load`` edge and to j + 1 at an ``advance``
edge, and ``load`` wins when both are high. The outputs show the new j after
the next edge:

.. code-block:: systemverilog

   localparam int GEOMETRY_LATENCY = 1;

``advance`` may be high in every cycle.

Factorization engine
~~~~~~~~~~~~~~~~~~~~

The engine holds three sets at once, each in a slot with its own copy of the
matrix. Four lanes, each with a two-stage multiplier, share the work. Lane l
keeps rows l + 1 and 8 - l of every slot, which balances the work of the
lanes. A step of a slot is issued as bundles of up to four operations, one
operation a lane. Bundle 0 scales the lower rows, bundle 1 the upper rows, and
the updates follow column by column. The pivot of the next step is always in
bundle 2. In every cycle the oldest slot whose next bundle is ready issues.

A bundle is ready when its operands are in place:

* A scaling bundle waits for the inverse root of its step.
* The first update bundle comes three cycles after bundle 1, when the scaled
  column is written.
* In step 0, a bundle waits until the kernel values it reads are loaded.

The pivot unit takes one pivot a cycle and returns the inverse root nine
cycles later (capture, normalization, six recurrence stages of three digits,
and the product). A pivot step therefore takes 16 cycles for k = 1 to 3 and
15 cycles for k = 4 to 7, where the step has no lower-row bundle. The pivot of step 0 is the same for every set of a
table, and is computed once from entry 0 of the kernel table before the first
set.

Cycle figures
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Measured
   * - Start to first set written
     - at most 200 cycles
     - 185 cycles
   * - Sustained interval
     - at most 56 cycles a set
     - 49.0 cycles a set
   * - Start to ``done``, 512 sets
     - at most 28,816 cycles
     - 25,220 cycles
   * - Kernel port
     - 36 reads a set
     - busy 36 of 49 cycles

The interval is set by the three slots. A set spends about 147 cycles in a
slot (its 36 lookups, then seven steps of 15 or 16 cycles), and three slots
give one set every 49 cycles. With two slots the same chain would give about
74 cycles a set.

Size
~~~~

A trial synthesis of ``azi_solver`` alone at the slow corner gave 64,600
cells, of which 8,118 are flip-flops, and a worst register-to-register slack
of 1.35 ns before placement. The lanes take about 29,000 cells, the back
substitution 11,600, the pivot unit 3,700, the kernel lookup 3,600 and the
geometry 3,000. This is an estimate without placement, and it is larger than
the plan allows for the whole top.

Verification
------------

The unit bench (``tests/unit/solver``) loads a kernel table through the write
port, starts a table and compares every written set, its table bit and its
flags with the model. ``make test`` in that folder runs the lint, an
elaboration check, the accuracy check, the bench and a run with one wrong
expected weight, which must fail.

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
