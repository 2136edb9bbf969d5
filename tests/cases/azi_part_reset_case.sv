module azi_part_reset_case
  import azi_pkg::*;
#(
  parameter int LAST_RESET = -1
) (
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
  input  logic                        scan_en,
  input  logic                        test_mode,
  input  logic [PART_SCAN_CHAINS-1:0] scan_in,
  output logic [PART_SCAN_CHAINS-1:0] scan_out
);

  // cycle count, the one register with a start value
  logic [3:0] cycle_count = '0;
  logic       case_rst_n;

  always_ff @(posedge core_clk) begin
    if (cycle_count != '1) begin
      cycle_count <= cycle_count + 4'd1;
    end
  end

  // the reset is free before the last reset of the case, asserted in it and
  // released after it
  if (LAST_RESET < 0) begin : g_no_reset
    assign case_rst_n = 1'b1;
  end else begin : g_last_reset
    assign case_rst_n = cycle_count > 4'(LAST_RESET) ? 1'b1 : cycle_count == 4'(LAST_RESET) ? 1'b0 : core_rst_n;
  end

  azi_part_under_proof u_design (
    .core_clk   (core_clk),
    .core_rst_n (case_rst_n),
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
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

endmodule
