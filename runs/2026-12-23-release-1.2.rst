Release 1.2, the metal-only ECO of the top (runs 41 and 42)
===========================================================

Run 41 is ``make eco`` on commit 49a5da1 in the working build folder, whose
release 1.1 databases are run 40's (the flow is deterministic at a fixed
thread count, and its stage scripts are unchanged since a912d05), followed
by a whole ``signoff run --record`` of ``signoff/azi_top_eco.toml`` and the
project's checks on the ECO's layout, each run by hand as ``make signoff``
runs them.

Deriving the change
-------------------

A structural comparison of release 1.1's synthesized top with the patched
copy's found 9,141 of 56,533 register and macro inputs different, because
synthesis does not keep the old structure. Random patterns alone found none
different, because ``CLEAR`` is a decoded command that 2,048 random patterns
never raise. The stage therefore proves each input of the patched instance
(``u_status``, 21 inputs) with a SAT proof, which found one changed input,
cuts the new cone only at nets proved equal, and proves the result::

   eco_derive: 56533 endpoints, 0 changed under random patterns outside u_status., 1 of 21 inside proved changed
   eco_derive: changed pin u_status.status_pivot$_DFF_PP0_ D
   eco_derive: 1 gates of the new netlist above the cut
   eco_derive: the patched old netlist equals the new one at all 1 changed endpoints

Synthesis mapped the cone onto ``a21oi_1`` and ``inv_2``, and the stage
connected ``spare_11_2_aoi0`` and ``spare_11_2_inverter1`` and routed 8 nets
again in 25 s on 8 threads.

The frozen table
----------------

The first configuration listed the layers that the change may use under
``layers`` and the two spares under ``except``. Sign-off's frozen check reads
``layers`` as the layers that must stay unchanged and failed on Metal1 to
Metal5, and it refuses an ``except`` entry that matches no change. The
configuration now holds TopVia1 to TopMetal2 unchanged, and no exception is
needed, since the spares keep their places.

The project's floorplan check failed the ECO's top at first, on the two
spares whose inputs are no longer tied. The check now reads the ECO stage's
record and leaves the spares that it names out of the tie rules, and fails
if a named spare is not in a group.

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``signoff run`` of ``azi_top_eco``
     - SIGNOFF PASS, 32 checks, drc 5,326 s with the extra rules
   * - Frozen figures
     - cells added, removed, resized, moved 0, 0, 0, 0; nets routed again 9
   * - Setup, hold at sign-off
     - 0.068, 0.048 ns (release 1.1: 0.068, 0.048 ns)
   * - Flat timing, sign-off's extraction
     - setup 0.068, hold 0.044 ns, insertion 3.857, skew 0.523 ns
   * - Correlation, top
     - 0.34%, -0.037 ns, recomputed within 0.000 ns
   * - Stage margins, top
     - 0 escapes (losses 0.221, 0.581, 0.623, 0.033 ns, as release 1.1)
   * - Broadcast stages, scan shift, four-state, floorplan
     - passed (52 chains, 0 mismatches)
   * - ``make equiv``, ECO's top against the patched RTL
     - exit 0 after 31 s
   * - ``make eco-bench``
     - ``pivot_kept`` fails on release 1.1's RTL, 11 of 11 pass on release 1.2
   * - GDS layers that differ
     - Metal1 to Metal5, Via1 to Via3; a copy with one cell moved fails

An accidental dry run of ``make signoff`` (``make -n``) ran the partition's
and the base top's sign-off for real, with ``-n`` passed on to the fault
commands, which then did nothing; the base top's faults check failed for
that reason alone, and the run is not counted. The same session showed
that the ECO's sub-make rebuilt linked stages through their links, which
overwrote the base top's placement database with one of the patched copy.
The ECO's sub-make now takes every linked database as built, and the base
placement was rebuilt and gave run 40's stage-margin figures again.

CI (``.ci/run``, which now builds release 1.2 for ``make equiv``) passed in
1,155 s on a clean clone of commit 6981cb5 with an empty build folder, and
rebuilt release 1.1's and release 1.2's top DEFs byte-identical to this
run's (SHA-256 69350e4f... and 24117d2c...), with the same two spares.

``signoff run --release`` then passed on this build for the ECO's
configuration (SIGNOFF PASS, 33 checks, rtl the longest at 2,929 s, the
extra DRC rules left out by the command's rule) and for the partition
(SIGNOFF PASS, 279 s).

Run 42: whole sign-off from a clean checkout
--------------------------------------------

``make signoff SIGNOFF_RECORD=1`` ran on a fresh clone of commit 966d4df
with an empty build folder, at 8 flow threads and 10 sign-off jobs, from
15:45 to 19:35 UTC on 2026-12-23 (3 h 49 min), with nothing else running.
It built release 1.1's levels, signed off the partition and the base top,
ran the project's checks on release 1.1's layout, then built the ECO and
signed it off with the same checks on release 1.2's layout. Every step
passed (``runs/make-signoff-summary.txt``):

.. code-block:: text

   both     flow               PASS     526 s
   azi_part signoff            PASS     558 s  SIGNOFF PASS azi_part: 28 passed
   azi_top  signoff            PASS    5675 s  SIGNOFF PASS azi_top: 31 passed
   both     flat-timing ... equivalence        PASS (9 steps, 515 s)
   eco      flow               PASS       6 s  (built by the equivalence step before it)
   eco      signoff            PASS    5916 s  SIGNOFF PASS azi_top_eco: 32 passed
   eco      flat-timing ... frozen-figures     PASS (9 steps, 567 s)
   make signoff: PASS

It rebuilt release 1.1's final DEFs of both levels and release 1.2's top DEF
byte for byte (SHA-256 69350e4f... for release 1.1's top, 24117d2c... for
release 1.2's), with the same two spares. The ECO stage took 20 s. The
figures that ``--record`` wrote to ``runs/signoff.csv`` equal those already
there, so the file did not change. The ECO's sign-off lines are in
``runs/signoff-azi_top_eco.txt`` (drc 5,682 s with the extra rules), and
``make eco-report`` of this run in ``runs/eco-report-azi_top.txt``, which
reads both releases' verdicts as PASS. Every figure of the results table
above but the run times came out the same in this run.

``signoff run --release`` then ran on this build, first on the partition
and then on the ECO's configuration, with nothing else running. Both gave
SIGNOFF PASS: the partition with 29 checks in 368 s
(``runs/release-1.2-azi_part.txt``), the ECO's configuration with 33 checks
in 2,827 s, rtl the longest at 2,655 s and drc, with the extra rules left
out by the command's rule, at 2,277 s (``runs/release-azi_top_eco.txt``).
``make handoff`` then wrote the hand-off views of both levels and of the
ECO's top on this build in about 2.5 minutes; it rebuilt no stage.
