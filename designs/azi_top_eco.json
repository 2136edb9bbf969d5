{
  "top": "azi_top",
  "files": [
    "build/release-1.2/src/rtl/azi_pkg.sv",
    "build/release-1.2/src/rtl/azi_clock_gate.sv",
    "build/release-1.2/src/rtl/azi_sync.sv",
    "build/release-1.2/src/rtl/azi_reset_sync.sv",
    "build/release-1.2/src/rtl/azi_sram_256x48.sv",
    "build/release-1.2/src/rtl/azi_sram_256x32.sv",
    "build/release-1.2/src/rtl/azi_line_banks.sv",
    "build/release-1.2/src/rtl/azi_tap_fetch.sv",
    "build/release-1.2/src/rtl/azi_mac.sv",
    "build/release-1.2/src/rtl/azi_output_stage.sv",
    "build/release-1.2/src/rtl/azi_part.sv",
    "build/release-1.2/src/rtl/azi_reset_ctrl.sv",
    "build/release-1.2/src/rtl/azi_ingest_port.sv",
    "build/release-1.2/src/rtl/azi_ingest_fifo.sv",
    "build/release-1.2/src/rtl/azi_ingest_router.sv",
    "build/release-1.2/src/rtl/azi_config_decoder.sv",
    "build/release-1.2/src/rtl/azi_table_control.sv",
    "build/release-1.2/src/rtl/azi_geometry.sv",
    "build/release-1.2/src/rtl/azi_kernel_lookup.sv",
    "build/release-1.2/src/rtl/azi_recip.sv",
    "build/release-1.2/src/rtl/azi_sqrt.sv",
    "build/release-1.2/src/rtl/azi_solver_pivot.sv",
    "build/release-1.2/src/rtl/azi_solver_lane.sv",
    "build/release-1.2/src/rtl/azi_solver_engine.sv",
    "build/release-1.2/src/rtl/azi_backsub.sv",
    "build/release-1.2/src/rtl/azi_solver.sv",
    "build/release-1.2/src/rtl/azi_sequencer.sv",
    "build/release-1.2/src/rtl/azi_weight_table.sv",
    "build/release-1.2/src/rtl/azi_weight_broadcast.sv",
    "build/release-1.2/src/rtl/azi_merger.sv",
    "build/release-1.2/src/rtl/azi_status.sv",
    "build/release-1.2/src/rtl/azi_top.sv"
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
      "+test=release-1.2/line_ends",
      "+test=bad_packets",
      "+test=release-1.2/pivot_kept"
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
