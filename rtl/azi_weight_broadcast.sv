module azi_weight_broadcast
  import azi_pkg::*;
(
  input  logic                               core_clk,
  input  logic                               core_rst_sync_n,
  input  logic                               scan_en,
  input  logic                               read,
  input  logic                               read_table,
  input  logic                               read_upper,
  input  logic [7:0][47:0]                   capture,
  output logic [PARTITIONS-1:0]              wt_valid,
  output logic [PARTITIONS-1:0][SET_BITS-1:0] wt_data
);

  logic [1:0] read_valid;
  logic [1:0][1:0] read_pair;
  logic select_valid;
  logic [SET_BITS-1:0] select_data;
  logic select_clk;
  logic [PARTITIONS-1:0] branch_clk;

  // read tags, aligned with the macro edge and the capture
  always_ff @(posedge core_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      read_valid <= '0;
      read_pair <= '0;
    end else begin
      read_valid <= {read_valid[0], read};
      read_pair <= {read_pair[0], {read_table, read_upper}};
    end
  end

  // select
  // The select and branch registers have no hold condition of their own, so
  // that no register on the broadcast path feeds itself and the netlist's
  // stage count finds exactly five.
  always_ff @(posedge core_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      select_valid <= 1'b0;
    end else begin
      select_valid <= read_valid[1];
    end
  end

  azi_clock_gate u_select_gate (
    .clk       (core_clk),
    .enable    (read_valid[1]),
    .scan_en   (scan_en),
    .gated_clk (select_clk)
  );

  always_ff @(posedge select_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      select_data <= '0;
    end else begin
      select_data <= {capture[2 * read_pair[1] + 1], capture[2 * read_pair[1]]};
    end
  end

  // one branch register per partition
  always_ff @(posedge core_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      wt_valid <= '0;
    end else begin
      for (int p = 0; p < PARTITIONS; p++) begin
        wt_valid[p] <= select_valid;
      end
    end
  end

  for (genvar p = 0; p < PARTITIONS; p++) begin : g_branch
    azi_clock_gate u_gate (
      .clk       (core_clk),
      .enable    (select_valid),
      .scan_en   (scan_en),
      .gated_clk (branch_clk[p])
    );

    always_ff @(posedge branch_clk[p] or negedge core_rst_sync_n) begin
      if (!core_rst_sync_n) begin
        wt_data[p] <= '0;
      end else begin
        wt_data[p] <= select_data;
      end
    end
  end

endmodule
