module azi_config_decoder
  import azi_pkg::*;
(
  input  logic              core_clk,
  input  logic              core_rst_sync_n,
  input  logic              core_open,
  input  logic              cfg_valid,
  input  logic [239:0]      cfg_pairs,
  output logic              cfg_ready,
  output logic              idle,
  input  logic              fill_table,
  input  logic              fill_free,
  input  logic              fill_active,
  input  logic              select_pending,
  input  logic              solver_busy,
  input  logic              last_solving,
  input  logic              last_ready,
  output logic              start,
  output logic              select,
  output logic              clear,
  output logic              kernel_write,
  output logic [7:0]        kernel_addr,
  output logic [31:0]       kernel_wdata,
  output settings_t [1:0]   bank,
  output logic              hold,
  output logic              err_packet,
  output logic              err_refused,
  input  logic              scan_en
);

  logic [239:0] pairs;
  logic busy;
  logic [2:0] pair_index;
  logic start_step;
  logic [47:0] pair;
  logic [15:0] address;
  logic [31:0] data;
  logic is_pad;
  logic is_setting;
  logic is_kernel;
  logic is_command;
  logic count_ok;
  logic advance;
  logic write_setting;
  logic kernel_request;
  logic next_step;
  logic pairs_load;
  logic pairs_clk;
  logic kernel_clk;

  // the beat shifts down one pair a step, so the current pair needs no
  // multiplexer
  assign pair = pairs[WORD_BITS-1:0];
  assign address = pair[47:32];
  assign data = pair[31:0];

  assign is_pad = address == REG_NONE;
  assign is_kernel = address[15:8] == REG_KERNEL[15:8];
  assign is_command = address == REG_COMMAND;
  assign count_ok = (data != 32'd0) && (data <= 32'(SETS));

  always_comb begin
    case (address)
      REG_T0,
      REG_SPACING,
      REG_COUNT,
      REG_SHIFT,
      REG_REGULARIZATION,
      REG_OFFSET,
      REG_OFFSET + 16'd1,
      REG_OFFSET + 16'd2,
      REG_OFFSET + 16'd3,
      REG_DRIFT,
      REG_DRIFT + 16'd1,
      REG_DRIFT + 16'd2,
      REG_DRIFT + 16'd3: is_setting = 1'b1;
      default: is_setting = 1'b0;
    endcase
  end

  // rules
  // a settings write or START that meets an active fill table with a select
  // pending stays on its pair until the round ends and the select frees it.
  always_comb begin
    advance = 1'b0;
    hold = 1'b0;
    next_step = 1'b0;
    write_setting = 1'b0;
    start = 1'b0;
    select = 1'b0;
    clear = 1'b0;
    kernel_request = 1'b0;
    err_packet = 1'b0;
    err_refused = 1'b0;

    if (busy) begin
      if (is_pad) begin
        advance = 1'b1;
      end else if (is_setting) begin
        if (solver_busy || (address == REG_COUNT && !count_ok)) begin
          err_refused = 1'b1;
          advance = 1'b1;
        end else if (fill_free) begin
          write_setting = 1'b1;
          advance = 1'b1;
        end else if (fill_active && select_pending) begin
          hold = 1'b1;
        end else begin
          err_refused = 1'b1;
          advance = 1'b1;
        end
      end else if (is_kernel) begin
        if (solver_busy) begin
          err_refused = 1'b1;
        end else begin
          kernel_request = 1'b1;
        end
        advance = 1'b1;
      end else if (is_command) begin
        if (!start_step) begin
          clear = data[CMD_CLEAR];
          if (data[CMD_SELECT]) begin
            if (last_solving || last_ready) begin
              select = 1'b1;
            end else begin
              err_refused = 1'b1;
            end
          end
          if (data[CMD_START]) begin
            next_step = 1'b1;
          end else begin
            advance = 1'b1;
          end
        end else if (solver_busy) begin
          err_refused = 1'b1;
          advance = 1'b1;
        end else if (fill_free) begin
          start = 1'b1;
          advance = 1'b1;
        end else if (fill_active && select_pending) begin
          hold = 1'b1;
        end else begin
          err_refused = 1'b1;
          advance = 1'b1;
        end
      end else begin
        err_packet = 1'b1;
        advance = 1'b1;
      end
    end
  end

  assign cfg_ready = ~busy;
  assign idle = ~busy;

  // beat and pair position
  assign pairs_load = core_open & (busy ? (advance & ~next_step) : cfg_valid);

  azi_clock_gate u_pairs_gate (
    .clk       (core_clk),
    .enable    (pairs_load),
    .scan_en   (scan_en),
    .gated_clk (pairs_clk)
  );

  always_ff @(posedge pairs_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      pairs <= '0;
    end else if (busy) begin
      pairs <= pairs >> WORD_BITS;
    end else begin
      pairs <= cfg_pairs;
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      busy <= 1'b0;
      pair_index <= '0;
      start_step <= 1'b0;
    end else if (!core_open) begin
      busy <= 1'b0;
      pair_index <= '0;
      start_step <= 1'b0;
    end else begin
      if (!busy) begin
        if (cfg_valid) begin
          busy <= 1'b1;
          pair_index <= '0;
        end
      end else if (next_step) begin
        start_step <= 1'b1;
      end else if (advance) begin
        start_step <= 1'b0;
        if (pair_index == 3'(PAIRS_PER_BEAT - 1)) begin
          busy <= 1'b0;
          pair_index <= '0;
        end else begin
          pair_index <= pair_index + 3'd1;
        end
      end
    end
  end

  // kernel write port
  always_ff @(posedge core_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      kernel_write <= 1'b0;
    end else begin
      kernel_write <= kernel_request;
    end
  end

  azi_clock_gate u_kernel_gate (
    .clk       (core_clk),
    .enable    (kernel_request),
    .scan_en   (scan_en),
    .gated_clk (kernel_clk)
  );

  always_ff @(posedge kernel_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      kernel_addr <= '0;
      kernel_wdata <= '0;
    end else begin
      kernel_addr <= address[7:0];
      kernel_wdata <= data;
    end
  end

  // settings banks
  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic bank_write;
    logic t0_clk;
    logic spacing_clk;
    logic regularization_clk;
    logic [CHANNELS-1:0] offset_clk;
    logic [CHANNELS-1:0] drift_clk;

    assign bank_write = write_setting & (fill_table == 1'(b));

    azi_clock_gate u_t0_gate (
      .clk       (core_clk),
      .enable    (bank_write & (address == REG_T0)),
      .scan_en   (scan_en),
      .gated_clk (t0_clk)
    );

    azi_clock_gate u_spacing_gate (
      .clk       (core_clk),
      .enable    (bank_write & (address == REG_SPACING)),
      .scan_en   (scan_en),
      .gated_clk (spacing_clk)
    );

    azi_clock_gate u_regularization_gate (
      .clk       (core_clk),
      .enable    (bank_write & (address == REG_REGULARIZATION)),
      .scan_en   (scan_en),
      .gated_clk (regularization_clk)
    );

    always_ff @(posedge t0_clk or negedge core_rst_sync_n) begin
      if (!core_rst_sync_n) begin
        bank[b].t0 <= '0;
      end else begin
        bank[b].t0 <= data;
      end
    end

    always_ff @(posedge spacing_clk or negedge core_rst_sync_n) begin
      if (!core_rst_sync_n) begin
        bank[b].spacing <= '0;
      end else begin
        bank[b].spacing <= data;
      end
    end

    always_ff @(posedge regularization_clk or negedge core_rst_sync_n) begin
      if (!core_rst_sync_n) begin
        bank[b].regularization <= '0;
      end else begin
        bank[b].regularization <= data[15:0];
      end
    end

    // COUNT stays on the free clock because its reset value is not zero. A
    // two-state simulation whose synchronized reset starts low sees no reset
    // edge, and a closed gate gives no clock edge either.
    always_ff @(posedge core_clk or negedge core_rst_sync_n) begin
      if (!core_rst_sync_n) begin
        bank[b].count <= 10'(SETS);
        bank[b].shift <= '0;
      end else if (bank_write) begin
        if (address == REG_COUNT) begin
          bank[b].count <= data[COUNT_BITS-1:0];
        end
        if (address == REG_SHIFT) begin
          bank[b].shift <= data[SHIFT_BITS-1:0];
        end
      end
    end

    for (genvar c = 0; c < CHANNELS; c++) begin : g_channel
      azi_clock_gate u_offset_gate (
        .clk       (core_clk),
        .enable    (bank_write & (address == REG_OFFSET + 16'(c))),
        .scan_en   (scan_en),
        .gated_clk (offset_clk[c])
      );

      azi_clock_gate u_drift_gate (
        .clk       (core_clk),
        .enable    (bank_write & (address == REG_DRIFT + 16'(c))),
        .scan_en   (scan_en),
        .gated_clk (drift_clk[c])
      );

      always_ff @(posedge offset_clk[c] or negedge core_rst_sync_n) begin
        if (!core_rst_sync_n) begin
          bank[b].offset[c] <= '0;
        end else begin
          bank[b].offset[c] <= data;
        end
      end

      always_ff @(posedge drift_clk[c] or negedge core_rst_sync_n) begin
        if (!core_rst_sync_n) begin
          bank[b].drift[c] <= '0;
        end else begin
          bank[b].drift[c] <= data;
        end
      end
    end
  end

endmodule
