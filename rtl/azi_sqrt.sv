module azi_sqrt (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] mantissa,
  output logic [15:0] root
);

  // root = floor(sqrt(mantissa * 2^16)), one digit per iteration
  localparam int DIGITS = 16;
  localparam int DIGITS_PER_STAGE = 3;
  localparam int STAGES = (DIGITS + DIGITS_PER_STAGE - 1) / DIGITS_PER_STAGE;

  logic [19:0] remainder_stage [STAGES];
  logic [15:0] root_stage [STAGES];
  logic [15:0] pending_stage [STAGES];

  for (genvar s = 0; s < STAGES; s++) begin : g_stage
    // digits known after this stage, and mantissa bits still to be taken
    localparam int KNOWN = (DIGITS_PER_STAGE * (s + 1) < DIGITS) ? DIGITS_PER_STAGE * (s + 1) : DIGITS;
    localparam int PENDING = (16 - 2 * KNOWN > 0) ? 16 - 2 * KNOWN : 0;

    logic [19:0] remainder_in;
    logic [15:0] root_in;
    logic [15:0] pending_in;
    logic [19:0] remainder;
    logic [15:0] partial;
    logic [15:0] pending;
    logic [19:0] widened;
    logic [19:0] trial;
    logic [KNOWN:0] remainder_q;
    logic [KNOWN-1:0] root_q;

    if (s == 0) begin : g_first
      assign remainder_in = '0;
      assign root_in = '0;
      assign pending_in = mantissa;
    end else begin : g_next
      assign remainder_in = remainder_stage[s-1];
      assign root_in = root_stage[s-1];
      assign pending_in = pending_stage[s-1];
    end

    always_comb begin
      remainder = remainder_in;
      partial = root_in;
      pending = pending_in;
      widened = '0;
      trial = '0;
      for (int d = s * DIGITS_PER_STAGE; d < KNOWN; d++) begin
        widened = {remainder[17:0], pending[15:14]};
        pending = {pending[13:0], 2'b00};
        trial = {2'b00, partial, 2'b01};
        if (widened >= trial) begin
          remainder = widened - trial;
          partial = {partial[14:0], 1'b1};
        end else begin
          remainder = widened;
          partial = {partial[14:0], 1'b0};
        end
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        remainder_q <= '0;
        root_q <= '0;
      end else begin
        remainder_q <= remainder[KNOWN:0];
        root_q <= partial[KNOWN-1:0];
      end
    end

    assign remainder_stage[s] = 20'(remainder_q);
    assign root_stage[s] = 16'(root_q);

    if (PENDING > 0) begin : g_pending
      logic [PENDING-1:0] pending_q;

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          pending_q <= '0;
        end else begin
          pending_q <= pending[15:16-PENDING];
        end
      end

      assign pending_stage[s] = {pending_q, (16 - PENDING)'(0)};
    end else begin : g_taken
      assign pending_stage[s] = '0;
    end
  end

  assign root = root_stage[STAGES-1];

endmodule
