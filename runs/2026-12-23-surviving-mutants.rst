Surviving mutants proved at the partition's ports
=================================================

Two mutants survive sign-off's mutant check: the lost reset of
``u_mac.weight_q`` in the partition's draw, and that of
``u_part3.u_fetch.word_q`` in the top's. The verification document said that
neither changes a specified port, on the strength of a side-by-side
simulation whose harness was not kept. The partition's check on the current
RTL still reports the first::

   PASS  mutants      2 of 2 items passed, 55 s
           note: survivor 21 (all): rtl/azi_mac.sv:40: u_mac.weight_q is never reset

Why no test catches them
------------------------

``weight_q`` differs from the RTL only between a reset's fall and the next
edge, while the taps are cleared, so no output can change. ``word_q`` keeps
old read data, which reaches the MAC input register at the second edge after
a release. A result from it would need weights at the pins in the first
cycle after the release, for a command issued during the reset, and the
partition's reset rule excludes them. Otherwise it reaches ``res_data`` only
while ``res_valid`` is low. No bench run within the interface's rules can
therefore fail on either, and none was added.

The proof
---------

The equivalence checker was tried first, in its sequential mode from reset.
It found no relation between the registers for ``weight_q`` and gave no
answer after 560 s (Tools, section Equivalence). Plain unrolling in ABC of
the ``word_q`` miter over 13 cycles had no answer after 900 s, and induction
runs were stopped after 14 minutes.

``make mutant-proof`` now checks a miter of the RTL and the patched copy,
built by Yosys, with the line-bank macros turned into shared ports. ABC
unrolls 13 cycles from a free state of both copies and proves the last cycle
equal, in 14 cases of the cycle of the last reset. Each case collapses to a
constant once the reset is fixed::

   weight_q: proved in all 14 cases, 264 s
   word_q: proved in all 14 cases, 272 s
   wt_valid_q: differs at the ports in 1 of 14 cases, 267 s

``word_q`` is compared through a wrapper that applies the interface's rules
(``res_data`` only while ``res_valid`` is high, weights exactly three cycles
after a command since the last release). Without the wrapper the same copy
differs, with the last reset in cycle 5 and the old data at ``res_data``
seven cycles later. The three proofs run side by side and take 4 min 35 s.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Survivor
     - Before
     - After
   * - ``u_mac.weight_q`` never reset
     - side-by-side simulation, not kept: no difference
     - proved equal at every output and macro pin, in every cycle
   * - ``u_fetch.word_q`` never reset
     - side-by-side simulation, not kept: differences only with ``res_valid``
       low
     - proved equal at the partition's ports under the interface's rules;
       argued at the top
   * - Partition mutant check
     - 29 of 30, 20 of 20 (27 of 30, 18 of 20 at a release)
     - unchanged, since no bench changed

Bad inputs
----------

The lost reset of ``wt_valid_q``, which the reset run catches, is found to
differ in the case with the last reset in cycle 6, and the target requires
it. With ``PROOF_LIMIT_S=1`` every case but one ran out of time and the
target failed::

   weight_q: undecided after 257 s
   make: *** [Makefile:365: mutant-proof] Error 1

Line-bank probe
---------------

The probe cannot join the counted bench. A scratch copy of the partition's
configuration whose bench has the ``BANK_PROBE`` define fails the design
check::

   fail bench/inside: 1 places where the bench reaches inside the design: tb/azi_part_tb.sv:422 bind RM_IHPSG13_1P_256x48_c2_bm_bist

Not checked
-----------

The top is not proved as a whole. Its case rests on the partition proof and
on the RTL: the top's weight broadcast keeps the three-cycle rule and the
merger takes results only with ``res_valid``. The top's mutant check was not
run again (29 of 30 and 20 of 20 on 2026-12-22). A reset pulse that ends
between two edges, and a mutant that keeps its value through the reset
instead of loading at every edge, are outside the proof.
