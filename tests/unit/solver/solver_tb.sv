module solver_tb;
  import azi_pkg::*;

  localparam int FIRST_SET_LIMIT = 200;
  localparam int TABLE_LIMIT = 28816;

  logic                clk;
  logic                rst_n = 1'b0;
  logic                start = 1'b0;
  logic                table_sel = 1'b0;
  settings_t           settings = '0;
  logic                busy;
  logic                done;
  logic                kernel_write = 1'b0;
  logic [7:0]          kernel_addr = '0;
  logic [31:0]         kernel_wdata = '0;
  logic                wt_write;
  logic                wt_table;
  logic [8:0]          wt_set;
  logic [SET_BITS-1:0] wt_data;
  logic                clamp_flag;
  logic                pivot_flag;

  azi_solver dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .start        (start),
    .table_sel    (table_sel),
    .settings     (settings),
    .busy         (busy),
    .done         (done),
    .kernel_write (kernel_write),
    .kernel_addr  (kernel_addr),
    .kernel_wdata (kernel_wdata),
    .wt_write     (wt_write),
    .wt_table     (wt_table),
    .wt_set       (wt_set),
    .wt_data      (wt_data),
    .clamp_flag   (clamp_flag),
    .pivot_flag   (pivot_flag)
  );

  initial begin
    clk = 1'b0;
    forever #3.225 clk = ~clk;
  end

  // expected sets of the current case
  logic [SET_BITS-1:0] expected [SETS];
  logic                expected_clamp [SETS];
  logic                expected_pivot [SETS];
  logic                seen [SETS];
  int                  cycle;
  int                  start_cycle;
  int                  first_cycle;
  int                  last_cycle;
  int                  written;
  int                  errors;
  logic                checking = 1'b0;

  initial begin
    cycle = 0;
    first_cycle = -1;
    last_cycle = 0;
    written = 0;
    errors = 0;
  end

  always @(posedge clk) begin
    cycle = cycle + 1;
    if (checking && wt_write) begin
      if (seen[wt_set]) begin
        $error("set %0d written twice", wt_set);
        errors++;
      end
      seen[wt_set] = 1'b1;
      if (wt_data !== expected[wt_set]) begin
        $error("weight mismatch in set %0d: got %024h, expected %024h", wt_set, wt_data, expected[wt_set]);
        errors++;
      end
      if (wt_table !== table_sel) begin
        $error("set %0d written to table %0d", wt_set, wt_table);
        errors++;
      end
      if (clamp_flag !== expected_clamp[wt_set] || pivot_flag !== expected_pivot[wt_set]) begin
        $error("flags of set %0d: clamp %0d pivot %0d, expected %0d %0d", wt_set, clamp_flag, pivot_flag,
               expected_clamp[wt_set], expected_pivot[wt_set]);
        errors++;
      end
      if (first_cycle < 0) begin
        first_cycle = cycle;
      end
      last_cycle = cycle;
      written++;
    end else if (checking && (clamp_flag || pivot_flag)) begin
      $error("flag pulse without a weight write");
      errors++;
    end
  end

  initial begin
    string  vectors;
    string  name;
    string  tag;
    int     file;
    int     fields;
    int     index;
    int     clamp_bit;
    int     pivot_bit;
    int     cases;
    int     worst_first;
    int     worst_table;
    real    worst_interval;
    logic [31:0] word;
    logic [31:0] values [11];
    logic [31:0] kernel [256];
    logic [SET_BITS-1:0] packed_set;
    int     first;
    int     table_cycles;
    real    interval;

    cases = 0;
    worst_first = 0;
    worst_table = 0;
    worst_interval = 0.0;
    if (!$value$plusargs("vectors=%s", vectors)) begin
      $fatal(1, "no +vectors=FILE");
    end
    file = $fopen(vectors, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", vectors);
    end

    repeat (4) @(posedge clk);
    #1 rst_n = 1'b1;
    repeat (2) @(posedge clk);

    forever begin
      fields = $fscanf(file, "%s", tag);
      if (fields != 1 || tag == "Q") begin
        break;
      end
      if (tag != "C") begin
        $fatal(1, "unexpected record %s", tag);
      end
      fields = $fscanf(file, "%s", name);
      fields = $fscanf(file, " S");
      for (int i = 0; i < 11; i++) begin
        fields = $fscanf(file, "%h", values[i]);
      end
      fields = $fscanf(file, " K");
      for (int e = 0; e < 256; e++) begin
        fields = $fscanf(file, "%h", word);
        kernel[e] = word;
      end
      for (int j = 0; j < SETS; j++) begin
        fields = $fscanf(file, " W %h %h %d %d", index, packed_set, clamp_bit, pivot_bit);
        if (fields != 4 || index != j) begin
          $fatal(1, "bad expected set %0d in case %s", j, name);
        end
        expected[j] = packed_set;
        expected_clamp[j] = clamp_bit != 0;
        expected_pivot[j] = pivot_bit != 0;
        seen[j] = 1'b0;
      end
      fields = $fscanf(file, " %s", tag);
      if (tag != "E") begin
        $fatal(1, "case %s does not end", name);
      end

      // kernel table, one write a cycle
      for (int e = 0; e < 256; e++) begin
        @(negedge clk);
        kernel_write = 1'b1;
        kernel_addr = 8'(e);
        kernel_wdata = kernel[e];
      end
      @(negedge clk);
      kernel_write = 1'b0;

      // start the table
      settings.t0 = values[0];
      settings.spacing = values[1];
      settings.count = 10'd512;
      settings.shift = '0;
      settings.regularization = values[2][15:0];
      for (int c = 0; c < 4; c++) begin
        settings.offset[c] = values[3 + c];
        settings.drift[c] = values[7 + c];
      end
      table_sel = cases[0];
      first_cycle = -1;
      written = 0;
      checking = 1'b1;
      start = 1'b1;
      @(posedge clk);
      start_cycle = cycle;
      @(negedge clk);
      start = 1'b0;
      settings = '0;
      if (!busy) begin
        $error("busy is low after the start");
        errors++;
      end

      while (!done) begin
        @(posedge clk);
        if (cycle - start_cycle > 4 * TABLE_LIMIT) begin
          $fatal(1, "case %s: no done after %0d cycles", name, cycle - start_cycle);
        end
      end
      @(negedge clk);
      checking = 1'b0;
      if (busy) begin
        $error("busy is high after done");
        errors++;
      end
      if (written != SETS) begin
        $error("case %s: %0d sets written", name, written);
        errors++;
      end

      first = first_cycle - start_cycle;
      table_cycles = cycle - start_cycle;
      interval = real'(last_cycle - first_cycle) / real'(SETS - 1);
      $display("case %s: first set %0d cycles, %0.2f cycles a set, table %0d cycles", name, first, interval, table_cycles);
      if (first > worst_first) begin
        worst_first = first;
      end
      if (table_cycles > worst_table) begin
        worst_table = table_cycles;
      end
      if (interval > worst_interval) begin
        worst_interval = interval;
      end
      cases++;
      repeat (3) @(negedge clk);
    end

    $display("FIGURE solver_first_set_cycles %0d", worst_first);
    $display("FIGURE solver_set_interval %0.2f", worst_interval);
    $display("FIGURE solver_table_cycles %0d", worst_table);
    if (worst_first > FIRST_SET_LIMIT) begin
      $error("first set after %0d cycles, limit %0d", worst_first, FIRST_SET_LIMIT);
      errors++;
    end
    if (worst_table > TABLE_LIMIT) begin
      $error("table after %0d cycles, limit %0d", worst_table, TABLE_LIMIT);
      errors++;
    end
    if (errors != 0 || cases == 0) begin
      $fatal(1, "UNIT FAIL: %0d errors in %0d cases", errors, cases);
    end
    $display("UNIT PASS solver: %0d cases of %0d sets", cases, SETS);
    $finish;
  end

endmodule
