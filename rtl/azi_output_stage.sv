module azi_output_stage
  import azi_pkg::*;
(
  input  logic                        core_clk,
  input  logic                        core_rst_n,
  input  logic [SHIFT_BITS-1:0]       shift,
  output logic [2*PART_BITS+2:0]      round_bias,
  input  logic                        acc_valid,
  input  logic [2*PART_BITS+2:0]      acc_i,
  input  logic [2*PART_BITS+2:0]      acc_q,
  output logic                        res_valid,
  output logic [RESULT_BITS-1:0]      res_data
);

  localparam int HALF_BITS = RESULT_BITS / 2;

  logic signed [ACC_BITS-1:0] i_scaled;
  logic signed [ACC_BITS-1:0] q_scaled;

  function automatic logic [HALF_BITS-1:0] saturate(input logic signed [ACC_BITS-1:0] value);
    logic sign;
    logic overflow;
    sign = value[ACC_BITS-1];
    overflow = value[ACC_BITS-1:HALF_BITS-1] != {(ACC_BITS-HALF_BITS+1){sign}};
    return overflow ? {sign, {(HALF_BITS-1){~sign}}} : value[HALF_BITS-1:0];
  endfunction

  // half of one output step, zero when shift is zero
  assign round_bias = (ACC_BITS'(1) << shift) >> 1;

  // scaling and saturation
  assign i_scaled = signed'(acc_i) >>> shift;
  assign q_scaled = signed'(acc_q) >>> shift;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      res_valid <= 1'b0;
      res_data <= '0;
    end else begin
      res_valid <= acc_valid;
      res_data <= {saturate(i_scaled), saturate(q_scaled)};
    end
  end

endmodule
