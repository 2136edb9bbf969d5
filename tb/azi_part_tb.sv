`timescale 1ns / 1ps

module azi_part_tb;

  import azi_pkg::*;

  localparam longint RUN_LIMIT_CYCLES = 200000;
  localparam int QUIET_CYCLES = 4 * PART_RESULT_LATENCY;
  localparam real RESET_FRACTION = 0.6;
  localparam int MAX_REPORTED = 20;

  logic core_clk = 1'b0;
  logic core_rst_n = 1'b1;

  logic lb_valid = 1'b0;
  logic [1:0] lb_channel = '0;
  logic [7:0] lb_addr = '0;
  logic [WORD_BITS-1:0] lb_data = '0;
  logic tap_valid = 1'b0;
  logic [35:0] tap_pri = '0;
  logic wt_valid = 1'b0;
  logic [SET_BITS-1:0] wt_data = '0;
  logic [SHIFT_BITS-1:0] cfg_shift = '0;
  logic res_valid;
  logic [RESULT_BITS-1:0] res_data;

  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [PART_SCAN_CHAINS-1:0] scan_in = '0;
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
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // run state
  real core_period;
  string test_name;
  longint cycle = 0;
  int errors = 0;
  int results_checked = 0;
  int results_unjudged = 0;
  int commands = 0;
  int writes = 0;
  int resets = 0;
  bit judging = 1'b0;
  bit release_pending = 1'b0;
  int line_number = 0;

  // results owed by the partition, oldest first
  longint due_cycle[$];
  logic [RESULT_BITS-1:0] due_data[$];
  bit due_judged[$];
  int due_line[$];

  // weight sets owed to the partition, by cycle
  logic [SET_BITS-1:0] weights_at[longint];

  // last command, for the spacing rule
  longint last_command = -1000;
  int last_spacing = 0;

  // commands and writes at the pins by cycle, for the bank access rules
  logic [35:0] command_at[longint];
  logic [1:0] write_at[longint];
  logic [CHANNELS-1:0] read_allowed = '0;
  logic [CHANNELS-1:0] write_allowed = '0;
  bit scan_at_edge = 1'b0;
  longint edge_cycle = 0;
  longint scan_end = -1000;
  int bank_reads = 0;
  int bank_probes = 0;

  // workload span
  longint first_command = -1;
  longint last_result = -1;

  function automatic void mismatch(string text);
    errors++;
    if (errors <= MAX_REPORTED) $display("MISMATCH cycle %0d: %s", cycle + 1, text);
  endfunction

  task automatic finish_run(string text);
    if (text != "") mismatch(text);
    $display("%0d commands, %0d results checked, %0d not judged, %0d writes, %0d resets",
             commands, results_checked, results_unjudged, writes, resets);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d mismatches)", errors);
      $error("bench failed with %0d mismatches", errors);
    end
    $finish;
  endtask

  // result checks
  // outputs are read just before each rising edge, so the checks never race
  // the partition's own updates
  function automatic void sample();
    longint now = cycle + 1;
    bank_rules(now);
    if (!judging) return;
    if (!core_rst_n) begin
      if (res_valid !== 1'b0) mismatch($sformatf("res_valid is %b while core_rst_n is low", res_valid));
      return;
    end
    if (due_cycle.size() != 0 && due_cycle[0] == now) begin
      if (due_judged[0]) begin
        if (res_valid !== 1'b1) begin
          mismatch($sformatf("no result for the command of case line %0d", due_line[0]));
        end else if (res_data !== due_data[0]) begin
          mismatch($sformatf("result %h, expected %h (case line %0d)", res_data, due_data[0], due_line[0]));
        end
        results_checked++;
        last_result = now;
      end else begin
        results_unjudged++;
      end
      void'(due_cycle.pop_front());
      void'(due_data.pop_front());
      void'(due_judged.pop_front());
      void'(due_line.pop_front());
    end else if (res_valid !== 1'b0 && !scan_settling(now)) begin
      mismatch($sformatf("res_valid is %b with no command due", res_valid));
    end
  endfunction

  // The netlist's flip-flops shift while scan_en is high and hold shifted
  // data when it falls, so stray results and reads are not judged then.
  function automatic bit scan_settling(longint now);
    return scan_en || now - scan_end <= PART_RESULT_LATENCY;
  endfunction

  // bank access rules, for the coming edge
  function automatic void bank_rules(longint now);
    read_allowed = '0;
    write_allowed = '0;
    if (command_at.exists(now - 1)) read_allowed = '1;
    if (command_at.exists(now - 2)) begin
      for (int c = 0; c < CHANNELS; c++) begin
        if (command_at[now - 2][9*c]) read_allowed[c] = 1'b1;
      end
    end
    if (write_at.exists(now - 1)) write_allowed[write_at[now - 1]] = 1'b1;
    scan_at_edge = scan_en;
    edge_cycle = now;
    if (command_at.exists(now - 3)) command_at.delete(now - 3);
    if (write_at.exists(now - 2)) write_at.delete(now - 2);
  endfunction

  // bank index of a probe, from its instance path
  function automatic int bank_of(string path);
    for (int i = 0; i + 7 < path.len(); i++) begin
      if (path.substr(i, i + 6) == "g_bank[") return path[i + 7] - "0";
    end
    return -1;
  endfunction

  // called by each bank's probe at its clock edge, with the macro pins as
  // the edge samples them
  function automatic void bank_access(int bank, logic enable, logic write, logic read);
    if (bank < 0 || bank >= CHANNELS) begin
      mismatch($sformatf("bank probe without a bank index (%0d)", bank));
      return;
    end
    bank_probes++;
    if (!judging) return;
    if ($isunknown({enable, write, read})) begin
      if (core_rst_n && !scan_settling(edge_cycle)) begin
        mismatch($sformatf("line bank %0d: unknown access pins A_MEN %b A_WEN %b A_REN %b", bank, enable, write, read));
      end
      return;
    end
    if (!enable) return;
    if (scan_at_edge) begin
      mismatch($sformatf("line bank %0d accessed while scan_en is high", bank));
      return;
    end
    if (read) bank_reads++;
    if (read && write) begin
      mismatch($sformatf("line bank %0d read during its write (A_REN high with A_WEN)", bank));
    end else if (read && !read_allowed[bank] && !scan_settling(edge_cycle)) begin
      mismatch($sformatf("line bank %0d read with no tap command", bank));
    end
    if (write && !write_allowed[bank]) mismatch($sformatf("line bank %0d written with no line-bank write", bank));
  endfunction

  initial begin : clock
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 6.4516;
    forever begin
      #(core_period / 2.0);
      sample();
      core_clk = 1'b1;
      cycle++;
      #(core_period / 2.0);
      core_clk = 1'b0;
    end
  end

  initial begin : watchdog
    wait (cycle == RUN_LIMIT_CYCLES);
    finish_run($sformatf("watchdog: run limit of %0d core cycles reached at case line %0d", RUN_LIMIT_CYCLES,
                         line_number));
  end

  // inputs change a quarter period after each rising edge, and a pending
  // reset release with them, so the record after a reset drives the first
  // cycle after it
  task automatic next_cycle();
    @(posedge core_clk);
    #(core_period / 4.0);
    if (release_pending) begin
      core_rst_n = 1'b1;
      release_pending = 1'b0;
    end
    lb_valid = 1'b0;
    tap_valid = 1'b0;
    if (weights_at.exists(cycle + 1)) begin
      wt_valid = 1'b1;
      wt_data = weights_at[cycle + 1];
      weights_at.delete(cycle + 1);
    end else begin
      wt_valid = 1'b0;
    end
  endtask

  task automatic case_error(string text);
    finish_run($sformatf("case line %0d: %s", line_number, text));
  endtask

  // records
  task automatic write_word(string text);
    int channel;
    int address;
    logic [WORD_BITS-1:0] word;
    if ($sscanf(text, "W %d %d %h", channel, address, word) != 3 || channel > 3 || address > 255) begin
      case_error("bad W record");
    end
    if (due_cycle.size() != 0) case_error("line-bank write inside a round");
    next_cycle();
    lb_valid = 1'b1;
    lb_channel = 2'(channel);
    lb_addr = 8'(address);
    lb_data = word;
    write_at[cycle + 1] = 2'(channel);
    writes++;
  endtask

  task automatic command(string text);
    int gap;
    logic [35:0] pri;
    logic [SET_BITS-1:0] weights;
    string result_text;
    logic [RESULT_BITS-1:0] result;
    bit judged;
    int spacing;
    if ($sscanf(text, "C %d %h %h %s", gap, pri, weights, result_text) != 4 || gap < 1) case_error("bad C record");
    judged = result_text != "x";
    if (judged && $sscanf(result_text, "%h", result) != 1) case_error("bad result in C record");
    spacing = MAC_PASSES;
    for (int c = 0; c < CHANNELS; c++) begin
      if (pri[9*c +: 9] > 9'(LAST_TAP_PRI)) case_error("tap index beyond the last pair");
      if (pri[9*c] && spacing < 2) spacing = 2;
    end
    next_cycle();
    if (cycle + 1 - last_command < last_spacing) case_error("command closer than the spacing rule allows");
    tap_valid = 1'b1;
    tap_pri = pri;
    command_at[cycle + 1] = pri;
    if (first_command < 0) first_command = cycle + 1;
    weights_at[cycle + 1 + TAP_TO_WEIGHT] = weights;
    due_cycle.push_back(cycle + 1 + PART_RESULT_LATENCY);
    due_data.push_back(result);
    due_judged.push_back(judged);
    due_line.push_back(line_number);
    last_command = cycle + 1;
    last_spacing = spacing;
    commands++;
    repeat (gap - 1) next_cycle();
  endtask

  // the reset falls between edges and every link input is held active and
  // nonzero while it is low. Commands in flight are abandoned, and a result
  // of theirs counts as a stray one.
  task automatic core_reset(string text);
    int hold;
    logic [35:0] pri;
    logic [SET_BITS-1:0] weights;
    int channel;
    int address;
    logic [WORD_BITS-1:0] word;
    if ($sscanf(text, "R %d %h %h %d %d %h", hold, pri, weights, channel, address, word) != 6 || hold < 1) begin
      case_error("bad R record");
    end
    next_cycle();
    #(core_period * (RESET_FRACTION - 0.25));
    core_rst_n = 1'b0;
    due_cycle.delete();
    due_data.delete();
    due_judged.delete();
    due_line.delete();
    weights_at.delete();
    last_spacing = 0;
    resets++;
    for (int k = 0; k < hold; k++) begin
      if (k > 0) next_cycle();
      tap_valid = 1'b1;
      tap_pri = pri;
      wt_valid = 1'b1;
      wt_data = weights;
      lb_valid = 1'b1;
      lb_channel = 2'(channel);
      lb_addr = 8'(address);
      lb_data = word;
    end
    release_pending = 1'b1;
  endtask

  task automatic run_case(string path);
    int file;
    string text;
    int value;
    file = $fopen(path, "r");
    if (file == 0) begin
      finish_run($sformatf("cannot open %s", path));
      return;
    end
    while ($fgets(text, file) != 0) begin
      line_number++;
      if (text.len() == 0 || text[0] == "#" || text[0] == "\n") continue;
      case (text[0])
        "W": write_word(text);
        "C": command(text);
        "R": core_reset(text);
        "I": begin
          if ($sscanf(text, "I %d", value) != 1 || value < 1) case_error("bad I record");
          repeat (value) next_cycle();
        end
        "D": begin
          while (due_cycle.size() != 0) next_cycle();
        end
        "S": begin
          if ($sscanf(text, "S %d", value) != 1 || value > 15) case_error("bad S record");
          if (due_cycle.size() != 0) case_error("cfg_shift changed inside a round");
          cfg_shift = 4'(value);
        end
        "N": begin
          if ($sscanf(text, "N %d", value) != 1 || value > 1) case_error("bad N record");
          if (scan_en && !value[0]) scan_end = cycle + 1;
          scan_en = value[0];
        end
        default: case_error("unknown record");
      endcase
    end
    $fclose(file);
    if (release_pending) case_error("the case ends in a reset");
    while (due_cycle.size() != 0) next_cycle();
    repeat (QUIET_CYCLES) next_cycle();
  endtask

  initial begin : main
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 6.4516;
    if (!$value$plusargs("test=%s", test_name)) test_name = "normal";
    $display("run %s, core_clk period %0.4f ns", test_name, core_period);

    // first reset, idle inputs
    #(core_period / 4.0);
    core_rst_n = 1'b0;
    judging = 1'b1;
    repeat (4) next_cycle();
    release_pending = 1'b1;

    run_case({"tests/cases/part_", test_name, ".case"});
`ifdef BANK_PROBE
    if (bank_probes == 0) mismatch("no bank probe saw a clock edge");
    $display("%0d bank reads judged", bank_reads);
`endif
    if (test_name == "workload") begin
      $display("FIGURE cycles %0d", last_result - first_command + 1);
      $display("FIGURE results %0d", results_checked);
    end
    finish_run("");
  end

endmodule

`ifdef BANK_PROBE

// bound into every line-bank macro, so that the same probe finds the banks in
// the RTL, the mutant check's flattened copy and the netlists
module azi_part_bank_probe (
  input logic A_CLK,
  input logic A_MEN,
  input logic A_WEN,
  input logic A_REN
);

  int bank;

  initial bank = azi_part_tb.bank_of($sformatf("%m"));

  always @(posedge A_CLK) azi_part_tb.bank_access(bank, A_MEN, A_WEN, A_REN);

endmodule

bind RM_IHPSG13_1P_256x48_c2_bm_bist azi_part_bank_probe u_bank_probe (
  .A_CLK (A_CLK),
  .A_MEN (A_MEN),
  .A_WEN (A_WEN),
  .A_REN (A_REN)
);

`endif
