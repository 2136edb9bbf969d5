Scan shift and four-state runs of the routed netlists
=====================================================

``make scan-sim`` shifts a known pattern through every scan chain of the
routed partition and of the routed top, and ``make xprop-sim`` checks that no
control output of the routed top is unknown after reset. Both run the kit's
cell and SRAM models in the simulator with four-state values, zero cell delay
and every register starting unknown. The netlists are copied into
``build/scan/shift/in/`` and ``build/scan/xprop/in/`` first, and each check
then runs once more on a copy with a deliberate fault, where it must fail.
Both run in CI after the flow.

Chain trace
-----------

``scripts/scan_chains.py`` reads the netlist and follows each ``scan_in``
through scan data pins, buffers and inverters to a ``scan_out``. At the top
it follows chains 20 to 51 through the partition's own chains. A chain fails
when it ends at another pin or output, forks, holds more than 1,000 flops,
holds flops of more than one clock, or has a flop whose clock does not come
from a clock port through buffers and clock gates. A scan flop on no chain
also fails. The lengths and polarities go to ``chains.mem`` for the bench,
and the chain order, with each register that takes an SRAM's read data
marked, goes to ``order.txt`` and ``capture.mem``.

Shift bench
-----------

``tests/scan/scan_shift_tb.sv`` holds ``test_mode`` and ``scan_en`` high,
both resets high and every functional input low, and drives ``core_clk`` and
``ingest_clk`` from one 40 ns clock. Each chain of length L receives L zeros,
a walking one, L zeros, L ones, a walking zero and ones. From cycle L on,
``scan_out`` is compared in every cycle with the input of exactly L cycles
earlier, so a chain one flop longer or shorter than traced moves the walking
bit and fails. One capture cycle with ``scan_en`` low follows, and the chains
are then unloaded with a check for unknown bits.

An SRAM read register may capture an unknown value, because the macros are
not read while ``scan_en`` is high and their outputs are unknown until the
first read. The bench counts unknown bits at those registers and fails on an
unknown bit anywhere else. A tester must mask these bits, or read every SRAM
once before the capture.

Four-state bench
----------------

``tests/scan/xprop_tb.sv`` runs the top in functional mode (``test_mode`` and
``scan_en`` low) with ``core_clk`` at 6.4516 ns and ``ingest_clk`` at 8 ns,
offset by 2 ns. Both resets are low from time 0 and released together at
33 ns, between clock edges. From the release on, ``out_tvalid``,
``out_tlast`` and the nine ``status_*`` outputs are sampled at every falling
edge of ``core_clk`` for 400 cycles and ``ingest_tready`` at every falling
edge of ``ingest_clk``. ``ingest_tvalid`` stays low and ``out_tready`` high.
An unknown or floating bit fails, as does an unknown ``out_tdata`` while
``out_tvalid`` is high.

Cause and fix
-------------

The first trace of the partition stopped in chain 7::

   scan chains azi_part: 8 chains, 13 to 187 flops, 1318 of 1492 scan flops on chains
   FAIL  chain 7: after u_output.res_valid$_DFF_PN0_ the chain reaches wt_valid_q$_DFF_PN0_, res_valid

The net of ``u_output.res_valid`` is also the ``res_valid`` output port, and
the trace took any output port as the end of a chain. The chain itself was
intact. The trace now ends a chain only at a ``scan_out`` bit.

.. list-table::
   :header-rows: 1

   * - Trace of azi_part
     - Chain 7
     - Flops on chains
   * - before
     - 13 flops, fork reported
     - 1,318 of 1,492
   * - after
     - 187 flops
     - 1,492 of 1,492

Results
-------

The netlists are the routed ones of the layout at the commit that adds the
Metal1 keep-out around the top's SRAMs. Times are wall-clock
times of the simulator with two threads, compile included.

.. list-table::
   :header-rows: 1

   * - Level
     - Chains
     - Lengths
     - Shift
     - Capture
     - Time
   * - azi_part
     - 8, core_clk
     - 186 to 187
     - 751 cycles, no mismatch
     - 192 unknown bits, all at the line bank read registers
       (``u_fetch.word_q``)
     - 1 s
   * - azi_top
     - 48 core_clk (16 of the top, 32 through the partitions), 4 ingest_clk
     - 953 to 954 core_clk of the top, 585 to 586 ingest_clk, 186 to 187
       partition
     - 3,819 cycles, no mismatch
     - 1,184 unknown bits, all at SRAM read registers (768 in the
       partitions, 384 ``u_weight_table.capture``, 32
       ``u_solver.kernel_data_q``)
     - 3 s

Every one of the 23,569 scan flops of the top (17,601 of its own and 1,492 in
each partition) is on a chain. In the four-state run, 399 ``core_clk``
samples and 323 ``ingest_clk`` samples after the release held no unknown
control bit, in 1 to 2 s.

Bad inputs
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Fault
     - Outcome
   * - chain trace
     - scan data pin of ``cfg_shift_q[1]`` in the partition tied low
       (``tests/cases/scan_cut_link.sed``)
     - fails, ``chain 6: after cfg_shift_q[3]$_DFF_PN0_ the chain reaches
       nothing`` and 141 flops on no chain
   * - shift bench
     - the same netlist, with the lengths traced from the intact one
     - fails, 192 mismatches on chain 6, the first at cycle 372 where the
       walking one is due
   * - four-state bench
     - reset of ``u_status.status_err_packet`` tied high in the top
       (``tests/cases/xprop_cut_reset.sed``)
     - fails, ``status_err_packet`` unknown in all 399 samples

A missing netlist, a failed trace, a simulator that does not run or exits
with an error, and a log without the bench's pass line each fail the target.

Not checked
-----------

The runs have zero cell delay, so shift timing and hold on the chain links
are left to the timing runs in shift mode. Only one capture is made, from a
state that is mostly ones, and ``test_mode`` is never combined with a reset,
so the reset bypass is not exercised. The four-state run covers an idle top
with every register starting unknown. It sends no traffic, and its SRAM
contents stay unknown. The register Q delay that another simulator needs
behind a clock tree was not needed here, since both benches pass with the
kit's models unchanged.
