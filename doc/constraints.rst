Kuchipudi-AZI timing constraints
================================

Timing constraints and budgets
------------------------------

Each level has one constraint file for each mode. The files name only ports
and clocks, so they read the same on the synthesized netlist, on the layout
and in sign-off, which reads the layout flat.

.. list-table::
   :header-rows: 1

   * - File
     - Level
     - Mode
   * - ``constraints/azi_part.func.sdc``
     - ``azi_part``
     - ``func``
   * - ``constraints/azi_part.shift.sdc``
     - ``azi_part``
     - ``shift``
   * - ``constraints/azi_top.func.sdc``
     - ``azi_top``
     - ``func``
   * - ``constraints/azi_top.shift.sdc``
     - ``azi_top``
     - ``shift``

Every file sources ``/opt/signoff/sdc.tcl`` for ``at_mean_arrival``, so a
tool that reads them must be allowed to read that folder. The flow reads both
files of its level, each into a mode of its own, in every layout stage.
Sign-off reads both, one mode at a time.

Synthesis of the top also reads ``constraints/azi_top.synth_margin.sdc``
after the functional file. It raises the late derate from 1.05 to 1.10,
because synthesis times ideal clocks and the top's tree spreads its
registers by about 0.4 to 0.5 ns. Without it, synthesis of release 1.5
kept a build whose path from the square root to the pivot's ``out_scale``
missed setup by 0.326 ns after the tree clocked ``u_out_gate`` early. The
layout stages and sign-off never read it.

Clocks
~~~~~~

.. list-table::
   :header-rows: 1

   * - Clock
     - Mode
     - Period (ns)
     - Setup uncertainty (ns)
     - Hold uncertainty (ns)
   * - ``core_clk``
     - ``func``
     - 6.4516
     - 0.194
     - 0.05
   * - ``ingest_clk`` (top only)
     - ``func``
     - 8.0
     - 0.24
     - 0.05
   * - both
     - ``shift``
     - 40.0
     - 1.2
     - 0.05

Cell and net delays are derated by 5%, early and late, in every mode. The
clocks are ideal until the flow has built the tree. It then sets
``clock_tree_built`` to 1 and reads the file again, which propagates the
clocks and moves every port delay onto the register nearest the mean clock
arrival. Port budgets are therefore always counted from the mean arrival at
the port registers.

Modes
~~~~~

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - ``scan_in``
   * - ``func``
     - 0
     - 0
     - 0
   * - ``shift``
     - 1
     - 1
     - free

The resets are free in both modes. In the shift mode the scan flip-flops
still have their functional data pins, so every functional port keeps its
budget there too.

Top-level ports
~~~~~~~~~~~~~~~

The functional budgets are the specification's. The scan budgets give the
chip's test routing and pads a quarter of the shift period.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input (ns)
     - Output (ns)
     - Modes
   * - ``ingest_tdata``, ``ingest_tvalid``, ``ingest_tlast``, ``ingest_tready``
     - ``ingest_clk``
     - 3.6
     - 3.6
     - both
   * - ``out_tdata``, ``out_tvalid``, ``out_tlast``, ``out_tready``
     - ``core_clk``
     - 2.6
     - 2.6
     - both
   * - ``status_*``
     - ``core_clk``
     -
     - 3.5
     - both
   * - ``scan_in``, ``scan_out`` chains 16 to 19
     - ``ingest_clk``
     - 10.0
     - 10.0
     - ``shift``
   * - ``scan_in``, ``scan_out``, other chains
     - ``core_clk``
     - 10.0
     - 10.0
     - ``shift``

Every minimum delay is 0.0 ns. Each input is driven by ``sg13g2_buf_4``,
which stands for a neighbour's pin buffer. Each output is loaded with 25 fF,
a neighbour's buffer input (3.6 fF) at up to 120 um of signal wire
(0.173 fF/um, 20.8 fF). The driving cell is left out when the top's timing
views are written, as in the partition (section Partition ports).

Partition ports
~~~~~~~~~~~~~~~

Every partition input comes from a register of the top, and every output goes
to one, over links of up to 1.3 mm. A link was timed at the slow corner as a
scan flip-flop driving five ``sg13g2_buf_4`` repeaters, 260 um apart, into a
scan flip-flop. Each segment carries 45 fF of wire and 538 ohm, which adds
about 14 ps of wire delay.

.. list-table::
   :header-rows: 1

   * - Part of the path
     - Input link (ns)
     - Output link (ns)
   * - Top register, clock to output
     - 0.30
     -
   * - Five repeaters
     - 1.05
     - 1.05
   * - Wire
     - 0.07
     - 0.07
   * - 5% derate on the above
     - 0.07
     - 0.06
   * - Top register setup
     -
     - 0.35
   * - Top register against the partition's mean clock arrival
     - 0.30
     - 0.30
   * - Outside the partition
     - 1.79
     - 1.83
   * - Budget
     - 2.4
     - 2.4

The budget leaves about 0.6 ns for detours around the top's SRAMs and for a
weaker repeater. Inside the partition 6.4516 - 0.194 - 2.4 = 3.86 ns remain
from the pin to the first register, which is enough to cross the 1350 um
partition once. Every minimum delay is 0.0 ns, below the clock-to-output of
any launching register, and hold inside the partition is repaired against it.

.. list-table::
   :header-rows: 1

   * - Ports
     - Input (ns)
     - Output (ns)
     - Modes
   * - ``core_rst_n``, ``lb_*``, ``tap_*``, ``wt_*``, ``cfg_*``, ``res_*``
     - 2.4
     - 2.4
     - both
   * - ``scan_out``
     -
     - 2.4
     - ``func``
   * - ``scan_in``, ``scan_out``
     - 14.0
     - 14.0
     - ``shift``

``core_rst_n`` leaves the top's synchronizer on a ``core_clk`` edge, so the
partition times it as a link and checks recovery and removal behind it. The
scan pins are wired straight to the top's scan ports on the south edge. Their
shift budget is the top's 10.0 ns plus up to 3.5 mm of repeated top wire to
the farthest partition pin, rounded up. In the functional mode ``scan_out``
is held to the link budget, so that every output keeps a delay, and the top
cuts it.

Each partition input is driven by ``sg13g2_buf_4``, the last repeater of its
link. Each output is loaded with 50 fF, one link segment (45 fF) and a
repeater input (3.6 fF), rounded up. The partition's timing views are written
with the Tcl variable ``timing_views`` set to 1, which leaves out the driving
cells. A timing model would otherwise count the driver into every arc, and
the top adds its own.

Exceptions
~~~~~~~~~~

The partition has no exception beyond the case analysis of its modes.

.. list-table::
   :header-rows: 1

   * - Exception
     - Modes
     - Reason
   * - ``set_max_delay 6.4516 -ignore_clock_latency`` and
       ``set_false_path -hold`` between ``ingest_clk`` and ``core_clk``, both
       ways
     - both
     - The clocks are asynchronous. Every path between them ends at an
       ``azi_sync`` first stage or starts at an ingest FIFO word whose read
       the synchronized write pointer qualifies. One ``core_clk`` period is
       no longer than either source period, so pointer bits never skew by a
       source cycle and a word settles before its pointer arrives.
   * - ``set_max_delay 6.4516 -ignore_clock_latency`` and
       ``set_false_path -hold`` from ``core_rst_n`` and ``ingest_rst_n``
     - ``func``
     - Both resets are asserted asynchronously and reach only the two reset
       synchronizers.
   * - ``set_max_delay 20.0 -ignore_clock_latency`` and
       ``set_false_path -hold`` from ``core_rst_n`` and ``ingest_rst_n``
     - ``shift``
     - With ``test_mode`` high the resets bypass their synchronizers and
       reach every register directly. The tester must change them only while
       the clocks are stopped, so half a shift period is enough.
   * - ``set_false_path -to scan_out``
     - ``func``
     - The chains carry data only while ``scan_en`` is high. The partitions'
       chain ends cannot meet a functional budget through the top.

The crossings are bounded by clock rather than by register name, so that the
bound also covers FIFO words and the reset handshake. Sign-off's crossing
check proves separately that each of these paths has a synchronizer or a
qualified read.

Flat timing
-----------

Sign-off times the top against the partition's timing model. Paths inside the
partitions and the clock insertion through both levels are timed flat by
``scripts/flat_timing.tcl`` (``make flat-timing``). It reads the final
netlists of both levels, links ``azi_top`` with each partition as a module,
and reads the top's parasitics of the corner being timed, and the
partition's once for each of ``u_part0`` to ``u_part3``. Each level's
netlist and parasitics are the flow's own (``final_slow.spef``,
``final_fast.spef``), or with ``FLAT_SOURCE_<level>=signoff`` those of the
level's sign-off run, which ``make signoff`` takes for both levels. The
top's constraints of each mode are read unchanged, with propagated clocks,
at the slow and the fast corner.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Corner
   * - Setup and hold slack, both modes
     - 0 ns or more
     - slow and fast
   * - ``core_clk`` insertion delay at any register or SRAM clock pin
     - at most 5.1 ns
     - slow
   * - ``core_clk`` skew over those pins
     - within 0.7 ns
     - slow

Insertion delay is the arrival of the rising edge at the clock pin with the
5% late derate of the constraints. Skew is the latest minus the earliest such
arrival. The script fails when a figure cannot be computed, including when
more than 16 drivers have no parasitics.
