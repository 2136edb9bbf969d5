{
  "top": "azi_part",
  "files": [
    "rtl/azi_pkg.sv",
    "rtl/azi_clock_gate.sv",
    "rtl/azi_sram_256x48.sv",
    "rtl/azi_line_banks.sv",
    "rtl/azi_tap_fetch.sv",
    "rtl/azi_mac.sv",
    "rtl/azi_output_stage.sv",
    "rtl/azi_part.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 6.4516, "target_ns": 6.4516}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "azi_part_tb",
    "files": ["tb/azi_part_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "timescale": "1ns/1ps",
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=normal",
      "+test=reset",
      "+test=shift"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/gen_cases.py",
  "macros": ["RM_IHPSG13_1P_256x48_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": ["constraints/azi_part.func.sdc"]
  },
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
