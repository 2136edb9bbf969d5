// clock gate, a latch open while the clock is low and an AND
module sg13g2_slgcp_1 (
  output logic GCLK,
  input  logic GATE,
  input  logic CLK,
  input  logic SCE
);

  logic enable;

  always_latch begin
    if (!CLK) begin
      enable = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable;

endmodule

// line bank
// The macro reads its address and controls only while A_MEN is high, and its
// data and bit mask only in a write, so the pins are compared as it reads
// them. The BIST pins are compared as they are.
module RM_IHPSG13_1P_256x48_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [7:0]  A_ADDR,
  input  logic [47:0] A_DIN,
  input  logic        A_DLY,
  output logic [47:0] A_DOUT,
  input  logic [47:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [7:0]  A_BIST_ADDR,
  input  logic [47:0] A_BIST_DIN,
  input  logic [47:0] A_BIST_BM
);

  logic write;

  assign write = A_MEN & A_WEN;

  azi_proof_bank_pins u_pins (
    .clock  (A_CLK),
    .access (A_MEN),
    .write  (write),
    .read   (A_MEN & A_REN),
    .addr   (A_MEN ? A_ADDR : 8'd0),
    .data   (write ? A_DIN : 48'd0),
    .mask   (write ? A_BM : 48'd0),
    .delay  (A_DLY),
    .bist   ({A_BIST_CLK, A_BIST_EN, A_BIST_MEN, A_BIST_WEN, A_BIST_REN, A_BIST_ADDR, A_BIST_DIN, A_BIST_BM}),
    .dout   (A_DOUT)
  );

endmodule

// pins of one bank, cut out of the design
(* blackbox *)
module azi_proof_bank_pins (
  input  logic         clock,
  input  logic         access,
  input  logic         write,
  input  logic         read,
  input  logic [7:0]   addr,
  input  logic [47:0]  data,
  input  logic [47:0]  mask,
  input  logic         delay,
  input  logic [108:0] bist,
  output logic [47:0]  dout
);
endmodule
