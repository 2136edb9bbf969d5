`timescale 1ns / 1ps

module ingest_tb;
  import azi_pkg::*;

  localparam real CORE_HALF = 3.2258;
  localparam real INGEST_HALF = 4.0;

  logic core_clk = 1'b0;
  logic ingest_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ingest_rst_n = 1'b0;
  logic [255:0] ingest_tdata = '0;
  logic ingest_tvalid = 1'b0;
  logic ingest_tlast = 1'b0;
  logic ingest_tready;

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
  logic group_done;
  logic [3:0] lb_valid;
  logic [3:0][1:0] lb_channel;
  logic [3:0][7:0] lb_addr;
  logic [3:0][47:0] lb_data;
  logic err_packet;
  logic err_dropped;

  logic banks_full;
  logic table_active = 1'b1;
  logic release_banks = 1'b0;
  int decoder_wait;

  always #(CORE_HALF) core_clk = ~core_clk;
  always #(INGEST_HALF) ingest_clk = ~ingest_clk;

  azi_reset_ctrl u_reset_ctrl (
    .core_clk          (core_clk),
    .ingest_clk        (ingest_clk),
    .core_rst_n        (core_rst_n),
    .ingest_rst_n      (ingest_rst_n),
    .test_mode         (1'b0),
    .core_rst_sync_n   (core_rst_sync_n),
    .ingest_rst_sync_n (ingest_rst_sync_n),
    .core_open         (core_open),
    .ingest_open       (ingest_open)
  );

  azi_ingest_port u_port (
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

  azi_ingest_fifo u_fifo (
    .ingest_clk        (ingest_clk),
    .ingest_rst_sync_n (ingest_rst_sync_n),
    .ingest_open       (ingest_open),
    .write             (fifo_write),
    .wdata             (fifo_wdata),
    .used              (fifo_used),
    .scan_en           (1'b0),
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
    .decoder_idle    (cfg_ready),
    .banks_full      (banks_full),
    .table_active    (table_active),
    .select_pending  (1'b0),
    .group_done      (group_done),
    .lb_valid        (lb_valid),
    .lb_channel      (lb_channel),
    .lb_addr         (lb_addr),
    .lb_data         (lb_data),
    .err_packet      (err_packet),
    .err_dropped     (err_dropped),
    .scan_en         (1'b0)
  );

  // decoder and bank models
  assign cfg_ready = decoder_wait == 0;

  always @(posedge core_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      decoder_wait <= 0;
      banks_full <= 1'b0;
    end else begin
      if (cfg_valid && cfg_ready) begin
        decoder_wait <= 5;
      end else if (decoder_wait != 0) begin
        decoder_wait <= decoder_wait - 1;
      end
      if (group_done) begin
        banks_full <= 1'b1;
      end else if (release_banks) begin
        banks_full <= 1'b0;
      end
    end
  end

  // monitors, sampled mid-cycle
  logic [239:0] received_cfg[$];
  logic [239:0] expected_cfg[$];
  logic [47:0] bank_word [4][4][256];
  bit bank_written [4][4][256];
  int groups_done = 0;
  int packet_errors = 0;
  int drop_errors = 0;
  int errors = 0;
  longint core_cycle = 0;
  longint group_first_cycle = -1;
  longint group_done_cycle = 0;

  always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;
  end

  always @(negedge core_clk) begin
    if (core_rst_sync_n) begin
      if (cfg_valid && cfg_ready) begin
        received_cfg.push_back(cfg_pairs);
      end
      for (int p = 0; p < 4; p++) begin
        if (lb_valid[p]) begin
          if (group_first_cycle < 0) begin
            group_first_cycle = core_cycle;
          end
          bank_word[p][lb_channel[p]][lb_addr[p]] = lb_data[p];
          bank_written[p][lb_channel[p]][lb_addr[p]] = 1'b1;
        end
      end
      if (group_done) begin
        groups_done++;
        group_done_cycle = core_cycle;
      end
      if (err_packet) begin
        packet_errors++;
      end
      if (err_dropped) begin
        drop_errors++;
      end
    end
  end

  // stimulus tasks
  function automatic logic [47:0] group_word(int group, int w);
    return {8'(group), 12'(w), 28'(w * 7919 + group * 104729)};
  endfunction

  // Data changes one nanosecond after an ingest edge, and a transfer is the
  // edge at which tready was high before the edge.
  time drive_time = 0;

  task automatic send(input logic last, input logic [255:0] data, input int gap = 0);
    if ($time != drive_time) begin
      @(posedge ingest_clk);
      #(1);
    end
    repeat (gap) begin
      @(posedge ingest_clk);
      #(1);
    end
    ingest_tvalid = 1'b1;
    ingest_tdata = data;
    ingest_tlast = last;
    do begin
      @(posedge ingest_clk);
    end while (!ingest_tready);
    #(1);
    ingest_tvalid = 1'b0;
    ingest_tdata = 'x;
    ingest_tlast = 1'bx;
    drive_time = $time;
  endtask

  // send beats of a group from beat "first" on, the header being beat -1
  task automatic send_group(int group, int first, int stop, int max_gap, bit final_last = 1'b1);
    for (int b = first; b < stop; b++) begin
      logic [255:0] data;
      if (b < 0) begin
        data = {TYPE_LINE_GROUP, 240'd0};
      end else begin
        data = '0;
        for (int k = 0; k < 5; k++) begin
          if (5 * b + k < 4096) begin
            data[48 * k +: 48] = group_word(group, 5 * b + k);
          end
        end
      end
      send(final_last && b == GROUP_BEATS - 1, data, max_gap == 0 ? 0 : $urandom_range(0, max_gap));
    end
  endtask

  task automatic send_config(int id, int beats, bit expect_it);
    send(beats == 0, {TYPE_CONFIG, 240'd0});
    for (int b = 0; b < beats; b++) begin
      logic [239:0] pairs;
      pairs = {8'(id), 8'(b), 224'(id * 1000003 + b * 7)};
      if (expect_it) begin
        expected_cfg.push_back(pairs);
      end
      send(b == beats - 1, {16'd0, pairs});
    end
  endtask

  task automatic clear_banks();
    foreach (bank_written[p, c, a]) begin
      bank_written[p][c][a] = 1'b0;
    end
    group_first_cycle = -1;
  endtask

  task automatic check_group(int group, string name);
    int bad;
    bad = 0;
    for (int w = 0; w < 4096; w++) begin
      int p;
      int c;
      int a;
      p = w % 4;
      c = (w / 4) % 4;
      a = w / 16;
      if (!bank_written[p][c][a] || bank_word[p][c][a] !== group_word(group, w)) begin
        if (bad < 5) begin
          $display("MISMATCH %s: word %0d partition %0d channel %0d address %0d", name, w, p, c, a);
        end
        bad++;
      end
    end
    if (bad != 0) begin
      errors++;
    end
  endtask

  task automatic wait_core(int cycles);
    repeat (cycles) @(negedge core_clk);
  endtask

  task automatic expect_groups(int count, string name);
    int limit;
    limit = 0;
    while (groups_done < count && limit < 20000) begin
      @(negedge core_clk);
      limit++;
    end
    if (groups_done != count) begin
      $display("MISMATCH %s: %0d groups completed, %0d expected", name, groups_done, count);
      errors++;
    end
  endtask

  task automatic free_banks();
    @(negedge core_clk);
    release_banks = 1'b1;
    @(negedge core_clk);
    release_banks = 1'b0;
    clear_banks();
  endtask

  task automatic check_config(string name);
    wait_core(100);
    if (received_cfg.size() != expected_cfg.size()) begin
      $display("MISMATCH %s: %0d configuration beats, %0d expected", name, received_cfg.size(), expected_cfg.size());
      errors++;
    end else begin
      foreach (expected_cfg[i]) begin
        if (received_cfg[i] !== expected_cfg[i]) begin
          $display("MISMATCH %s: configuration beat %0d", name, i);
          errors++;
        end
      end
    end
    received_cfg.delete();
    expected_cfg.delete();
  endtask

  task automatic check_count(string name, int got, int want);
    if (got != want) begin
      $display("MISMATCH %s: %0d, expected %0d", name, got, want);
      errors++;
    end
  endtask

  // tready low at once on an ingest reset, and within three edges of a
  // core reset
  int core_reset_edges = 0;

  always @(posedge ingest_clk) begin
    core_reset_edges <= core_rst_n ? 0 : core_reset_edges + 1;
  end

  always @(negedge ingest_clk) begin
    if (ingest_tready && (!ingest_rst_n || core_reset_edges > 3)) begin
      $display("MISMATCH tready high at %0t while a reset is asserted", $time);
      errors++;
    end
  end

  // An ingest reset falls just before the core edge of a read, and the first
  // stage of the ingest-to-core synchronizer resolves to its old value at that
  // edge, so core_open falls one edge late. The beat read at that edge comes
  // from FIFO storage that the reset has cleared.
  logic [1:0][1:0] sync_held;

  task automatic cut_read(input bit final_read, input string name);
    int packets;
    int drops;
    packets = packet_errors;
    drops = drop_errors;
    do begin
      @(negedge core_clk);
    end while (!(fifo_read && (final_read ? (u_router.state == 3'd1 && fifo_rdata[256])
                                          : (u_router.state == 3'd0 && u_router.stage_valid[2]))));
    $display("INFO %s: cut at %0t, %0d beats in the FIFO", name, $time, fifo_used);

    #(CORE_HALF - 0.3);
    ingest_rst_n = 1'b0;
    sync_held = u_reset_ctrl.u_ingest_to_core.stage;
    force u_reset_ctrl.u_ingest_to_core.stage = sync_held;
    @(posedge core_clk);
    #(1);
    release u_reset_ctrl.u_ingest_to_core.stage;
    repeat (5) @(negedge ingest_clk);
    ingest_rst_n = 1'b1;

    wait_core(100);
    check_count({name, ": packet errors"}, packet_errors, packets);
    check_count({name, ": dropped groups"}, drop_errors, drops);
  endtask

  initial begin
    int edges;
    int load_cycles;


    void'($urandom(11));
    clear_banks();

    // release both resets
    #(50);
    ingest_rst_n = 1'b1;
    #(13);
    core_rst_n = 1'b1;

    // normal traffic, the first beat offered before tready rises
    send_config(1, 3, 1'b1);
    send_group(1, -1, GROUP_BEATS, 0);
    expect_groups(1, "first group");
    check_group(1, "first group");
    load_cycles = int'(group_done_cycle - group_first_cycle);
    $display("INFO group load %0d core cycles from first word to done", load_cycles);
    if (load_cycles > 1040) begin
      $display("MISMATCH group load took %0d core cycles", load_cycles);
      errors++;
    end
    check_config("first configuration");
    check_count("packet errors", packet_errors, 0);

    // a group that waits for the banks, with idle gaps in the stream
    fork
      send_group(2, -1, GROUP_BEATS, 2);
      begin
        wait_core(3000);
        free_banks();
      end
    join
    expect_groups(2, "waiting group");
    check_group(2, "waiting group");

    // ingest reset alone in mid-group, the source continuing the cut packet
    free_banks();
    fork
      send_group(3, -1, 400, 0);
      begin
        wait_core(200);
        @(negedge ingest_clk);
        #(1);
        ingest_rst_n = 1'b0;
        #(0.5);
        if (ingest_tready) begin
          $display("MISMATCH tready still high after ingest reset");
          errors++;
        end
        repeat (5) @(negedge ingest_clk);
        ingest_rst_n = 1'b1;
      end
    join
    send_group(3, 400, GROUP_BEATS, 0);
    send_config(4, 2, 1'b1);
    check_config("after ingest reset");
    check_count("groups after ingest reset", groups_done, 2);
    check_count("packet errors after ingest reset", packet_errors, 1);

    // a header offered during an ingest reset is taken in the first cycle
    // after the release
    clear_banks();
    send_group(5, -1, 200, 0);
    @(negedge ingest_clk);
    #(1);
    ingest_rst_n = 1'b0;
    fork
      send_group(6, -1, GROUP_BEATS, 0);
      begin
        repeat (4) @(negedge ingest_clk);
        ingest_rst_n = 1'b1;
      end
    join
    expect_groups(3, "group after ingest reset");
    check_group(6, "group after ingest reset");
    check_count("packet errors after a restart", packet_errors, 1);
    free_banks();

    // core reset alone in mid-group, the source continuing the cut packet
    fork
      send_group(7, -1, 300, 0);
      begin
        wait_core(150);
        @(negedge core_clk);
        #(1);
        core_rst_n = 1'b0;
        edges = 0;
        while (ingest_tready) begin
          @(posedge ingest_clk);
          #(0.1);
          edges++;
        end
        if (edges > 3) begin
          $display("MISMATCH tready fell %0d ingest edges after core reset", edges);
          errors++;
        end
        $display("INFO tready fell %0d ingest edges after core reset", edges);
        repeat (6) @(negedge core_clk);
        core_rst_n = 1'b1;
      end
    join
    groups_done = 0;
    packet_errors = 0;
    send_group(7, 300, GROUP_BEATS, 0);
    send_config(8, 2, 1'b1);
    check_config("after core reset");
    check_count("packet errors after core reset", packet_errors, 0);
    clear_banks();
    send_group(9, -1, GROUP_BEATS, 0);
    expect_groups(1, "group after core reset");
    check_group(9, "group after core reset");
    free_banks();

    // core reset in mid-packet, the source restarting at a header that is
    // offered during the reset
    send_group(10, -1, 300, 0);
    wait_core(20);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    repeat (4) @(posedge ingest_clk);
    #(1);
    drive_time = $time;
    received_cfg.delete();
    expected_cfg.delete();
    groups_done = 0;
    packet_errors = 0;
    clear_banks();
    fork
      send_config(11, 3, 1'b1);
      begin
        repeat (2) @(negedge core_clk);
        core_rst_n = 1'b1;
      end
    join
    send_group(12, -1, GROUP_BEATS, 0);
    expect_groups(1, "group after restart");
    check_group(12, "group after restart");
    check_config("restart at a header");
    check_count("packet errors after restart", packet_errors, 0);
    free_banks();

    // ingest reset cutting a read between packets, with beats waiting
    groups_done = 0;
    fork
      begin
        send_config(19, 6, 1'b1);
        repeat (12) begin
          send(1'b1, {TYPE_CONFIG, 240'd0});
        end
      end
      begin
        wait (received_cfg.size() == 6);
        cut_read(1'b0, "cut header read");
      end
    join
    check_config("after a cut header read");

    // ingest reset cutting the read of a group's final beat
    clear_banks();
    fork
      begin
        send_group(20, -1, GROUP_BEATS - 1, 0);
        wait_core(10);
        send_group(20, GROUP_BEATS - 1, GROUP_BEATS, 0);
      end
      cut_read(1'b1, "cut final beat");
    join
    check_count("groups after a cut final beat", groups_done, 0);
    clear_banks();
    send_group(21, -1, GROUP_BEATS, 0);
    expect_groups(1, "group after a cut final beat");
    check_group(21, "group after a cut final beat");
    free_banks();

    // malformed packets and a group that no table can use
    packet_errors = 0;
    groups_done = 0;
    send(1'b0, {16'h0003, 240'd0});
    send(1'b1, '0);
    send(1'b0, {TYPE_CONFIG, 240'd0});
    send(1'b0, {16'h0001, 240'd5});
    send(1'b1, '0);
    send_group(13, -1, 100, 0);
    send(1'b1, '0);
    send_group(14, -1, GROUP_BEATS, 0, 1'b0);
    send(1'b0, '0);
    send(1'b1, '0);
    send_config(15, 1, 1'b1);
    check_config("after malformed packets");
    check_count("packet errors of malformed packets", packet_errors, 4);
    check_count("groups of malformed packets", groups_done, 0);

    table_active = 1'b0;
    groups_done = 0;
    clear_banks();
    send_group(16, -1, GROUP_BEATS, 0);
    expect_groups(1, "group before drop");
    send_group(17, -1, GROUP_BEATS, 0);
    send_config(18, 2, 1'b1);
    check_config("behind a dropped group");
    check_count("dropped groups", drop_errors, 1);
    check_group(16, "group kept over the drop");

    if (errors == 0) begin
      $display("UNIT PASS ingest");
    end else begin
      $display("UNIT FAIL ingest: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #(40ms);
    $display("UNIT FAIL ingest: time-out");
    $finish;
  end

endmodule
