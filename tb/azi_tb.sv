`timescale 1ns / 1ps

module azi_tb;

  import azi_pkg::*;

  localparam int STATUS_COUNT = 9;
  localparam longint WATCHDOG_CYCLES = 100000;
  localparam longint RUN_LIMIT_CYCLES = 1000000;
  localparam int QUIET_CYCLES = 2000;
  localparam real EDGE_MARGIN_NS = 0.5;
  localparam real MIN_RESET_NS = 32.0;
  localparam int MAX_REPORTED = 20;

  // clocks and resets
  logic core_clk = 1'b0;
  logic ingest_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic ingest_rst_n = 1'b1;

  // ingest stream
  logic [INGEST_BITS-1:0] ingest_tdata = '0;
  logic ingest_tvalid = 1'b0;
  logic ingest_tlast = 1'b0;
  logic ingest_tready;

  // output stream
  logic [OUT_BITS-1:0] out_tdata;
  logic out_tvalid;
  logic out_tlast;
  logic out_tready = 1'b1;

  // status
  logic status_table_ready;
  logic status_solving;
  logic status_round_active;
  logic status_wait;
  logic status_err_packet;
  logic status_err_refused;
  logic status_err_dropped;
  logic status_clamp;
  logic status_pivot;
  logic [STATUS_COUNT-1:0] status;

  // scan held off
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [TOP_SCAN_CHAINS-1:0] scan_in = '0;
  logic [TOP_SCAN_CHAINS-1:0] scan_out;

  azi_top dut (
    .core_clk            (core_clk),
    .ingest_clk          (ingest_clk),
    .core_rst_n          (core_rst_n),
    .ingest_rst_n        (ingest_rst_n),
    .ingest_tdata        (ingest_tdata),
    .ingest_tvalid       (ingest_tvalid),
    .ingest_tlast        (ingest_tlast),
    .ingest_tready       (ingest_tready),
    .out_tdata           (out_tdata),
    .out_tvalid          (out_tvalid),
    .out_tlast           (out_tlast),
    .out_tready          (out_tready),
    .status_table_ready  (status_table_ready),
    .status_solving      (status_solving),
    .status_round_active (status_round_active),
    .status_wait         (status_wait),
    .status_err_packet   (status_err_packet),
    .status_err_refused  (status_err_refused),
    .status_err_dropped  (status_err_dropped),
    .status_clamp        (status_clamp),
    .status_pivot        (status_pivot),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .scan_in             (scan_in),
    .scan_out            (scan_out)
  );

  assign status = {status_pivot, status_clamp, status_err_dropped, status_err_refused,
                   status_err_packet, status_wait, status_round_active, status_solving,
                   status_table_ready};

  function automatic int status_index(string name);
    string bare;
    bare = name;
    if (bare.len() > 7 && bare.substr(0, 6) == "status_") bare = bare.substr(7, bare.len() - 1);
    case (bare)
      "table_ready": return 0;
      "solving": return 1;
      "round_active": return 2;
      "wait": return 3;
      "err_packet": return 4;
      "err_refused": return 5;
      "err_dropped": return 6;
      "clamp": return 7;
      "pivot": return 8;
      default: return -1;
    endcase
  endfunction

  // run settings
  string test_name = "smoke";
  int seed = 1;
  real core_period = 6.4516;
  real ingest_period = 8.0;
  real ingest_phase;

  // errors and end of run
  int errors = 0;
  longint core_cycle = 0;
  longint progress_cycle = 0;
  bit finished = 1'b0;

  function automatic void fail(string message);
    errors++;
    if (errors <= MAX_REPORTED) $display("[%0t] MISMATCH %s", $time, message);
    if (errors == MAX_REPORTED + 1) $display("further mismatches not shown");
  endfunction

  // case and expected stream
  int case_file;
  int case_line = 0;
  string case_record = "";

  logic [OUT_BITS-1:0] expected_data[$];
  logic expected_last[$];
  int expected_line[$];
  int segment_first[$];
  int segment_end[$];
  int segment = 0;
  int position = 0;
  int received = 0;

  // reset tracking
  bit core_reset_hit = 1'b0;
  bit ingest_side_reset_hit = 1'b0;
  bit core_side_reset_hit = 1'b0;
  int core_reset_edges = 0;
  localparam int CORE_RESET_EDGES = 3;
  bit core_reset_seen = 1'b0;
  bit ingest_reset_seen = 1'b0;

  // output monitor state
  bit stalled = 1'b0;
  logic [OUT_BITS-1:0] held_tdata;
  logic held_tlast;
  logic [STATUS_COUNT-1:0] previous_status = '0;
  int rounds_started = 0;
  int rounds_done = 0;
  int round_beats = 0;
  longint round_first_cycle = 0;
  bit measured_round[int];

  int ingest_beats = 0;

  // out_tready pattern state
  bit ready_random = 1'b0;
  bit ready_hold = 1'b0;
  bit ready_level = 1'b1;
  int ready_stretch = 0;
  int ready_low_cycles = 0;
  int ready_longest_low = 0;
  int ready_low_run = 0;
  int unsigned ready_state;

  // figures
  bit solver_requested = 1'b0;
  int solver_state = 0;
  longint solver_start = 0;
  longint solver_table_cycles = -1;
  bit measure_requested = 1'b0;
  bit measure_open = 1'b0;
  longint compute_cycles = 0;
  int measured_counts[$];
  int expected_rounds_count[$];
  int expected_rounds_straddled[$];

  function automatic longint allowed_cycles();
    longint total = 0;
    int plain_step = (MAC_PASSES > 1) ? MAC_PASSES : 1;
    int straddle_step = (MAC_PASSES > 2) ? MAC_PASSES : 2;
    foreach (expected_rounds_count[r]) begin
      total += 1 + longint'(expected_rounds_count[r] - 1 - expected_rounds_straddled[r]) * plain_step
                 + longint'(expected_rounds_straddled[r]) * straddle_step;
    end
    return total;
  endfunction

  task automatic finish_run(string reason);
    if (finished) return;
    finished = 1'b1;
    if (reason != "") fail(reason);
    $display("run %s: %0d beats in, %0d beats out, %0d core cycles", test_name, ingest_beats,
             received, core_cycle);
    if (ready_low_cycles > 0) begin
      $display("out_tready low for %0d cycles, longest stretch %0d", ready_low_cycles, ready_longest_low);
    end
    if (solver_requested) begin
      if (solver_table_cycles < 0) fail("no table fill was measured");
      else $display("FIGURE solver_table_cycles %0d", solver_table_cycles);
    end
    if (measure_requested) begin
      if (measured_counts.size() != expected_rounds_count.size()) begin
        fail($sformatf("%0d rounds measured, the expected file lists %0d",
                       measured_counts.size(), expected_rounds_count.size()));
      end else begin
        foreach (measured_counts[r]) begin
          if (measured_counts[r] != expected_rounds_count[r]) begin
            fail($sformatf("measured round %0d gave %0d beats, COUNT is %0d", r,
                           measured_counts[r], expected_rounds_count[r]));
          end
        end
        $display("FIGURE compute_cycles %0d", compute_cycles);
        $display("FIGURE compute_cycles_allowed %0d", allowed_cycles());
      end
    end else if (expected_rounds_count.size() != 0) begin
      fail("the expected file lists measured rounds but the case has no M begin");
    end
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL (%0d mismatches)", errors);
      $error("bench failed with %0d mismatches", errors);
      $finish;
    end
  endtask

  // clock generation
  // Outputs are sampled by the clock process itself just before each rising
  // edge, so that the checks never race the design's own updates.
  realtime last_core_edge;
  realtime last_ingest_edge;

  initial begin : core_clock
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 6.4516;
    last_core_edge = -core_period / 2.0;
    forever begin
      #(core_period / 2.0);
      sample_core();
      core_clk = 1'b1;
      last_core_edge = $realtime;
      #(core_period / 2.0);
      core_clk = 1'b0;
    end
  end

  initial begin : ingest_clock
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    ingest_phase = 0.5 + real'((seed * 1597) % 7000) / 1000.0;
    last_ingest_edge = ingest_phase - ingest_period;
    #(ingest_phase);
    forever begin
      sample_ingest();
      ingest_clk = 1'b1;
      last_ingest_edge = $realtime;
      #(ingest_period / 2.0);
      ingest_clk = 1'b0;
      #(ingest_period / 2.0);
    end
  end

  // Every input change waits until it is clear of the rising edges of both
  // clocks, because the two clocks drift against each other.
  function automatic bit clear_of(realtime last_edge, real period);
    realtime now = $realtime;
    return (now - last_edge >= EDGE_MARGIN_NS) && (last_edge + period - now >= EDGE_MARGIN_NS);
  endfunction

  task automatic settle();
    while (!(clear_of(last_core_edge, core_period) && clear_of(last_ingest_edge, ingest_period))) begin
      #(0.1);
    end
  endtask

  // samples taken before each edge
  logic s_core_rst_n;
  logic [OUT_BITS-1:0] s_out_tdata;
  logic s_out_tvalid;
  logic s_out_tlast;
  logic s_out_tready;
  logic [STATUS_COUNT-1:0] s_status;
  logic s_ingest_tready;
  bit ingest_accepted = 1'b0;

  function automatic void sample_core();
    s_core_rst_n = core_rst_n;
    s_out_tdata = out_tdata;
    s_out_tvalid = out_tvalid;
    s_out_tlast = out_tlast;
    s_out_tready = out_tready;
    s_status = status;
  endfunction

  function automatic void sample_ingest();
    s_ingest_tready = ingest_tready;
    ingest_accepted = (ingest_tvalid === 1'b1) && (ingest_tready === 1'b1);
  endfunction

  function automatic void receive_beat(logic [OUT_BITS-1:0] data, logic last);
    received++;
    progress_cycle = core_cycle;
    if (position >= segment_end[segment]) begin
      fail($sformatf("extra beat %0d (segment %0d holds %0d): got %h last %b", received, segment,
                     segment_end[segment] - segment_first[segment], data, last));
    end else begin
      if (data !== expected_data[position] || last !== expected_last[position]) begin
        fail($sformatf("beat %0d (expect line %0d): got %h last %b, expected %h last %b",
                       received, expected_line[position], data, last,
                       expected_data[position], expected_last[position]));
      end
      position++;
    end
  endfunction

  function automatic void track_round(logic last);
    if (round_beats == 0) round_first_cycle = core_cycle;
    round_beats++;
    if (last !== 1'b1) return;
    if (measured_round.exists(rounds_done)) begin
      compute_cycles += core_cycle - round_first_cycle + 1;
      measured_counts.push_back(round_beats);
    end
    rounds_done++;
    round_beats = 0;
  endfunction

  function automatic void track_figures();
    logic [STATUS_COUNT-1:0] rise;
    rise = s_status & ~previous_status;
    if (rise[2] === 1'b1) begin
      if (measure_open) measured_round[rounds_started] = 1'b1;
      rounds_started++;
    end
    if (solver_state == 1 && rise[1] === 1'b1) begin
      solver_start = core_cycle;
      solver_state = 2;
    end
    if (solver_state == 2 && rise[0] === 1'b1) begin
      solver_table_cycles = core_cycle - solver_start;
      solver_state = 3;
    end
    previous_status = s_status;
  endfunction

  always @(posedge core_clk) begin : output_monitor
    bit in_reset;
    core_cycle++;
    in_reset = (s_core_rst_n !== 1'b1) || core_reset_hit;
    core_reset_hit = 1'b0;

    if (in_reset) begin
      core_reset_seen = 1'b1;
      if (s_out_tvalid !== 1'b0) fail("out_tvalid not low in a core reset cycle");
      stalled = 1'b0;
      previous_status = '0;
      rounds_started = rounds_done;
      round_beats = 0;
      if (solver_state == 2) solver_state = 1;
    end else if (core_reset_seen) begin
      if ($isunknown({s_out_tvalid, s_status})) begin
        fail($sformatf("unknown control output: out_tvalid %b status %b", s_out_tvalid, s_status));
      end
      if (s_out_tvalid === 1'b1 && $isunknown({s_out_tdata, s_out_tlast})) begin
        fail($sformatf("unknown output beat: %h last %b", s_out_tdata, s_out_tlast));
      end

      // stream rules while stalled
      if (stalled) begin
        if (s_out_tvalid !== 1'b1) begin
          fail("out_tvalid dropped without a transfer");
        end else if (s_out_tdata !== held_tdata || s_out_tlast !== held_tlast) begin
          fail($sformatf("beat changed while stalled: %h last %b, was %h last %b", s_out_tdata,
                         s_out_tlast, held_tdata, held_tlast));
        end
      end

      if (s_out_tready !== 1'b1 && round_beats > 0 && measured_round.exists(rounds_done)) begin
        fail("out_tready low inside a measured round");
      end
      if (s_out_tvalid === 1'b1 && s_out_tready === 1'b1) begin
        receive_beat(s_out_tdata, s_out_tlast);
        track_round(s_out_tlast);
      end
      stalled = (s_out_tvalid === 1'b1) && (s_out_tready !== 1'b1);
      held_tdata = s_out_tdata;
      held_tlast = s_out_tlast;
      track_figures();
    end

    if (core_cycle - progress_cycle > WATCHDOG_CYCLES) begin
      finish_run($sformatf("watchdog: no progress for %0d core cycles at case line %0d (%s)",
                           WATCHDOG_CYCLES, case_line, case_record));
    end
    if (core_cycle > RUN_LIMIT_CYCLES) begin
      finish_run($sformatf("watchdog: run limit of %0d core cycles reached", RUN_LIMIT_CYCLES));
    end
  end

  // ingest_tready must be low at the edge that ends the cycle in which the
  // ingest reset is asserted. A core reset alone reaches the ingest side
  // through a synchronizer, so ingest_tready may fall on any of the three
  // ingest_clk edges after it is asserted, and must be low from then on.
  always @(posedge ingest_clk) begin : ingest_monitor
    bit ingest_in_reset;
    bit core_in_reset;
    bit reset_acted;
    // A reset that is low before the first edge acts only at that edge in a
    // zero-delay simulation from a random start, so the first edge of the
    // first reset is not judged.
    reset_acted = ingest_reset_seen;
    ingest_in_reset = (ingest_rst_n !== 1'b1) || ingest_side_reset_hit;
    core_in_reset = (core_rst_n !== 1'b1) || core_side_reset_hit;
    ingest_side_reset_hit = 1'b0;
    core_side_reset_hit = 1'b0;
    if (core_in_reset) begin
      core_reset_edges++;
    end else begin
      core_reset_edges = 0;
    end
    if (ingest_in_reset || core_in_reset) begin
      ingest_reset_seen = 1'b1;
    end
    if (ingest_in_reset && reset_acted && s_ingest_tready !== 1'b0) begin
      fail($sformatf("ingest_tready not low in an ingest reset cycle (core_rst_n %b, ingest_rst_n %b)",
                     core_rst_n, ingest_rst_n));
    end
    if (core_reset_edges > CORE_RESET_EDGES && s_ingest_tready !== 1'b0) begin
      fail($sformatf("ingest_tready still high %0d ingest_clk edges into a core reset",
                     core_reset_edges));
    end
    if (!ingest_in_reset && !core_in_reset && ingest_reset_seen && $isunknown(s_ingest_tready)) begin
      fail("unknown ingest_tready");
    end
    if (ingest_accepted) begin
      ingest_beats++;
      progress_cycle = core_cycle;
    end
  end

  // out_tready pattern
  function automatic int unsigned next_random();
    ready_state ^= ready_state << 13;
    ready_state ^= ready_state >> 17;
    ready_state ^= ready_state << 5;
    return ready_state;
  endfunction

  // Low stretches run up to 600 cycles, far longer than the merger FIFO, so
  // that every stage of the output path fills behind a stall.
  function automatic int stretch_length(bit level);
    int unsigned pick = next_random() % 100;
    int unsigned draw = next_random();
    if (level) begin
      if (pick < 60) return 1 + int'(draw % 3);
      return 4 + int'(draw % 37);
    end
    if (pick < 70) return 1 + int'(draw % 3);
    if (pick < 90) return 4 + int'(draw % 27);
    return 100 + int'(draw % 501);
  endfunction

  always @(negedge core_clk) begin : ready_driver
    if (ready_hold) begin
      out_tready = 1'b1;
    end else if (ready_random) begin
      if (ready_stretch == 0) begin
        ready_level = !ready_level;
        ready_stretch = stretch_length(ready_level);
      end
      ready_stretch--;
      out_tready = ready_level;
      ready_low_run = ready_level ? 0 : ready_low_run + 1;
      ready_low_cycles += ready_level ? 0 : 1;
      if (ready_low_run > ready_longest_low) ready_longest_low = ready_low_run;
    end else begin
      out_tready = 1'b1;
    end
  end

  always @(posedge core_clk) ready_hold <= 1'b0;

  // case file reading
  function automatic void split(string text, ref string words[$]);
    string word = "";
    words.delete();
    for (int i = 0; i < text.len(); i++) begin
      byte character = text.getc(i);
      if (character == "#") break;
      if (character == " " || character == "\t" || character == "\n" || character == 8'd13) begin
        if (word.len() > 0) words.push_back(word);
        word = "";
      end else begin
        word = {word, string'(character)};
      end
    end
    if (word.len() > 0) words.push_back(word);
  endfunction

  function automatic bit parse_hex(string text, int digits, output logic [INGEST_BITS-1:0] value);
    value = '0;
    if (text.len() != digits) return 1'b0;
    for (int i = 0; i < text.len(); i++) begin
      byte character = text.getc(i);
      logic [3:0] nibble;
      if (character >= "0" && character <= "9") nibble = 4'(character - "0");
      else if (character >= "a" && character <= "f") nibble = 4'(character - "a" + 10);
      else if (character >= "A" && character <= "F") nibble = 4'(character - "A" + 10);
      else return 1'b0;
      value = {value[INGEST_BITS-5:0], nibble};
    end
    return 1'b1;
  endfunction

  function automatic bit parse_int(string text, output int value);
    value = 0;
    if (text.len() == 0) return 1'b0;
    for (int i = 0; i < text.len(); i++) begin
      byte character = text.getc(i);
      if (character < "0" || character > "9") return 1'b0;
    end
    value = text.atoi();
    return 1'b1;
  endfunction

  function automatic bit read_record(int file, ref int line_number, ref string words[$]);
    string text;
    words.delete();
    while (words.size() == 0) begin
      if ($fgets(text, file) == 0) return 1'b0;
      line_number++;
      split(text, words);
    end
    return 1'b1;
  endfunction

  task automatic load_expected(string path);
    int file;
    int line_number = 0;
    string words[$];
    logic [INGEST_BITS-1:0] value;
    int number;
    int straddled;
    file = $fopen(path, "r");
    if (file == 0) begin
      finish_run($sformatf("cannot open %s", path));
      return;
    end
    segment_first.push_back(0);
    while (read_record(file, line_number, words)) begin
      if (words[0] == "O" && words.size() == 3 && parse_int(words[1], number) && number <= 1
          && parse_hex(words[2], OUT_BITS / 4, value)) begin
        expected_data.push_back(value[OUT_BITS-1:0]);
        expected_last.push_back(number[0]);
        expected_line.push_back(line_number);
      end else if (words[0] == "X" && words.size() == 1) begin
        segment_end.push_back(expected_data.size());
        segment_first.push_back(expected_data.size());
      end else if (words[0] == "A" && words.size() == 3 && parse_int(words[1], number)
                   && parse_int(words[2], straddled) && number >= 1 && straddled <= number - 1) begin
        expected_rounds_count.push_back(number);
        expected_rounds_straddled.push_back(straddled);
      end else begin
        fail($sformatf("%s line %0d: bad record", path, line_number));
      end
    end
    $fclose(file);

    segment_end.push_back(expected_data.size());
  endtask

  // stimulus actions
  task automatic send_beat(logic last, logic [INGEST_BITS-1:0] data);
    settle();
    ingest_tdata = data;
    ingest_tlast = last;
    ingest_tvalid = 1'b1;
    do @(posedge ingest_clk); while (!ingest_accepted && !finished);
    settle();
    ingest_tvalid = 1'b0;
  endtask

  task automatic next_segment();
    $display("[%0t] core reset: segment %0d cut after %0d of its %0d beats", $time, segment,
             position - segment_first[segment], segment_end[segment] - segment_first[segment]);
    segment++;
    if (segment >= segment_end.size()) begin
      finish_run($sformatf("case line %0d: a reset with no expected segment left", case_line));
    end
    position = segment_first[segment];
  endtask

  task automatic apply_reset(bit core, int cycles);
    real period = core ? core_period : ingest_period;
    if (real'(cycles) * period < MIN_RESET_NS) begin
      fail($sformatf("case line %0d: reset of %0d cycles is shorter than %0.1f ns", case_line,
                     cycles, MIN_RESET_NS));
    end
    settle();

    // An ingest reset alone leaves a running round and its outputs untouched,
    // so only a core reset moves the expected stream to its next segment.
    if (core) begin
      next_segment();
      core_rst_n = 1'b0;
      core_reset_hit = 1'b1;
      core_side_reset_hit = 1'b1;
      repeat (cycles) @(posedge core_clk);
      settle();
      core_rst_n = 1'b1;
      out_tready = 1'b1;
      ready_hold = 1'b1;
    end else begin
      ingest_rst_n = 1'b0;
      ingest_side_reset_hit = 1'b1;
      repeat (cycles) @(posedge ingest_clk);
      settle();
      ingest_rst_n = 1'b1;
    end
  endtask

  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge core_clk);
    settle();
  endtask

  // main sequence
  initial begin : stimulus
    string words[$];
    string path;
    logic [INGEST_BITS-1:0] value;
    int number;
    int index;
    int reset_line;
    bit beat_due;
    bit ended;

    reset_line = 0;
    ended = 1'b0;
    void'($value$plusargs("test=%s", test_name));
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    ready_state = 32'h9E37_79B9 ^ (seed * 32'h0001_0193);
    if (ready_state == 0) ready_state = 1;

    load_expected({"tests/cases/", test_name, ".expect"});
    path = {"tests/cases/", test_name, ".case"};
    case_file = $fopen(path, "r");
    if (case_file == 0) finish_run($sformatf("cannot open %s", path));

    // initial reset of both domains
    #(1.0);
    settle();
    core_rst_n = 1'b0;
    ingest_rst_n = 1'b0;
    core_reset_hit = 1'b1;
    ingest_side_reset_hit = 1'b1;
    repeat (10) @(posedge ingest_clk);
    settle();
    core_rst_n = 1'b1;
    ingest_rst_n = 1'b1;
    ready_hold = 1'b1;
    beat_due = 1'b1;

    while (!finished && !ended && read_record(case_file, case_line, words)) begin
      case_record = words[0];
      progress_cycle = core_cycle;

      // a beat must follow every reset release before any wait
      if (beat_due && words[0] != "B" && words[0] != "T" && words[0] != "M" && words[0] != "F"
          && words[0] != "K") begin
        fail($sformatf("case line %0d: the reset of line %0d (0 for the first) is not followed by a beat",
                       case_line, reset_line));
      end
      if (words[0] == "B") beat_due = 1'b0;

      case (words[0])
        "B": begin
          if (words.size() != 3 || !parse_int(words[1], number) || number > 1
              || !parse_hex(words[2], INGEST_BITS / 4, value)) begin
            fail($sformatf("case line %0d: bad beat", case_line));
          end else begin
            send_beat(number[0], value);
          end
        end
        "G": begin
          if (words.size() != 2 || !parse_int(words[1], number)) begin
            fail($sformatf("case line %0d: bad gap", case_line));
          end else begin
            repeat (number) @(posedge ingest_clk);
            settle();
          end
        end
        "Q": begin
          if (words.size() != 2 || !parse_int(words[1], number)) begin
            fail($sformatf("case line %0d: bad beat wait", case_line));
          end else begin
            while (received < number && !finished) @(posedge core_clk);
            settle();
          end
        end
        "S", "K": begin
          index = (words.size() == 3) ? status_index(words[1]) : -1;
          if (index < 0 || !parse_int(words[2], number) || number > 1) begin
            fail($sformatf("case line %0d: bad status record", case_line));
          end else if (words[0] == "S") begin
            while (s_status[index] !== number[0] && !finished) @(posedge core_clk);
            settle();
          end else begin
            settle();
            if (status[index] !== number[0]) begin
              fail($sformatf("case line %0d: status_%s is %b, expected %0d", case_line, words[1],
                             status[index], number));
            end
          end
        end
        "R": begin
          if (words.size() != 3 || (words[1] != "core" && words[1] != "ingest")
              || !parse_int(words[2], number)) begin
            fail($sformatf("case line %0d: bad reset", case_line));
          end else begin
            apply_reset(words[1] == "core", number);
            reset_line = case_line;
            beat_due = 1'b1;
          end
        end
        "T": begin
          if (words.size() == 2 && words[1] == "high") begin
            ready_random = 1'b0;
          end else if (words.size() == 2 && words[1] == "random") begin
            if (measure_open) fail($sformatf("case line %0d: random out_tready inside M", case_line));
            ready_random = 1'b1;
          end else begin
            fail($sformatf("case line %0d: bad ready mode", case_line));
          end
        end
        "M": begin
          if (words.size() == 2 && words[1] == "begin") begin
            if (ready_random) fail($sformatf("case line %0d: M begin with random out_tready", case_line));
            measure_requested = 1'b1;
            measure_open = 1'b1;
          end else if (words.size() == 2 && words[1] == "end") begin
            measure_open = 1'b0;
          end else begin
            fail($sformatf("case line %0d: bad measure record", case_line));
          end
        end
        "F": begin
          if (words.size() != 2 || words[1] != "solver") begin
            fail($sformatf("case line %0d: bad figure record", case_line));
          end else begin
            solver_requested = 1'b1;
            solver_state = 1;
          end
        end
        "D": begin
          if (words.size() != 2 || !parse_int(words[1], number)) begin
            fail($sformatf("case line %0d: bad delay", case_line));
          end else begin
            wait_core(number);
          end
        end
        "E": begin
          ended = 1'b1;
        end
        default: fail($sformatf("case line %0d: unknown record %s", case_line, words[0]));
      endcase
    end

    if (!ended) finish_run($sformatf("%s ends without an E record", path));
    if (measure_open) fail("M begin without M end");

    // end of stimulus: all expected beats, then silence
    case_record = "E";
    while (position < segment_end[segment] && !finished) @(posedge core_clk);
    for (int later = segment + 1; later < segment_end.size(); later++) begin
      if (segment_end[later] > segment_first[later]) begin
        fail($sformatf("expected segment %0d was never reached, the case has too few resets", later));
      end
    end
    repeat (QUIET_CYCLES) @(posedge core_clk);
    finish_run("");
  end

endmodule
