{
  "top": "azi_top",
  "files": [
    "rtl/azi_pkg.sv",
    "rtl/azi_clock_gate.sv",
    "rtl/azi_sync.sv",
    "rtl/azi_reset_sync.sv",
    "rtl/azi_sram_256x48.sv",
    "rtl/azi_sram_256x32.sv",
    "rtl/azi_line_banks.sv",
    "rtl/azi_tap_fetch.sv",
    "rtl/azi_mac.sv",
    "rtl/azi_output_stage.sv",
    "rtl/azi_part.sv",
    "rtl/azi_reset_ctrl.sv",
    "rtl/azi_ingest_port.sv",
    "rtl/azi_ingest_fifo.sv",
    "rtl/azi_ingest_router.sv",
    "rtl/azi_config_decoder.sv",
    "rtl/azi_table_control.sv",
    "rtl/azi_geometry.sv",
    "rtl/azi_kernel_lookup.sv",
    "rtl/azi_recip.sv",
    "rtl/azi_sqrt.sv",
    "rtl/azi_solver_pivot.sv",
    "rtl/azi_solver_lane.sv",
    "rtl/azi_solver_engine.sv",
    "rtl/azi_backsub.sv",
    "rtl/azi_solver.sv",
    "rtl/azi_sequencer.sv",
    "rtl/azi_weight_table.sv",
    "rtl/azi_weight_broadcast.sv",
    "rtl/azi_merger.sv",
    "rtl/azi_status.sv",
    "rtl/azi_top.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 6.4516, "target_ns": 6.4516},
    {"port": "ingest_clk", "period_ns": 8.0, "target_ns": 8.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "ingest_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "azi_tb",
    "files": ["tb/azi_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=smoke",
      "+test=workload",
      "+test=backpressure +seed=1",
      "+test=midsegment",
      "+test=swap",
      "+test=reset_core",
      "+test=reset_ingest",
      "+test=early_groups",
      "+test=line_ends",
      "+test=bad_packets",
      "+test=pivot_kept",
      "+test=clear_order"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/gen_cases.py",
  "macros": ["RM_IHPSG13_1P_256x48_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist", "azi_part"],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": ["constraints/azi_top.func.sdc"]
  },
  "goal": {"figure": "compute_cycle_ratio", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
