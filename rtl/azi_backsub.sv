module azi_backsub (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  output logic                         ready,
  input  logic                         load,
  input  logic signed [7:0][7:0][21:0] factor,
  input  logic signed [7:0][21:0]      right,
  input  logic [7:0][23:0]             scales,
  input  logic [8:0]                   set,
  input  logic                         clamp,
  input  logic                         pivot,
  output logic                         out_valid,
  output logic [8:0]                   out_set,
  output logic [95:0]                  out_weights,
  output logic                         out_clamp,
  output logic                         out_pivot
);

  localparam int TAPS = 8;
  localparam int FACTORS = TAPS * (TAPS - 1) / 2;
  localparam int OTHERS = FACTORS - (TAPS - 1);
  localparam logic signed [25:0] MATRIX_MAX = 26'sd2097151;
  localparam logic signed [25:0] MATRIX_MIN = -26'sd2097152;
  localparam logic signed [28:0] FACTOR_MAX = 29'sd1048575;
  localparam logic signed [28:0] FACTOR_MIN = -29'sd1048576;

  // L[i][m] for m < i, row by row
  function automatic logic [4:0] factor_index(input logic [2:0] row, input logic [2:0] column);
    logic [4:0] first;

    case (row)
      3'd2: first = 5'd1;
      3'd3: first = 5'd3;
      3'd4: first = 5'd6;
      3'd5: first = 5'd10;
      3'd6: first = 5'd15;
      3'd7: first = 5'd21;
      default: first = 5'd0;
    endcase
    return first + 5'(column);
  endfunction

  // position of L[m][i] in the order of the non-critical products, m from 7
  // down to 2 and i from m - 2 down to 0
  function automatic int other_position(input int m, input int i);
    int position;

    position = 0;
    for (int row = TAPS - 1; row > m; row--) begin
      position += row - 1;
    end
    return position + m - 2 - i;
  endfunction

  logic                      busy_q;
  logic                      finish_q;
  logic signed [20:0]        factor_q [FACTORS - 1];
  logic [23:0]               scale_q [TAPS - 1];
  logic signed [25:0]        total_q [TAPS];
  logic signed [20:0]        solution_q [TAPS];
  logic [TAPS-1:0]           solved_q;
  logic [2:0]                done_q [TAPS];
  logic [8:0]                set_q;
  logic                      clamp_q;
  logic                      pivot_q;

  // non-critical products (m, i) for m = 7 down to 2 and i = m - 2 down to 0
  logic [2:0]                other_m_q;
  logic [2:0]                other_i_q;
  logic                      other_active_q;
  logic [OTHERS-1:0]         other_hot_q;
  logic                      other_issue;

  assign other_issue = busy_q && other_active_q && solved_q[other_m_q];

  // critical chain: scale of total m, then update of total m - 1
  logic                      chain_wait_q;
  logic [2:0]                chain_target_q;

  // multiplier pipelines, critical (0) and non-critical (1)
  // The non-critical products are factor times solution, both Q3.18, so
  // their multiplier is narrower.
  logic [1:0]                input_valid_q;
  logic                      input_update_q;
  logic [2:0]                input_target_q [2];
  logic signed [21:0]        multiplicand_q;
  logic signed [24:0]        multiplier_q;
  logic signed [20:0]        other_multiplicand_q;
  logic signed [20:0]        other_multiplier_q;
  logic [1:0]                partial_valid_q;
  logic                      partial_update_q;
  logic [2:0]                partial_target_q [2];
  logic signed [34:0]        low_q;
  logic signed [34:0]        high_q;
  logic signed [32:0]        other_low_q;
  logic signed [30:0]        other_high_q;
  logic signed [46:0]        product;
  logic signed [28:0]        rounded;
  logic signed [25:0]        updated [2];

  logic [1:0]                partial_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partial_valid_q <= '0;
      partial_target_q[0] <= '0;
      partial_target_q[1] <= '0;
    end else begin
      partial_valid_q <= input_valid_q;
      partial_target_q[0] <= input_target_q[0];
      partial_target_q[1] <= input_target_q[1];
    end
  end

  // each multiplier's products load only with its operation
  for (genvar p = 0; p < 2; p++) begin : g_partial_gate
    azi_clock_gate u_gate (
      .clk       (clk),
      .enable    (input_valid_q[p]),
      .scan_en   (scan_en),
      .gated_clk (partial_clk[p])
    );
  end

  always_ff @(posedge partial_clk[0] or negedge rst_n) begin
    if (!rst_n) begin
      low_q <= '0;
      high_q <= '0;
    end else if (input_valid_q[0]) begin
      low_q <= multiplicand_q * signed'({1'b0, multiplier_q[11:0]});
      high_q <= multiplicand_q * signed'(multiplier_q[24:12]);
    end
  end

  always_ff @(posedge partial_clk[1] or negedge rst_n) begin
    if (!rst_n) begin
      other_low_q <= '0;
      other_high_q <= '0;
    end else if (input_valid_q[1]) begin
      other_low_q <= other_multiplicand_q * signed'({1'b0, other_multiplier_q[10:0]});
      other_high_q <= other_multiplicand_q * signed'(other_multiplier_q[20:11]);
    end
  end

  assign product = (47'(high_q) <<< 12) + 47'(low_q) + 47'sd131072;
  assign rounded = product[46:18];

  // updates of the totals
  // total - floor((P + 2^17) / 2^18) equals floor((total * 2^18 - P + 2^17 - 1)
  // / 2^18), which needs one carry chain where the rounded product and the
  // difference need two. The result fits 26 bits for every update.
  logic signed [47:0] difference [2];

  assign difference[0] = (48'(total_q[partial_target_q[0]]) <<< 18) - (48'(high_q) <<< 12) - 48'(low_q)
    + 48'sd131071;
  assign difference[1] = (48'(total_q[partial_target_q[1]]) <<< 18) - (48'(other_high_q) <<< 11)
    - 48'(other_low_q) + 48'sd131071;

  for (genvar p = 0; p < 2; p++) begin : g_update
    assign updated[p] = difference[p][43:18];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partial_update_q <= 1'b0;
    end else begin
      partial_update_q <= input_update_q;
    end
  end

  // critical results
  logic                      chain_scaled;
  logic                      chain_updated;
  logic [2:0]                chain_result_target;
  logic signed [20:0]        solution;
  logic signed [21:0]        total_saturated;

  assign chain_scaled = partial_valid_q[0] && !partial_update_q;
  assign chain_updated = partial_valid_q[0] && partial_update_q;
  assign chain_result_target = partial_target_q[0];

  always_comb begin
    if (rounded > FACTOR_MAX) begin
      solution = 21'(FACTOR_MAX);
    end else if (rounded < FACTOR_MIN) begin
      solution = 21'(FACTOR_MIN);
    end else begin
      solution = rounded[20:0];
    end
    if (updated[0] > MATRIX_MAX) begin
      total_saturated = 22'(MATRIX_MAX);
    end else if (updated[0] < MATRIX_MIN) begin
      total_saturated = 22'(MATRIX_MIN);
    end else begin
      total_saturated = updated[0][21:0];
    end
  end

  // next critical operation
  // A scale follows its update directly, from the update's result. An update
  // of total i waits until the non-critical products into it are in.
  logic [2:0]                chain_next;
  logic                      chain_complete;
  logic                      chain_update_issue;
  logic signed [20:0]        chain_solution;

  assign chain_next = chain_scaled ? chain_result_target - 3'd1 : chain_target_q;
  assign chain_complete = done_q[chain_next] == (chain_next <= 3'd5 ? 3'd6 - chain_next : 3'd0);
  assign chain_update_issue = busy_q && ((chain_scaled && chain_result_target != 3'd0) || chain_wait_q) && chain_complete;
  assign chain_solution = chain_scaled ? solution : solution_q[chain_next + 3'd1];

  // factor operands
  // L[t][t-1] is taken when the scaling of total t issues, so the update
  // that follows reads a register and not the target of the result.
  logic signed [20:0] chain_factor_q;
  logic signed [20:0] next_factor;
  logic signed [20:0] other_factor;
  logic signed [20:0] other_solution;
  logic [23:0]        chain_scale;

  always_comb begin
    next_factor = '0;
    other_factor = '0;
    for (int t = 1; t < TAPS - 1; t++) begin
      if (chain_result_target == 3'(t)) begin
        next_factor = factor_q[factor_index(3'(t), 3'(t - 1))];
      end
    end
    chain_scale = '0;
    for (int t = 0; t < TAPS - 1; t++) begin
      if (chain_result_target == 3'(t)) begin
        chain_scale = scale_q[t];
      end
    end
    other_solution = '0;
    for (int m = TAPS - 1; m >= 2; m--) begin
      for (int i = m - 2; i >= 0; i--) begin
        if (other_hot_q[other_position(m, i)]) begin
          other_factor = other_factor | factor_q[factor_index(3'(m), 3'(i))];
          other_solution = other_solution | solution_q[m];
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chain_factor_q <= '0;
    end else if (load) begin
      chain_factor_q <= factor[7][6][20:0];
    end else if (chain_updated) begin
      chain_factor_q <= next_factor;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_valid_q <= '0;
      input_update_q <= 1'b0;
      input_target_q[0] <= '0;
      input_target_q[1] <= '0;
      multiplicand_q <= '0;
      multiplier_q <= '0;
      other_multiplicand_q <= '0;
      other_multiplier_q <= '0;
    end else begin
      // A load comes only while no chain operation is in flight, so it is the
      // default case and its wide enable stays off the operand multiplexer.
      input_valid_q[0] <= load || chain_updated || chain_update_issue;
      if (chain_updated) begin
        input_update_q <= 1'b0;
        input_target_q[0] <= chain_result_target;
        multiplicand_q <= total_saturated;
        multiplier_q <= signed'({1'b0, chain_scale});
      end else if (chain_update_issue) begin
        input_update_q <= 1'b1;
        input_target_q[0] <= chain_next;
        multiplicand_q <= 22'(chain_factor_q);
        multiplier_q <= 25'(chain_solution);
      end else begin
        input_update_q <= 1'b0;
        input_target_q[0] <= 3'd7;
        multiplicand_q <= right[7];
        multiplier_q <= signed'({1'b0, scales[7]});
      end

      input_valid_q[1] <= other_issue;
      input_target_q[1] <= other_i_q;
      other_multiplicand_q <= other_factor;
      other_multiplier_q <= other_solution;
    end
  end

  // set state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_q <= 1'b0;
      finish_q <= 1'b0;
      chain_wait_q <= 1'b0;
      chain_target_q <= '0;
      other_active_q <= 1'b0;
      other_m_q <= '0;
      other_i_q <= '0;
      other_hot_q <= '0;
      solved_q <= '0;
      set_q <= '0;
      clamp_q <= 1'b0;
      pivot_q <= 1'b0;
      for (int i = 0; i < TAPS; i++) begin
        done_q[i] <= '0;
      end
    end else begin
      finish_q <= 1'b0;
      if (load) begin
        busy_q <= 1'b1;
        chain_wait_q <= 1'b0;
        other_active_q <= 1'b1;
        other_m_q <= 3'd7;
        other_i_q <= 3'd5;
        other_hot_q <= OTHERS'(1);
        solved_q <= '0;
        set_q <= set;
        clamp_q <= clamp;
        pivot_q <= pivot;
        for (int i = 0; i < TAPS; i++) begin
          done_q[i] <= '0;
        end
      end else begin
        if (chain_scaled) begin
          solved_q[chain_result_target] <= 1'b1;
          if (chain_result_target == 3'd0) begin
            busy_q <= 1'b0;
            finish_q <= 1'b1;
          end
        end
        if (chain_update_issue) begin
          chain_wait_q <= 1'b0;
        end else if (chain_scaled && chain_result_target != 3'd0) begin
          chain_wait_q <= 1'b1;
          chain_target_q <= chain_result_target - 3'd1;
        end
        if (other_issue) begin
          other_hot_q <= other_hot_q << 1;
          if (other_i_q != 3'd0) begin
            other_i_q <= other_i_q - 3'd1;
          end else if (other_m_q != 3'd2) begin
            other_m_q <= other_m_q - 3'd1;
            other_i_q <= other_m_q - 3'd3;
          end else begin
            other_active_q <= 1'b0;
          end
        end
        if (partial_valid_q[1]) begin
          done_q[partial_target_q[1]] <= done_q[partial_target_q[1]] + 3'd1;
        end
      end
    end
  end

  // factor, scales, totals and solutions
  // L[7][6] and the scale of total 7 are not kept. The load takes them
  // straight from the inputs into chain_factor_q and the first scaling, and
  // no later operation reads them.
  logic load_clk;

  azi_clock_gate u_load_gate (
    .clk       (clk),
    .enable    (load),
    .scan_en   (scan_en),
    .gated_clk (load_clk)
  );

  always_ff @(posedge load_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < TAPS - 1; i++) begin
        scale_q[i] <= '0;
      end
      for (int f = 0; f < FACTORS - 1; f++) begin
        factor_q[f] <= '0;
      end
    end else begin
      for (int i = 0; i < TAPS - 1; i++) begin
        scale_q[i] <= scales[i];
      end
      for (int i = 1; i < TAPS; i++) begin
        for (int m = 0; m < i; m++) begin
          if (i < TAPS - 1 || m < TAPS - 2) begin
            factor_q[factor_index(3'(i), 3'(m))] <= factor[i][m][20:0];
          end
        end
      end
    end
  end

  for (genvar i = 0; i < TAPS; i++) begin : g_solution
    logic               gated_clk;
    logic signed [20:0] value_q;

    azi_clock_gate u_gate (
      .clk       (clk),
      .enable    (chain_scaled && chain_result_target == 3'(i)),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        value_q <= '0;
      end else begin
        value_q <= solution;
      end
    end

    assign solution_q[i] = value_q;
  end

  for (genvar i = 0; i < TAPS; i++) begin : g_total
    logic               chain_hit;
    logic               other_hit;
    logic               gated_clk;
    logic signed [25:0] value_q;

    assign chain_hit = chain_updated && chain_result_target == 3'(i);
    assign other_hit = partial_valid_q[1] && partial_target_q[1] == 3'(i);

    azi_clock_gate u_gate (
      .clk       (clk),
      .enable    (load || chain_hit || other_hit),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        value_q <= '0;
      end else if (load) begin
        value_q <= 26'(signed'(right[i]));
      end else if (chain_hit) begin
        value_q <= updated[0];
      end else begin
        value_q <= updated[1];
      end
    end

    assign total_q[i] = value_q;
  end

  assign ready = !busy_q && !finish_q;

  // weights in Q2.10, saturated
  logic [95:0] weights;
  logic        saturated;

  always_comb begin
    saturated = 1'b0;
    for (int i = 0; i < TAPS; i++) begin
      logic signed [13:0] scaled;

      scaled = 14'((22'(solution_q[i]) + 22'sd128) >>> 8);
      if (scaled > 14'sd2047) begin
        weights[12*i +: 12] = 12'h7FF;
        saturated = 1'b1;
      end else if (scaled < -14'sd2048) begin
        weights[12*i +: 12] = 12'h800;
        saturated = 1'b1;
      end else begin
        weights[12*i +: 12] = scaled[11:0];
      end
    end
  end

  logic out_clk;

  azi_clock_gate u_out_gate (
    .clk       (clk),
    .enable    (finish_q),
    .scan_en   (scan_en),
    .gated_clk (out_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= finish_q;
    end
  end

  always_ff @(posedge out_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_set <= '0;
      out_weights <= '0;
      out_clamp <= 1'b0;
      out_pivot <= 1'b0;
    end else begin
      out_set <= set_q;
      out_weights <= weights;
      out_clamp <= clamp_q;
      out_pivot <= pivot_q || saturated;
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) !(load && (chain_updated || chain_update_issue)))
    else $error("factor loaded with a chain operation in flight");

  // totals are written by one pipeline at a time
  assert property (@(posedge clk) disable iff (!rst_n)
    !(chain_updated && partial_valid_q[1] && partial_target_q[0] == partial_target_q[1]))
    else $error("both pipelines wrote total %0d", partial_target_q[1]);

endmodule
