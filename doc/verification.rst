Kuchipudi-AZI verification
==========================

The top-level testbench (``tb/azi_tb.sv``) drives the block at its ports from
case files that the reference model writes, and checks every output beat, the
status outputs and the throughput figures. It has no knowledge of the RTL's
inside.

Case files
----------

Each bench run reads ``tests/cases/NAME.case`` (the stimulus and the waits) and
``tests/cases/NAME.expect`` (the output beats and the measured rounds). Both
are text, one record a line, and ``#`` starts a comment. The model
(``model/gen_cases.py``) writes them; they are committed with it.

Stimulus records (``NAME.case``), carried out in order:

.. list-table::
   :header-rows: 1

   * - Record
     - Meaning
   * - ``B L HEX``
     - Offer one ingest beat, ``tlast`` = L, ``tdata`` = HEX (64 hex digits),
       and hold it until it is accepted
   * - ``G N``
     - Keep ``ingest_tvalid`` low for N ``ingest_clk`` cycles
   * - ``Q N``
     - Wait until N output beats have been received since the start of the
       run
   * - ``S NAME V``
     - Wait until ``status_NAME`` equals V (0 or 1)
   * - ``K NAME V``
     - Check now that ``status_NAME`` equals V
   * - ``R core N`` / ``R ingest N``
     - Assert that reset, between clock edges, for N cycles of its own clock,
       and release it; the expected stream moves to its next segment
   * - ``T MODE``
     - ``out_tready`` from now on: ``high``, or ``random`` (a seeded pattern
       with long low stretches)
   * - ``M begin`` / ``M end``
     - The rounds that start between these records are measured for
       ``compute_cycles``; ``out_tready`` must be high there
   * - ``F solver``
     - The next table fill is measured for ``solver_table_cycles``, from the
       rise of ``status_solving`` to the rise of ``status_table_ready``
   * - ``D N``
     - Wait N ``core_clk`` cycles
   * - ``E``
     - End of the stimulus; wait until every expected beat has arrived, then
       check that no more arrive for 2,000 cycles

Expected records (``NAME.expect``):

.. list-table::
   :header-rows: 1

   * - Record
     - Meaning
   * - ``O L HEX``
     - Next output beat, ``tlast`` = L, ``tdata`` = HEX (32 hex digits)
   * - ``X``
     - End of a segment. A reset in the stimulus ends the current segment:
       the beats received before it must be a prefix of the segment's beats,
       and the beats after it are matched from the next segment
   * - ``A COUNT STRADDLED``
     - One measured round: its ``COUNT``, and how many of its outputs 0 to
       ``COUNT`` - 2 have a straddled pair

Figures
-------

The workload run prints, as its last lines before ``BENCH PASS``:

* ``FIGURE solver_table_cycles N``: the measured table fill, in core cycles.
* ``FIGURE compute_cycles N``: the sum, over the measured rounds, of each
  round's span from its first to its last output beat, inclusive, in core
  cycles.
* ``FIGURE compute_cycles_allowed N``: the sum of the same spans as the
  spacing rule allows them, ``1 + sum(max(MAC_PASSES, 1 + s_j))`` over outputs
  0 to ``COUNT`` - 2 of each round, with ``MAC_PASSES`` from ``azi_pkg``.

Loading between rounds is outside both compute figures.
