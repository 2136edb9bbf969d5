module azi_tap_fetch
  import azi_pkg::*;
(
  input  logic                                core_clk,
  input  logic                                core_rst_n,
  input  logic                                scan_en,
  input  logic                                tap_valid,
  input  logic [CHANNELS-1:0][8:0]            tap_pri,
  output logic [CHANNELS-1:0]                 read_enable,
  output logic [CHANNELS-1:0][7:0]            read_addr,
  input  logic [CHANNELS-1:0][WORD_BITS-1:0]  read_data,
  output logic [TAPS-1:0][SAMPLE_BITS-1:0]    taps
);

  localparam int HALF = WORD_BITS / 2;

  logic [CHANNELS-1:0]                 second_read_q;
  logic [CHANNELS-1:0][7:0]            second_addr_q;
  logic [CHANNELS-1:0]                 straddle_capture_q;
  logic [CHANNELS-1:0]                 straddle_select_q;
  logic [CHANNELS-1:0]                 word_load_q;
  logic [CHANNELS-1:0]                 first_load_q;
  logic [CHANNELS-1:0][WORD_BITS-1:0]  word_q;
  logic [CHANNELS-1:0][WORD_BITS-1:0]  first_word_q;

  // bank reads
  for (genvar c = 0; c < CHANNELS; c++) begin : g_read
    assign read_enable[c] = tap_valid | second_read_q[c];
    assign read_addr[c] = second_read_q[c] ? second_addr_q[c] : tap_pri[c][8:1];
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      second_read_q <= '0;
      second_addr_q <= '0;
      straddle_capture_q <= '0;
      straddle_select_q <= '0;
      word_load_q <= '0;
      first_load_q <= '0;
    end else begin
      for (int c = 0; c < CHANNELS; c++) begin
        second_read_q[c] <= tap_valid & tap_pri[c][0];
        second_addr_q[c] <= tap_pri[c][8:1] + 8'd1;
      end
      straddle_capture_q <= second_read_q;
      straddle_select_q <= straddle_capture_q;
      word_load_q <= read_enable;
      first_load_q <= word_load_q;
    end
  end

  // word registers
  // word_q loads in the cycle after each bank read, when the read data is
  // new, and first_word_q one cycle later. word_q sits at the macro pins with
  // nothing in front of it, because the read data arrives late in the cycle
  // at the slow corner.
  for (genvar c = 0; c < CHANNELS; c++) begin : g_word
    logic word_clk;
    logic first_clk;

    azi_clock_gate u_word_gate (
      .clk       (core_clk),
      .enable    (word_load_q[c]),
      .scan_en   (scan_en),
      .gated_clk (word_clk)
    );

    always_ff @(posedge word_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        word_q[c] <= '0;
      end else begin
        word_q[c] <= read_data[c];
      end
    end

    azi_clock_gate u_first_gate (
      .clk       (core_clk),
      .enable    (first_load_q[c]),
      .scan_en   (scan_en),
      .gated_clk (first_clk)
    );

    always_ff @(posedge first_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        first_word_q[c] <= '0;
      end else begin
        first_word_q[c] <= word_q[c];
      end
    end
  end

  // pri pair selection
  for (genvar c = 0; c < CHANNELS; c++) begin : g_select
    assign taps[2*c] = straddle_select_q[c] ? first_word_q[c][WORD_BITS-1:HALF] : first_word_q[c][HALF-1:0];
    assign taps[2*c+1] = straddle_select_q[c] ? word_q[c][HALF-1:0] : first_word_q[c][WORD_BITS-1:HALF];
  end

  // command spacing and tap range
  assert property (@(posedge core_clk) disable iff (!core_rst_n) !(tap_valid && second_read_q != '0))
    else $error("tap command meets the second read of a straddled pair");

  for (genvar c = 0; c < CHANNELS; c++) begin : g_range
    assert property (@(posedge core_clk) disable iff (!core_rst_n) !(tap_valid && tap_pri[c] > 9'(LAST_TAP_PRI)))
      else $error("channel %0d: tap pri %0d beyond the last pair", c, tap_pri[c]);
  end

endmodule
