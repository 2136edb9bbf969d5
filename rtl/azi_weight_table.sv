module azi_weight_table
  import azi_pkg::*;
(
  input  logic                 core_clk,
  input  logic                 core_rst_sync_n,
  input  logic                 scan_en,
  input  logic                 read,
  input  logic                 read_table,
  input  logic [8:0]           read_set,
  input  logic                 wt_write,
  input  logic                 wt_table,
  input  logic [8:0]           wt_set,
  input  logic [SET_BITS-1:0]  wt_data,
  output logic [7:0][47:0]     capture
);

  logic [7:0] read_select;
  logic [7:0] write_select;
  logic [7:0][47:0] read_data;

  // eight macros, index 4 * table + 2 * set[8] + half
  for (genvar i = 0; i < 8; i++) begin : g_macro
    localparam logic TABLE = i[2];
    localparam logic UPPER = i[1];
    localparam int HALF = i % 2;

    assign read_select[i] = read & (read_table == TABLE) & (read_set[8] == UPPER);
    assign write_select[i] = wt_write & (wt_table == TABLE) & (wt_set[8] == UPPER);

    azi_sram_256x48 u_sram (
      .clk     (core_clk),
      .scan_en (scan_en),
      .enable  (read_select[i] | write_select[i]),
      .write   (write_select[i]),
      .addr    (write_select[i] ? wt_set[7:0] : read_set[7:0]),
      .wdata   (wt_data[48 * HALF +: 48]),
      .rdata   (read_data[i])
    );
  end

  // read data capture at the macro pins
  always_ff @(posedge core_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      capture <= '0;
    end else begin
      capture <= read_data;
    end
  end

  // the solver fills one table while rounds read the other
  read_write_apart : assert property (
    @(posedge core_clk) disable iff (!core_rst_sync_n)
    (read_select & write_select) == 8'd0
  );

endmodule
