module azi_recip (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [5:0]  stage_load,
  input  logic [15:0] mantissa,
  output logic [16:0] quotient
);

  // quotient = floor(2^30 / mantissa) for a mantissa of at least 2^14, one
  // bit per iteration below the top bit
  localparam int DIGITS = 16;
  localparam int DIGITS_PER_STAGE = 3;
  localparam int STAGES = (DIGITS + DIGITS_PER_STAGE - 1) / DIGITS_PER_STAGE;

  logic [15:0] remainder_stage [STAGES-1];
  logic [15:0] divisor_stage [STAGES-1];
  logic [16:0] quotient_stage [STAGES];

  for (genvar s = 0; s < STAGES; s++) begin : g_stage
    localparam int KNOWN = (DIGITS_PER_STAGE * (s + 1) < DIGITS) ? DIGITS_PER_STAGE * (s + 1) : DIGITS;

    logic [15:0] remainder_in;
    logic [16:0] quotient_in;
    logic [15:0] divisor;
    logic [15:0] remainder;
    logic [16:0] partial;
    logic [16:0] doubled;
    logic [KNOWN:0] quotient_q;

    // the top bit is set only for a mantissa of exactly 2^14
    if (s == 0) begin : g_first
      logic top;

      assign top = mantissa == 16'h4000;
      assign remainder_in = top ? 16'h0000 : 16'h4000;
      assign quotient_in = {16'h0000, top};
      assign divisor = mantissa;
    end else begin : g_next
      assign remainder_in = remainder_stage[s-1];
      assign quotient_in = quotient_stage[s-1];
      assign divisor = divisor_stage[s-1];
    end

    always_comb begin
      remainder = remainder_in;
      partial = quotient_in;
      doubled = '0;
      for (int d = s * DIGITS_PER_STAGE; d < KNOWN; d++) begin
        doubled = {remainder, 1'b0};
        if (doubled >= {1'b0, divisor}) begin
          remainder = 16'(doubled - {1'b0, divisor});
          partial = {partial[15:0], 1'b1};
        end else begin
          remainder = doubled[15:0];
          partial = {partial[15:0], 1'b0};
        end
      end
    end

    logic stage_clk;

    azi_clock_gate u_gate (
      .clk       (clk),
      .enable    (stage_load[s]),
      .scan_en   (scan_en),
      .gated_clk (stage_clk)
    );

    always_ff @(posedge stage_clk or negedge rst_n) begin
      if (!rst_n) begin
        quotient_q <= '0;
      end else if (stage_load[s]) begin
        quotient_q <= partial[KNOWN:0];
      end
    end

    assign quotient_stage[s] = 17'(quotient_q);

    if (s < STAGES - 1) begin : g_carry
      logic [15:0] remainder_q;
      logic [15:0] divisor_q;

      always_ff @(posedge stage_clk or negedge rst_n) begin
        if (!rst_n) begin
          remainder_q <= '0;
          divisor_q <= '0;
        end else if (stage_load[s]) begin
          remainder_q <= remainder;
          divisor_q <= divisor;
        end
      end

      assign remainder_stage[s] = remainder_q;
      assign divisor_stage[s] = divisor_q;
    end
  end

  assign quotient = quotient_stage[STAGES-1];

endmodule
