module azi_solver_lane #(
  parameter int LANE = 0,
  parameter int SLOTS = 3
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      init,
  input  logic [1:0]                init_slot,
  input  logic signed [21:0]        init_value,
  input  logic                      load_write,
  input  logic [1:0]                load_slot,
  input  logic                      load_upper,
  input  logic [2:0]                load_column,
  input  logic signed [21:0]        load_value,
  input  logic                      issue,
  input  logic [1:0]                issue_slot,
  input  logic                      issue_update,
  input  logic                      issue_upper,
  input  logic [2:0]                issue_column,
  input  logic                      issue_pivot,
  input  logic [23:0]               issue_scale,
  input  logic signed [21:0]        issue_row_factor,
  input  logic signed [21:0]        issue_column_factor,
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

  // operand fetch
  logic signed [21:0] stored;

  always_comb begin
    stored = '0;
    for (int s = 0; s < SLOTS; s++) begin
      for (int e = 0; e < LOWER_ENTRIES; e++) begin
        if (issue_slot == 2'(s) && !issue_upper && issue_column == 3'(e)) begin
          stored = lower_q[s][e];
        end
      end
      for (int e = 0; e < UPPER_ENTRIES; e++) begin
        if (issue_slot == 2'(s) && issue_upper && issue_column == 3'(e)) begin
          stored = upper_q[s][e];
        end
      end
    end
  end

  // multiplier input registers
  logic                      input_valid_q;
  logic [1:0]                input_slot_q;
  logic                      input_update_q;
  logic                      input_upper_q;
  logic [2:0]                input_column_q;
  logic                      input_pivot_q;
  logic signed [21:0]        multiplicand_q;
  logic signed [24:0]        multiplier_q;
  logic signed [21:0]        accumulate_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_valid_q <= 1'b0;
      input_slot_q <= '0;
      input_update_q <= 1'b0;
      input_upper_q <= 1'b0;
      input_column_q <= '0;
      input_pivot_q <= 1'b0;
      multiplicand_q <= '0;
      multiplier_q <= '0;
      accumulate_q <= '0;
    end else begin
      input_valid_q <= issue;
      if (issue) begin
        input_slot_q <= issue_slot;
        input_update_q <= issue_update;
        input_upper_q <= issue_upper;
        input_column_q <= issue_column;
        input_pivot_q <= issue_pivot;
        accumulate_q <= stored;
        if (issue_update) begin
          multiplicand_q <= issue_row_factor;
          multiplier_q <= 25'(issue_column_factor);
        end else begin
          multiplicand_q <= stored;
          multiplier_q <= signed'({1'b0, issue_scale});
        end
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
  logic signed [34:0]        low_q;
  logic signed [34:0]        high_q;
  logic signed [21:0]        partial_accumulate_q;
  logic signed [12:0]        multiplier_low;
  logic signed [12:0]        multiplier_high;

  assign multiplier_low = signed'({1'b0, multiplier_q[11:0]});
  assign multiplier_high = multiplier_q[24:12];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partial_valid_q <= 1'b0;
      partial_slot_q <= '0;
      partial_update_q <= 1'b0;
      partial_upper_q <= 1'b0;
      partial_column_q <= '0;
      partial_pivot_q <= 1'b0;
      low_q <= '0;
      high_q <= '0;
      partial_accumulate_q <= '0;
    end else begin
      partial_valid_q <= input_valid_q;
      if (input_valid_q) begin
        partial_slot_q <= input_slot_q;
        partial_update_q <= input_update_q;
        partial_upper_q <= input_upper_q;
        partial_column_q <= input_column_q;
        partial_pivot_q <= input_pivot_q;
        low_q <= multiplicand_q * multiplier_low;
        high_q <= multiplicand_q * multiplier_high;
        partial_accumulate_q <= accumulate_q;
      end
    end
  end

  // sum, rounding and saturation
  logic signed [46:0] product;
  logic signed [28:0] rounded;
  logic signed [29:0] difference;

  assign product = (47'(high_q) <<< 12) + 47'(low_q) + 47'sd131072;
  assign rounded = product[46:18];
  assign difference = 30'(partial_accumulate_q) - 30'(rounded);

  always_comb begin
    if (partial_update_q) begin
      if (difference > MATRIX_MAX) begin
        result_value = 22'(MATRIX_MAX);
      end else if (difference < MATRIX_MIN) begin
        result_value = 22'(MATRIX_MIN);
      end else begin
        result_value = difference[21:0];
      end
    end else begin
      if (rounded > FACTOR_MAX) begin
        result_value = 22'(FACTOR_MAX);
      end else if (rounded < FACTOR_MIN) begin
        result_value = 22'(FACTOR_MIN);
      end else begin
        result_value = rounded[21:0];
      end
    end
  end

  assign result_valid = partial_valid_q;
  assign result_slot = partial_slot_q;
  assign result_update = partial_update_q;
  assign result_upper = partial_upper_q;
  assign result_pivot = partial_pivot_q;

  // storage of both rows for every slot
  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    for (genvar e = 0; e < LOWER_ENTRIES; e++) begin : g_lower
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          lower_q[s][e] <= '0;
        end else if (partial_valid_q && partial_slot_q == 2'(s) && !partial_upper_q && partial_column_q == 3'(e)) begin
          lower_q[s][e] <= result_value;
        end else if (load_write && load_slot == 2'(s) && !load_upper && load_column == 3'(e)) begin
          lower_q[s][e] <= load_value;
        end else if (init && init_slot == 2'(s) && e == LOWER) begin
          lower_q[s][e] <= init_value;
        end
      end
    end

    for (genvar e = 0; e < UPPER_ENTRIES; e++) begin : g_upper
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          upper_q[s][e] <= '0;
        end else if (partial_valid_q && partial_slot_q == 2'(s) && partial_upper_q && partial_column_q == 3'(e)) begin
          upper_q[s][e] <= result_value;
        end else if (load_write && load_slot == 2'(s) && load_upper && load_column == 3'(e)) begin
          upper_q[s][e] <= load_value;
        end else if (init && init_slot == 2'(s) && e == UPPER) begin
          upper_q[s][e] <= init_value;
        end
      end
    end
  end

  // factor rows of a finished slot
  always_comb begin
    copy_lower = '0;
    copy_upper = '0;
    for (int s = 0; s < SLOTS; s++) begin
      if (copy_slot == 2'(s)) begin
        for (int e = 0; e < LOWER; e++) begin
          copy_lower[e] = lower_q[s][e];
        end
        for (int e = 0; e < UPPER && e < 8; e++) begin
          copy_upper[e] = upper_q[s][e];
        end
      end
    end
  end

  // writes from the two sources never meet on one entry
  assert property (@(posedge clk) disable iff (!rst_n)
    !(partial_valid_q && load_write && partial_slot_q == load_slot && partial_upper_q == load_upper && partial_column_q == load_column))
    else $error("lane %0d: load and result on one entry", LANE);

endmodule
