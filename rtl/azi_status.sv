module azi_status (
  input  logic core_clk,
  input  logic core_rst_sync_n,
  input  logic round_active,
  input  logic hold,
  input  logic clear,
  input  logic set_packet,
  input  logic set_refused,
  input  logic set_dropped,
  input  logic set_clamp,
  input  logic set_pivot,
  output logic status_round_active,
  output logic status_wait,
  output logic status_err_packet,
  output logic status_err_refused,
  output logic status_err_dropped,
  output logic status_clamp,
  output logic status_pivot
);

  // a flag raised in the cycle of a CLEAR survives it, and status_pivot,
  // which reports on the weight tables, is cleared by a core reset only
  always_ff @(posedge core_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      status_round_active <= 1'b0;
      status_wait <= 1'b0;
      status_err_packet <= 1'b0;
      status_err_refused <= 1'b0;
      status_err_dropped <= 1'b0;
      status_clamp <= 1'b0;
      status_pivot <= 1'b0;
    end else begin
      status_round_active <= round_active;
      status_wait <= hold;
      status_err_packet <= (status_err_packet & ~clear) | set_packet;
      status_err_refused <= (status_err_refused & ~clear) | set_refused;
      status_err_dropped <= (status_err_dropped & ~clear) | set_dropped;
      status_clamp <= (status_clamp & ~clear) | set_clamp;
      status_pivot <= status_pivot | set_pivot;
    end
  end

endmodule
