Power breakdown of release 1.1 (run 43)
=======================================

Release 1.3 must take 10% off release 1.1's sign-off power at both levels
(specification, section Power budget): at most 36.87 mW for the partition
and 233.89 mW for the top. Run 43 is ``make power-breakdown`` on release
1.1's layout, built from commit 2d1c281 with an empty build folder. Its top
DEF is byte-identical to run 40's (SHA-256 69350e4f...), so the figures are
those of the signed-off release. Each level's power comes from sign-off's
power check (``--only power``) at the typical corner, with the activity of
that level's workload run on the routed netlist and sign-off's extraction.
``scripts/power_breakdown.py`` sums the check's instance table by unit and
by register.

The partition's workload run was also cut into its two phases. The bench
resets for four cycles and writes 1,024 line-bank words before its first
command, which the partition samples at 6,642 ns, so the bank-write phase
is counted from 0 to 6,638 ns and the compute span from there to the end
of the run. The check passed in all four runs, with every pin annotated::

   pass total: 40.97 mW on the run test=workload, mode func, corner typ_1p20V_25C
   pass total: 23.2 mW on the run test=workload, mode func, corner typ_1p20V_25C
   pass total: 48.29 mW on the run test=workload, mode func, corner typ_1p20V_25C
   pass total: 96.01 mW on the run test=workload, mode func, corner typ_1p20V_25C

The top's check counts each partition at its own sign-off run's figure
when that run is in the build. Run 43 has only the partition's power
checks, so the top's 96.01 mW is its own logic and SRAMs alone. Run 40's
259.88 mW is that figure with four partitions of 40.97 mW.

Partition
---------

.. list-table:: Power by group (mW)
   :header-rows: 1

   * - Group
     - Workload run
     - Bank-write phase, 6.64 us
     - Compute span, 19.08 us
   * - Clock network
     - 4.04
     - 4.03
     - 4.04
   * - Sequential
     - 13.90
     - 10.24
     - 15.80
   * - Combinational
     - 6.95
     - 1.49
     - 8.85
   * - Macro (four line banks)
     - 16.08
     - 7.43
     - 19.61
   * - Internal
     - 32.52
     - 19.92
     - 38.05
   * - Switching
     - 8.44
     - 3.28
     - 10.23
   * - Leakage
     - 0.004
     - 0.004
     - 0.004
   * - Total
     - 40.97
     - 23.20
     - 48.29

.. list-table:: Power by unit (mW)
   :header-rows: 1

   * - Unit
     - Workload run
     - Bank-write phase
     - Compute span
   * - Line banks (SRAMs)
     - 16.08
     - 7.43
     - 19.61
   * - ``u_mac``
     - 7.94
     - 5.55
     - 9.13
   * - Logic without a unit name
     - 6.95
     - 1.49
     - 8.85
   * - Clock tree
     - 4.04
     - 4.03
     - 4.04
   * - ``u_fetch``
     - 3.95
     - 2.85
     - 4.51
   * - Pin registers
     - 1.58
     - 1.53
     - 1.69
   * - ``u_output``
     - 0.31
     - 0.22
     - 0.35
   * - Spare cells
     - 0.11
     - 0.10
     - 0.12

The 1,491 flip-flops take 13.76 mW. A spare flip-flop, whose D never
moves, takes 7.6 uW, which is the cost of its clock pin alone, and the
datapath's registers take 8.3 to 11 uW each. In the bank-write phase no
command runs and the datapath's inputs hold, yet ``u_fetch.word_q``,
``first_word_q`` and both product registers take 1.28 mW each, 6.7 uW a
flop. So most of the partition's sequential power is clock pins that load
unchanged data, and the phase that costs 23.2 mW does no work but the
writes. The line banks' 16.08 mW are their accesses: every command reads
all four banks, and the banks are enabled only for an access.

.. list-table:: Largest register groups (mW)
   :header-rows: 1

   * - Register
     - Flops
     - Workload run
     - Bank-write phase
     - Compute span
   * - ``u_fetch.word_q``
     - 192
     - 1.88
     - 1.28
     - 2.17
   * - ``u_mac.q_product_q``, ``i_product_q``
     - 384
     - 3.62
     - 2.56
     - 4.14
   * - ``u_fetch.first_word_q``
     - 192
     - 1.71
     - 1.28
     - 1.95
   * - ``u_mac.tap_q`` (I and Q halves)
     - 192
     - 1.81
     - 1.28
     - 2.09
   * - ``u_mac.weight_q``
     - 96
     - 0.82
     - 0.64
     - 0.92
   * - ``wt_data_q``
     - 96
     - 0.79
     - 0.64
     - 0.89
   * - ``u_mac.i_group_q``, ``q_group_q``
     - 104
     - 1.13
     - 0.70
     - 1.32
   * - ``lb_data_q``
     - 48
     - 0.36
     - 0.53
     - 0.33
   * - ``tap_pri_q``
     - 36
     - 0.31
     - 0.24
     - 0.34
   * - ``u_output.res_data``
     - 32
     - 0.30
     - 0.21
     - 0.34
   * - ``u_mac`` accumulators
     - 54
     - 0.53
     - 0.36
     - 0.62
   * - ``u_fetch.second_addr_q``
     - 32
     - 0.25
     - 0.22
     - 0.28

The clock tree has 434 buffers for about 1,495 sinks: 309 ``buf_2`` (2.21
mW), 95 ``buf_4`` (1.18 mW), 23 ``buf_8`` and 7 ``buf_16``. Its leaves
drive about five sinks each, where the kit's fanout limit allows eight.
Non-clock buffers take 4.7 mW, most of it in 2,555 ``buf_1`` and ``buf_2``
cells from repair (1,841 ``buf_1`` cells alone take 1.03 mW, 602 of them
hold cells).

Top
---

.. list-table:: Power by group, the top's own cells (mW)
   :header-rows: 1

   * - Group
     - Workload run, 230.9 us
   * - Clock network
     - 26.27
   * - Sequential
     - 49.63
   * - Combinational
     - 16.91
   * - Macro (eight weight-table SRAMs and the kernel table)
     - 3.20
   * - Internal
     - 70.07
   * - Switching
     - 25.91
   * - Leakage
     - 0.03
   * - Total
     - 96.01

.. list-table:: Power by unit (mW)
   :header-rows: 1

   * - Unit
     - Workload run
   * - ``u_solver``
     - 28.25, and 2.13 in the kernel table
   * - Clock tree
     - 25.54
   * - Logic without a unit name
     - 16.91
   * - ``u_router``
     - 5.23
   * - Registers outside a unit (partition links, result capture)
     - 3.37
   * - ``u_broadcast``
     - 3.07
   * - ``u_weight_table``
     - 2.49, and 1.07 in its SRAMs
   * - ``u_merger``
     - 2.45
   * - ``u_sequencer``
     - 1.85
   * - ``u_ingest_port``
     - 1.38
   * - Spare cells
     - 0.90
   * - ``u_ingest_fifo``
     - 0.78
   * - ``u_decoder``, ``u_reset_ctrl``, ``u_table_control``, ``u_status``
     - 0.61

The top's 17,690 flip-flops take 49.3 mW. The 268 clock gates of release
1.1 sit mostly in the solver, whose gated registers read 0.3 to 1.7 uW a
flop, against about 6 uW for one clocked every cycle. The clock tree of
7,371 buffers takes a quarter of the top's own power: 1,637 buffers of the
ungated core_clk tree take 16.6 mW, 474 of them ``buf_16`` (4.0 mW) and
655 ``buf_8`` (6.1 mW). The largest register groups that load every cycle
are listed below with their share of the workload in which their data is
used.

.. list-table:: Largest ungated register groups (mW)
   :header-rows: 1

   * - Register
     - Flops
     - Workload run
   * - ``u_router.stage_beat``
     - 514
     - 3.08
   * - ``u_solver.u_engine`` lane ``piece_q``
     - 340
     - 3.05
   * - ``u_weight_table.capture``
     - 384
     - 2.47
   * - ``u_broadcast.wt_data``
     - 384
     - 2.39
   * - ``u_router.beat``
     - 257
     - 1.53
   * - ``u_ingest_port.data_q``
     - 256
     - 1.35
   * - ``part_lb_data``
     - 192
     - 1.25
   * - ``u_solver.u_engine`` lane ``rounded_q``, ``multiplier_q``, the
       three accumulators and ``multiplicand_q``
     - 548
     - 5.22
   * - ``part_tap_pri``
     - 144
     - 0.86
   * - ``u_merger.equal_data``, ``u_merger.out_tdata``, ``res_data``
     - 384
     - 2.50
   * - ``u_sequencer.u_geometry.centre``, ``u_solver.u_geometry.centre``
     - 256
     - 1.65
   * - ``u_broadcast.select_data``
     - 96
     - 0.60

What the breakdown decides
--------------------------

In the partition, the line banks (39%) are accesses that the function
needs, and combinational power is mostly the compute span's arithmetic.
What can go is the clock pins of registers that load unchanged data: in
the bank-write phase, in the cycles between commands and in the second
cycle of a straddled command. The savings of release 1.3 are chosen from
the lines above, each with its expected gain before the run and its
measured gain after it, in the release note (Release 1.3).

Not counted here: glitch power, since the activity comes from a run
without cell delays, and the partitions' power inside the top's workload,
which sign-off does not use.
