module azi_weight_broadcast
  import azi_pkg::*;
(
  input  logic                               core_clk,
  input  logic                               core_rst_sync_n,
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
  always_ff @(posedge core_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      select_valid <= 1'b0;
      select_data <= '0;
    end else begin
      select_valid <= read_valid[1];
      select_data <= {capture[2 * read_pair[1] + 1], capture[2 * read_pair[1]]};
    end
  end

  // one branch register per partition
  always_ff @(posedge core_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      wt_valid <= '0;
      wt_data <= '0;
    end else begin
      for (int p = 0; p < PARTITIONS; p++) begin
        wt_valid[p] <= select_valid;
        wt_data[p] <= select_data;
      end
    end
  end

endmodule
