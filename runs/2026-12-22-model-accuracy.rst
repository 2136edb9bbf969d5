Accuracy of the timing models and the hand-off views
====================================================

The chip times the block from the top's Liberty views, and the top is timed
and signed off with the partition's Liberty views in place of the four
partitions. ``make model-accuracy`` measures how far each model is from
netlist timing of the same layout, and ``make handoff`` collects the views
that the chip receives and checks the written SDC. Both ran on the layout
that was rebuilt between 20:37 and 20:45 UTC with the per-corner extraction
(partition DEF ``076af44b``, top DEF ``f023d73e`` by SHA-256), while HEAD was
073872a and the per-corner extraction was not yet committed. The targets are
those of commit a809b1f, and the scripts are the ones committed with this
record. Both targets read copies of the two build folders, taken after the
top's views were written, through ``HANDOFF_INPUT``.

Method
------

``scripts/model_accuracy.tcl`` times the top in one session for each view and
corner, with the top's functional constraints and propagated clocks:

* ``hier``: the top's netlist and SPEF with the partition's Liberty view of
  the corner, as sign-off times the top;
* ``flat``: the top's and the partition's netlists, the top's SPEF, and the
  partition's SPEF read once for each of ``u_part0`` to ``u_part3``;
* ``model``: the top's own Liberty view of the corner in a wrapper with the
  top's ports.

Each session writes the setup and hold slack at every partition pin and every
top port. ``scripts/model_compare.py`` subtracts the netlist's slack from the
model's, so a positive difference is an optimistic model. A pin that one view
lacks, or that one view times and the other does not, fails the target.
Clock pins and pins held by a constant have no slack in any view and are
matched as such. As a check of that rule, the target compares once more
with ``u_part2/res_data[0]`` taken out of the flat table, and fails if that
comparison passes:

.. code-block:: text

   ACCURACY corner=slow compare=partition_pins unmatched u_part2/res_data[0] only in the model

The port delays count from the clock edge at the port, which is the form
that sign-off's port-delay script gives before the clock tree is marked as built,
because the top's model has no register that a reference pin could name.
The port slacks are therefore not the sign-off figures (many are negative),
but they are the same constraints in every view.

Netlists and parasitics were taken from new sign-off runs of this layout,
``signoff run signoff/<level>.toml --only parasitics -j 2`` with
``--out build/model-accuracy/signoff/<level>``. Both passed (68 s for the
partition, 692 s for the top). The partition's run was written to a scratch
folder first and moved there. The target checks that each run's
``report.json`` names the DEF that it compares:

.. code-block:: text

   make model-accuracy HANDOFF_INPUT=<copies> SIGNOFF_OUT_azi_part=build/model-accuracy/signoff/azi_part \
       SIGNOFF_OUT_azi_top=build/model-accuracy/signoff/azi_top
   make model-accuracy MODEL_SOURCE=flow MODEL_DIR=build/model-accuracy/flow HANDOFF_INPUT=<copies>

The second run takes the flow's own netlists and per-corner SPEF instead.
Each run of six sessions took about 15 s with four threads.

Results
-------

Differences are model minus netlist, in ns, over 921 partition pins and 401
top ports for setup (399 for hold). The largest difference is given with
its sign, and the top's ports are listed without the two reset inputs,
which are treated apart below.

.. list-table::
   :header-rows: 1

   * - Compared
     - Corner
     - Setup, sign-off extraction
     - Hold, sign-off extraction
     - Setup, flow extraction
     - Hold, flow extraction
   * - Partition views at the partition pins
     - slow
     - -0.020 (``res_data[15]``)
     - +0.017 (``res_data[15]``)
     - -0.004
     - +0.003
   * - 
     - fast
     - -0.007 (``res_data[15]``)
     - -0.006 (``wt_data[48]``)
     - -0.002
     - -0.002
   * - Top view at the top's inputs
     - slow
     - +0.042 (``out_tready``)
     - -0.078 (``out_tready``)
     - +0.005
     - -0.006
   * - 
     - fast
     - +0.017 (``out_tready``)
     - -0.028 (``out_tready``)
     - +0.004
     - -0.005
   * - Top view at the top's outputs
     - slow
     - -0.101 (``status_wait``)
     - +0.086 (``out_tdata[48]``)
     - -0.011
     - +0.006
   * - 
     - fast
     - -0.034 (``out_tdata[59]``)
     - +0.029 (``out_tdata[48]``)
     - -0.006
     - +0.004

The top's model was compared with both the ``hier`` and the ``flat`` session,
which gave the same figures, since no port path of the functional mode
enters a partition. Against the
flow's own extraction, from which the views were written, both models are
within 11 ps, so the model writer itself loses little. Against sign-off's
extraction the differences grow to 20 ps at the partition pins and 101 ps at
the top's outputs at the slow corner. They come from the two extractions and
not from the models. The direction matters for the chip at the fast corner,
where the top's model reads the hold slack of its outputs up to 29 ps
better than the netlist does.

The reset inputs are the exception:

.. code-block:: text

   ACCURACY_PIN corner=slow compare=top_ports_hier check=setup difference=+3.254 pin=core_rst_n model=8.956 netlist=5.703
   ACCURACY_PIN corner=slow compare=top_ports_hier check=setup difference=+1.128 pin=ingest_rst_n model=7.205 netlist=6.077
   ACCURACY_PIN corner=fast compare=top_ports_hier check=setup difference=+1.368 pin=core_rst_n model=7.507 netlist=6.139

The constraints bound both resets by ``set_max_delay -ignore_clock_latency``.
The model does not keep that bound as written and reads 3.25 ns more slack at
``core_rst_n`` at the slow corner than the netlist. The chip must bound
the two resets itself and must not take their slack from the model.

Hand-off views
--------------

``make handoff`` copied the GDS, LEF, Liberty, netlists and SPEF of both
levels and wrote the SDC of both modes into ``build/handoff/<level>/`` in
53 s with four threads. Its GDS check passed on both levels. The top's GDS
holds 1,171,279 instances of 82 cells, with the 8 weight-table SRAMs, the
kernel-table SRAM and the four partitions at their DEF places and
orientations, and 149 renamed copies of kit cells that come with the
partition's layout and equal their originals. The check was seen to fail
once in the same target, on the partition's GDS with its SRAM's layout
removed:

.. code-block:: text

   handoff gds: FAIL RM_IHPSG13_1P_256x48_c2_bm_bist: no layout

The SDC written back by the timer stands alone. Each port delay names the
clock pin of one register as its reference, for example 526 delays on
``u_ingest_fifo.storage[1656]`` and 376 on one solver register in the top's
functional SDC. Read again in a fresh session of the slow corner, it gave
exactly the figures of the project's SDC:

.. list-table::
   :header-rows: 1

   * - Level, mode
     - Setup WNS
     - Hold WNS
     - TNS, setup and hold
     - Worst input setup / hold
     - Worst output setup / hold
   * - ``azi_part``, func
     - 0.317
     - 0.272
     - 0.000
     - 1.156 / 0.552
     - 2.150 / 0.435
   * - ``azi_part``, shift
     - 23.050
     - 0.273
     - 0.000
     - 33.698 / 0.552
     - 23.092 / 0.435
   * - ``azi_top``, func
     - 0.141
     - 0.255
     - 0.000
     - 5.702 / 0.449
     - 0.693 / 0.272
   * - ``azi_top``, shift
     - 4.739
     - 0.169
     - 0.000
     - 14.636 / 0.169
     - 25.532 / 0.198

A copy of each written SDC without its reference pins gave other figures in
all four cases, and the target fails if one does not. At the top's
functional mode:

.. code-block:: text

   HANDOFF differ azi_top azi_top.func.no_reference.sdc setup_wns project=0.141260 written=-2.657328
   HANDOFF differ azi_top azi_top.func.no_reference.sdc output_setup project=0.693114 written=-2.657328

By hand, the project's partition SDC without its ``source`` line stopped at
``invalid command name "at_mean_arrival"``, and the project's SDC read where
the written one is expected was refused because it reached that script. The
top's written functional SDC was also read in a session of the fast corner
alone, without error (setup 1.994 ns, hold 0.073 ns).

Estimates and what was not run
------------------------------

* Both extractions of the flow and sign-off were scaled from one nominal
  extraction (1.12 at slow, 0.88 at fast). The typical corner was not
  compared, and neither was the shift mode, since the views are written
  from the functional constraints.
* The top's views of this layout were written with the constraints' input
  driving cell counted into their arcs, since the top's constraints set it
  in view sessions too. Both sessions of the comparison set it as well, so
  the figures above do not show it, but a chip that drives these pins with
  its own cells counts a driver twice.
* The partition's and the top's views rest on abstracts. The SRAMs' fast
  views are characterised at -55 C, not at the fast corner's -40 C. No SRAM
  of this design has only a typical view.
* The netlists were not proved equal to the RTL again for this layout, and
  no whole sign-off run was made on it.
* The top's GDS holds two different cells named ``RM_IHPSG13_1P_ROWDEC6``
  from the two SRAM layouts, the second renamed with ``$1``. The reader keeps
  them apart, but a chip merge that binds cells by name must do so too.
* The figures hold for this layout only. ``make model-accuracy`` repeats
  them on a later build, once sign-off's parasitics of that layout exist.

Run 37
------

``make handoff`` and ``make model-accuracy`` ran again on the build of
``make signoff`` (run 37, clean checkout of commit 278468a), with sign-off's
netlists and extraction from its whole runs, in 85 s together. Every written
SDC read back alone with the project SDC's figures. The top's views of this
run leave the input driving cell out of their arcs. Differences are model
minus netlist, in ns; the top's ports are given without the two reset
inputs.

.. list-table::
   :header-rows: 1

   * - Compared
     - Corner
     - Setup, range
     - Hold, range
   * - Partition views, 921 partition pins
     - slow
     - -0.026 to +0.019
     - -0.138 to +0.022
   * - Partition views
     - fast
     - -0.009 to +0.008
     - -0.061 to +0.007
   * - Top views, 399 ports
     - slow
     - -0.162 to +0.045
     - -0.080 to +0.135
   * - Top views
     - fast
     - -0.056 to +0.020
     - -0.031 to +0.046
   * - Top views, ``core_rst_n``
     - slow, fast
     - +3.003, +1.276
     -

The partition's largest hold difference is at ``u_part1/core_rst_n``, where
the model is pessimistic. The top's views are optimistic at its outputs for
hold by up to 46 ps at the fast corner, which the chip should keep as margin,
and at the reset inputs, whose maximum-delay bound the model does not keep.
The SRAMs have views at every corner, and the abstracts carry no antenna
values; these are the figures that still rest on the models.
