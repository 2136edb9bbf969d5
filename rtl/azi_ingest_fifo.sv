module azi_ingest_fifo (
  input  logic         ingest_clk,
  input  logic         ingest_rst_sync_n,
  input  logic         ingest_open,
  input  logic         write,
  input  logic [256:0] wdata,
  output logic [3:0]   used,
  input  logic         scan_en,
  input  logic         core_clk,
  input  logic         core_rst_sync_n,
  input  logic         core_open,
  input  logic         read,
  output logic [256:0] rdata,
  output logic         not_empty
);

  logic [7:0][256:0] storage;
  logic [3:0] write_pointer;
  logic [3:0] write_gray;
  logic [3:0] read_pointer;
  logic [3:0] read_gray;
  logic [3:0] read_gray_seen;
  logic [3:0] read_pointer_seen;
  logic [3:0] write_gray_seen;
  logic [3:0] write_pointer_next;
  logic [3:0] read_pointer_next;
  logic [7:0] entry_write;
  logic [7:0] entry_clk;

  // write side
  assign write_pointer_next = write_pointer + 4'd1;

  always_ff @(posedge ingest_clk or negedge ingest_rst_sync_n) begin
    if (!ingest_rst_sync_n) begin
      write_pointer <= '0;
      write_gray <= '0;
    end else if (!ingest_open) begin
      write_pointer <= '0;
      write_gray <= '0;
    end else if (write) begin
      write_pointer <= write_pointer_next;
      write_gray <= write_pointer_next ^ (write_pointer_next >> 1);
    end
  end

  // storage, one gated clock per entry
  for (genvar i = 0; i < 8; i++) begin : g_entry
    assign entry_write[i] = write & (write_pointer[2:0] == 3'(i));

    azi_clock_gate u_gate (
      .clk       (ingest_clk),
      .enable    (entry_write[i]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk[i])
    );

    always_ff @(posedge entry_clk[i] or negedge ingest_rst_sync_n) begin
      if (!ingest_rst_sync_n) begin
        storage[i] <= '0;
      end else begin
        storage[i] <= wdata;
      end
    end
  end

  azi_sync #(.WIDTH(4)) u_read_gray_sync (
    .clk   (ingest_clk),
    .rst_n (ingest_rst_sync_n),
    .d     (read_gray),
    .q     (read_gray_seen)
  );

  assign read_pointer_seen[3] = read_gray_seen[3];
  assign read_pointer_seen[2] = ^read_gray_seen[3:2];
  assign read_pointer_seen[1] = ^read_gray_seen[3:1];
  assign read_pointer_seen[0] = ^read_gray_seen[3:0];

  assign used = write_pointer - read_pointer_seen;

  // read side
  assign read_pointer_next = read_pointer + 4'd1;

  always_ff @(posedge core_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      read_pointer <= '0;
      read_gray <= '0;
    end else if (!core_open) begin
      read_pointer <= '0;
      read_gray <= '0;
    end else if (read) begin
      read_pointer <= read_pointer_next;
      read_gray <= read_pointer_next ^ (read_pointer_next >> 1);
    end
  end

  azi_sync #(.WIDTH(4)) u_write_gray_sync (
    .clk   (core_clk),
    .rst_n (core_rst_sync_n),
    .d     (write_gray),
    .q     (write_gray_seen)
  );

  assign not_empty = write_gray_seen != read_gray;
  assign rdata = storage[read_pointer[2:0]];

endmodule
