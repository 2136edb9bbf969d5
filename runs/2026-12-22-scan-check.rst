Floorplan check on scan chains and SRAM orientation
===================================================

``make check-floorplan`` holds each placed DEF to the floorplan and scan
targets. Its first run on the top failed on 13 of the 20 chains::

   FAIL  chain 0 does not reach scan_out[0] (traced 40 flops)
   FAIL  chain 14 does not reach scan_out[14] (traced 916 flops)
   FAIL  10131 flops on chains of 17733 scan flops

Cause
-----

Chains are stitched after global placement, before electrical and setup
repair. The repair then put buffers into chain nets, and it hung functional
loads on the buffer that drives each chain's scan output, with a string of
further buffers between that buffer and the output port. The check followed
only direct connections and one buffer, and the chains themselves were
intact, as a trace of chain 1 through ``scan_chain_buffer_1`` showed.

Fix
---

The check now follows every buffer and inverter from a chain net, up to 32
deep, to the next scan data pin or to the scan output, and the stitching
script marks the chain output buffers dont_touch, so that repair leaves them
to the chains alone. Both levels then passed:

.. list-table::
   :header-rows: 1

   * - Level
     - Chains
     - Lengths
     - Flops on chains
   * - azi_part
     - 8
     - 186 to 187
     - 1,492 of 1,492
   * - azi_top
     - 20 (16 core_clk, 4 ingest_clk)
     - 961 to 962, 585 to 586
     - 17,733 of 17,733

A bad input
-----------

``make check-floorplan-fault`` turns the first MX bank of the placed
partition to R0 with ``tests/cases/floorplan_flipped_bank.sed`` and runs the
check on the result, which must fail::

   FAIL  u_banks.g_bank\[2\].u_sram.u_macro (R0) faces die edge at 4.8 um, needs 48.0
   check_floorplan azi_part: 1 failed

The utilization figure is reported against the 62% target and not judged,
since the target applies at the outline derived at RTL freeze. Shift timing
and chain flushing are not checked here.
