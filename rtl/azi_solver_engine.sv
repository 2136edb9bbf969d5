module azi_solver_engine #(
  parameter int SLOTS = 3
) (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,
  input  logic                            start,
  input  logic                            diag_valid,
  input  logic signed [21:0]              diag_value,
  output logic                            slot_available,
  output logic [1:0]                      free_slot,
  input  logic                            set_start,
  input  logic [8:0]                      set_index,
  input  logic                            set_clamp,
  input  logic                            load_write,
  input  logic [1:0]                      load_slot,
  input  logic [3:0]                      load_row,
  input  logic [2:0]                      load_column,
  input  logic signed [21:0]              load_value,
  output logic                            factor_valid,
  input  logic                            factor_take,
  output logic signed [7:0][7:0][21:0]    factor,
  output logic signed [7:0][21:0]         right,
  output logic [7:0][23:0]                scales,
  output logic [8:0]                      factor_set,
  output logic                            factor_clamp,
  output logic                            factor_pivot
);

  localparam int LANES = 4;
  localparam int STEPS = 8;
  localparam int LANE_LATENCY = 3;

  typedef struct packed {
    logic       valid;
    logic       update;
    logic       upper;
    logic [2:0] column;
  } lane_op_t;

  // Operation of one lane in one bundle of a pivot step. Bundle 0 scales
  // the lower row and bundle 1 the upper row; the updates follow, column by
  // column, lower row first.
  function automatic lane_op_t lane_op(input int lane, input logic [2:0] step, input logic [3:0] bundle);
    int       lower;
    int       upper;
    int       k;
    int       update_index;
    int       lower_count;
    int       upper_count;
    int       extra;
    lane_op_t op;

    lower = lane + 1;
    upper = 8 - lane;
    k = int'(step);
    lower_count = lower > k ? lower - k : 0;
    upper_count = (upper > 7 ? 7 : upper) > k ? (upper > 7 ? 7 : upper) - k : 0;
    op = '0;
    op.column = step;
    if (bundle == 4'd0) begin
      op.valid = lower > k;
    end else if (bundle == 4'd1) begin
      op.valid = upper > k;
      op.upper = 1'b1;
    end else begin
      update_index = int'(bundle) - 2;
      op.update = 1'b1;
      if (update_index < 2 * lower_count) begin
        op.valid = 1'b1;
        op.upper = update_index % 2 == 1;
        op.column = 3'(k + 1 + update_index / 2);
      end else begin
        extra = update_index - 2 * lower_count;
        op.valid = extra < upper_count - lower_count;
        op.upper = 1'b1;
        op.column = 3'(k + 1 + lower_count + extra);
      end
    end
    return op;
  endfunction

  function automatic logic [3:0] last_bundle(input logic [2:0] step);
    case (step)
      3'd0: return 4'd10;
      3'd1: return 4'd8;
      3'd2: return 4'd6;
      3'd3: return 4'd5;
      3'd4: return 4'd4;
      3'd5: return 4'd3;
      3'd6: return 4'd2;
      default: return 4'd1;
    endcase
  endfunction

  // kernel entries, in column order, that bundles 0 to b of step 0 read
  function automatic logic [5:0] entries_needed(input logic [3:0] bundle);
    case (bundle)
      4'd0: return 6'd4;
      4'd1: return 6'd8;
      4'd2: return 6'd11;
      4'd3: return 6'd15;
      4'd4: return 6'd21;
      4'd5: return 6'd26;
      4'd6: return 6'd30;
      4'd7: return 6'd33;
      4'd8: return 6'd35;
      default: return 6'd36;
    endcase
  endfunction

  // slot state
  logic                    active_q [SLOTS];
  logic                    closing_q [SLOTS];
  logic                    factored_q [SLOTS];
  logic [8:0]              set_q [SLOTS];
  logic                    clamp_q [SLOTS];
  logic                    pivot_q [SLOTS];
  logic [2:0]              step_q [SLOTS];
  logic [3:0]              bundle_q [SLOTS];
  logic [1:0]              wait_q [SLOTS];
  logic [5:0]              loaded_q [SLOTS];
  logic [2:0]              step_next [SLOTS];
  logic [3:0]              bundle_next [SLOTS];
  logic [23:0]             scale_q [SLOTS][STEPS-1];
  logic [STEPS-2:0]        scale_ready_q [SLOTS];
  logic                    loaded_ok_q [SLOTS];
  logic                    scale_known_q [SLOTS];
  logic signed [20:0]      column_q [SLOTS][STEPS];
  logic signed [21:0]      diag_q;
  logic [23:0]             first_scale_q;
  logic                    first_ready_q;
  logic                    first_ready_next;
  logic                    first_replaced_q;

  // pivot of step 0, the same for every set of a table
  logic diag_clk;

  azi_clock_gate u_diag_gate (
    .clk       (clk),
    .enable    (diag_valid),
    .scan_en   (scan_en),
    .gated_clk (diag_clk)
  );

  always_ff @(posedge diag_clk or negedge rst_n) begin
    if (!rst_n) begin
      diag_q <= '0;
    end else if (diag_valid) begin
      diag_q <= diag_value;
    end
  end

  logic             set_init;

  assign set_init = set_start && slot_available;

  // age order of the slots
  // Sets enter the slots in index order, so a flag per pair of slots, set at
  // allocation, replaces a comparison of set indices on the issue path.
  logic             older_q [SLOTS][SLOTS];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < SLOTS; s++) begin
        for (int t = 0; t < SLOTS; t++) begin
          older_q[s][t] <= 1'b0;
        end
      end
    end else if (set_init) begin
      for (int s = 0; s < SLOTS; s++) begin
        if (free_slot == 2'(s)) begin
          for (int t = 0; t < SLOTS; t++) begin
            older_q[s][t] <= 1'b0;
            older_q[t][s] <= t != s;
          end
        end
      end
    end
  end

  // oldest slot ready to issue its next bundle
  logic [SLOTS-1:0] ready;
  logic [SLOTS-1:0] select;
  logic             issue;
  logic [1:0]       pick;

  // The kernel and scale conditions come from registers that the slot
  // sequencing sets a cycle ahead.
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      ready[s] = active_q[s] && !closing_q[s] && !factored_q[s] && wait_q[s] == 2'd0 && loaded_ok_q[s]
        && (bundle_q[s] >= 4'd2 || scale_known_q[s]);
    end
    for (int s = 0; s < SLOTS; s++) begin
      select[s] = ready[s];
      for (int t = 0; t < SLOTS; t++) begin
        if (t != s && ready[t] && older_q[t][s]) begin
          select[s] = 1'b0;
        end
      end
    end
    issue = ready != '0;
    pick = '0;
    for (int s = 0; s < SLOTS; s++) begin
      if (select[s]) begin
        pick = 2'(s);
      end
    end
  end

  // operands of each slot's next bundle
  logic [23:0] slot_scale [SLOTS];
  logic [23:0] issue_scale;

  always_comb begin
    issue_scale = '0;
    for (int s = 0; s < SLOTS; s++) begin
      slot_scale[s] = first_scale_q;
      for (int k = 1; k < STEPS; k++) begin
        if (step_q[s] == 3'(k)) begin
          slot_scale[s] = scale_q[s][k - 1];
        end
      end
      if (select[s]) begin
        issue_scale = slot_scale[s];
      end
    end
  end

  // lanes
  logic [LANES-1:0]   result_valid;
  logic [1:0]         result_slot [LANES];
  logic [LANES-1:0]   result_update;
  logic [LANES-1:0]   result_upper;
  logic [LANES-1:0]   result_pivot;
  logic signed [21:0] result_value [LANES];
  logic signed [7:0][21:0] copy_lower [LANES];
  logic signed [7:0][21:0] copy_upper [LANES];
  logic [1:0]         take_slot;
  logic [SLOTS-1:0]   take_select;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    localparam int LOWER = l + 1;
    localparam int UPPER = 8 - l;

    lane_op_t           op_q [SLOTS];
    logic               op_pivot_q [SLOTS];
    logic [SLOTS-1:0]   next_upper;
    logic [2:0]         next_column [SLOTS];
    logic [STEPS-2:0]   column_select_q [SLOTS];
    logic signed [20:0] slot_row_factor [SLOTS];
    logic signed [20:0] slot_column_factor [SLOTS];
    lane_op_t           op;
    logic               op_pivot;
    logic signed [20:0] row_factor;
    logic signed [20:0] column_factor;
    logic               load_here;

    // operation of each slot's next bundle, decoded a cycle ahead
    for (genvar s = 0; s < SLOTS; s++) begin : g_op
      lane_op_t next_op;

      assign next_op = lane_op(l, step_next[s], bundle_next[s]);

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          op_q[s] <= '0;
          op_pivot_q[s] <= 1'b0;
        end else begin
          op_q[s] <= next_op;
          op_pivot_q[s] <= next_op.update && next_op.column == step_next[s] + 3'd1
            && 4'(next_op.column) == (next_op.upper ? 4'(UPPER) : 4'(LOWER));
        end
      end

      // one-hot column of the update operand
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          column_select_q[s] <= '0;
        end else begin
          for (int r = 0; r < STEPS - 1; r++) begin
            column_select_q[s][r] <= next_op.column == 3'(r + 1);
          end
        end
      end

      assign next_upper[s] = next_op.upper;
      assign next_column[s] = next_op.column;
    end

    always_comb begin
      op = '0;
      op_pivot = 1'b0;
      row_factor = '0;
      column_factor = '0;
      for (int s = 0; s < SLOTS; s++) begin
        slot_row_factor[s] = op_q[s].upper ? column_q[s][UPPER - 1] : column_q[s][LOWER - 1];
        slot_column_factor[s] = '0;
        for (int r = 0; r < STEPS - 1; r++) begin
          if (column_select_q[s][r]) begin
            slot_column_factor[s] = slot_column_factor[s] | column_q[s][r];
          end
        end
        if (select[s]) begin
          op = op_q[s];
          op_pivot = op_pivot_q[s];
          row_factor = slot_row_factor[s];
          column_factor = slot_column_factor[s];
        end
      end
    end

    assign load_here = load_write && (load_row == 4'(LOWER) || load_row == 4'(UPPER));

    azi_solver_lane #(
      .LANE  (l),
      .SLOTS (SLOTS)
    ) u_lane (
      .clk                 (clk),
      .rst_n               (rst_n),
      .scan_en             (scan_en),
      .init                (set_init),
      .init_slot           (free_slot),
      .init_value          (diag_q),
      .load_write          (load_here),
      .load_slot           (load_slot),
      .load_upper          (load_row == 4'(UPPER)),
      .load_column         (load_column),
      .load_value          (load_value),
      .next_upper          (next_upper),
      .next_column         (next_column),
      .issue               (issue && op.valid),
      .issue_select        (select),
      .issue_slot          (pick),
      .issue_update        (op.update),
      .issue_upper         (op.upper),
      .issue_column        (op.column),
      .issue_pivot         (op_pivot),
      .issue_scale         (issue_scale),
      .issue_row_factor    (row_factor),
      .issue_column_factor (column_factor),
      .result_valid        (result_valid[l]),
      .result_slot         (result_slot[l]),
      .result_update       (result_update[l]),
      .result_upper        (result_upper[l]),
      .result_pivot        (result_pivot[l]),
      .result_value        (result_value[l]),
      .copy_slot           (take_slot),
      .copy_lower          (copy_lower[l]),
      .copy_upper          (copy_upper[l])
    );
  end

  // pivot unit, shared by every slot
  logic               pivot_in_valid;
  logic signed [21:0] pivot_in_value;
  logic [5:0]         pivot_in_tag;
  logic               pivot_out_valid;
  logic [23:0]        pivot_out_scale;
  logic               pivot_out_replaced;
  logic [5:0]         pivot_out_tag;

  always_comb begin
    pivot_in_valid = diag_valid;
    pivot_in_value = diag_value;
    pivot_in_tag = 6'b100000;
    for (int l = 0; l < LANES; l++) begin
      if (result_valid[l] && result_pivot[l]) begin
        pivot_in_valid = 1'b1;
        pivot_in_value = result_value[l];
        pivot_in_tag = {1'b0, result_slot[l], 3'(l < 4 && result_upper[l] ? 8 - l : l + 1)};
      end
    end
  end

  azi_solver_pivot #(
    .TAG_BITS (6)
  ) u_pivot (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .in_valid     (pivot_in_valid),
    .in_value     (pivot_in_value),
    .in_tag       (pivot_in_tag),
    .out_valid    (pivot_out_valid),
    .out_scale    (pivot_out_scale),
    .out_replaced (pivot_out_replaced),
    .out_tag      (pivot_out_tag)
  );

  always_comb begin
    first_ready_next = first_ready_q;
    if (start) begin
      first_ready_next = 1'b0;
    end else if (pivot_out_valid && pivot_out_tag[5]) begin
      first_ready_next = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_scale_q <= '0;
      first_ready_q <= 1'b0;
      first_replaced_q <= 1'b0;
    end else if (start) begin
      first_ready_q <= 1'b0;
      first_replaced_q <= 1'b0;
    end else if (pivot_out_valid && pivot_out_tag[5]) begin
      first_scale_q <= pivot_out_scale;
      first_ready_q <= 1'b1;
      first_replaced_q <= pivot_out_replaced;
    end
  end

  // slot allocation and hand-over
  always_comb begin
    slot_available = 1'b0;
    free_slot = '0;
    for (int s = SLOTS - 1; s >= 0; s--) begin
      if (!active_q[s]) begin
        slot_available = 1'b1;
        free_slot = 2'(s);
      end
    end
    for (int s = 0; s < SLOTS; s++) begin
      take_select[s] = factored_q[s];
      for (int t = 0; t < SLOTS; t++) begin
        if (t != s && factored_q[t] && older_q[t][s]) begin
          take_select[s] = 1'b0;
        end
      end
    end
    factor_valid = take_select != '0;
    take_slot = '0;
    for (int s = 0; s < SLOTS; s++) begin
      if (take_select[s]) begin
        take_slot = 2'(s);
      end
    end
  end

  // slot sequencing
  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic picked;
    logic last;
    logic allocated;

    assign picked = select[s];
    assign last = bundle_q[s] == last_bundle(step_q[s]);
    assign allocated = set_init && free_slot == 2'(s);

    always_comb begin
      step_next[s] = step_q[s];
      bundle_next[s] = bundle_q[s];
      if (allocated) begin
        step_next[s] = '0;
        bundle_next[s] = '0;
      end else if (picked && !last) begin
        bundle_next[s] = bundle_q[s] + 4'd1;
      end else if (picked && step_q[s] != 3'(STEPS - 1)) begin
        step_next[s] = step_q[s] + 3'd1;
        bundle_next[s] = step_q[s] >= 3'd3 ? 4'd1 : 4'd0;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        step_q[s] <= '0;
        bundle_q[s] <= '0;
      end else begin
        step_q[s] <= step_next[s];
        bundle_q[s] <= bundle_next[s];
      end
    end

    // readiness of the next bundle, a cycle ahead
    logic [5:0]       loaded_next;
    logic [STEPS-2:0] scale_ready_next;
    logic             scale_known_next;

    always_comb begin
      loaded_next = loaded_q[s];
      scale_ready_next = scale_ready_q[s];
      if (allocated) begin
        loaded_next = '0;
        scale_ready_next = '0;
      end else begin
        if (load_write && load_slot == 2'(s)) begin
          loaded_next = loaded_q[s] + 6'd1;
        end
        for (int k = 1; k < STEPS; k++) begin
          if (pivot_out_valid && !pivot_out_tag[5] && pivot_out_tag[4:3] == 2'(s) && pivot_out_tag[2:0] == 3'(k)) begin
            scale_ready_next[k - 1] = 1'b1;
          end
        end
      end
      scale_known_next = first_ready_next;
      for (int k = 1; k < STEPS; k++) begin
        if (step_next[s] == 3'(k)) begin
          scale_known_next = scale_ready_next[k - 1];
        end
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        loaded_ok_q[s] <= 1'b0;
        scale_known_q[s] <= 1'b0;
      end else begin
        loaded_ok_q[s] <= step_next[s] != 3'd0 || loaded_next >= entries_needed(bundle_next[s]);
        scale_known_q[s] <= scale_known_next;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        active_q[s] <= 1'b0;
        closing_q[s] <= 1'b0;
        factored_q[s] <= 1'b0;
        set_q[s] <= '0;
        clamp_q[s] <= 1'b0;
        pivot_q[s] <= 1'b0;
        wait_q[s] <= '0;
        loaded_q[s] <= '0;
        scale_ready_q[s] <= '0;
      end else if (allocated) begin
        active_q[s] <= 1'b1;
        closing_q[s] <= 1'b0;
        factored_q[s] <= 1'b0;
        set_q[s] <= set_index;
        clamp_q[s] <= set_clamp;
        pivot_q[s] <= 1'b0;
        wait_q[s] <= '0;
        loaded_q[s] <= '0;
        scale_ready_q[s] <= '0;
      end else begin
        if (factor_take && take_select[s]) begin
          active_q[s] <= 1'b0;
          factored_q[s] <= 1'b0;
        end
        // The last result is written at the end of the cycle in which the
        // wait is one, so the hand-over may read the slot from the next cycle.
        if (closing_q[s] && wait_q[s] == 2'd1) begin
          closing_q[s] <= 1'b0;
          factored_q[s] <= 1'b1;
        end
        if (load_write && load_slot == 2'(s)) begin
          loaded_q[s] <= loaded_q[s] + 6'd1;
        end
        if (pivot_out_valid && !pivot_out_tag[5] && pivot_out_tag[4:3] == 2'(s)) begin
          for (int k = 1; k < STEPS; k++) begin
            if (pivot_out_tag[2:0] == 3'(k)) begin
              scale_ready_q[s][k - 1] <= 1'b1;
            end
          end
          pivot_q[s] <= pivot_q[s] | pivot_out_replaced;
        end
        if (picked) begin
          if (bundle_q[s] == 4'd1) begin
            wait_q[s] <= 2'(LANE_LATENCY);
          end
          if (last && step_q[s] == 3'(STEPS - 1)) begin
            closing_q[s] <= 1'b1;
          end
        end else if (wait_q[s] != 2'd0) begin
          wait_q[s] <= wait_q[s] - 2'd1;
        end
      end
    end

    for (genvar k = 0; k < STEPS - 1; k++) begin : g_scale
      logic        hit;
      logic        gated_clk;
      logic [23:0] value_q;

      assign hit = pivot_out_valid && !pivot_out_tag[5] && pivot_out_tag[4:3] == 2'(s) && pivot_out_tag[2:0] == 3'(k + 1);

      azi_clock_gate u_gate (
        .clk       (clk),
        .enable    (hit),
        .scan_en   (scan_en),
        .gated_clk (gated_clk)
      );

      always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
          value_q <= '0;
        end else begin
          value_q <= pivot_out_scale;
        end
      end

      assign scale_q[s][k] = value_q;
    end

    for (genvar r = 0; r < STEPS; r++) begin : g_column
      localparam int L = r < 4 ? r : 7 - r;
      logic               hit;
      logic               gated_clk;
      logic signed [20:0] value_q;

      assign hit = result_valid[L] && !result_update[L] && result_slot[L] == 2'(s) && result_upper[L] == (r >= 4);

      azi_clock_gate u_gate (
        .clk       (clk),
        .enable    (hit),
        .scan_en   (scan_en),
        .gated_clk (gated_clk)
      );

      always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
          value_q <= '0;
        end else begin
          value_q <= result_value[L][20:0];
        end
      end

      assign column_q[s][r] = value_q;
    end
  end

  // factor of the slot handed to back substitution
  always_comb begin
    factor = '0;
    right = '0;
    for (int l = 0; l < LANES; l++) begin
      for (int m = 0; m < 8; m++) begin
        if (m < l + 1) begin
          factor[l + 1][m] = copy_lower[l][m];
        end
        if (l > 0 && m < 8 - l) begin
          factor[8 - l][m] = copy_upper[l][m];
        end
      end
    end
    right = copy_upper[0];
    scales[0] = first_scale_q;
    for (int k = 1; k < STEPS; k++) begin
      scales[k] = '0;
    end
    factor_set = '0;
    factor_clamp = 1'b0;
    factor_pivot = first_replaced_q;
    for (int s = 0; s < SLOTS; s++) begin
      if (take_select[s]) begin
        for (int k = 1; k < STEPS; k++) begin
          scales[k] = scale_q[s][k - 1];
        end
        factor_set = set_q[s];
        factor_clamp = clamp_q[s];
        factor_pivot = pivot_q[s] | first_replaced_q;
      end
    end
  end

  // the registered conditions match the slot state
  for (genvar s = 0; s < SLOTS; s++) begin : g_ready_check
    logic scale_known;

    always_comb begin
      scale_known = first_ready_q;
      for (int k = 1; k < STEPS; k++) begin
        if (step_q[s] == 3'(k)) begin
          scale_known = scale_ready_q[s][k - 1];
        end
      end
    end

    assert property (@(posedge clk) disable iff (!rst_n)
      loaded_ok_q[s] == (step_q[s] != 3'd0 || loaded_q[s] >= entries_needed(bundle_q[s])) && scale_known_q[s] == scale_known)
      else $error("slot %0d: registered readiness differs from the slot state", s);
  end

  // hand-shakes with the kernel lookup
  assert property (@(posedge clk) disable iff (!rst_n) !(set_start && !slot_available))
    else $error("set started without a free slot");
  assert property (@(posedge clk) disable iff (!rst_n) !(load_write && !active_q[load_slot]))
    else $error("kernel value for an idle slot");
  logic [LANES-1:0] pivots;

  assign pivots = result_valid & result_pivot;

  assert property (@(posedge clk) disable iff (!rst_n) (pivots & (pivots - 1'b1)) == '0)
    else $error("two pivots in one cycle");

endmodule
