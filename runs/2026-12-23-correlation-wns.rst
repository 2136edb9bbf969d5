WNS of sign-off's extraction in the correlation check
=====================================================

The WNS figure of ``make correlation`` compares the global-route estimate
with sign-off's endpoint table, which the second session does not compute.
That session also times the routed database with sign-off's SPEF, but its
WNS (``wns_recomputed``) was printed and not judged. An extraction that
disagreed with its table in WNS alone therefore passed. The check now fails
when the recomputed WNS differs from the worst setup slack of the table
(functional mode, slow corner) by more than 0.02 ns, and prints that
difference as ``wns_recomputed_difference``.

Layout and sign-off run
-----------------------

The target ran on the routed levels in ``build``, whose final DEFs are those
of run 36 and run 37, against the sign-off folders of run 37's clean
checkout. The folders under ``build/signoff`` hold an earlier run of another
layout (setup WNS 0.110 and 0.093 ns), and the target refused them::

   the sign-off run in build/signoff/azi_part is of another azi_part layout

The command was::

   make correlation -o build/kit/views.tcl CORR_DIR=build/corr-work/after \
       SIGNOFF_OUT_azi_part=<run 37>/signoff/azi_part SIGNOFF_OUT_azi_top=<run 37>/signoff/azi_top

Both levels took 15 s with 3 threads, before and after the change.

Tolerance
---------

Sign-off's table keeps the worst path of each endpoint with its start point.
Of the 500 paths of each level, 386 in the partition and 480 at the top have
the same start and end point there, and their slacks were compared with the
check's own timing.

.. list-table::
   :header-rows: 1

   * - Paths
     - azi_part
     - azi_top
   * - Register, SRAM and partition pin endpoints
     - 386, -0.002 to 0.000 ns
     - 478, -0.002 to 0.011 ns
   * - Output ports
     - none
     - 2, -0.147 ns
   * - WNS, check's timing less the table's
     - -0.0003 ns
     - -0.000 ns (under 0.0005 ns)

The 0.011 ns are the reset inputs of ``u_part1`` and ``u_part3``, timed
through the partition's Liberty view. The two outputs are ``status_wait`` and
``status_err_refused``, whose output delays sign-off's port-delay script
refers to a port register's clock pin. In the table every output lies
0.86 ns (top) and 1.63 ns (partition) above WNS. The limit of 0.02 ns is about twice the
largest difference seen on a path that both time alike.

Faults
------

Each fault is a copy of the partition's sign-off folder with the SPEF passed
through a script of ``tests/cases`` (``report.json`` and ``sta.tsv`` linked
unchanged), given to the target with ``CORR_LEVELS=azi_part`` and
``SIGNOFF_OUT_azi_part``, and its own ``CORR_DIR`` under
``build/corr-work``::

   sed -f tests/cases/correlation_read_data_fault.sed \
       <run 37>/signoff/azi_part/parasitics/slow_1p08V_125C.spef \
       > build/corr-work/fault-read/signoff/azi_part/parasitics/slow_1p08V_125C.spef

``correlation_capacitance_fault.sed`` doubles every capacitance.
``correlation_read_data_fault.sed`` multiplies the ground capacitance at each
of the 192 line bank read data pins (``A_DOUT``) by ten, which loads the
first net of the partition's worst paths (``u_banks.g_bank[0].u_sram``
into ``u_fetch.word_q[34]``) and of the other line bank reads.

Before the change (the committed script, run with the same commands), the
read data fault passed::

   CORR level=azi_part figure=mean_delay_error_pct value=0.02 limit=|x|<=5.0 result=PASS
   CORR level=azi_part figure=wns_signoff value=0.312 limit=none result=INFO
   CORR level=azi_part figure=wns_recomputed value=0.271 limit=none result=INFO
   CORR level=azi_part figure=wns_difference value=-0.025 limit=|x|<=0.2 result=PASS

After it, the same input fails on the new figure alone::

   CORR level=azi_part figure=wns_recomputed_difference value=-0.041 limit=|x|<=0.02 result=FAIL
   make: *** [Makefile:426: correlation] Error 1

With doubled capacitance both the delay figure and the new figure fail::

   CORR level=azi_part figure=mean_delay_error_pct value=-9.09 limit=|x|<=5.0 result=FAIL
   CORR level=azi_part figure=wns_recomputed value=-0.668 limit=none result=INFO
   CORR level=azi_part figure=wns_recomputed_difference value=-0.980 limit=|x|<=0.02 result=FAIL

On the clean sign-off runs::

   CORR level=azi_part figure=wns_recomputed_difference value=-0.000 limit=|x|<=0.02 result=PASS
   CORR level=azi_top figure=wns_recomputed_difference value=-0.000 limit=|x|<=0.02 result=PASS

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Input
     - Before
     - After
   * - Clean, both levels
     - pass
     - pass, recomputed WNS within 0.001 ns of the table
   * - Doubled capacitance, partition
     - fail on mean delay (-9.09%)
     - fail on mean delay and on recomputed WNS (-0.980 ns)
   * - Read data pins ten times heavier, partition
     - pass (recomputed WNS 0.271 against 0.312 ns, not judged)
     - fail on recomputed WNS (-0.041 ns)

Not checked
-----------

The faults were applied to the partition alone. The read data fault acts on
WNS only while the worst paths of the partition are line bank reads, as at
run 37. An output port that becomes the worst endpoint at either level can
fail the new figure on the port-delay difference alone.
