module azi_part_port_rules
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

  logic [TAP_TO_WEIGHT-1:0] command_line;
  logic                     part_wt_valid;
  logic [RESULT_BITS-1:0]   part_res_data;

  // weights only for commands since the last release
  // the weight input stays free while the reset is low, since the partition
  // must ignore every input then
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      command_line <= '0;
    end else begin
      command_line <= {command_line[TAP_TO_WEIGHT-2:0], tap_valid};
    end
  end

  assign part_wt_valid = core_rst_n ? command_line[TAP_TO_WEIGHT-1] : wt_valid;

  // scan_en is held low, as in every functional cycle
  azi_part u_part (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .lb_valid   (lb_valid),
    .lb_channel (lb_channel),
    .lb_addr    (lb_addr),
    .lb_data    (lb_data),
    .tap_valid  (tap_valid),
    .tap_pri    (tap_pri),
    .wt_valid   (part_wt_valid),
    .wt_data    (wt_data),
    .cfg_shift  (cfg_shift),
    .res_valid  (res_valid),
    .res_data   (part_res_data),
    .scan_en    (1'b0),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // result data is free while res_valid is low
  assign res_data = res_valid ? part_res_data : '0;

endmodule
