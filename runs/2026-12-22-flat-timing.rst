Flat timing across the partitions
=================================

Sign-off times the top with the partition's timing model, so it does not see
paths inside the partitions or the clock insertion through both levels.
``scripts/flat_timing.tcl`` times the routed top with the four partitions as
netlists, and ``make flat-timing`` runs it at the slow and the fast corner in
both modes, one session each. The routed top of run 20 and the routed
partition, as they stood in the build, were timed.

Method
------

Each session reads the cell and SRAM Liberty of one corner, the partition's
and the top's final netlists, and links ``azi_top``. It reads the top's SPEF
and the partition's SPEF once for each of ``u_part0`` to ``u_part3`` with
``-path``, then the top's constraints of the mode with propagated clocks.
The script stops with an error when an input is missing, when more than 16
drivers have no parasitics, when no path crosses a partition boundary, or
when a clock reaches no pin, so a broken input never gives a pass.

Clock arrival is taken at every register and SRAM clock pin, for the rising
edge, with the late derate of 5% that the constraints set. Insertion delay
is that arrival, and skew is the latest minus the earliest. The spread
between the latest late arrival and the earliest early arrival, which counts
the derates twice and removes no common path, is printed as well but not
judged. Insertion delay and skew are judged at the slow corner for
``core_clk``, and setup and hold slack in every mode and corner.

Two sets of parasitics were used. The flow's own extraction is one file per
level with nominal capacitance, read at both corners. The sign-off run's
extraction has one file per corner, with capacitance scaled by 1.12 at the
slow corner and 0.88 at the fast corner, and comes with the sign-off run's
own copy of each netlist::

   make flat-timing
   make flat-timing FLAT_SOURCE_azi_part=signoff FLAT_SOURCE_azi_top=signoff

Each run of four sessions took 16 to 19 s with three threads. The script
also runs unchanged in OpenROAD's stand-alone timer (``sta``), where the slow
functional session took 70 s and every figure agreed within 4 ps. It does not
run in ``openroad`` itself, which needs LEF to link and then flattens the
partitions, so their pins and the ``-path`` of their parasitics are lost.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Flow extraction
     - Sign-off extraction
   * - Setup WNS, func, slow (ns)
     - 0 or more
     - 0.153
     - 0.111
   * - Hold WNS, func, fast (ns)
     - 0 or more
     - 0.088
     - 0.083
   * - Setup WNS, shift, slow (ns)
     - 0 or more
     - 4.864
     - 4.845
   * - Hold WNS, shift, fast (ns)
     - 0 or more
     - 0.038
     - 0.029
   * - TNS, setup and hold, every mode and corner (ns)
     - 
     - 0.000
     - 0.000
   * - Worst setup across a partition boundary, func, slow (ns)
     - 0 or more
     - 0.915
     - 0.702
   * - Worst hold across a partition boundary, func, fast (ns)
     - 0 or more
     - 0.178
     - 0.166
   * - ``core_clk`` insertion, slow, min / mean / max (ns)
     - max 5.1
     - 4.768 / 5.072 / 5.259
     - 4.914 / 5.219 / 5.410
   * - ``core_clk`` skew, slow (ns)
     - 0.7
     - 0.492
     - 0.496
   * - ``core_clk`` skew of the registers alone, slow (ns)
     - 
     - 0.473
     - 0.478
   * - ``core_clk`` late to early spread, slow (ns)
     - 
     - 0.946
     - 0.964
   * - ``ingest_clk`` insertion, slow, min / mean / max (ns)
     - 
     - 1.519 / 1.560 / 1.600
     - 1.581 / 1.619 / 1.672
   * - ``ingest_clk`` skew, slow (ns)
     - 
     - 0.081
     - 0.090

The clock figures are the same in both modes. ``core_clk`` reaches 21,252
pins (15,259 top registers, 5,968 partition registers and 25 SRAMs) and
``ingest_clk`` 2,342. Every register clock pin has a clock in both modes.
At the fast corner ``core_clk`` spans 2.045 to 2.240 ns with the flow's
extraction.

The summary of the slow functional session with the flow's extraction reads:

.. code-block:: text

   FLAT mode=func corner=slow figure=core_clk_insertion_min value=4.768 limit=none result=INFO
   FLAT mode=func corner=slow figure=core_clk_insertion_mean value=5.072 limit=none result=INFO
   FLAT mode=func corner=slow figure=core_clk_insertion_max value=5.259 limit=<=5.1 result=FAIL
   FLAT mode=func corner=slow figure=core_clk_skew value=0.492 limit=<=0.7 result=PASS
   FLAT_PIN mode=func corner=slow clock=core_clk earliest=u_part2/u_banks.g_bank[3].u_sram.u_macro/A_CLK latest=u_weight_table.capture[170]$_DFF_PP0_/CLK

Setup and hold are met in every mode and corner. The worst setup path (a
weight table SRAM to its capture register) and the worst hold path (inside
the merger FIFO) lie in the top and have the same slack as in the top's own
timing, so no path inside a partition is worse when timed flat. The worst
setup path that crosses a partition boundary is the recovery check
from the core reset synchronizer to ``u_part3/wt_data_q[32]``. The worst hold
path across a boundary leaves ``u_part0/u_output.res_data[26]`` for the
top's result register.

Clock insertion
---------------

The insertion delay of ``core_clk`` misses the specification's 5.1 ns. The
miss is not at a few far registers. The top balances its own registers and
SRAMs to the partition pin delay plus the partition's internal insertion,
so the whole population sits between 4.77 and 5.26 ns, and 11,052 of the
21,252 pins are later than 5.1 ns with the flow's extraction (17,645 with
the sign-off extraction). The latest pins are the weight table's capture
flops. The earliest are the line bank SRAMs of ``u_part2``, only 0.02 ns
ahead of the earliest register, so the early SRAM clock that the
specification allows is not used, and the SRAMs widen the skew by 0.02 ns.

.. list-table::
   :header-rows: 1

   * - ``core_clk``, slow corner
     - Top timing with the partition model
     - Flat, flow extraction
     - Flat, sign-off extraction
   * - Partition registers (ns)
     - about 4.9 to 5.1
     - 4.787 to 5.097
     - 4.932 to 5.258
   * - Top registers (ns)
     - up to 5.26
     - 5.006 to 5.259
     - 5.129 to 5.410
   * - SRAM clock pins (ns)
     - not reported
     - 4.768 to 4.938
     - 4.914 to 5.106

The flat figures confirm the estimate of the top's own timing in the record
of the top's global route. The tree must come down by at least 0.16 ns at
its latest pin with the flow's extraction, and by 0.31 ns with the sign-off
extraction. Because every pin is balanced to the partitions, the trunk and
spine up to the partition pins must become shorter, not only the latest
leaves. No change was made here.

Run 33
------

The routed levels of run 33 (outline derived at RTL freeze) were timed with
both levels' netlists and extractions from their whole sign-off runs
(``make flat-timing FLAT_SOURCE_azi_part=signoff FLAT_SOURCE_azi_top=signoff``,
37 s). Every limit is met:

.. list-table::
   :header-rows: 1

   * - Figure
     - func, slow
     - func, fast
     - shift, slow
     - shift, fast
   * - Setup WNS (ns)
     - 0.092
     - 2.056
     - 4.990
     - 5.888
   * - Hold WNS (ns)
     - 0.261
     - 0.073
     - 0.261
     - 0.086
   * - Worst slack across a partition boundary, setup / hold (ns)
     - 0.366 / 0.723
     - 3.988 / 0.249
     - 14.096 / 0.447
     - 17.703 / 0.109
   * - ``core_clk`` insertion, min / mean / max (ns)
     - 3.832 / 4.097 / 4.253
     - 1.520 / 1.652 / 1.703
     - as func
     - as func
   * - ``core_clk`` skew, all pins / registers only (ns)
     - 0.421 / 0.296
     - 0.183 / 0.111
     - as func
     - as func

The earliest SRAM clock pin is 0.125 ns ahead of the earliest register at
the slow corner. ``ingest_clk`` reaches its 2,342 pins at 1.29 to 1.36 ns.

Checks on bad inputs
--------------------

.. list-table::
   :header-rows: 1

   * - Input
     - Outcome
   * - Partition SPEF that holds only its first 50 nets
     - error, 66,095 drivers without parasitics, exit 1
   * - Top's SPEF given as the partition's
     - the timer refuses it (a net leaves ``u_part0`` by a port), exit 1
   * - Partition SPEF missing
     - error, missing input, exit 1, and the make target has no rule for it
   * - Constraint file missing
     - error, missing input, exit 1
   * - Limits missed, ``FLAT_REPORT_ONLY`` unset
     - the make target fails on the two ``result=FAIL`` lines

Not checked
-----------

The typical corner was not timed. The sign-off extraction of the partition
comes from an earlier sign-off run of the partition, whose netlist is its
own and was read with it. Both extractions leave the same four drivers
without parasitics, the output of ``rebuffer32`` in each partition, an
inverter without a load. The judged skew counts the SRAM clock pins like
registers, and the 0.3 ns by which the specification lets them be early is
not applied. Only
the rising clock edge is measured, which is right while every register and
SRAM takes that edge. The shift mode was judged with the shift constraints
only, and no crosstalk was included.
