module azi_reset_ctrl (
  input  logic core_clk,
  input  logic ingest_clk,
  input  logic core_rst_n,
  input  logic ingest_rst_n,
  input  logic test_mode,
  output logic core_rst_sync_n,
  output logic ingest_rst_sync_n,
  output logic core_open,
  output logic ingest_open
);

  logic core_up;
  logic core_cleared;
  logic ingest_up;
  logic ingest_cleared;
  logic [1:0] core_seen;
  logic [1:0] ingest_seen;

  // reset synchronizers
  azi_reset_sync u_core_reset (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (core_rst_sync_n)
  );

  azi_reset_sync u_ingest_reset (
    .clk        (ingest_clk),
    .rst_n      (ingest_rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (ingest_rst_sync_n)
  );

  // handshake flags across the domains
  azi_sync #(.WIDTH(2)) u_core_to_ingest (
    .clk   (ingest_clk),
    .rst_n (ingest_rst_sync_n),
    .d     ({core_up, core_cleared}),
    .q     (core_seen)
  );

  azi_sync #(.WIDTH(2)) u_ingest_to_core (
    .clk   (core_clk),
    .rst_n (core_rst_sync_n),
    .d     ({ingest_up, ingest_cleared}),
    .q     (ingest_seen)
  );

  // a side comes up only after it has seen the other side closed with its
  // pointer at zero, and closes as soon as it sees the other side down.
  // the cleared flag is raised on the edge that zeroes the pointer.
  assign ingest_open = ingest_up & core_seen[1];
  assign core_open = core_up & ingest_seen[1];

  // ingest side
  always_ff @(posedge ingest_clk or negedge ingest_rst_sync_n) begin
    if (!ingest_rst_sync_n) begin
      ingest_up <= 1'b0;
      ingest_cleared <= 1'b0;
    end else begin
      ingest_up <= ingest_up | core_seen[0];
      ingest_cleared <= ~ingest_open;
    end
  end

  // core side
  always_ff @(posedge core_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      core_up <= 1'b0;
      core_cleared <= 1'b0;
    end else begin
      core_up <= core_up | ingest_seen[0];
      core_cleared <= ~core_open;
    end
  end

endmodule
