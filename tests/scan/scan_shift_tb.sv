`timescale 1ns/10ps

module scan_shift_tb;

`ifdef SCAN_TOP
  localparam int CHAINS = azi_pkg::TOP_SCAN_CHAINS;
`else
  localparam int CHAINS = azi_pkg::PART_SCAN_CHAINS;
`endif
  localparam int POSITIONS = 1024;
  localparam real SHIFT_PERIOD = 40.0;

  logic clock = 1'b0;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  logic [16:0] chain_word [CHAINS];
  logic capture_mask [CHAINS * POSITIONS];
  int length [CHAINS];
  logic inverted [CHAINS];
  int longest = 0;
  int errors = 0;
  int memory_unknown = 0;

  always #(SHIFT_PERIOD / 2) clock = ~clock;

  // both clocks shift together at the shift period
`ifdef SCAN_TOP
  wire ingest_tready;
  wire [127:0] out_tdata;
  wire out_tvalid;
  wire out_tlast;
  wire [8:0] status;

  azi_top dut (
    .core_clk           (clock),
    .ingest_clk         (clock),
    .core_rst_n         (1'b1),
    .ingest_rst_n       (1'b1),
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
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in),
    .scan_out           (scan_out)
  );
`else
  wire res_valid;
  wire [31:0] res_data;

  azi_part dut (
    .core_clk  (clock),
    .core_rst_n(1'b1),
    .lb_valid  (1'b0),
    .lb_channel(2'd0),
    .lb_addr   (8'd0),
    .lb_data   (48'd0),
    .tap_valid (1'b0),
    .tap_pri   (36'd0),
    .wt_valid  (1'b0),
    .wt_data   (96'd0),
    .cfg_shift (4'd0),
    .res_valid (res_valid),
    .res_data  (res_data),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
`endif

  // Per chain: zeros to flush, a walking one, zeros, ones to flush, a walking
  // zero, ones. A chain one flop short or long moves the walking bit by a cycle.
  function automatic logic pattern(int chain, int cycle);
    int size = length[chain];
    if (cycle < size)
      return 1'b0;
    if (cycle == size)
      return 1'b1;
    if (cycle <= 2 * size)
      return 1'b0;
    if (cycle < 3 * size + 1)
      return 1'b1;
    if (cycle == 3 * size + 1)
      return 1'b0;
    return 1'b1;
  endfunction

  initial begin
    string chains_file;
    string capture_file;
    int cycles;

    if (!$value$plusargs("chains=%s", chains_file) || !$value$plusargs("capture=%s", capture_file))
      $fatal(1, "scan bench needs +chains= and +capture=");
    for (int chain = 0; chain < CHAINS; chain++)
      chain_word[chain] = 'x;
    $readmemh(chains_file, chain_word);
    $readmemb(capture_file, capture_mask);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($isunknown(chain_word[chain]) || chain_word[chain][15:0] == 0)
        $fatal(1, "no traced length for chain %0d", chain);
      length[chain] = chain_word[chain][15:0];
      inverted[chain] = chain_word[chain][16];
      if (length[chain] > longest)
        longest = length[chain];
    end
    cycles = 4 * longest + 2;

    // shift
    for (int cycle = 0; cycle <= cycles; cycle++) begin
      @(negedge clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain] && cycle - length[chain] <= 4 * length[chain] + 1) begin
          automatic logic expected = pattern(chain, cycle - length[chain]) ^ inverted[chain];
          if (scan_out[chain] !== expected) begin
            if (errors < 20)
              $display("shift: chain %0d cycle %0d scan_out %b, expected %b", chain, cycle, scan_out[chain], expected);
            errors++;
          end
        end
        scan_in[chain] = pattern(chain, cycle);
      end
    end
    $display("shift: %0d chains, %0d to %0d flops, %0d cycles, %0d mismatches", CHAINS,
             length.min()[0], longest, cycles + 1, errors);

    // capture
    @(negedge clock);
    scan_en = 1'b0;
    @(negedge clock);
    scan_en = 1'b1;

    // unload
    // An SRAM read register may capture an unknown value, because the macros
    // are not read during shift and their outputs are unknown until the first
    // read. Those positions are counted, and any other unknown bit fails.
    for (int cycle = 0; cycle < longest; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle < length[chain] && $isunknown(scan_out[chain])) begin
          if (capture_mask[chain * POSITIONS + cycle]) begin
            memory_unknown++;
          end else begin
            if (errors < 40)
              $display("capture: chain %0d position %0d is %b", chain, cycle, scan_out[chain]);
            errors++;
          end
        end
      end
      @(negedge clock);
    end
    $display("capture: %0d unknown bits at memory read registers", memory_unknown);

    if (errors > 0)
      $error("scan bench: %0d errors", errors);
    else
      $display("scan bench: PASS");
    $finish;
  end

endmodule
