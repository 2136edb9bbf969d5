module azi_solver_pivot #(
  parameter int TAG_BITS = 5
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                in_valid,
  input  logic signed [21:0]  in_value,
  input  logic [TAG_BITS-1:0] in_tag,
  output logic                out_valid,
  output logic [23:0]         out_scale,
  output logic                out_replaced,
  output logic [TAG_BITS-1:0] out_tag
);

  // pivot of 2^-10 in Q4.18
  localparam logic signed [21:0] PIVOT_MIN = 22'sd256;
  localparam int RECURRENCE_STAGES = 6;

  logic                      capture_valid_q;
  logic signed [21:0]        capture_value_q;
  logic [TAG_BITS-1:0]       capture_tag_q;
  logic                      normal_valid_q;
  logic [15:0]               mantissa_q;
  logic [2:0]                normal_half_shift_q;
  logic                      normal_replaced_q;
  logic [TAG_BITS-1:0]       normal_tag_q;
  logic [RECURRENCE_STAGES-1:0] valid_delay_q;
  logic [2:0]                half_shift_delay_q [RECURRENCE_STAGES];
  logic [RECURRENCE_STAGES-1:0] replaced_delay_q;
  logic [TAG_BITS-1:0]       tag_delay_q [RECURRENCE_STAGES];
  logic [15:0]               root;
  logic [16:0]               quotient;
  logic [RECURRENCE_STAGES-1:0] stage_load;
  logic                      capture_clk;
  logic                      normal_clk;
  logic                      out_clk;

  // capture
  // The data registers of the unit, but those of the root, load only with a
  // valid pivot, on a clock gated by the same condition.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_valid_q <= 1'b0;
    end else begin
      capture_valid_q <= in_valid;
    end
  end

  azi_clock_gate u_capture_gate (
    .clk       (clk),
    .enable    (in_valid),
    .scan_en   (scan_en),
    .gated_clk (capture_clk)
  );

  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_value_q <= '0;
      capture_tag_q <= '0;
    end else if (in_valid) begin
      capture_value_q <= in_value;
      capture_tag_q <= in_tag;
    end
  end

  // minimum pivot and normalization
  // The shift is even so that the root of the shifted pivot is the root of
  // the pivot shifted by half as much.
  logic        replaced;
  logic [20:0] pivot;
  logic [21:0] normal;
  logic [2:0]  half_shift;

  assign replaced = capture_value_q < PIVOT_MIN;
  assign pivot = replaced ? 21'(PIVOT_MIN) : capture_value_q[20:0];

  always_comb begin
    if (pivot[20]) begin
      half_shift = 3'd0;
    end else if (pivot[19:18] != '0) begin
      half_shift = 3'd1;
    end else if (pivot[17:16] != '0) begin
      half_shift = 3'd2;
    end else if (pivot[15:14] != '0) begin
      half_shift = 3'd3;
    end else if (pivot[13:12] != '0) begin
      half_shift = 3'd4;
    end else if (pivot[11:10] != '0) begin
      half_shift = 3'd5;
    end else begin
      half_shift = 3'd6;
    end
    normal = {1'b0, pivot} << (2 * half_shift);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      normal_valid_q <= 1'b0;
      normal_half_shift_q <= '0;
      normal_replaced_q <= 1'b0;
      normal_tag_q <= '0;
    end else begin
      normal_valid_q <= capture_valid_q;
      normal_half_shift_q <= half_shift;
      normal_replaced_q <= replaced;
      normal_tag_q <= capture_tag_q;
    end
  end

  azi_clock_gate u_normal_gate (
    .clk       (clk),
    .enable    (capture_valid_q),
    .scan_en   (scan_en),
    .gated_clk (normal_clk)
  );

  always_ff @(posedge normal_clk or negedge rst_n) begin
    if (!rst_n) begin
      mantissa_q <= '0;
    end else if (capture_valid_q) begin
      mantissa_q <= normal[21:6];
    end
  end

  // root and reciprocal in parallel
  // The root's stages load every cycle, because their stage-to-stage paths
  // have no room for the skew of a gated clock and the hold multiplexer.
  assign stage_load = {valid_delay_q[RECURRENCE_STAGES-2:0], normal_valid_q};

  azi_sqrt u_sqrt (
    .clk      (clk),
    .rst_n    (rst_n),
    .mantissa (mantissa_q),
    .root     (root)
  );

  azi_recip u_recip (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .stage_load (stage_load),
    .mantissa   (mantissa_q),
    .quotient   (quotient)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_delay_q <= '0;
      replaced_delay_q <= '0;
      for (int s = 0; s < RECURRENCE_STAGES; s++) begin
        half_shift_delay_q[s] <= '0;
        tag_delay_q[s] <= '0;
      end
    end else begin
      valid_delay_q <= {valid_delay_q[RECURRENCE_STAGES-2:0], normal_valid_q};
      replaced_delay_q <= {replaced_delay_q[RECURRENCE_STAGES-2:0], normal_replaced_q};
      half_shift_delay_q[0] <= normal_half_shift_q;
      tag_delay_q[0] <= normal_tag_q;
      for (int s = 1; s < RECURRENCE_STAGES; s++) begin
        half_shift_delay_q[s] <= half_shift_delay_q[s-1];
        tag_delay_q[s] <= tag_delay_q[s-1];
      end
    end
  end

  // inverse root, Q6.18
  logic [32:0] product;
  logic [17:0] inverse;

  assign product = root * quotient;
  assign inverse = 18'((product + 33'd8192) >> 14);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_replaced <= 1'b0;
      out_tag <= '0;
    end else begin
      out_valid <= valid_delay_q[RECURRENCE_STAGES-1];
      out_replaced <= replaced_delay_q[RECURRENCE_STAGES-1];
      out_tag <= tag_delay_q[RECURRENCE_STAGES-1];
    end
  end

  azi_clock_gate u_out_gate (
    .clk       (clk),
    .enable    (valid_delay_q[RECURRENCE_STAGES-1]),
    .scan_en   (scan_en),
    .gated_clk (out_clk)
  );

  always_ff @(posedge out_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_scale <= '0;
    end else if (valid_delay_q[RECURRENCE_STAGES-1]) begin
      out_scale <= 24'(inverse) << half_shift_delay_q[RECURRENCE_STAGES-1];
    end
  end

endmodule
