module azi_mac
  import azi_pkg::*;
(
  input  logic                              core_clk,
  input  logic                              core_rst_n,
  input  logic                              scan_en,
  input  logic                              load,
  input  logic [TAPS-1:0][SAMPLE_BITS-1:0]  taps,
  input  logic [TAPS-1:0][WEIGHT_BITS-1:0]  weights,
  input  logic [2*PART_BITS+2:0]            acc_start,
  output logic                              acc_valid,
  output logic [2*PART_BITS+2:0]            acc_i,
  output logic [2*PART_BITS+2:0]            acc_q
);

  localparam int PRODUCT_BITS = 2 * PART_BITS;
  localparam int GROUPS = (MAC_COLUMNS + 3) / 4;
  localparam int GROUP_SIZE = MAC_COLUMNS / GROUPS;
  localparam int GROUP_BITS = PRODUCT_BITS + 2;
  localparam logic [MAC_PASSES-1:0] EARLY_PASSES = MAC_PASSES'((1 << (MAC_PASSES - 1)) - 1);

  logic [TAPS-1:0][SAMPLE_BITS-1:0]  tap_q;
  logic [TAPS-1:0][WEIGHT_BITS-1:0]  weight_q;
  logic [MAC_PASSES-1:0]             input_pass_q;
  logic [MAC_PASSES-1:0]             product_pass_q;
  logic [MAC_PASSES-1:0]             group_pass_q;
  logic signed [PRODUCT_BITS-1:0]    i_product_q [MAC_COLUMNS];
  logic signed [PRODUCT_BITS-1:0]    q_product_q [MAC_COLUMNS];
  logic signed [GROUP_BITS-1:0]      i_group_q [GROUPS];
  logic signed [GROUP_BITS-1:0]      q_group_q [GROUPS];
  logic signed [ACC_BITS-1:0]        i_acc_q;
  logic signed [ACC_BITS-1:0]        q_acc_q;
  logic                              acc_valid_q;
  logic                              product_load;
  logic                              group_load;

  // mac input register
  // With fewer than eight columns the register shifts down by one column
  // group a pass, so the multipliers always take the lowest columns. The top
  // groups have no select and load only with a command.
  for (genvar k = 0; k < TAPS; k++) begin : g_input
    if (k + MAC_COLUMNS >= TAPS) begin : g_load
      logic input_clk;

      azi_clock_gate u_gate (
        .clk       (core_clk),
        .enable    (load),
        .scan_en   (scan_en),
        .gated_clk (input_clk)
      );

      always_ff @(posedge input_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
          tap_q[k] <= '0;
          weight_q[k] <= '0;
        end else begin
          tap_q[k] <= taps[k];
          weight_q[k] <= weights[k];
        end
      end
    end else begin : g_shift
      always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
          tap_q[k] <= '0;
          weight_q[k] <= '0;
        end else if (load) begin
          tap_q[k] <= taps[k];
          weight_q[k] <= weights[k];
        end else begin
          tap_q[k] <= tap_q[k+MAC_COLUMNS];
          weight_q[k] <= weight_q[k+MAC_COLUMNS];
        end
      end
    end
  end

  if (MAC_PASSES == 1) begin : g_single_pass
    always_ff @(posedge core_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        input_pass_q <= '0;
      end else begin
        input_pass_q <= load;
      end
    end
  end else begin : g_passes
    always_ff @(posedge core_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        input_pass_q <= '0;
      end else begin
        input_pass_q <= {input_pass_q[MAC_PASSES-2:0], load};
      end
    end
  end

  // products
  // The products load in the cycle after the MAC input and the column groups
  // in the cycle after the products, so that a register that is not loaded
  // already holds what it would load.
  assign product_load = input_pass_q != '0;
  assign group_load = product_pass_q != '0;

  for (genvar k = 0; k < MAC_COLUMNS; k++) begin : g_column
    logic signed [PART_BITS-1:0]    sample_i;
    logic signed [PART_BITS-1:0]    sample_q;
    logic signed [WEIGHT_BITS-1:0]  weight;
    logic                           product_clk;

    assign sample_i = tap_q[k][SAMPLE_BITS-1:PART_BITS];
    assign sample_q = tap_q[k][PART_BITS-1:0];
    assign weight = weight_q[k];

    azi_clock_gate u_gate (
      .clk       (core_clk),
      .enable    (product_load),
      .scan_en   (scan_en),
      .gated_clk (product_clk)
    );

    always_ff @(posedge product_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        i_product_q[k] <= '0;
        q_product_q[k] <= '0;
      end else begin
        i_product_q[k] <= sample_i * weight;
        q_product_q[k] <= sample_q * weight;
      end
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      product_pass_q <= '0;
    end else begin
      product_pass_q <= input_pass_q;
    end
  end

  // column groups
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic signed [GROUP_BITS-1:0] i_sum;
    logic signed [GROUP_BITS-1:0] q_sum;
    logic                         group_clk;

    always_comb begin
      i_sum = '0;
      q_sum = '0;
      for (int k = 0; k < GROUP_SIZE; k++) begin
        i_sum = i_sum + GROUP_BITS'(i_product_q[g*GROUP_SIZE+k]);
        q_sum = q_sum + GROUP_BITS'(q_product_q[g*GROUP_SIZE+k]);
      end
    end

    azi_clock_gate u_gate (
      .clk       (core_clk),
      .enable    (group_load),
      .scan_en   (scan_en),
      .gated_clk (group_clk)
    );

    always_ff @(posedge group_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        i_group_q[g] <= '0;
        q_group_q[g] <= '0;
      end else begin
        i_group_q[g] <= i_sum;
        q_group_q[g] <= q_sum;
      end
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      group_pass_q <= '0;
    end else begin
      group_pass_q <= product_pass_q;
    end
  end

  // accumulator
  // The first pass starts from the rounding term of the output stage
  // instead of zero, which saves an adder there. The accumulator is not
  // gated, because an enable here would show at res_data in the cycles with
  // res_valid low.
  logic                       pass_first;
  logic                       pass_active;
  logic signed [ACC_BITS-1:0] i_base;
  logic signed [ACC_BITS-1:0] q_base;
  logic signed [ACC_BITS-1:0] i_total;
  logic signed [ACC_BITS-1:0] q_total;

  assign pass_first = MAC_PASSES == 1 || group_pass_q[0];
  assign pass_active = MAC_PASSES == 1 || group_pass_q != '0;
  assign i_base = pass_first ? signed'(acc_start) : i_acc_q;
  assign q_base = pass_first ? signed'(acc_start) : q_acc_q;

  always_comb begin
    i_total = i_base;
    q_total = q_base;
    for (int g = 0; g < GROUPS; g++) begin
      i_total = i_total + i_group_q[g];
      q_total = q_total + q_group_q[g];
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      i_acc_q <= '0;
      q_acc_q <= '0;
      acc_valid_q <= 1'b0;
    end else begin
      if (pass_active) begin
        i_acc_q <= i_total;
        q_acc_q <= q_total;
      end
      acc_valid_q <= group_pass_q[MAC_PASSES-1];
    end
  end

  assign acc_valid = acc_valid_q;
  assign acc_i = i_acc_q;
  assign acc_q = q_acc_q;

  // a new command waits for every pass of the previous one
  assert property (@(posedge core_clk) disable iff (!core_rst_n) !(load && (input_pass_q & EARLY_PASSES) != '0))
    else $error("mac input loaded before the last pass of the previous command");

endmodule
