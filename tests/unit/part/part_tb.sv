module part_tb;
  import azi_pkg::*;

  logic                        core_clk;
  logic                        core_rst_n = 1'b0;
  logic                        lb_valid = 1'b0;
  logic [1:0]                  lb_channel = '0;
  logic [7:0]                  lb_addr = '0;
  logic [WORD_BITS-1:0]        lb_data = '0;
  logic                        tap_valid = 1'b0;
  logic [35:0]                 tap_pri = '0;
  logic                        wt_valid = 1'b0;
  logic [SET_BITS-1:0]         wt_data = '0;
  logic [SHIFT_BITS-1:0]       cfg_shift = '0;
  logic                        res_valid;
  logic [RESULT_BITS-1:0]      res_data;
  logic [PART_SCAN_CHAINS-1:0] scan_out;

  azi_part dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .lb_valid   (lb_valid),
    .lb_channel (lb_channel),
    .lb_addr    (lb_addr),
    .lb_data    (lb_data),
    .tap_valid  (tap_valid),
    .tap_pri    (tap_pri),
    .wt_valid   (wt_valid),
    .wt_data    (wt_data),
    .cfg_shift  (cfg_shift),
    .res_valid  (res_valid),
    .res_data   (res_data),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    ('0),
    .scan_out   (scan_out)
  );

  initial begin
    core_clk = 1'b0;
    forever #3.225 core_clk = ~core_clk;
  end

  typedef struct {
    int                  due;
    logic [SET_BITS-1:0] data;
  } weight_t;

  typedef struct {
    int                     due;
    logic [RESULT_BITS-1:0] data;
  } result_t;

  weight_t weight_queue[$];
  result_t result_queue[$];

  initial begin
    string                  vectors;
    int                     file;
    int                     fields;
    int                     cycle;
    int                     checked;
    int                     errors;
    logic                   rst_n;
    logic                   next_lb_valid;
    logic [1:0]             next_lb_channel;
    logic [7:0]             next_lb_addr;
    logic [WORD_BITS-1:0]   next_lb_data;
    logic                   next_tap_valid;
    logic [35:0]            next_tap_pri;
    logic [SET_BITS-1:0]    next_wt_data;
    logic [SHIFT_BITS-1:0]  next_shift;
    logic [RESULT_BITS-1:0] expected;
    logic                   expect_valid;

    if (!$value$plusargs("vectors=%s", vectors)) begin
      $fatal(1, "no +vectors=FILE");
    end
    file = $fopen(vectors, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", vectors);
    end

    cycle = 0;
    checked = 0;
    errors = 0;
    @(posedge core_clk);
    #0.5;

    forever begin
      fields = $fscanf(file, "%h %h %h %h %h %h %h %h %h %h\n", rst_n, next_lb_valid, next_lb_channel,
                       next_lb_addr, next_lb_data, next_tap_valid, next_tap_pri, next_wt_data,
                       next_shift, expected);
      if (fields != 10) begin
        break;
      end

      // drive this cycle, reset asynchronously
      core_rst_n = rst_n;
      if (!rst_n) begin
        weight_queue.delete();
        result_queue.delete();
      end
      lb_valid = next_lb_valid;
      lb_channel = next_lb_channel;
      lb_addr = next_lb_addr;
      lb_data = next_lb_data;
      tap_valid = next_tap_valid;
      tap_pri = next_tap_pri;
      cfg_shift = next_shift;
      if (next_tap_valid) begin
        weight_queue.push_back('{cycle + TAP_TO_WEIGHT, next_wt_data});
        result_queue.push_back('{cycle + PART_RESULT_LATENCY, expected});
      end
      wt_valid = 1'b0;
      wt_data = '0;
      if (weight_queue.size() > 0 && weight_queue[0].due == cycle) begin
        wt_valid = 1'b1;
        wt_data = weight_queue.pop_front().data;
      end

      // outputs of this cycle
      @(negedge core_clk);
      expect_valid = result_queue.size() > 0 && result_queue[0].due == cycle;
      if (scan_out != '0) begin
        $error("cycle %0d: scan_out not tied low", cycle);
        errors++;
      end
      if ($isunknown(res_valid)) begin
        $error("cycle %0d: res_valid unknown", cycle);
        errors++;
      end else if (res_valid != expect_valid) begin
        $error("cycle %0d: res_valid %b, expected %b", cycle, res_valid, expect_valid);
        errors++;
      end else if (expect_valid) begin
        if (res_data !== result_queue[0].data) begin
          $error("cycle %0d: result mismatch, res_data %h, expected %h", cycle, res_data,
                 result_queue[0].data);
          errors++;
        end
        checked++;
      end
      if (expect_valid) begin
        void'(result_queue.pop_front());
      end
      if (errors >= 10) begin
        break;
      end

      @(posedge core_clk);
      #0.5;
      cycle++;
    end

    if (result_queue.size() > 0) begin
      $error("%0d results still expected at the end of the vectors", result_queue.size());
      errors++;
    end
    if (errors > 0 || checked == 0) begin
      $fatal(1, "UNIT FAIL columns %0d: %0d errors, %0d results checked", MAC_COLUMNS, errors, checked);
    end
    $display("UNIT PASS columns %0d: %0d cycles, %0d results checked, latency %0d", MAC_COLUMNS, cycle,
             checked, PART_RESULT_LATENCY);
    $finish;
  end

endmodule
