module azi_table_control (
  input  logic core_clk,
  input  logic core_rst_sync_n,
  input  logic start,
  input  logic select,
  input  logic solver_done,
  input  logic round_open,
  input  logic round_start,
  input  logic round_end,
  output logic fill_table,
  output logic fill_free,
  output logic fill_active,
  output logic last_solving,
  output logic last_ready,
  output logic solving_any,
  output logic select_pending,
  output logic active_valid,
  output logic active_table,
  output logic status_table_ready,
  output logic status_solving
);

  typedef enum logic [1:0] {
    FREE,
    SOLVING,
    READY,
    ACTIVE
  } table_state_t;

  table_state_t [1:0] state;
  table_state_t [1:0] state_next;
  logic last_table;
  logic pending_next;
  logic switch_allowed;
  logic activate;

  assign fill_free = state[fill_table] == FREE;
  assign fill_active = state[fill_table] == ACTIVE;
  assign last_solving = state[last_table] == SOLVING;
  assign last_ready = state[last_table] == READY;
  assign solving_any = (state[0] == SOLVING) || (state[1] == SOLVING);
  assign active_valid = (state[0] == ACTIVE) || (state[1] == ACTIVE);
  assign active_table = state[1] == ACTIVE;

  // switch at a round boundary
  // a round that starts in this cycle keeps its table, so the switch waits
  // for that round's end.
  assign switch_allowed = round_end | (~round_open & ~round_start);
  assign activate = (select_pending | select) & last_ready & switch_allowed;

  always_comb begin
    state_next = state;
    pending_next = select_pending | select;

    // the table that a select replaces, or passes over, is freed
    if (activate) begin
      state_next[~last_table] = FREE;
      state_next[last_table] = ACTIVE;
      pending_next = 1'b0;
    end

    if (solver_done && state[last_table] == SOLVING) begin
      state_next[last_table] = READY;
    end

    if (start) begin
      state_next[fill_table] = SOLVING;
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      state <= {FREE, FREE};
      fill_table <= 1'b0;
      last_table <= 1'b0;
      select_pending <= 1'b0;
      status_table_ready <= 1'b0;
      status_solving <= 1'b0;
    end else begin
      state <= state_next;
      select_pending <= pending_next;
      if (start) begin
        fill_table <= ~fill_table;
        last_table <= fill_table;
      end
      status_table_ready <= (state_next[0] == READY) || (state_next[1] == READY);
      status_solving <= (state_next[0] == SOLVING) || (state_next[1] == SOLVING);
    end
  end

endmodule
