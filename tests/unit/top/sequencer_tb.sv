`timescale 1ns / 1ps

module sequencer_tb;
  import azi_pkg::*;

  localparam int LINK_STAGES = 1;
  localparam int CREDIT_LOOP = 1 + LINK_STAGES + PART_RESULT_LATENCY + 1 + 1 + 1 + 1;
  localparam int DEPTH = CREDIT_LOOP;
  localparam int LAST_DELAY = LINK_STAGES + PART_RESULT_LATENCY + 1;

  logic core_clk = 1'b0;
  logic core_rst_sync_n = 1'b0;
  logic group_done = 1'b0;
  logic banks_full;
  settings_t [1:0] bank;
  logic round_start;
  logic round_open;
  logic round_active;
  logic round_end;
  logic credit_return;
  logic issue_valid;
  logic issue_last;
  logic issue_table;
  logic [8:0] issue_set;
  logic [35:0] issue_pri;
  logic [3:0] cfg_shift;
  logic clamp;
  logic wt_write = 1'b0;
  logic wt_table = 1'b0;
  logic [8:0] wt_set = '0;
  logic [95:0] wt_data = '0;
  logic [7:0][47:0] capture;
  logic [3:0] wt_valid;
  logic [3:0][95:0] wt_pins;
  logic out_tready = 1'b1;
  logic out_tvalid;
  logic out_tlast;
  logic [127:0] out_tdata;

  logic tap_valid;
  logic [35:0] tap_pri;
  logic [PART_RESULT_LATENCY-1:0] result_line;
  logic [PART_RESULT_LATENCY-1:0][9:0] result_index;
  logic [3:0] res_valid;
  logic [3:0][31:0] res_data;
  logic [9:0] command_count;
  logic round_table = 1'b0;

  always #(3.2258) core_clk = ~core_clk;

  azi_sequencer #(.CREDITS(DEPTH)) u_sequencer (
    .core_clk        (core_clk),
    .core_rst_sync_n (core_rst_sync_n),
    .group_done      (group_done),
    .banks_full      (banks_full),
    .active_valid    (1'b1),
    .active_table    (round_table),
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
    .clamp           (clamp),
    .scan_en         (1'b0)
  );

  azi_weight_table u_table (
    .core_clk        (core_clk),
    .core_rst_sync_n (core_rst_sync_n),
    .scan_en         (1'b0),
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
    .wt_valid        (wt_valid),
    .wt_data         (wt_pins)
  );

  azi_merger #(.DEPTH(DEPTH), .LAST_DELAY(LAST_DELAY)) u_merger (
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
    .scan_en         (1'b0)
  );

  // links and four partitions with the contract's latencies
  always @(posedge core_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      tap_valid <= 1'b0;
      tap_pri <= '0;
      command_count <= '0;
      result_line <= '0;
      result_index <= '0;
      res_valid <= '0;
      res_data <= '0;
    end else begin
      tap_valid <= issue_valid;
      tap_pri <= issue_pri;
      if (tap_valid) begin
        command_count <= command_count + 10'd1;
      end
      if (round_start) begin
        command_count <= '0;
      end
      result_line <= {result_line[PART_RESULT_LATENCY-2:0], tap_valid};
      result_index <= {result_index[PART_RESULT_LATENCY-2:0], command_count};
      for (int p = 0; p < 4; p++) begin
        res_valid[p] <= result_line[PART_RESULT_LATENCY-1];
        res_data[p] <= {8'(p), 14'd0, result_index[PART_RESULT_LATENCY-1]};
      end
    end
  end

  function automatic logic [95:0] weights(int table_index, int set);
    return {8'(table_index), 9'(set), 79'(set * 2654435761 + table_index)};
  endfunction

  function automatic int gap_of(logic [35:0] pri);
    int s;
    s = int'(pri[0] | pri[9] | pri[18] | pri[27]);
    return (MAC_PASSES > 1 + s) ? MAC_PASSES : 1 + s;
  endfunction

  // checks at the partition pins and at the output
  int cycle = 0;
  int errors = 0;
  int commands = 0;
  int previous_cycle = -1;
  int previous_gap = 0;
  int allowed = 0;
  int first_beat = -1;
  int last_beat = -1;
  int beats = 0;
  int command_cycle [$];
  int command_set [$];
  int straddled = 0;
  bit early = 1'b0;
  bit random_ready = 1'b0;

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  always @(negedge core_clk) begin
    if (core_rst_sync_n) begin
      if (tap_valid) begin
        // with ready held high the rule is met exactly, otherwise a credit
        // may only lengthen a gap
        if (previous_cycle >= 0 && (cycle - previous_cycle < previous_gap ||
            (!random_ready && cycle - previous_cycle != previous_gap))) begin
          $display("MISMATCH spacing: command %0d %0d cycles after the previous, rule %0d", commands,
                   cycle - previous_cycle, previous_gap);
          errors++;
        end
        if (previous_cycle >= 0) begin
          allowed += previous_gap;
        end
        previous_cycle = cycle;
        previous_gap = gap_of(tap_pri);
        straddled += int'(tap_pri[0] | tap_pri[9] | tap_pri[18] | tap_pri[27]);
        command_cycle.push_back(cycle);
        command_set.push_back(commands);
        commands++;
      end
      for (int p = 0; p < 4; p++) begin
        if (wt_valid[p] != wt_valid[0]) begin
          $display("MISMATCH weights not equal across partitions");
          errors++;
        end
      end
      if (wt_valid[0]) begin
        if (command_cycle.size() == 0 || cycle - command_cycle[0] != TAP_TO_WEIGHT) begin
          $display("MISMATCH weights at cycle %0d not %0d cycles after their command", cycle, TAP_TO_WEIGHT);
          errors++;
        end else begin
          for (int p = 0; p < 4; p++) begin
            if (wt_pins[p] !== weights(int'(round_table), command_set[0])) begin
              $display("MISMATCH weight set %0d at partition %0d", command_set[0], p);
              errors++;
            end
          end
          void'(command_cycle.pop_front());
          void'(command_set.pop_front());
        end
      end
    end
  end

  always @(posedge core_clk) begin
    if (core_rst_sync_n && out_tvalid && out_tready) begin
      for (int p = 0; p < 4; p++) begin
        if (out_tdata[32 * p +: 32] !== {8'(p), 14'd0, 10'(beats)}) begin
          $display("MISMATCH output beat %0d lane %0d: %h", beats, p, out_tdata[32 * p +: 32]);
          errors++;
        end
      end
      if (out_tlast !== (beats == int'(bank[round_table].count) - 1)) begin
        $display("MISMATCH tlast on beat %0d", beats);
        errors++;
      end
      if (first_beat < 0) begin
        first_beat = cycle;
      end
      last_beat = cycle;
      beats++;
    end
  end

  // random ready with long low stretches, changed after the edge

  always @(posedge core_clk) begin
    #(1);
    if (random_ready) begin
      if ($urandom_range(0, 99) < 8) begin
        out_tready = ~out_tready;
      end
    end else begin
      out_tready = 1'b1;
    end
  end

  task automatic check(string name, int got, int want);
    if (got != want) begin
      $display("MISMATCH %s: %0d, expected %0d", name, got, want);
      errors++;
    end
  endtask

  task automatic run_round(string name, int count, int t0, int spacing, int offset_step, int drift);
    int limit;
    int released_cycle;
    bank[0] = '0;
    bank[0].count = 10'(count);
    bank[0].t0 = t0;
    bank[0].spacing = spacing;
    for (int c = 0; c < 4; c++) begin
      bank[0].offset[c] = c * offset_step;
      bank[0].drift[c] = (c - 1) * drift;
    end
    bank[0].shift = 4'(count % 16);
    bank[1] = bank[0];
    commands = 0;
    previous_cycle = -1;
    allowed = 0;
    straddled = 0;
    beats = 0;
    first_beat = -1;
    @(negedge core_clk);
    group_done = 1'b1;
    @(negedge core_clk);
    group_done = 1'b0;
    released_cycle = -1;
    limit = 0;
    while ((round_open || beats < count) && limit < 100000) begin
      @(negedge core_clk);
      if (released_cycle < 0 && !banks_full) begin
        released_cycle = cycle;
      end
      if (round_open && cfg_shift != 4'(count % 16) && commands > 0) begin
        $display("MISMATCH %s: cfg_shift moved in a round", name);
        errors++;
      end
      limit++;
    end
    check({name, " commands"}, commands, count);
    check({name, " output beats"}, beats, count);
    check({name, " banks released after the last command slot"}, released_cycle - previous_cycle, previous_gap - 1);
    if (!random_ready) begin
      check({name, " span against the rule"}, last_beat - first_beat + 1, allowed + 1);
    end
    $display("INFO %s: %0d outputs, %0d straddled, span %0d, allowed %0d", name, count, straddled,
             last_beat - first_beat + 1, allowed + 1);
    repeat (30) @(negedge core_clk);
    check({name, " no stray beats"}, beats, count);
  endtask

  initial begin
    early = $test$plusargs("early");
    #(20);
    core_rst_sync_n = 1'b1;

    // fill both tables
    for (int t = 0; t < 2; t++) begin
      for (int s = 0; s < SETS; s++) begin
        @(negedge core_clk);
        wt_write = 1'b1;
        wt_table = t[0];
        wt_set = 9'(s);
        wt_data = weights(t, s);
      end
    end
    @(negedge core_clk);
    wt_write = 1'b0;

    // every pair in one word: one command a cycle at 8 columns
    run_round("even pairs", 250, 32'h000A_0000, 32'h0002_0000, 32'h0002_0000, 0);

    // mixed straddles, then drift
    run_round("mixed pairs", 300, 32'h0003_4000, 32'h0000_C000, 32'h0002_0000, 0);
    run_round("drift", 300, 32'h0003_4000, 32'h0000_C000, 32'h0000_5800, 32'h0000_0300);

    // the other table, a single output and the line ends
    round_table = 1'b1;
    run_round("one output", 1, 32'h0001_0000, 32'h0001_0000, 0, 0);
    run_round("line ends", 40, 32'hFFFF_8000, 32'h000D_0000, 32'h0000_8000, 0);
    round_table = 1'b0;

    // random ready
    random_ready = 1'b1;
    run_round("random ready", 512, 32'h0001_2000, 32'h0000_E000, 32'h0000_3000, 32'h0000_0100);
    random_ready = 1'b0;

    // a command forced one cycle early must be caught
    if (early) begin
      fork
        run_round("early command", 100, 32'h0001_8000, 32'h0001_0000, 0, 0);
        begin
          repeat (60) @(posedge core_clk);
          #(1);
          force u_sequencer.gap_count = 3'd0;
          repeat (4) @(posedge core_clk);
          #(1);
          release u_sequencer.gap_count;
        end
      join
    end

    if (errors == 0) begin
      $display("UNIT PASS sequencer");
    end else begin
      $display("UNIT FAIL sequencer: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #(10ms);
    $display("UNIT FAIL sequencer: time-out");
    $finish;
  end

endmodule
