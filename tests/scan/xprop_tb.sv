`timescale 1ns/10ps

module xprop_tb;

  localparam real CORE_PERIOD = 6.4516;
  localparam real INGEST_PERIOD = 8.0;
  localparam real RESET_NS = 33.0;
  localparam int CHECK_CYCLES = 400;
  localparam int CHAINS = azi_pkg::TOP_SCAN_CHAINS;

  logic core_clk = 1'b0;
  logic ingest_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ingest_rst_n = 1'b0;
  logic checking = 1'b0;
  int errors = 0;
  int core_checks = 0;
  int ingest_checks = 0;

  wire ingest_tready;
  wire [127:0] out_tdata;
  wire out_tvalid;
  wire out_tlast;
  wire [8:0] status;
  wire [CHAINS-1:0] scan_out;

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;

  // Start ingest_clk a quarter period late, so that neither clock has an edge
  // at the reset release.
  initial begin
    #(INGEST_PERIOD / 4);
    forever #(INGEST_PERIOD / 2) ingest_clk = ~ingest_clk;
  end

  azi_top dut (
    .core_clk           (core_clk),
    .ingest_clk         (ingest_clk),
    .core_rst_n         (core_rst_n),
    .ingest_rst_n       (ingest_rst_n),
    .ingest_tdata       (256'd0),
    .ingest_tvalid      (1'b0),
    .ingest_tlast       (1'b0),
    .ingest_tready      (ingest_tready),
    .out_tdata          (out_tdata),
    .out_tvalid         (out_tvalid),
    .out_tlast          (out_tlast),
    .out_tready         (1'b1),
    .status_table_ready (status[0]),
    .status_solving     (status[1]),
    .status_round_active(status[2]),
    .status_wait        (status[3]),
    .status_err_packet  (status[4]),
    .status_err_refused (status[5]),
    .status_err_dropped (status[6]),
    .status_clamp       (status[7]),
    .status_pivot       (status[8]),
    .scan_en            (1'b0),
    .test_mode          (1'b0),
    .scan_in            ('0),
    .scan_out           (scan_out)
  );

  // core_clk outputs, sampled mid-cycle
  always @(negedge core_clk) begin
    if (checking) begin
      core_checks++;
      if ($isunknown({out_tvalid, out_tlast, status}) || (out_tvalid === 1'b1 && $isunknown(out_tdata))) begin
        if (errors < 20)
          $display("%0.2f ns: out_tvalid %b out_tlast %b status %b", $realtime, out_tvalid, out_tlast, status);
        errors++;
      end
    end
  end

  // ingest_clk output
  always @(negedge ingest_clk) begin
    if (checking) begin
      ingest_checks++;
      if ($isunknown(ingest_tready)) begin
        if (errors < 20)
          $display("%0.2f ns: ingest_tready %b", $realtime, ingest_tready);
        errors++;
      end
    end
  end

  initial begin
    #(RESET_NS);
    core_rst_n = 1'b1;
    ingest_rst_n = 1'b1;
    checking = 1'b1;
    repeat (CHECK_CYCLES) @(posedge core_clk);
    $display("xprop: %0d core_clk and %0d ingest_clk samples after reset, %0d unknown", core_checks,
             ingest_checks, errors);
    if (errors > 0 || core_checks == 0 || ingest_checks == 0)
      $error("xprop bench: control outputs unknown after reset");
    else
      $display("xprop bench: PASS");
    $finish;
  end

endmodule
