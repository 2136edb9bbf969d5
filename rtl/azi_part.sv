module azi_part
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
  input  logic                        scan_en,
  input  logic                        test_mode,
  input  logic [PART_SCAN_CHAINS-1:0] scan_in,
  output logic [PART_SCAN_CHAINS-1:0] scan_out
);

  logic                                lb_valid_q;
  logic [1:0]                          lb_channel_q;
  logic [7:0]                          lb_addr_q;
  logic [WORD_BITS-1:0]                lb_data_q;
  logic                                tap_valid_q;
  logic [CHANNELS-1:0][8:0]            tap_pri_q;
  logic                                wt_valid_q;
  logic [TAPS-1:0][WEIGHT_BITS-1:0]    wt_data_q;
  logic [SHIFT_BITS-1:0]               cfg_shift_q;
  logic                                line_clk;
  logic                                tap_clk;
  logic                                weight_clk;

  logic [CHANNELS-1:0]                 read_enable;
  logic [CHANNELS-1:0][7:0]            read_addr;
  logic [CHANNELS-1:0][WORD_BITS-1:0]  read_data;
  logic [TAPS-1:0][SAMPLE_BITS-1:0]    taps;
  logic [2*PART_BITS+2:0]              round_bias;
  logic                                acc_valid;
  logic [2*PART_BITS+2:0]              acc_i;
  logic [2*PART_BITS+2:0]              acc_q;

  // pin registers
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      lb_valid_q <= 1'b0;
      tap_valid_q <= 1'b0;
      wt_valid_q <= 1'b0;
      cfg_shift_q <= '0;
    end else begin
      lb_valid_q <= lb_valid;
      tap_valid_q <= tap_valid;
      wt_valid_q <= wt_valid;
      cfg_shift_q <= cfg_shift;
    end
  end

  // data pin registers, loaded only with their valid
  azi_clock_gate u_line_gate (
    .clk       (core_clk),
    .enable    (lb_valid),
    .scan_en   (scan_en),
    .gated_clk (line_clk)
  );

  always_ff @(posedge line_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      lb_channel_q <= '0;
      lb_addr_q <= '0;
      lb_data_q <= '0;
    end else begin
      lb_channel_q <= lb_channel;
      lb_addr_q <= lb_addr;
      lb_data_q <= lb_data;
    end
  end

  azi_clock_gate u_tap_gate (
    .clk       (core_clk),
    .enable    (tap_valid),
    .scan_en   (scan_en),
    .gated_clk (tap_clk)
  );

  always_ff @(posedge tap_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      tap_pri_q <= '0;
    end else begin
      tap_pri_q <= tap_pri;
    end
  end

  azi_clock_gate u_weight_gate (
    .clk       (core_clk),
    .enable    (wt_valid),
    .scan_en   (scan_en),
    .gated_clk (weight_clk)
  );

  always_ff @(posedge weight_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      wt_data_q <= '0;
    end else begin
      wt_data_q <= wt_data;
    end
  end

  azi_line_banks u_banks (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .scan_en       (scan_en),
    .write_valid   (lb_valid_q),
    .write_channel (lb_channel_q),
    .write_addr    (lb_addr_q),
    .write_data    (lb_data_q),
    .read_enable   (read_enable),
    .read_addr     (read_addr),
    .read_data     (read_data)
  );

  azi_tap_fetch u_fetch (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .scan_en     (scan_en),
    .tap_valid   (tap_valid_q),
    .tap_pri     (tap_pri_q),
    .read_enable (read_enable),
    .read_addr   (read_addr),
    .read_data   (read_data),
    .taps        (taps)
  );

  azi_mac u_mac (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .scan_en    (scan_en),
    .load       (wt_valid_q),
    .taps       (taps),
    .weights    (wt_data_q),
    .acc_start  (round_bias),
    .acc_valid  (acc_valid),
    .acc_i      (acc_i),
    .acc_q      (acc_q)
  );

  azi_output_stage u_output (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .shift      (cfg_shift_q),
    .round_bias (round_bias),
    .acc_valid  (acc_valid),
    .acc_i      (acc_i),
    .acc_q      (acc_q),
    .res_valid  (res_valid),
    .res_data   (res_data)
  );

  assign scan_out = '0;

  // weights of a command follow its taps by a fixed distance
  assert property (@(posedge core_clk) disable iff (!core_rst_n) wt_valid_q == $past(tap_valid_q, TAP_TO_WEIGHT))
    else $error("wt_valid is not %0d cycles after tap_valid", TAP_TO_WEIGHT);

endmodule
