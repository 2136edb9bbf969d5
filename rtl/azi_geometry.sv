module azi_geometry (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic                     load,
  input  logic                     advance,
  input  logic signed [31:0]       t0,
  input  logic signed [31:0]       spacing,
  input  logic signed [3:0][31:0]  offset,
  input  logic signed [3:0][31:0]  drift,
  output logic signed [31:0]       position,
  output logic signed [3:0][31:0]  centre,
  output logic [3:0][8:0]          pri,
  output logic [3:0]               clamped
);

  localparam int CHANNELS = 4;
  localparam int LAST_PRI = 510;

  logic signed [31:0] position_state_q;
  logic [39:0]        centre_state_q [CHANNELS];
  logic               state_clk;

  // state of output j
  // The centre is kept with eight more fractional bits and starts from the
  // offset, so bits 39:8 of the sum are OFFSET + floor(j * DRIFT / 256)
  // modulo 2^32 for every j. The offset is read only at a load.
  azi_clock_gate u_state_gate (
    .clk       (clk),
    .enable    (load | advance),
    .scan_en   (scan_en),
    .gated_clk (state_clk)
  );

  always_ff @(posedge state_clk or negedge rst_n) begin
    if (!rst_n) begin
      position_state_q <= '0;
    end else if (load) begin
      position_state_q <= t0;
    end else if (advance) begin
      position_state_q <= position_state_q + spacing;
    end
  end

  for (genvar c = 0; c < CHANNELS; c++) begin : g_state
    always_ff @(posedge state_clk or negedge rst_n) begin
      if (!rst_n) begin
        centre_state_q[c] <= '0;
      end else if (load) begin
        centre_state_q[c] <= {offset[c], 8'h00};
      end else if (advance) begin
        centre_state_q[c] <= centre_state_q[c] + {{8{drift[c][31]}}, drift[c]};
      end
    end
  end

  // tap index and clamp
  // Position and centre show the state itself, a cycle ahead of pri and
  // clamped, so a reader takes all four only while the state stands still.
  for (genvar c = 0; c < CHANNELS; c++) begin : g_output
    logic signed [32:0] x;
    logic signed [16:0] whole;
    logic               below;
    logic               above;

    assign x = 33'(position_state_q) - 33'(signed'(centre_state_q[c][39:8]));
    assign whole = x[32:16];
    assign below = whole < 0;
    assign above = whole > 17'(LAST_PRI);

    assign centre[c] = centre_state_q[c][39:8];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        pri[c] <= '0;
        clamped[c] <= 1'b0;
      end else begin
        clamped[c] <= below || above;
        if (below) begin
          pri[c] <= '0;
        end else if (above) begin
          pri[c] <= 9'(LAST_PRI);
        end else begin
          pri[c] <= whole[8:0];
        end
      end
    end
  end

  assign position = position_state_q;

endmodule
