`timescale 1ns / 1ps

module decoder_tb;
  import azi_pkg::*;

  logic core_clk = 1'b0;
  logic core_rst_sync_n = 1'b0;
  logic cfg_valid = 1'b0;
  logic [239:0] cfg_pairs = '0;
  logic cfg_ready;
  logic idle;
  logic fill_table;
  logic fill_free;
  logic fill_active;
  logic last_solving;
  logic last_ready;
  logic solving_any;
  logic select_pending;
  logic active_valid;
  logic active_table;
  logic status_table_ready;
  logic status_solving;
  logic start;
  logic select;
  logic clear;
  logic kernel_write;
  logic [7:0] kernel_addr;
  logic [31:0] kernel_wdata;
  settings_t [1:0] bank;
  logic hold;
  logic err_packet;
  logic err_refused;
  logic solver_done = 1'b0;
  logic round_open = 1'b0;
  logic round_end = 1'b0;

  always #(3.2258) core_clk = ~core_clk;

  azi_config_decoder u_decoder (
    .core_clk        (core_clk),
    .core_rst_sync_n (core_rst_sync_n),
    .core_open       (1'b1),
    .cfg_valid       (cfg_valid),
    .cfg_pairs       (cfg_pairs),
    .cfg_ready       (cfg_ready),
    .idle            (idle),
    .fill_table      (fill_table),
    .fill_free       (fill_free),
    .fill_active     (fill_active),
    .select_pending  (select_pending),
    .solver_busy     (solving_any),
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
    .err_packet      (err_packet),
    .err_refused     (err_refused),
    .scan_en         (1'b0)
  );

  azi_table_control u_tables (
    .core_clk           (core_clk),
    .core_rst_sync_n    (core_rst_sync_n),
    .start              (start),
    .select             (select),
    .solver_done        (solver_done),
    .round_open         (round_open),
    .round_start        (1'b0),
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

  // event counts, sampled mid-cycle
  int cycle = 0;
  int refused = 0;
  int packet = 0;
  int starts = 0;
  int clears = 0;
  int kernels = 0;
  int errors = 0;
  int start_cycle = -1;
  int start_table = -1;
  int solving_rise = -1;
  int ready_rise = -1;
  int done_cycle = -1;
  int hold_cycles = 0;
  logic solving_before = 1'b0;
  logic ready_before = 1'b0;
  logic [7:0] kernel_last_addr;
  logic [31:0] kernel_last_data;

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  always @(negedge core_clk) begin
    if (err_refused) refused++;
    if (err_packet) packet++;
    if (clear) clears++;
    if (hold) hold_cycles++;
    if (start) begin
      starts++;
      start_cycle = cycle;
      start_table = int'(fill_table);
    end
    if (kernel_write) begin
      kernels++;
      kernel_last_addr = kernel_addr;
      kernel_last_data = kernel_wdata;
    end
    if (status_solving && !solving_before) solving_rise = cycle;
    if (status_table_ready && !ready_before) ready_rise = cycle;
    solving_before = status_solving;
    ready_before = status_table_ready;
  end

  task automatic check(string name, int got, int want);
    if (got != want) begin
      $display("MISMATCH %s: %0d, expected %0d", name, got, want);
      errors++;
    end
  endtask

  // one register write in a beat of padding
  task automatic write(logic [15:0] address, logic [31:0] data);
    @(negedge core_clk);
    cfg_pairs = {5{16'hFFFF, 32'd0}};
    cfg_pairs = {cfg_pairs[239:48], address, data};
    cfg_valid = 1'b1;
    while (!cfg_ready) @(negedge core_clk);
    @(negedge core_clk);
    cfg_valid = 1'b0;
    while (!idle) @(negedge core_clk);
  endtask

  task automatic command(logic [2:0] bits);
    write(REG_COMMAND, {29'd0, bits});
  endtask

  task automatic solver_finishes();
    @(negedge core_clk);
    solver_done = 1'b1;
    done_cycle = cycle;
    @(negedge core_clk);
    solver_done = 1'b0;
    @(negedge core_clk);
  endtask

  task automatic end_round();
    @(negedge core_clk);
    round_end = 1'b1;
    @(negedge core_clk);
    round_end = 1'b0;
    round_open = 1'b0;
  endtask

  initial begin
    #(20);
    core_rst_sync_n = 1'b1;

    // settings into the free fill table, and value checks
    check("reset count", bank[0].count, 512);
    write(REG_T0, 32'h0001_0011);
    check("t0 of bank 0", bank[0].t0, 32'h0001_0011);
    write(REG_COUNT, 32'd0);
    write(REG_COUNT, 32'd513);
    check("count refusals", refused, 2);
    write(REG_COUNT, 32'd5);
    check("count of bank 0", bank[0].count, 5);
    write(REG_DRIFT + 16'd2, 32'hFFFF_FF00);
    check("drift 2 of bank 0", bank[0].drift[2], 32'hFFFF_FF00);
    write(REG_SHIFT, 32'hFFFF_FFF7);
    check("shift of bank 0", bank[0].shift, 7);
    write(16'h0005, 32'd1);
    write(16'h0201, 32'd1);
    check("unmapped addresses", packet, 2);
    write(REG_NONE, 32'd99);
    check("padding", packet + refused, 4);
    write(REG_KERNEL + 16'd7, 32'h1234_5678);
    check("kernel writes", kernels, 1);
    check("kernel address", kernel_last_addr, 7);
    check("kernel data", kernel_last_data, 32'h1234_5678);

    // select with nothing solving or ready
    command(3'b010);
    check("select refused", refused, 3);

    // start table 0, and the refusals while the solver is busy
    command(3'b001);
    check("starts", starts, 1);
    check("start table", start_table, 0);
    check("status_solving one cycle after start", solving_rise - start_cycle, 1);
    check("fill table after start", fill_table, 1);
    write(REG_T0, 32'd5);
    write(REG_KERNEL, 32'd5);
    command(3'b001);
    check("refusals while busy", refused, 6);
    check("kernel writes while busy", kernels, 1);

    // a select while solving is remembered and carried out when ready
    command(3'b010);
    check("remembered select", select_pending, 1);
    solver_finishes();
    check("status_table_ready one cycle after done", ready_rise - done_cycle, 1);
    check("table 0 active", active_valid && !active_table, 1);
    check("select done", select_pending, 0);

    // table 1: settings, start, ready without a select
    write(REG_SPACING, 32'h0000_8000);
    check("spacing of bank 1", bank[1].spacing, 32'h0000_8000);
    check("spacing of bank 0 kept", bank[0].spacing, 0);
    command(3'b001);
    check("start table 1", start_table, 1);
    solver_finishes();
    check("table 1 ready, table 0 still active", last_ready && !active_table, 1);

    // fill table 0 active with no select pending, or ready: refused
    write(REG_T0, 32'd7);
    command(3'b001);
    check("refusals at an active fill table", refused, 8);
    check("t0 kept", bank[0].t0, 32'h0001_0011);

    // a round runs on table 0; select waits for its end, and a settings
    // write to table 0 is held until then
    round_open = 1'b1;
    command(3'b010);
    check("select pending in a round", select_pending, 1);
    fork
      write(REG_T0, 32'h0000_0033);
      begin
        repeat (20) @(negedge core_clk);
        check("held write not yet done", bank[0].t0, 32'h0001_0011);
        check("table 0 still active", active_table, 0);
        end_round();
      end
    join
    check("hold cycles", hold_cycles >= 18, 1);
    check("held write done after the round", bank[0].t0, 32'h0000_0033);
    check("table 1 active after the round", active_valid && active_table, 1);
    check("no refusal for a held write", refused, 8);

    // select and start in one command at a round boundary
    command(3'b001);
    check("start table 0 again", start_table, 0);
    solver_finishes();
    round_open = 1'b1;
    hold_cycles = 0;
    fork
      command(3'b111);
      begin
        repeat (10) @(negedge core_clk);
        check("clear carried out first", clears, 1);
        check("start held", starts, 3);
        end_round();
      end
    join
    check("start after the round", starts, 4);
    check("held start fills table 1", start_table, 1);
    check("table 0 active", active_valid && !active_table, 1);
    check("hold seen", hold_cycles > 5, 1);
    check("no refusal for a held start", refused, 8);

    if (errors == 0) begin
      $display("UNIT PASS decoder");
    end else begin
      $display("UNIT FAIL decoder: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #(1ms);
    $display("UNIT FAIL decoder: time-out");
    $finish;
  end

endmodule
