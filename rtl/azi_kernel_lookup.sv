module azi_kernel_lookup (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic                      begin_table,
  input  logic [15:0]               regularization,
  output logic                      geometry_advance,
  input  logic signed [31:0]        position,
  input  logic signed [3:0][31:0]   centre,
  input  logic [3:0][8:0]           pri,
  input  logic [3:0]                clamped,
  output logic                      kernel_read,
  output logic [7:0]                kernel_addr,
  input  logic [31:0]               kernel_data,
  output logic                      diag_valid,
  output logic signed [21:0]        diag_value,
  input  logic                      slot_available,
  input  logic [1:0]                free_slot,
  output logic                      set_start,
  output logic [8:0]                set_index,
  output logic                      set_clamp,
  output logic                      load_write,
  output logic [1:0]                load_slot,
  output logic [3:0]                load_row,
  output logic [2:0]                load_column,
  output logic signed [21:0]        load_value
);

  localparam int CHANNELS = 4;
  localparam int SETS = 512;

  // table progress
  logic       running_q;
  logic       diag_known_q;
  logic [1:0] geometry_wait_q;
  logic [9:0] next_set_q;
  logic       reading_q;
  logic [2:0] column_q;
  logic [3:0] row_q;
  logic [1:0] slot_q;
  logic       prologue_q;

  assign set_start = running_q && diag_known_q && geometry_wait_q == 2'd0 && !reading_q
    && next_set_q != 10'(SETS) && slot_available;
  assign geometry_advance = set_start;
  assign set_index = next_set_q[8:0];
  assign set_clamp = clamped != '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running_q <= 1'b0;
      diag_known_q <= 1'b0;
      geometry_wait_q <= '0;
      next_set_q <= '0;
      reading_q <= 1'b0;
      column_q <= '0;
      row_q <= '0;
      slot_q <= '0;
      prologue_q <= 1'b0;
    end else begin
      prologue_q <= begin_table;
      if (begin_table) begin
        running_q <= 1'b1;
        diag_known_q <= 1'b0;
        geometry_wait_q <= 2'd2;
        next_set_q <= '0;
        reading_q <= 1'b0;
      end else begin
        if (diag_valid) begin
          diag_known_q <= 1'b1;
        end
        if (set_start) begin
          geometry_wait_q <= 2'd2;
          next_set_q <= next_set_q + 10'd1;
          reading_q <= 1'b1;
          column_q <= '0;
          row_q <= 4'd1;
          slot_q <= free_slot;
        end else if (geometry_wait_q != 2'd0) begin
          geometry_wait_q <= geometry_wait_q - 2'd1;
        end
        if (reading_q) begin
          if (row_q != 4'd8) begin
            row_q <= row_q + 4'd1;
          end else if (column_q != 3'd7) begin
            column_q <= column_q + 3'd1;
            row_q <= 4'(column_q) + 4'd2;
          end else begin
            reading_q <= 1'b0;
          end
        end
        if (next_set_q == 10'(SETS) && !reading_q) begin
          running_q <= 1'b0;
        end
      end
    end
  end

  // distance of the first tap of each channel from the output position, Q.16
  // The second tap of a channel lies exactly one PRI further.
  logic signed [33:0] distance_q [CHANNELS];

  logic distance_clk;

  azi_clock_gate u_distance_gate (
    .clk       (clk),
    .enable    (set_start),
    .scan_en   (scan_en),
    .gated_clk (distance_clk)
  );

  always_ff @(posedge distance_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < CHANNELS; c++) begin
        distance_q[c] <= '0;
      end
    end else begin
      for (int c = 0; c < CHANNELS; c++) begin
        distance_q[c] <= 34'(position) - 34'(signed'(centre[c])) - signed'(34'({pri[c], 16'h0000}));
      end
    end
  end

  // distance between two taps, or from a tap to the output for row 8
  // Row 8 gives the negated distance, whose magnitude is the same.
  logic               delta_valid_q;
  logic signed [34:0] delta_q;
  logic [1:0]         delta_slot_q;
  logic [3:0]         delta_row_q;
  logic [2:0]         delta_column_q;
  logic signed [34:0] row_distance;
  logic signed [34:0] column_distance;
  logic signed [34:0] delta;

  always_comb begin
    row_distance = '0;
    column_distance = '0;
    for (int c = 0; c < CHANNELS; c++) begin
      if (row_q[3:1] == 3'(c)) begin
        row_distance = 35'(distance_q[c]) - (row_q[0] ? 35'sh10000 : 35'sh0);
      end
      if (column_q[2:1] == 2'(c)) begin
        column_distance = 35'(distance_q[c]) - (column_q[0] ? 35'sh10000 : 35'sh0);
      end
    end
    delta = row_distance - column_distance;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delta_valid_q <= 1'b0;
      delta_q <= '0;
      delta_slot_q <= '0;
      delta_row_q <= '0;
      delta_column_q <= '0;
    end else begin
      delta_valid_q <= reading_q;
      delta_q <= delta;
      delta_slot_q <= slot_q;
      delta_row_q <= row_q;
      delta_column_q <= column_q;
    end
  end

  // entry and fraction, saturated just below 4 PRIs
  // The prologue reads entry 0 for the diagonal before the first set.
  logic [34:0] magnitude;
  logic [17:0] clipped;

  assign magnitude = delta_q < 0 ? 35'(-delta_q) : 35'(delta_q);
  assign clipped = magnitude > 35'h3FFFF ? 18'h3FFFF : magnitude[17:0];

  logic        address_valid_q;
  logic        address_prologue_q;
  logic [9:0]  address_fraction_q;
  logic [1:0]  address_slot_q;
  logic [3:0]  address_row_q;
  logic [2:0]  address_column_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      address_valid_q <= 1'b0;
      address_prologue_q <= 1'b0;
      kernel_addr <= '0;
      address_fraction_q <= '0;
      address_slot_q <= '0;
      address_row_q <= '0;
      address_column_q <= '0;
    end else begin
      address_valid_q <= delta_valid_q || prologue_q;
      address_prologue_q <= prologue_q;
      kernel_addr <= prologue_q ? '0 : clipped[17:10];
      address_fraction_q <= prologue_q ? '0 : clipped[9:0];
      address_slot_q <= delta_slot_q;
      address_row_q <= delta_row_q;
      address_column_q <= delta_column_q;
    end
  end

  assign kernel_read = address_valid_q;

  // the macro samples the address, then the capture register takes its data
  logic [1:0] access_valid_q;
  logic [1:0] access_prologue_q;
  logic [9:0] access_fraction_q [2];
  logic [1:0] access_slot_q [2];
  logic [3:0] access_row_q [2];
  logic [2:0] access_column_q [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_valid_q <= '0;
      access_prologue_q <= '0;
      for (int s = 0; s < 2; s++) begin
        access_fraction_q[s] <= '0;
        access_slot_q[s] <= '0;
        access_row_q[s] <= '0;
        access_column_q[s] <= '0;
      end
    end else begin
      access_valid_q <= {access_valid_q[0], address_valid_q};
      access_prologue_q <= {access_prologue_q[0], address_prologue_q};
      access_fraction_q[0] <= address_fraction_q;
      access_slot_q[0] <= address_slot_q;
      access_row_q[0] <= address_row_q;
      access_column_q[0] <= address_column_q;
      access_fraction_q[1] <= access_fraction_q[0];
      access_slot_q[1] <= access_slot_q[0];
      access_row_q[1] <= access_row_q[0];
      access_column_q[1] <= access_column_q[0];
    end
  end

  // linear interpolation, rounded to Q4.18
  logic signed [15:0] value;
  logic signed [15:0] slope;
  logic signed [26:0] exact;
  logic signed [21:0] interpolated;

  assign value = kernel_data[31:16];
  assign slope = kernel_data[15:0];
  assign exact = (27'(value) <<< 10) + 27'(slope) * signed'({1'b0, access_fraction_q[1]});
  assign interpolated = 22'((exact + 27'sd32) >>> 6);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_write <= 1'b0;
      load_slot <= '0;
      load_row <= '0;
      load_column <= '0;
      load_value <= '0;
      diag_valid <= 1'b0;
      diag_value <= '0;
    end else begin
      load_write <= access_valid_q[1] && !access_prologue_q[1];
      diag_valid <= access_valid_q[1] && access_prologue_q[1];
      load_slot <= access_slot_q[1];
      load_row <= access_row_q[1];
      load_column <= access_column_q[1];
      load_value <= interpolated;
      diag_value <= (22'(value) + 22'(regularization)) <<< 4;
    end
  end

endmodule
