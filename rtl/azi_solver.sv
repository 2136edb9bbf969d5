module azi_solver
  import azi_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  start,
  input  logic                  table_sel,
  input  settings_t             settings,
  output logic                  busy,
  output logic                  done,
  input  logic                  kernel_write,
  input  logic [7:0]            kernel_addr,
  input  logic [31:0]           kernel_wdata,
  output logic                  wt_write,
  output logic                  wt_table,
  output logic [8:0]            wt_set,
  output logic [SET_BITS-1:0]   wt_data,
  output logic                  clamp_flag,
  output logic                  pivot_flag
);

  // table command
  // Count and shift belong to the rounds and are not kept here. The start
  // loads t0 and the offsets straight into the geometry, because the fill
  // table, and with it the settings bank, changes after an accepted start.
  logic                    accept;
  logic signed [31:0]      spacing_q;
  logic [15:0]             regularization_q;
  logic signed [3:0][31:0] drift_q;
  logic                    begin_q;
  logic [9:0]              written_q;

  assign accept = start && !busy;

  logic settings_clk;

  azi_clock_gate u_settings_gate (
    .clk       (clk),
    .enable    (accept),
    .scan_en   (scan_en),
    .gated_clk (settings_clk)
  );

  always_ff @(posedge settings_clk or negedge rst_n) begin
    if (!rst_n) begin
      spacing_q <= '0;
      regularization_q <= '0;
      drift_q <= '0;
    end else begin
      spacing_q <= settings.spacing;
      regularization_q <= settings.regularization;
      drift_q <= settings.drift;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      begin_q <= 1'b0;
      busy <= 1'b0;
      done <= 1'b0;
    end else begin
      begin_q <= accept;
      done <= 1'b0;
      if (accept) begin
        busy <= 1'b1;
      end else if (written_q == 10'(SETS)) begin
        busy <= 1'b0;
        done <= 1'b1;
      end
    end
  end

  // geometry
  logic                    geometry_advance;
  logic signed [31:0]      position;
  logic signed [3:0][31:0] centre;
  logic [3:0][8:0]         pri;
  logic [3:0]              clamped;

  azi_geometry u_geometry (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .load     (accept),
    .advance  (geometry_advance),
    .t0       (settings.t0),
    .spacing  (spacing_q),
    .offset   (settings.offset),
    .drift    (drift_q),
    .position (position),
    .centre   (centre),
    .pri      (pri),
    .clamped  (clamped)
  );

  // kernel table
  // Read data goes straight into a register at the macro, because the
  // slow-corner clock-to-output leaves about a nanosecond of the cycle.
  logic        lookup_read;
  logic [7:0]  lookup_addr;
  logic [31:0] kernel_rdata;
  logic [31:0] kernel_data_q;

  azi_sram_256x32 u_kernel_table (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (busy ? lookup_read : kernel_write),
    .write   (!busy && kernel_write),
    .addr    (busy ? lookup_addr : kernel_addr),
    .wdata   (kernel_wdata),
    .rdata   (kernel_rdata)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      kernel_data_q <= '0;
    end else begin
      kernel_data_q <= kernel_rdata;
    end
  end

  // kernel lookup
  logic               diag_valid;
  logic signed [21:0] diag_value;
  logic               slot_available;
  logic [1:0]         free_slot;
  logic               set_start;
  logic [8:0]         set_index;
  logic               set_clamp;
  logic               load_write;
  logic [1:0]         load_slot;
  logic [3:0]         load_row;
  logic [2:0]         load_column;
  logic signed [21:0] load_value;

  azi_kernel_lookup u_lookup (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .begin_table      (begin_q),
    .regularization   (regularization_q),
    .geometry_advance (geometry_advance),
    .position         (position),
    .centre           (centre),
    .pri              (pri),
    .clamped          (clamped),
    .kernel_read      (lookup_read),
    .kernel_addr      (lookup_addr),
    .kernel_data      (kernel_data_q),
    .diag_valid       (diag_valid),
    .diag_value       (diag_value),
    .slot_available   (slot_available),
    .free_slot        (free_slot),
    .set_start        (set_start),
    .set_index        (set_index),
    .set_clamp        (set_clamp),
    .load_write       (load_write),
    .load_slot        (load_slot),
    .load_row         (load_row),
    .load_column      (load_column),
    .load_value       (load_value)
  );

  // factorization
  logic                         factor_valid;
  logic                         factor_take;
  logic signed [7:0][7:0][21:0] factor;
  logic signed [7:0][21:0]      right;
  logic [7:0][23:0]             scales;
  logic [8:0]                   factor_set;
  logic                         factor_clamp;
  logic                         factor_pivot;
  logic                         substitute_ready;

  azi_solver_engine u_engine (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .start          (begin_q),
    .diag_valid     (diag_valid),
    .diag_value     (diag_value),
    .slot_available (slot_available),
    .free_slot      (free_slot),
    .set_start      (set_start),
    .set_index      (set_index),
    .set_clamp      (set_clamp),
    .load_write     (load_write),
    .load_slot      (load_slot),
    .load_row       (load_row),
    .load_column    (load_column),
    .load_value     (load_value),
    .factor_valid   (factor_valid),
    .factor_take    (factor_take),
    .factor         (factor),
    .right          (right),
    .scales         (scales),
    .factor_set     (factor_set),
    .factor_clamp   (factor_clamp),
    .factor_pivot   (factor_pivot)
  );

  assign factor_take = factor_valid && substitute_ready;

  // back substitution
  // Its output registers drive the weight table directly.
  logic out_clamp;
  logic out_pivot;

  azi_backsub u_backsub (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .ready       (substitute_ready),
    .load        (factor_take),
    .factor      (factor),
    .right       (right),
    .scales      (scales),
    .set         (factor_set),
    .clamp       (factor_clamp),
    .pivot       (factor_pivot),
    .out_valid   (wt_write),
    .out_set     (wt_set),
    .out_weights (wt_data),
    .out_clamp   (out_clamp),
    .out_pivot   (out_pivot)
  );

  assign clamp_flag = wt_write && out_clamp;
  assign pivot_flag = wt_write && out_pivot;

  // weight writer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wt_table <= 1'b0;
      written_q <= '0;
    end else begin
      if (accept) begin
        wt_table <= table_sel;
        written_q <= '0;
      end else if (wt_write) begin
        written_q <= written_q + 10'd1;
      end
    end
  end

  // the decoder refuses kernel writes during a table
  assert property (@(posedge clk) disable iff (!rst_n) !(busy && kernel_write))
    else $error("kernel write while the solver is busy");

endmodule
