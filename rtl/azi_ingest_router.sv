module azi_ingest_router
  import azi_pkg::*;
(
  input  logic                  core_clk,
  input  logic                  core_rst_sync_n,
  input  logic                  core_open,
  input  logic                  fifo_not_empty,
  input  logic [256:0]          fifo_rdata,
  output logic                  fifo_read,
  output logic                  cfg_valid,
  output logic [239:0]          cfg_pairs,
  input  logic                  cfg_ready,
  input  logic                  decoder_idle,
  input  logic                  banks_full,
  input  logic                  table_active,
  input  logic                  select_pending,
  output logic                  group_done,
  output logic [3:0]            lb_valid,
  output logic [3:0][1:0]       lb_channel,
  output logic [3:0][7:0]       lb_addr,
  output logic [3:0][47:0]      lb_data,
  output logic                  err_packet,
  output logic                  err_dropped,
  input  logic                  scan_en
);

  typedef enum logic [2:0] {
    HEADER,
    LINE,
    CONFIG,
    DROP,
    FINISH,
    SETTLE
  } state_t;

  localparam logic [9:0] LAST_BEAT = 10'(GROUP_BEATS - 1);

  state_t state;
  state_t state_next;
  logic [9:0] beat_count;
  logic [2:0] stage_valid;
  logic [2:0][256:0] stage_beat;
  logic [2:0] stage_free;
  logic beat_valid;
  logic take;
  logic push;
  logic flush;
  logic [256:0] beat;
  logic [15:0] type_field;
  logic last;
  logic payload_ok;
  logic final_beat;
  logic space_ok;
  logic buffers_empty;
  logic [4:0][47:0] words;
  logic [1:0] beat_phase;
  logic [3:0][1:0] push_count;
  logic [3:0][47:0] first_word;
  logic [3:0][1:0] count;
  logic [3:0][1:0] kept;
  logic [3:0][47:0] head;
  logic [3:0][47:0] tail;
  logic [3:0][47:0] kept_word;
  logic [3:0][9:0] word_count;
  logic [3:0] pop;
  logic [2:0][256:0] stage_source;
  logic [2:0] source_valid;
  logic [2:0] stage_load;
  logic [2:0] stage_clk;
  logic buffer_open;

  // read pipeline
  // a beat is acted upon two cycles after it is read. An ingest reset that
  // cuts the read drops core_open by then, or in that very cycle if the
  // synchronizer resolves one edge late, so stage 2 is decoded only while
  // core_open is high.
  assign beat = stage_beat[2];
  assign beat_valid = stage_valid[2] & core_open;
  assign stage_free[2] = ~stage_valid[2] | take;
  assign stage_free[1] = ~stage_valid[1] | stage_free[2];
  assign stage_free[0] = ~stage_valid[0] | stage_free[1];
  assign fifo_read = core_open & fifo_not_empty & stage_free[0];

  always_ff @(posedge core_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      stage_valid <= '0;
    end else if (!core_open) begin
      stage_valid <= '0;
    end else begin
      if (stage_free[2]) begin
        stage_valid[2] <= stage_valid[1];
      end
      if (stage_free[1]) begin
        stage_valid[1] <= stage_valid[0];
      end
      if (stage_free[0]) begin
        stage_valid[0] <= fifo_read;
      end
    end
  end

  // a stage is clocked only when a beat moves into it, so an empty pipeline
  // holds still. Each stage also takes its source only while the source holds
  // a beat, so that an open gate alone never loads an empty stage's word.
  assign stage_source = {stage_beat[1:0], fifo_rdata};
  assign source_valid = {stage_valid[1:0], fifo_not_empty};
  assign stage_load[0] = fifo_read;
  assign stage_load[1] = stage_free[1] & stage_valid[0];
  assign stage_load[2] = stage_free[2] & stage_valid[1];

  for (genvar i = 0; i < 3; i++) begin : g_stage
    azi_clock_gate u_gate (
      .clk       (core_clk),
      .enable    (stage_load[i]),
      .scan_en   (scan_en),
      .gated_clk (stage_clk[i])
    );

    always_ff @(posedge stage_clk[i] or negedge core_rst_sync_n) begin
      if (!core_rst_sync_n) begin
        stage_beat[i] <= '0;
      end else if (source_valid[i]) begin
        stage_beat[i] <= stage_source[i];
      end
    end
  end

  // beat fields
  assign type_field = beat[255:240];
  assign last = beat[256];
  assign payload_ok = type_field == 16'd0;

  for (genvar k = 0; k < WORDS_PER_BEAT; k++) begin : g_word
    assign words[k] = beat[WORD_BITS * k +: WORD_BITS];
  end

  // words of this beat per partition
  // word k of beat b goes to partition (b + k) mod 4, so partition b mod 4
  // takes words 0 and 4 and every other partition one word.
  assign beat_phase = beat_count[1:0];

  for (genvar p = 0; p < PARTITIONS; p++) begin : g_share
    logic [1:0] first_index;

    assign first_index = 2'(p) - beat_phase;
    assign first_word[p] = words[first_index];

    always_comb begin
      if (final_beat) begin
        push_count[p] = (2'(p) == beat_phase) ? 2'd1 : 2'd0;
      end else begin
        push_count[p] = (2'(p) == beat_phase) ? 2'd2 : 2'd1;
      end
    end
  end

  always_comb begin
    space_ok = 1'b1;
    buffers_empty = 1'b1;
    for (int p = 0; p < PARTITIONS; p++) begin
      if (kept[p] + push_count[p] > 2'd2) begin
        space_ok = 1'b0;
      end
      if (count[p] != 2'd0) begin
        buffers_empty = 1'b0;
      end
    end
  end

  // packet state
  // a header that raises a flag, and a bad configuration beat, wait for the
  // decoder to go idle, so that a CLEAR still in its beat takes effect before
  // the flag is raised.
  always_comb begin
    state_next = state;
    take = 1'b0;
    push = 1'b0;
    flush = 1'b0;
    cfg_valid = 1'b0;
    group_done = 1'b0;
    err_packet = 1'b0;
    err_dropped = 1'b0;

    case (state)
      HEADER: begin
        if (beat_valid) begin
          if (type_field == TYPE_LINE_GROUP) begin
            if (decoder_idle && !banks_full) begin
              take = 1'b1;
              if (last) begin
                err_packet = 1'b1;
              end else begin
                state_next = LINE;
              end
            end else if (decoder_idle && !table_active && !select_pending) begin
              take = 1'b1;
              err_dropped = 1'b1;
              if (!last) begin
                state_next = DROP;
              end
            end
          end else if (type_field == TYPE_CONFIG) begin
            take = 1'b1;
            if (!last) begin
              state_next = CONFIG;
            end
          end else if (decoder_idle) begin
            take = 1'b1;
            err_packet = 1'b1;
            if (!last) begin
              state_next = DROP;
            end
          end
        end
      end

      LINE: begin
        if (beat_valid) begin
          if (!payload_ok) begin
            take = 1'b1;
            flush = 1'b1;
            err_packet = 1'b1;
            state_next = last ? HEADER : DROP;
          end else if (final_beat && !last) begin
            take = 1'b1;
            flush = 1'b1;
            err_packet = 1'b1;
            state_next = DROP;
          end else if (last && !final_beat) begin
            take = 1'b1;
            flush = 1'b1;
            err_packet = 1'b1;
            state_next = HEADER;
          end else if (space_ok) begin
            take = 1'b1;
            push = 1'b1;
            if (final_beat) begin
              state_next = FINISH;
            end
          end
        end
      end

      CONFIG: begin
        if (beat_valid && cfg_ready) begin
          take = 1'b1;
          if (!payload_ok) begin
            err_packet = 1'b1;
            state_next = last ? HEADER : DROP;
          end else begin
            cfg_valid = 1'b1;
            if (last) begin
              state_next = HEADER;
            end
          end
        end
      end

      DROP: begin
        if (beat_valid) begin
          take = 1'b1;
          if (last) begin
            state_next = HEADER;
          end
        end
      end

      // the next beat waits until the round-start decision for this group
      // has been registered, so that later commands see it.
      FINISH: begin
        if (buffers_empty) begin
          group_done = 1'b1;
          state_next = SETTLE;
        end
      end

      SETTLE: begin
        if (banks_full) begin
          state_next = HEADER;
        end
      end

      default: begin
        state_next = HEADER;
      end
    endcase
  end

  assign cfg_pairs = beat[239:0];

  always_ff @(posedge core_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      state <= HEADER;
      beat_count <= '0;
      final_beat <= 1'b0;
    end else if (!core_open) begin
      state <= HEADER;
      beat_count <= '0;
      final_beat <= 1'b0;
    end else begin
      state <= state_next;
      if (state_next != LINE) begin
        beat_count <= '0;
        final_beat <= 1'b0;
      end else if (push) begin
        beat_count <= beat_count + 10'd1;
        final_beat <= beat_count == LAST_BEAT - 10'd1;
      end
    end
  end

  // partition buffers, two words each
  assign buffer_open = core_open & ~flush;

  for (genvar p = 0; p < PARTITIONS; p++) begin : g_buffer
    logic head_clk;
    logic tail_clk;
    logic word_count_clk;

    assign pop[p] = count[p] != 2'd0;
    assign kept[p] = count[p] - {1'b0, pop[p]};
    assign kept_word[p] = (count[p] == 2'd2) ? tail[p] : head[p];

    always_ff @(posedge core_clk or negedge core_rst_sync_n) begin
      if (!core_rst_sync_n) begin
        count[p] <= '0;
      end else if (!buffer_open) begin
        count[p] <= '0;
      end else if (push) begin
        count[p] <= kept[p] + push_count[p];
      end else begin
        count[p] <= kept[p];
      end
    end

    azi_clock_gate u_head_gate (
      .clk       (core_clk),
      .enable    (buffer_open & ((kept[p] != 2'd0) | push)),
      .scan_en   (scan_en),
      .gated_clk (head_clk)
    );

    azi_clock_gate u_tail_gate (
      .clk       (core_clk),
      .enable    (buffer_open & push),
      .scan_en   (scan_en),
      .gated_clk (tail_clk)
    );

    azi_clock_gate u_word_count_gate (
      .clk       (core_clk),
      .enable    (~buffer_open | pop[p]),
      .scan_en   (scan_en),
      .gated_clk (word_count_clk)
    );

    always_ff @(posedge head_clk or negedge core_rst_sync_n) begin
      if (!core_rst_sync_n) begin
        head[p] <= '0;
      end else if (kept[p] != 2'd0) begin
        head[p] <= kept_word[p];
      end else begin
        head[p] <= first_word[p];
      end
    end

    always_ff @(posedge tail_clk or negedge core_rst_sync_n) begin
      if (!core_rst_sync_n) begin
        tail[p] <= '0;
      end else if (kept[p] != 2'd0) begin
        tail[p] <= first_word[p];
      end else begin
        tail[p] <= words[4];
      end
    end

    always_ff @(posedge word_count_clk or negedge core_rst_sync_n) begin
      if (!core_rst_sync_n) begin
        word_count[p] <= '0;
      end else if (!buffer_open) begin
        word_count[p] <= '0;
      end else begin
        word_count[p] <= word_count[p] + 10'd1;
      end
    end

    assign lb_valid[p] = pop[p];
    assign lb_channel[p] = word_count[p][1:0];
    assign lb_addr[p] = word_count[p][9:2];
    assign lb_data[p] = head[p];
  end

endmodule
