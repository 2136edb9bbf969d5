module azi_ingest_port (
  input  logic         ingest_clk,
  input  logic         ingest_rst_sync_n,
  input  logic [255:0] ingest_tdata,
  input  logic         ingest_tvalid,
  input  logic         ingest_tlast,
  output logic         ingest_tready,
  input  logic         ingest_open,
  input  logic [3:0]   fifo_used,
  output logic         fifo_write,
  output logic [256:0] fifo_wdata
);

  logic [255:0] data_q;
  logic valid_q;
  logic last_q;
  logic ready_q;
  logic offered_q;
  logic accepted;
  logic header;
  logic in_packet;
  logic in_packet_next;
  logic discard;
  logic [4:0] committed;

  // port registers
  always_ff @(posedge ingest_clk or negedge ingest_rst_sync_n) begin
    if (!ingest_rst_sync_n) begin
      data_q <= '0;
      valid_q <= 1'b0;
      last_q <= 1'b0;
      offered_q <= 1'b0;
    end else begin
      data_q <= ingest_tdata;
      valid_q <= ingest_tvalid;
      last_q <= ingest_tlast;
      offered_q <= ready_q;
    end
  end

  assign accepted = valid_q & offered_q;
  assign header = |data_q[255:240];

  // packet boundaries
  // these bits see only the port registers and ingest_rst_n, so they keep
  // counting through a core reset and the rest of a cut packet can be dropped.
  assign in_packet_next = accepted ? ~last_q : in_packet;

  always_ff @(posedge ingest_clk or negedge ingest_rst_sync_n) begin
    if (!ingest_rst_sync_n) begin
      in_packet <= 1'b0;
      discard <= 1'b0;
    end else begin
      in_packet <= in_packet_next;
      if (!ingest_open) begin
        discard <= in_packet_next;
      end else if (accepted && (header || last_q)) begin
        discard <= 1'b0;
      end
    end
  end

  // fifo write
  assign fifo_write = accepted & ingest_open & (~discard | header);
  assign fifo_wdata = {last_q, data_q};

  // ready for the next cycle
  // space is kept for the beat in the port register and for one more that
  // may be accepted at the coming edge.
  assign committed = {1'b0, fifo_used} + {4'd0, fifo_write} + {4'd0, ready_q};

  always_ff @(posedge ingest_clk or negedge ingest_rst_sync_n) begin
    if (!ingest_rst_sync_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= ingest_open & (committed < 5'd8);
    end
  end

  assign ingest_tready = ready_q;

endmodule
