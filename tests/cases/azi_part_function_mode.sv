module azi_part_function_mode
  import azi_pkg::*;
(
  input  logic                        core_clk,
  input  logic                        core_rst_n,
  input  logic                        lb_valid,
  input  logic [1:0]                  lb_channel,
  input  logic [7:0]                  lb_addr,
  input  logic [WORD_BITS-1:0]        lb_data,
  input  logic                        tap_valid,
  input  logic [35:0]                 tap_pri,
  input  logic                        wt_valid,
  input  logic [SET_BITS-1:0]         wt_data,
  input  logic [SHIFT_BITS-1:0]       cfg_shift,
  output logic                        res_valid,
  output logic [RESULT_BITS-1:0]      res_data,
  input  logic                        test_mode,
  input  logic [PART_SCAN_CHAINS-1:0] scan_in,
  output logic [PART_SCAN_CHAINS-1:0] scan_out
);

  // scan_en is low in every functional cycle; while it is high the clock
  // gates are open and the scan flip-flops, which the RTL does not have, take
  // their chain data
  azi_part u_part (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .lb_valid   (lb_valid),
    .lb_channel (lb_channel),
    .lb_addr    (lb_addr),
    .lb_data    (lb_data),
    .tap_valid  (tap_valid),
    .tap_pri    (tap_pri),
    .wt_valid   (wt_valid),
    .wt_data    (wt_data),
    .cfg_shift  (cfg_shift),
    .res_valid  (res_valid),
    .res_data   (res_data),
    .scan_en    (1'b0),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

endmodule
