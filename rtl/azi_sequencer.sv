module azi_sequencer
  import azi_pkg::*;
#(
  parameter int CREDITS = 18
) (
  input  logic                         core_clk,
  input  logic                         core_rst_sync_n,
  input  logic                         group_done,
  output logic                         banks_full,
  input  logic                         active_valid,
  input  logic                         active_table,
  input  settings_t [1:0]              bank,
  output logic                         round_start,
  output logic                         round_open,
  output logic                         round_active,
  input  logic                         round_end,
  input  logic                         credit_return,
  output logic                         issue_valid,
  output logic                         issue_last,
  output logic                         issue_table,
  output logic [8:0]                   issue_set,
  output logic [CHANNELS*9-1:0]        issue_pri,
  output logic [SHIFT_BITS-1:0]        cfg_shift,
  output logic                         clamp,
  input  logic                         scan_en
);

  localparam int QUEUE_DEPTH = 4;
  localparam int CREDIT_BITS = 6;

  typedef enum logic [1:0] {
    IDLE,
    RUN,
    DRAIN,
    FINISH
  } state_t;

  state_t state;
  logic round_table;
  logic [9:0] requested;
  logic [9:0] issued;
  logic request;
  logic [1:0] strobe;
  logic [2:0] in_flight;
  logic [3:0][8:0] geometry_pri;
  logic [3:0] geometry_clamped;
  logic [QUEUE_DEPTH-1:0][CHANNELS*9-1:0] queue;
  logic [1:0] queue_write;
  logic [1:0] queue_read;
  logic [2:0] queue_count;
  logic [CHANNELS*9-1:0] head;
  logic straddle;
  logic [2:0] gap;
  logic [2:0] gap_count;
  logic [CREDIT_BITS-1:0] credits;
  logic issue;
  logic final_issue;
  logic requested_load;
  logic requested_clk;
  logic [QUEUE_DEPTH-1:0] entry_write;
  logic [QUEUE_DEPTH-1:0] entry_clk;
  logic issued_load;
  logic issued_clk;
  logic command_clk;

  // round start and bank ownership
  assign round_start = (state == IDLE) & banks_full & active_valid;

  always_ff @(posedge core_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      state <= IDLE;
      round_table <= 1'b0;
      banks_full <= 1'b0;
      round_open <= 1'b0;
      round_active <= 1'b0;
    end else begin
      if (group_done) begin
        banks_full <= 1'b1;
      end
      case (state)
        IDLE: begin
          if (round_start) begin
            state <= RUN;
            round_table <= active_table;
            round_open <= 1'b1;
          end
        end
        RUN: begin
          if (issue) begin
            round_active <= 1'b1;
          end
          if (issue && final_issue) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          if (gap_count == 3'd0) begin
            banks_full <= 1'b0;
            state <= FINISH;
          end
        end
        FINISH: begin
          if (round_end) begin
            round_open <= 1'b0;
            round_active <= 1'b0;
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // settings of the round
  // The round reads its bank through the select and keeps no copy. Writes
  // reach only the bank of a free table, and the round's table stays active
  // until the round ends.
  assign cfg_shift = bank[round_table].shift;

  // geometry, run ahead of issue through a small queue
  // the geometry answers two edges after a request, so requests count the
  // answers still in flight against the free queue entries.
  assign in_flight = {2'd0, strobe[0]} + {2'd0, strobe[1]};
  assign request = (state == RUN) & (requested != bank[round_table].count) &
                   (queue_count + in_flight < 3'(QUEUE_DEPTH));

  azi_geometry u_geometry (
    .clk      (core_clk),
    .rst_n    (core_rst_sync_n),
    .scan_en  (scan_en),
    .load     (request & (requested == 10'd0)),
    .advance  (request & (requested != 10'd0)),
    .t0       (bank[round_table].t0),
    .spacing  (bank[round_table].spacing),
    .offset   (bank[round_table].offset),
    .drift    (bank[round_table].drift),
    .position (),
    .centre   (),
    .pri      (geometry_pri),
    .clamped  (geometry_clamped)
  );

  always_ff @(posedge core_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      strobe <= '0;
    end else begin
      strobe <= {strobe[0], request};
    end
  end

  assign requested_load = (state == IDLE) | request;

  azi_clock_gate u_requested_gate (
    .clk       (core_clk),
    .enable    (requested_load),
    .scan_en   (scan_en),
    .gated_clk (requested_clk)
  );

  always_ff @(posedge requested_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      requested <= '0;
    end else if (state == IDLE) begin
      requested <= '0;
    end else begin
      requested <= requested + 10'd1;
    end
  end

  assign clamp = strobe[1] & (|geometry_clamped);

  // command queue
  assign head = queue[queue_read];

  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_entry
    assign entry_write[i] = strobe[1] & (queue_write == 2'(i));

    azi_clock_gate u_gate (
      .clk       (core_clk),
      .enable    (entry_write[i]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk[i])
    );

    always_ff @(posedge entry_clk[i] or negedge core_rst_sync_n) begin
      if (!core_rst_sync_n) begin
        queue[i] <= '0;
      end else begin
        queue[i] <= geometry_pri;
      end
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      queue_write <= '0;
      queue_read <= '0;
      queue_count <= '0;
    end else begin
      if (strobe[1]) begin
        queue_write <= queue_write + 2'd1;
      end
      if (issue) begin
        queue_read <= queue_read + 2'd1;
      end
      queue_count <= queue_count + {2'd0, strobe[1]} - {2'd0, issue};
    end
  end

  // issue, one command a slot
  assign straddle = head[0] | head[9] | head[18] | head[27];
  assign gap = (straddle && MAC_PASSES < 2) ? 3'd2 : 3'(MAC_PASSES);
  assign final_issue = issued == bank[round_table].count - 10'd1;
  assign issue = (state == RUN) & (queue_count != 3'd0) & (credits != '0) & (gap_count == 3'd0);

  always_ff @(posedge core_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      gap_count <= '0;
      issue_valid <= 1'b0;
      issue_last <= 1'b0;
    end else begin
      issue_valid <= issue;
      issue_last <= issue & final_issue;
      if (issue) begin
        gap_count <= gap - 3'd1;
      end else if (gap_count != 3'd0) begin
        gap_count <= gap_count - 3'd1;
      end
    end
  end

  assign issued_load = (state == IDLE) | issue;

  azi_clock_gate u_issued_gate (
    .clk       (core_clk),
    .enable    (issued_load),
    .scan_en   (scan_en),
    .gated_clk (issued_clk)
  );

  always_ff @(posedge issued_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      issued <= '0;
    end else if (state == IDLE) begin
      issued <= '0;
    end else begin
      issued <= issued + 10'd1;
    end
  end

  // command registers
  azi_clock_gate u_command_gate (
    .clk       (core_clk),
    .enable    (issue),
    .scan_en   (scan_en),
    .gated_clk (command_clk)
  );

  always_ff @(posedge command_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      issue_table <= 1'b0;
      issue_set <= '0;
      issue_pri <= '0;
    end else begin
      issue_table <= round_table;
      issue_set <= issued[8:0];
      issue_pri <= head;
    end
  end

  // credits against the merger fifo
  always_ff @(posedge core_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      credits <= CREDIT_BITS'(CREDITS);
    end else begin
      credits <= credits + CREDIT_BITS'(credit_return) - CREDIT_BITS'(issue);
    end
  end

endmodule
