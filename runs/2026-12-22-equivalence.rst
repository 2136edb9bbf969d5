Equivalence of the routed netlists to the RTL
=============================================

``make equiv`` proves the routed netlist of each level equal to the RTL of
that level, as CI must after the flow. The partition is proved on its own.
At the top the four partitions, the eight weight table SRAMs and the kernel
table are compared at their pins, so the top's proof covers its own logic and
rests on the partition's proof for the rest. Scan is taken out of the
comparison in the same way as in the sign-off configuration: ``scan_en`` is
held low and ``scan_out`` is left out on both sides, because the RTL ties it
low and the chains are stitched after placement.

Registers are not paired one to one. The check proves that every output and
every SRAM and partition input pin behaves as in the RTL from any start state
of the netlist. This covers registers that synthesis dropped, merged or
renamed. The tool, its job file and its messages are described in
``tools/README.rst``, and excerpts of its reports are in
``tools/logs/equivalence.txt``.

Cause
-----

The sign-off rtl check failed on the routed top, although the partition
passed. It pairs registers by name before it compares next states, and it
could not pair the solver's registers::

   996 of 16918 registers' next states differ from the RTL: u_solver.u_backsub.busy_q, ...
   1560 registers of the RTL have no partner: u_solver.centre[90], u_solver.u_backsub.factor_q[551], ...
   only in the final netlist: u_solver.u_backsub.done_q[0][0]

Every one of the 3,806 points in its ``points.txt`` lies in ``u_solver``
(``u_backsub``, the lanes of ``u_engine``, ``u_geometry``, ``u_lookup`` and
``u_solver.centre``). Two-dimensional arrays such as ``done_q`` are named
per element in the netlist and are not paired with the RTL's flattened
array. The readers of unpaired registers are then reported as different or
undecided. Clocks, edges, resets and sets of all 16,138 paired registers
were proved.

Results
-------

The netlists are those of the routed databases of this date
(``build/azi_part/final.v`` written at 04:07 and ``build/azi_top/final.v``
at 04:02). The top's copy was taken before the top was rebuilt from the clock
tree on. Times are wall-clock times with four threads.

.. list-table::
   :header-rows: 1

   * - Level
     - Netlist
     - Check
     - Result
     - Time
   * - azi_top
     - routed, as read by sign-off
     - sign-off rtl check
     - fails, 996 of 16,918 registers differ
     - part of a whole run
   * - azi_top
     - routed, as read by sign-off
     - equivalence, registers free
     - equivalent
     - 16 s
   * - azi_top
     - ``build/azi_top/final.v``
     - equivalence, registers free
     - equivalent
     - 12 to 18 s
   * - azi_top
     - ``build/azi_top/final.v``
     - equivalence, registers paired
     - no answer, 58 RTL register bits without partner
     - 13 s
   * - azi_part
     - ``build/azi_part/final.v``
     - equivalence, registers free
     - equivalent
     - 4 to 5 s
   * - azi_part
     - one NAND2 turned into a NOR2
     - equivalence, registers free
     - different, at ``res_data[0]``, the changed gate named
     - 12 s
   * - azi_top
     - one XOR2 in ``u_solver.u_backsub`` turned into an XNOR2
     - equivalence, registers free
     - no answer, so the step fails
     - 94 s
   * - azi_top
     - one NAND2 on ``u_router.word_count`` turned into a NOR2
     - equivalence, registers free
     - no answer, so the step fails
     - 120 s

The whole target, with both levels and the partition with a changed gate,
takes about 40 seconds and under 1 GB. The top compares 140 outputs and
2,734 pins of its 13 macros. Its RTL holds 17,927 register bits and the
netlist 17,869. The paired run names 55 of the missing bits, from
``u_solver.u_backsub.low_q`` on, and three bits of the top's copy of
``res_valid`` that nothing reads. The 107,649 fill cells are left out, and
the 993 antenna diodes are let off as cells that only load a net. In the
partition the 14,522 fill cells are left out.

The equivalence check therefore proves the solver's behaviour, including the
registers that the sign-off rtl check could not pair. The sign-off
configuration of the top should therefore list the solver under
``[[retimed]]``::

   [[retimed]]
   registers = ["u_solver.*"]
   reason = "the rtl check cannot pair the solver's registers (two-dimensional arrays such as u_backsub.done_q, and bits that synthesis dropped or merged); make equiv proves the routed top equal to the RTL at every output and every SRAM and partition pin"

Sign-off then takes what these registers feed from its random runs.

Bad inputs
----------

``make equiv`` also copies the partition netlist with its first two-input
NAND turned into a NOR and requires a difference there. The difference is
found at ``res_data[0]`` with the changed gate as the suspect. At the top, a
changed gate in the solver and one in the ingest router each ended with no
answer (after 94 s and 120 s) rather than with a difference. The target fails
on them all the same, because only a proof passes, but the top's check gives
no trace to debug from. The solver fault with both resets named had no answer
after 400 s and was stopped.

What is not checked
-------------------

* Scan mode. ``scan_en`` is held low, and ``scan_out`` is not compared. The
  chains are covered by the floorplan check and the scan shift simulation.
* Glitches on clocks and resets, and clock crossings, at the top. With two
  clocks the check has to run without that guard, and crossings are left to
  sign-off.
* The partition inside the top. It is a black box there and is proved at its
  own level against the same RTL.
* The hints from synthesis are not used at the top, because the synthesis
  stages instantiate ``azi_part`` without defining it. The proof is found
  without them.
* The top's netlist after the rebuild from the clock tree on was not checked.
  CI runs the target on whatever the flow has just built.
