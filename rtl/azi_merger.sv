module azi_merger
  import azi_pkg::*;
#(
  parameter int DEPTH = 18,
  parameter int LAST_DELAY = 12
) (
  input  logic                                  core_clk,
  input  logic                                  core_rst_sync_n,
  input  logic                                  command_last,
  input  logic [PARTITIONS-1:0]                 res_valid,
  input  logic [PARTITIONS-1:0][RESULT_BITS-1:0] res_data,
  output logic                                  round_end,
  output logic                                  credit_return,
  input  logic                                  out_tready,
  output logic                                  out_tvalid,
  output logic                                  out_tlast,
  output logic [OUT_BITS-1:0]                   out_tdata,
  input  logic                                  scan_en
);

  localparam int INDEX_BITS = 5;

  logic [LAST_DELAY-1:0] last_line;
  logic [DEPTH-1:0][OUT_BITS:0] storage;
  logic [INDEX_BITS-1:0] write_index;
  logic [INDEX_BITS-1:0] read_index;
  logic [INDEX_BITS-1:0] count;
  logic [OUT_BITS:0] head;
  logic load;
  logic pop;
  logic [DEPTH-1:0] entry_write;
  logic [DEPTH-1:0] entry_clk;
  logic output_clk;
  logic data_clk;

  // last command of the round, carried beside the partitions
  always_ff @(posedge core_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      last_line <= '0;
    end else begin
      last_line <= {last_line[LAST_DELAY-2:0], command_last};
    end
  end

  assign round_end = last_line[LAST_DELAY-1];

  // result fifo, written straight from the result link registers
  always_ff @(posedge core_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      write_index <= '0;
    end else if (res_valid[0]) begin
      write_index <= (write_index == INDEX_BITS'(DEPTH - 1)) ? '0 : write_index + 1'b1;
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    assign entry_write[i] = res_valid[0] & (write_index == INDEX_BITS'(i));

    azi_clock_gate u_gate (
      .clk       (core_clk),
      .enable    (entry_write[i]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk[i])
    );

    always_ff @(posedge entry_clk[i] or negedge core_rst_sync_n) begin
      if (!core_rst_sync_n) begin
        storage[i] <= '0;
      end else begin
        storage[i] <= {round_end, res_data};
      end
    end
  end

  always_comb begin
    head = storage[0];
    for (int i = 1; i < DEPTH; i++) begin
      if (read_index == INDEX_BITS'(i)) begin
        head = storage[i];
      end
    end
  end

  // out_tready reaches the load enable and the pop without a register,
  // because the sink sees ready and valid in the same cycle
  assign load = out_tready | ~out_tvalid;
  assign pop = load & (count != '0);

  always_ff @(posedge core_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      read_index <= '0;
      count <= '0;
    end else begin
      if (pop) begin
        read_index <= (read_index == INDEX_BITS'(DEPTH - 1)) ? '0 : read_index + 1'b1;
      end
      count <= count + INDEX_BITS'(res_valid[0]) - INDEX_BITS'(pop);
    end
  end

  // output register
  always_ff @(posedge core_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      out_tvalid <= 1'b0;
    end else if (load) begin
      out_tvalid <= count != '0;
    end
  end

  azi_clock_gate u_output_gate (
    .clk       (core_clk),
    .enable    (load),
    .scan_en   (scan_en),
    .gated_clk (output_clk)
  );

  always_ff @(posedge output_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      out_tlast <= 1'b0;
    end else begin
      out_tlast <= head[OUT_BITS];
    end
  end

  // out_tdata changes only with a beat taken from the fifo, so it holds the
  // last beat while out_tvalid is low
  azi_clock_gate u_data_gate (
    .clk       (core_clk),
    .enable    (pop),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  always_ff @(posedge data_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      out_tdata <= '0;
    end else if (pop) begin
      out_tdata <= head[OUT_BITS-1:0];
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      credit_return <= 1'b0;
    end else begin
      credit_return <= pop;
    end
  end

  // partitions run in lockstep, and the last result meets its flag
  lanes_in_step : assert property (
    @(posedge core_clk) disable iff (!core_rst_sync_n)
    res_valid == {PARTITIONS{res_valid[0]}}
  );

  last_meets_result : assert property (
    @(posedge core_clk) disable iff (!core_rst_sync_n)
    !round_end || res_valid[0]
  );

  never_overflows : assert property (
    @(posedge core_clk) disable iff (!core_rst_sync_n)
    !res_valid[0] || pop || (count < INDEX_BITS'(DEPTH))
  );

endmodule
