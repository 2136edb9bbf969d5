module azi_top
  import azi_pkg::*;
(
  input  logic                        core_clk,
  input  logic                        ingest_clk,
  input  logic                        core_rst_n,
  input  logic                        ingest_rst_n,
  input  logic [INGEST_BITS-1:0]      ingest_tdata,
  input  logic                        ingest_tvalid,
  input  logic                        ingest_tlast,
  output logic                        ingest_tready,
  output logic [OUT_BITS-1:0]         out_tdata,
  output logic                        out_tvalid,
  output logic                        out_tlast,
  input  logic                        out_tready,
  output logic                        status_table_ready,
  output logic                        status_solving,
  output logic                        status_round_active,
  output logic                        status_wait,
  output logic                        status_err_packet,
  output logic                        status_err_refused,
  output logic                        status_err_dropped,
  output logic                        status_clamp,
  output logic                        status_pivot,
  input  logic                        scan_en,
  input  logic                        test_mode,
  input  logic [TOP_SCAN_CHAINS-1:0]  scan_in,
  output logic [TOP_SCAN_CHAINS-1:0]  scan_out
);

  localparam int COMMAND_STAGES = 1;
  localparam int TAP_LINK_STAGES = 1;
  localparam int RESULT_LINK_STAGES = 1;
  localparam int FIFO_WRITE_STAGES = 1;
  localparam int POP_STAGES = 1;
  localparam int CREDIT_RETURN_STAGES = 1;
  localparam int CREDIT_LOOP = COMMAND_STAGES + TAP_LINK_STAGES + PART_RESULT_LATENCY + RESULT_LINK_STAGES +
                               FIFO_WRITE_STAGES + POP_STAGES + CREDIT_RETURN_STAGES;
  // a credit comes back CREDIT_LOOP cycles after its command, so one command
  // a cycle needs that many credits and entries
  localparam int RESULT_FIFO_DEPTH = CREDIT_LOOP;
  localparam int LAST_DELAY = TAP_LINK_STAGES + PART_RESULT_LATENCY + RESULT_LINK_STAGES;
  localparam int TOP_CHAINS = TOP_CORE_SCAN_CHAINS + TOP_INGEST_SCAN_CHAINS;

  logic core_rst_sync_n;
  logic ingest_rst_sync_n;
  logic core_open;
  logic ingest_open;

  logic fifo_write;
  logic [256:0] fifo_wdata;
  logic [3:0] fifo_used;
  logic fifo_read;
  logic [256:0] fifo_rdata;
  logic fifo_not_empty;

  logic cfg_valid;
  logic [239:0] cfg_pairs;
  logic cfg_ready;
  logic decoder_idle;
  logic group_done;
  logic [PARTITIONS-1:0] lb_valid;
  logic [PARTITIONS-1:0][1:0] lb_channel;
  logic [PARTITIONS-1:0][7:0] lb_addr;
  logic [PARTITIONS-1:0][WORD_BITS-1:0] lb_data;
  logic router_err_packet;
  logic router_err_dropped;

  logic start;
  logic select;
  logic clear;
  logic kernel_write;
  logic [7:0] kernel_addr;
  logic [31:0] kernel_wdata;
  settings_t [1:0] bank;
  logic hold;
  logic decoder_err_packet;
  logic decoder_err_refused;

  logic fill_table;
  logic fill_free;
  logic fill_active;
  logic last_solving;
  logic last_ready;
  logic solving_any;
  logic select_pending;
  logic active_valid;
  logic active_table;

  logic solver_busy;
  logic solver_done;
  logic wt_write;
  logic wt_table;
  logic [8:0] wt_set;
  logic [SET_BITS-1:0] wt_data;
  logic solver_clamp;
  logic solver_pivot;

  logic banks_full;
  logic round_start;
  logic round_open;
  logic round_active;
  logic round_end;
  logic credit_return;
  logic issue_valid;
  logic issue_last;
  logic issue_table;
  logic [8:0] issue_set;
  logic [CHANNELS*9-1:0] issue_pri;
  logic [SHIFT_BITS-1:0] cfg_shift;
  logic geometry_clamp;

  logic [7:0][47:0] capture;
  logic [PARTITIONS-1:0] part_wt_valid;
  logic [PARTITIONS-1:0][SET_BITS-1:0] part_wt_data;

  logic [PARTITIONS-1:0] part_lb_valid;
  logic [PARTITIONS-1:0][1:0] part_lb_channel;
  logic [PARTITIONS-1:0][7:0] part_lb_addr;
  logic [PARTITIONS-1:0][WORD_BITS-1:0] part_lb_data;
  logic [PARTITIONS-1:0] part_tap_valid;
  logic [PARTITIONS-1:0][CHANNELS*9-1:0] part_tap_pri;
  logic [PARTITIONS-1:0][SHIFT_BITS-1:0] part_cfg_shift;
  logic [PARTITIONS-1:0] part_res_valid;
  logic [PARTITIONS-1:0][RESULT_BITS-1:0] part_res_data;
  logic [PARTITIONS-1:0] res_valid;
  logic [PARTITIONS-1:0][RESULT_BITS-1:0] res_data;

  logic [TOP_CHAINS-1:0] scan_in_unused;

  // resets and the ingest handshake
  azi_reset_ctrl u_reset_ctrl (
    .core_clk          (core_clk),
    .ingest_clk        (ingest_clk),
    .core_rst_n        (core_rst_n),
    .ingest_rst_n      (ingest_rst_n),
    .test_mode         (test_mode),
    .core_rst_sync_n   (core_rst_sync_n),
    .ingest_rst_sync_n (ingest_rst_sync_n),
    .core_open         (core_open),
    .ingest_open       (ingest_open)
  );

  // ingest
  azi_ingest_port u_ingest_port (
    .ingest_clk        (ingest_clk),
    .ingest_rst_sync_n (ingest_rst_sync_n),
    .ingest_tdata      (ingest_tdata),
    .ingest_tvalid     (ingest_tvalid),
    .ingest_tlast      (ingest_tlast),
    .ingest_tready     (ingest_tready),
    .ingest_open       (ingest_open),
    .fifo_used         (fifo_used),
    .fifo_write        (fifo_write),
    .fifo_wdata        (fifo_wdata)
  );

  azi_ingest_fifo u_ingest_fifo (
    .ingest_clk        (ingest_clk),
    .ingest_rst_sync_n (ingest_rst_sync_n),
    .ingest_open       (ingest_open),
    .write             (fifo_write),
    .wdata             (fifo_wdata),
    .used              (fifo_used),
    .scan_en           (scan_en),
    .core_clk          (core_clk),
    .core_rst_sync_n   (core_rst_sync_n),
    .core_open         (core_open),
    .read              (fifo_read),
    .rdata             (fifo_rdata),
    .not_empty         (fifo_not_empty)
  );

  azi_ingest_router u_router (
    .core_clk        (core_clk),
    .core_rst_sync_n (core_rst_sync_n),
    .core_open       (core_open),
    .fifo_not_empty  (fifo_not_empty),
    .fifo_rdata      (fifo_rdata),
    .fifo_read       (fifo_read),
    .cfg_valid       (cfg_valid),
    .cfg_pairs       (cfg_pairs),
    .cfg_ready       (cfg_ready),
    .decoder_idle    (decoder_idle),
    .banks_full      (banks_full),
    .table_active    (active_valid),
    .select_pending  (select_pending),
    .group_done      (group_done),
    .lb_valid        (lb_valid),
    .lb_channel      (lb_channel),
    .lb_addr         (lb_addr),
    .lb_data         (lb_data),
    .err_packet      (router_err_packet),
    .err_dropped     (router_err_dropped),
    .scan_en         (scan_en)
  );

  // configuration and tables
  azi_config_decoder u_decoder (
    .core_clk        (core_clk),
    .core_rst_sync_n (core_rst_sync_n),
    .core_open       (core_open),
    .cfg_valid       (cfg_valid),
    .cfg_pairs       (cfg_pairs),
    .cfg_ready       (cfg_ready),
    .idle            (decoder_idle),
    .fill_table      (fill_table),
    .fill_free       (fill_free),
    .fill_active     (fill_active),
    .select_pending  (select_pending),
    .solver_busy     (solving_any | solver_busy),
    .last_solving    (last_solving),
    .last_ready      (last_ready),
    .start           (start),
    .select          (select),
    .clear           (clear),
    .kernel_write    (kernel_write),
    .kernel_addr     (kernel_addr),
    .kernel_wdata    (kernel_wdata),
    .bank            (bank),
    .hold            (hold),
    .err_packet      (decoder_err_packet),
    .err_refused     (decoder_err_refused),
    .scan_en         (scan_en)
  );

  azi_table_control u_table_control (
    .core_clk           (core_clk),
    .core_rst_sync_n    (core_rst_sync_n),
    .start              (start),
    .select             (select),
    .solver_done        (solver_done),
    .round_open         (round_open),
    .round_start        (round_start),
    .round_end          (round_end),
    .fill_table         (fill_table),
    .fill_free          (fill_free),
    .fill_active        (fill_active),
    .last_solving       (last_solving),
    .last_ready         (last_ready),
    .solving_any        (solving_any),
    .select_pending     (select_pending),
    .active_valid       (active_valid),
    .active_table       (active_table),
    .status_table_ready (status_table_ready),
    .status_solving     (status_solving)
  );

  azi_solver u_solver (
    .clk          (core_clk),
    .rst_n        (core_rst_sync_n),
    .scan_en      (scan_en),
    .start        (start),
    .table_sel    (fill_table),
    .settings     (bank[fill_table]),
    .busy         (solver_busy),
    .done         (solver_done),
    .kernel_write (kernel_write),
    .kernel_addr  (kernel_addr),
    .kernel_wdata (kernel_wdata),
    .wt_write     (wt_write),
    .wt_table     (wt_table),
    .wt_set       (wt_set),
    .wt_data      (wt_data),
    .clamp_flag   (solver_clamp),
    .pivot_flag   (solver_pivot)
  );

  // rounds
  azi_sequencer #(
    .CREDITS (RESULT_FIFO_DEPTH)
  ) u_sequencer (
    .core_clk        (core_clk),
    .core_rst_sync_n (core_rst_sync_n),
    .group_done      (group_done),
    .banks_full      (banks_full),
    .active_valid    (active_valid),
    .active_table    (active_table),
    .bank            (bank),
    .round_start     (round_start),
    .round_open      (round_open),
    .round_active    (round_active),
    .round_end       (round_end),
    .credit_return   (credit_return),
    .issue_valid     (issue_valid),
    .issue_last      (issue_last),
    .issue_table     (issue_table),
    .issue_set       (issue_set),
    .issue_pri       (issue_pri),
    .cfg_shift       (cfg_shift),
    .clamp           (geometry_clamp),
    .scan_en         (scan_en)
  );

  azi_weight_table u_weight_table (
    .core_clk        (core_clk),
    .core_rst_sync_n (core_rst_sync_n),
    .scan_en         (scan_en),
    .read            (issue_valid),
    .read_table      (issue_table),
    .read_set        (issue_set),
    .wt_write        (wt_write),
    .wt_table        (wt_table),
    .wt_set          (wt_set),
    .wt_data         (wt_data),
    .capture         (capture)
  );

  azi_weight_broadcast u_broadcast (
    .core_clk        (core_clk),
    .core_rst_sync_n (core_rst_sync_n),
    .read            (issue_valid),
    .read_table      (issue_table),
    .read_upper      (issue_set[8]),
    .capture         (capture),
    .wt_valid        (part_wt_valid),
    .wt_data         (part_wt_data)
  );

  // link registers toward the partitions
  // The line-bank data registers load only with their valid bit, because a
  // partition reads its link data only while it is valid. The tap positions
  // load every cycle: held across a core reset, their lost reset survived
  // the mutant check, since no bench or proof sees the stale value.
  always_ff @(posedge core_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      part_lb_valid <= '0;
      part_tap_valid <= '0;
      part_tap_pri <= '0;
      part_cfg_shift <= '0;
    end else begin
      part_lb_valid <= lb_valid;
      for (int p = 0; p < PARTITIONS; p++) begin
        part_tap_valid[p] <= issue_valid;
        part_tap_pri[p] <= issue_pri;
        part_cfg_shift[p] <= cfg_shift;
      end
    end
  end

  for (genvar p = 0; p < PARTITIONS; p++) begin : g_link
    logic line_clk;

    azi_clock_gate u_line_gate (
      .clk       (core_clk),
      .enable    (lb_valid[p]),
      .scan_en   (scan_en),
      .gated_clk (line_clk)
    );

    always_ff @(posedge line_clk or negedge core_rst_sync_n) begin
      if (!core_rst_sync_n) begin
        part_lb_channel[p] <= '0;
        part_lb_addr[p] <= '0;
        part_lb_data[p] <= '0;
      end else if (lb_valid[p]) begin
        part_lb_channel[p] <= lb_channel[p];
        part_lb_addr[p] <= lb_addr[p];
        part_lb_data[p] <= lb_data[p];
      end
    end
  end

  // partitions
  azi_part u_part0 (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_sync_n),
    .lb_valid   (part_lb_valid[0]),
    .lb_channel (part_lb_channel[0]),
    .lb_addr    (part_lb_addr[0]),
    .lb_data    (part_lb_data[0]),
    .tap_valid  (part_tap_valid[0]),
    .tap_pri    (part_tap_pri[0]),
    .wt_valid   (part_wt_valid[0]),
    .wt_data    (part_wt_data[0]),
    .cfg_shift  (part_cfg_shift[0]),
    .res_valid  (part_res_valid[0]),
    .res_data   (part_res_data[0]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[TOP_CHAINS + PART_SCAN_CHAINS * 0 +: PART_SCAN_CHAINS]),
    .scan_out   (scan_out[TOP_CHAINS + PART_SCAN_CHAINS * 0 +: PART_SCAN_CHAINS])
  );

  azi_part u_part1 (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_sync_n),
    .lb_valid   (part_lb_valid[1]),
    .lb_channel (part_lb_channel[1]),
    .lb_addr    (part_lb_addr[1]),
    .lb_data    (part_lb_data[1]),
    .tap_valid  (part_tap_valid[1]),
    .tap_pri    (part_tap_pri[1]),
    .wt_valid   (part_wt_valid[1]),
    .wt_data    (part_wt_data[1]),
    .cfg_shift  (part_cfg_shift[1]),
    .res_valid  (part_res_valid[1]),
    .res_data   (part_res_data[1]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[TOP_CHAINS + PART_SCAN_CHAINS * 1 +: PART_SCAN_CHAINS]),
    .scan_out   (scan_out[TOP_CHAINS + PART_SCAN_CHAINS * 1 +: PART_SCAN_CHAINS])
  );

  azi_part u_part2 (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_sync_n),
    .lb_valid   (part_lb_valid[2]),
    .lb_channel (part_lb_channel[2]),
    .lb_addr    (part_lb_addr[2]),
    .lb_data    (part_lb_data[2]),
    .tap_valid  (part_tap_valid[2]),
    .tap_pri    (part_tap_pri[2]),
    .wt_valid   (part_wt_valid[2]),
    .wt_data    (part_wt_data[2]),
    .cfg_shift  (part_cfg_shift[2]),
    .res_valid  (part_res_valid[2]),
    .res_data   (part_res_data[2]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[TOP_CHAINS + PART_SCAN_CHAINS * 2 +: PART_SCAN_CHAINS]),
    .scan_out   (scan_out[TOP_CHAINS + PART_SCAN_CHAINS * 2 +: PART_SCAN_CHAINS])
  );

  azi_part u_part3 (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_sync_n),
    .lb_valid   (part_lb_valid[3]),
    .lb_channel (part_lb_channel[3]),
    .lb_addr    (part_lb_addr[3]),
    .lb_data    (part_lb_data[3]),
    .tap_valid  (part_tap_valid[3]),
    .tap_pri    (part_tap_pri[3]),
    .wt_valid   (part_wt_valid[3]),
    .wt_data    (part_wt_data[3]),
    .cfg_shift  (part_cfg_shift[3]),
    .res_valid  (part_res_valid[3]),
    .res_data   (part_res_data[3]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[TOP_CHAINS + PART_SCAN_CHAINS * 3 +: PART_SCAN_CHAINS]),
    .scan_out   (scan_out[TOP_CHAINS + PART_SCAN_CHAINS * 3 +: PART_SCAN_CHAINS])
  );

  // result links back from the partitions
  always_ff @(posedge core_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      res_valid <= '0;
    end else begin
      res_valid <= part_res_valid;
    end
  end

  for (genvar p = 0; p < PARTITIONS; p++) begin : g_result
    logic result_clk;

    azi_clock_gate u_gate (
      .clk       (core_clk),
      .enable    (part_res_valid[p]),
      .scan_en   (scan_en),
      .gated_clk (result_clk)
    );

    always_ff @(posedge result_clk or negedge core_rst_sync_n) begin
      if (!core_rst_sync_n) begin
        res_data[p] <= '0;
      end else if (part_res_valid[p]) begin
        res_data[p] <= part_res_data[p];
      end
    end
  end

  // merger and output stream
  azi_merger #(
    .DEPTH      (RESULT_FIFO_DEPTH),
    .LAST_DELAY (LAST_DELAY)
  ) u_merger (
    .core_clk        (core_clk),
    .core_rst_sync_n (core_rst_sync_n),
    .command_last    (issue_last),
    .res_valid       (res_valid),
    .res_data        (res_data),
    .round_end       (round_end),
    .credit_return   (credit_return),
    .out_tready      (out_tready),
    .out_tvalid      (out_tvalid),
    .out_tlast       (out_tlast),
    .out_tdata       (out_tdata),
    .scan_en         (scan_en)
  );

  // status
  azi_status u_status (
    .core_clk            (core_clk),
    .core_rst_sync_n     (core_rst_sync_n),
    .round_active        (round_active),
    .hold                (hold),
    .clear               (clear),
    .set_packet          (router_err_packet | decoder_err_packet),
    .set_refused         (decoder_err_refused),
    .set_dropped         (router_err_dropped),
    .set_clamp           (solver_clamp | geometry_clamp),
    .set_pivot           (solver_pivot),
    .status_round_active (status_round_active),
    .status_wait         (status_wait),
    .status_err_packet   (status_err_packet),
    .status_err_refused  (status_err_refused),
    .status_err_dropped  (status_err_dropped),
    .status_clamp        (status_clamp),
    .status_pivot        (status_pivot)
  );

  // scan chains of the top are stitched in the layout flow
  assign scan_out[TOP_CHAINS-1:0] = '0;
  assign scan_in_unused = scan_in[TOP_CHAINS-1:0];

  // every partition sees set j at its pins one edge before its input
  // register (stage 4) and two before its MAC input register (stage 5)
  for (genvar p = 0; p < PARTITIONS; p++) begin : g_broadcast_check
    weights_at_partition : assert property (
      @(posedge core_clk) disable iff (!core_rst_sync_n)
      part_wt_valid[p] == $past(issue_valid, BROADCAST_STAGES - 1)
    );

    weights_follow_command : assert property (
      @(posedge core_clk) disable iff (!core_rst_sync_n)
      part_wt_valid[p] == $past(part_tap_valid[p], TAP_TO_WEIGHT)
    );

    weights_equal : assert property (
      @(posedge core_clk) disable iff (!core_rst_sync_n)
      !part_wt_valid[p] || (part_wt_data[p] == part_wt_data[0])
    );
  end

endmodule
