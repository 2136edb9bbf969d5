module azi_solver_lane #(
  parameter int LANE = 0,
  parameter int SLOTS = 3
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic                      init,
  input  logic [1:0]                init_slot,
  input  logic signed [21:0]        init_value,
  input  logic                      load_write,
  input  logic [1:0]                load_slot,
  input  logic                      load_upper,
  input  logic [2:0]                load_column,
  input  logic signed [21:0]        load_value,
  input  logic [SLOTS-1:0]          next_upper,
  input  logic [2:0]                next_column [SLOTS],
  input  logic                      issue,
  input  logic [SLOTS-1:0]          issue_select,
  input  logic [1:0]                issue_slot,
  input  logic                      issue_update,
  input  logic                      issue_upper,
  input  logic [2:0]                issue_column,
  input  logic                      issue_pivot,
  input  logic [23:0]               issue_scale,
  input  logic signed [20:0]        issue_row_factor,
  input  logic signed [20:0]        issue_column_factor,
  output logic                      result_valid,
  output logic [1:0]                result_slot,
  output logic                      result_update,
  output logic                      result_upper,
  output logic                      result_pivot,
  output logic signed [21:0]        result_value,
  input  logic [1:0]                copy_slot,
  output logic signed [7:0][21:0]   copy_lower,
  output logic signed [7:0][21:0]   copy_upper
);

  // rows of this lane, paired so that the four lanes carry similar work
  localparam int LOWER = LANE + 1;
  localparam int UPPER = 8 - LANE;
  localparam int LOWER_ENTRIES = LOWER + 1;
  localparam int UPPER_ENTRIES = UPPER == 8 ? 8 : UPPER + 1;
  localparam logic signed [29:0] MATRIX_MAX = 30'sd2097151;
  localparam logic signed [29:0] MATRIX_MIN = -30'sd2097152;
  localparam logic signed [28:0] FACTOR_MAX = 29'sd1048575;
  localparam logic signed [28:0] FACTOR_MIN = -29'sd1048576;

  logic signed [21:0] lower_q [SLOTS][LOWER_ENTRIES];
  logic signed [21:0] upper_q [SLOTS][UPPER_ENTRIES];

  // diagonal entries not yet updated
  // A new set reads the diagonal from init_value, which holds for the whole
  // table, so the entries themselves are written by results alone.
  logic [SLOTS-1:0]   lower_fresh_q;
  logic [SLOTS-1:0]   upper_fresh_q;

  // operand fetch
  // Each slot's entry is selected one-hot by a register set a cycle ahead
  // from its next operation, so the slot pick only drives the last
  // multiplexer.
  logic               lower_select_q [SLOTS][LOWER_ENTRIES];
  logic               upper_select_q [SLOTS][UPPER_ENTRIES];
  logic signed [21:0] slot_stored [SLOTS];
  logic signed [21:0] stored;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < SLOTS; s++) begin
        for (int e = 0; e < LOWER_ENTRIES; e++) begin
          lower_select_q[s][e] <= 1'b0;
        end
        for (int e = 0; e < UPPER_ENTRIES; e++) begin
          upper_select_q[s][e] <= 1'b0;
        end
      end
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        for (int e = 0; e < LOWER_ENTRIES; e++) begin
          lower_select_q[s][e] <= !next_upper[s] && next_column[s] == 3'(e);
        end
        for (int e = 0; e < UPPER_ENTRIES; e++) begin
          upper_select_q[s][e] <= next_upper[s] && next_column[s] == 3'(e);
        end
      end
    end
  end

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      slot_stored[s] = '0;
      for (int e = 0; e < LOWER_ENTRIES; e++) begin
        if (lower_select_q[s][e]) begin
          slot_stored[s] = slot_stored[s] | (e == LOWER && lower_fresh_q[s] ? init_value : lower_q[s][e]);
        end
      end
      for (int e = 0; e < UPPER_ENTRIES; e++) begin
        if (upper_select_q[s][e]) begin
          slot_stored[s] = slot_stored[s] | (e == UPPER && upper_fresh_q[s] ? init_value : upper_q[s][e]);
        end
      end
    end
    stored = '0;
    for (int s = 0; s < SLOTS; s++) begin
      if (issue_select[s]) begin
        stored = slot_stored[s];
      end
    end
  end

  // multiplier input registers
  // Each stage's data registers load only with an operation, on a clock
  // gated by the same condition, so an idle lane holds still. Only the valid
  // bit is read when no operation is in flight.
  logic                      input_valid_q;
  logic [1:0]                input_slot_q;
  logic                      input_update_q;
  logic                      input_upper_q;
  logic [2:0]                input_column_q;
  logic                      input_pivot_q;
  logic signed [21:0]        multiplicand_q;
  logic signed [24:0]        multiplier_q;
  logic signed [21:0]        accumulate_q;
  logic                      input_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_valid_q <= 1'b0;
      input_slot_q <= '0;
      input_update_q <= 1'b0;
      input_upper_q <= 1'b0;
      input_column_q <= '0;
      input_pivot_q <= 1'b0;
    end else begin
      input_valid_q <= issue;
      input_slot_q <= issue_slot;
      input_update_q <= issue_update;
      input_upper_q <= issue_upper;
      input_column_q <= issue_column;
      input_pivot_q <= issue_pivot;
    end
  end

  azi_clock_gate u_input_gate (
    .clk       (clk),
    .enable    (issue),
    .scan_en   (scan_en),
    .gated_clk (input_clk)
  );

  always_ff @(posedge input_clk or negedge rst_n) begin
    if (!rst_n) begin
      multiplicand_q <= '0;
      multiplier_q <= '0;
      accumulate_q <= '0;
    end else if (issue) begin
      accumulate_q <= stored;
      if (issue_update) begin
        multiplicand_q <= 22'(issue_row_factor);
        multiplier_q <= 25'(issue_column_factor);
      end else begin
        multiplicand_q <= stored;
        multiplier_q <= signed'({1'b0, issue_scale});
      end
    end
  end

  // partial products
  logic                      partial_valid_q;
  logic [1:0]                partial_slot_q;
  logic                      partial_update_q;
  logic                      partial_upper_q;
  logic [2:0]                partial_column_q;
  logic                      partial_pivot_q;
  logic signed [21:0]        partial_accumulate_q;
  logic signed [30:0]        piece_q [3];
  logic signed [8:0]         multiplier_piece [3];
  logic                      partial_clk;

  // two unsigned eight-bit pieces and a signed top piece of nine bits
  assign multiplier_piece[0] = signed'({1'b0, multiplier_q[7:0]});
  assign multiplier_piece[1] = signed'({1'b0, multiplier_q[15:8]});
  assign multiplier_piece[2] = multiplier_q[24:16];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partial_valid_q <= 1'b0;
      partial_slot_q <= '0;
      partial_update_q <= 1'b0;
      partial_upper_q <= 1'b0;
      partial_column_q <= '0;
      partial_pivot_q <= 1'b0;
    end else begin
      partial_valid_q <= input_valid_q;
      partial_slot_q <= input_slot_q;
      partial_update_q <= input_update_q;
      partial_upper_q <= input_upper_q;
      partial_column_q <= input_column_q;
      partial_pivot_q <= input_pivot_q;
    end
  end

  azi_clock_gate u_partial_gate (
    .clk       (clk),
    .enable    (input_valid_q),
    .scan_en   (scan_en),
    .gated_clk (partial_clk)
  );

  always_ff @(posedge partial_clk or negedge rst_n) begin
    if (!rst_n) begin
      partial_accumulate_q <= '0;
      for (int p = 0; p < 3; p++) begin
        piece_q[p] <= '0;
      end
    end else if (input_valid_q) begin
      partial_accumulate_q <= accumulate_q;
      for (int p = 0; p < 3; p++) begin
        piece_q[p] <= multiplicand_q * multiplier_piece[p];
      end
    end
  end

  // sum of the pieces, rounded to 18 fractional bits
  logic signed [46:0] product;
  logic               sum_valid_q;
  logic [1:0]         sum_slot_q;
  logic               sum_update_q;
  logic               sum_upper_q;
  logic [2:0]         sum_column_q;
  logic               sum_pivot_q;
  logic signed [21:0] sum_accumulate_q;
  logic signed [28:0] rounded_q;
  logic               sum_clk;

  assign product = (47'(piece_q[2]) <<< 16) + (47'(piece_q[1]) <<< 8) + 47'(piece_q[0]) + 47'sd131072;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid_q <= 1'b0;
      sum_slot_q <= '0;
      sum_update_q <= 1'b0;
      sum_upper_q <= 1'b0;
      sum_column_q <= '0;
      sum_pivot_q <= 1'b0;
    end else begin
      sum_valid_q <= partial_valid_q;
      sum_slot_q <= partial_slot_q;
      sum_update_q <= partial_update_q;
      sum_upper_q <= partial_upper_q;
      sum_column_q <= partial_column_q;
      sum_pivot_q <= partial_pivot_q;
    end
  end

  azi_clock_gate u_sum_gate (
    .clk       (clk),
    .enable    (partial_valid_q),
    .scan_en   (scan_en),
    .gated_clk (sum_clk)
  );

  always_ff @(posedge sum_clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_accumulate_q <= '0;
      rounded_q <= '0;
    end else if (partial_valid_q) begin
      sum_accumulate_q <= partial_accumulate_q;
      rounded_q <= product[46:18];
    end
  end

  // difference and saturation
  logic signed [29:0] difference;

  assign difference = 30'(sum_accumulate_q) - 30'(rounded_q);

  always_comb begin
    if (sum_update_q) begin
      if (difference > MATRIX_MAX) begin
        result_value = 22'(MATRIX_MAX);
      end else if (difference < MATRIX_MIN) begin
        result_value = 22'(MATRIX_MIN);
      end else begin
        result_value = difference[21:0];
      end
    end else begin
      if (rounded_q > FACTOR_MAX) begin
        result_value = 22'(FACTOR_MAX);
      end else if (rounded_q < FACTOR_MIN) begin
        result_value = 22'(FACTOR_MIN);
      end else begin
        result_value = rounded_q[21:0];
      end
    end
  end

  assign result_valid = sum_valid_q;
  assign result_slot = sum_slot_q;
  assign result_update = sum_update_q;
  assign result_upper = sum_upper_q;
  assign result_pivot = sum_pivot_q;

  // storage of both rows for every slot
  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    for (genvar e = 0; e < LOWER_ENTRIES; e++) begin : g_lower
      logic               result_hit;
      logic               load_hit;
      logic               gated_clk;
      logic signed [21:0] entry_q;

      assign result_hit = sum_valid_q && sum_slot_q == 2'(s) && !sum_upper_q && sum_column_q == 3'(e);
      assign load_hit = load_write && load_slot == 2'(s) && !load_upper && load_column == 3'(e);

      azi_clock_gate u_gate (
        .clk       (clk),
        .enable    (result_hit || load_hit),
        .scan_en   (scan_en),
        .gated_clk (gated_clk)
      );

      always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
          entry_q <= '0;
        end else begin
          entry_q <= result_hit ? result_value : load_value;
        end
      end

      assign lower_q[s][e] = entry_q;
    end

    for (genvar e = 0; e < UPPER_ENTRIES; e++) begin : g_upper
      logic               result_hit;
      logic               load_hit;
      logic               gated_clk;
      logic signed [21:0] entry_q;

      assign result_hit = sum_valid_q && sum_slot_q == 2'(s) && sum_upper_q && sum_column_q == 3'(e);
      assign load_hit = load_write && load_slot == 2'(s) && load_upper && load_column == 3'(e);

      azi_clock_gate u_gate (
        .clk       (clk),
        .enable    (result_hit || load_hit),
        .scan_en   (scan_en),
        .gated_clk (gated_clk)
      );

      always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
          entry_q <= '0;
        end else begin
          entry_q <= result_hit ? result_value : load_value;
        end
      end

      assign upper_q[s][e] = entry_q;
    end
  end

  for (genvar s = 0; s < SLOTS; s++) begin : g_fresh
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        lower_fresh_q[s] <= 1'b0;
      end else if (init && init_slot == 2'(s)) begin
        lower_fresh_q[s] <= 1'b1;
      end else if (sum_valid_q && sum_slot_q == 2'(s) && !sum_upper_q && sum_column_q == 3'(LOWER)) begin
        lower_fresh_q[s] <= 1'b0;
      end
    end

    // row 8 has no diagonal entry
    if (UPPER < 8) begin : g_upper_diagonal
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          upper_fresh_q[s] <= 1'b0;
        end else if (init && init_slot == 2'(s)) begin
          upper_fresh_q[s] <= 1'b1;
        end else if (sum_valid_q && sum_slot_q == 2'(s) && sum_upper_q && sum_column_q == 3'(UPPER)) begin
          upper_fresh_q[s] <= 1'b0;
        end
      end
    end else begin : g_no_upper_diagonal
      assign upper_fresh_q[s] = 1'b0;
    end
  end

  // factor rows of a finished slot
  // Scaled entries lie in Q3.18, so their top bit repeats the sign.
  always_comb begin
    copy_lower = '0;
    copy_upper = '0;
    for (int s = 0; s < SLOTS; s++) begin
      if (copy_slot == 2'(s)) begin
        for (int e = 0; e < LOWER; e++) begin
          copy_lower[e] = 22'(signed'(lower_q[s][e][20:0]));
        end
        for (int e = 0; e < UPPER && e < 8; e++) begin
          copy_upper[e] = 22'(signed'(upper_q[s][e][20:0]));
        end
      end
    end
  end

  // writes from the two sources never meet on one entry
  assert property (@(posedge clk) disable iff (!rst_n)
    !(sum_valid_q && load_write && sum_slot_q == load_slot && sum_upper_q == load_upper && sum_column_q == load_column))
    else $error("lane %0d: load and result on one entry", LANE);

endmodule
