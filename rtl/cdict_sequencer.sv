// Sequencer: tracks at most two pages in the core, each with its own context
// slot: one loading or loaded, and one in its passes or waiting for its last
// pass. It grants a load whenever no page is loading and a work buffer is
// free, starts each pass as soon as the merger is done with the one before,
// holds a page's last pass until the previous index page has left the block,
// and starts the encoder once dedup and the scatter are done. A loaded
// one-pass page that cannot start its pass at once moves to the active
// registers, so that the next page loads into the other buffer while it
// waits. BUSY covers a page from the acceptance of its first beat, which the
// input slice reports until the page's first pair arrives here.
module cdict_sequencer
  import cdict_pkg::*;
#(
  parameter int RUN_LENGTH = 8
) (
  input  logic                  clk,
  input  logic                  reset_logic,
  input  logic                  scan_en,

  // load side
  input  logic                  page_receiving,
  output logic                  load_grant,
  output logic                  load_target,
  input  logic                  pair_valid,
  input  logic                  page_ctx_valid,
  input  page_context_t         page_ctx,
  input  logic                  load_done,

  // passes
  output logic                  pass_start,
  output logic                  pass_source,
  output logic                  pass_last,
  output logic [8:0]            pass_run_words,
  output logic [8:0]            pass_stream_words,
  input  logic                  pass_done,

  // last pass
  output logic                  order_signed,
  input  logic                  dict_count_valid,
  input  logic [COUNT_BITS-1:0] dict_count,
  input  logic                  scatter_idle,

  // encoder
  output logic                  encode_start,
  output logic [COUNT_BITS-1:0] encode_count,
  output logic [COUNT_BITS-1:0] encode_dict_count,
  input  logic                  encode_busy,

  // output and status
  input  logic                  index_page_sent,
  output logic                  page_complete,
  output page_context_t         complete_ctx,
  output logic [COUNT_BITS-1:0] complete_dict_count,
  output logic                  page_busy
);

  localparam int RUN_SHIFT = $clog2(RUN_LENGTH) - 2;

  // Wait this long after the last rank before trusting scatter_idle, which
  // lags the ranks entering the scatter by its input registers.
  localparam int GUARD_CYCLES = 4;

  typedef enum logic [1:0] {
    FINISH_IDLE,
    FINISH_COUNT,
    FINISH_SCATTER
  } finish_state_t;

  page_context_t context_word [2];
  logic          write_parity_q;

  logic pending_loading_q;
  logic pending_ctx_q;
  logic pending_loaded_q;
  logic pending_parity_q;
  logic pending_buffer_q;
  logic pending_single_q;

  logic       active_valid_q;
  logic       active_parity_q;
  logic       active_source_q;
  logic [3:0] active_pass_q;
  logic [3:0] active_count_q;
  logic       active_last_q;

  logic run_busy_q;
  logic run_last_q;
  logic run_source_q;

  logic       grant_q;
  logic       pass_start_q;
  logic       pass_source_q;
  logic       pass_last_q;
  logic [8:0] pass_run_words_q;
  logic [8:0] pass_stream_words_q;

  finish_state_t         finish_state_q;
  logic [2:0]            guard_q;
  page_context_t         finish_ctx_q;
  logic [COUNT_BITS-1:0] finish_dict_q;
  logic                  index_pending_q;
  logic                  encode_start_q;
  logic                  complete_q;
  logic                  busy_q;

  logic [1:0] buffer_used;
  logic       buffer_free;
  logic       free_buffer;
  logic       page_begins;
  logic       pending_ready;
  logic       pending_park;
  logic       pending_leaves;
  logic       merger_ready;
  logic       from_active;
  logic       candidate_valid;
  logic [3:0] candidate_pass;
  logic [3:0] candidate_count;
  logic       candidate_source;
  logic       candidate_parity;
  logic       candidate_last;
  logic       last_pass_clear;
  logic       start_now;

  // buffer ownership
  always_comb begin
    for (int buffer = 0; buffer < 2; buffer++) begin
      buffer_used[buffer] = (pending_loading_q & (pending_buffer_q == 1'(buffer)))
                          | (run_busy_q & ((run_source_q == 1'(buffer)) | ~run_last_q))
                          | (active_valid_q & ((active_source_q == 1'(buffer)) | ~active_last_q));
    end
  end

  assign buffer_free = ~&buffer_used;
  assign free_buffer = buffer_used[0];

  // load grant, dropped by the first pair of the granted page
  assign page_begins = pair_valid & ~pending_loading_q;

  always_ff @(posedge clk) begin
    if (reset_logic) begin
      grant_q <= 1'b0;
    end else begin
      grant_q <= ~pending_loading_q & ~page_begins & buffer_free;
    end
  end

  assign load_grant = grant_q;
  assign load_target = pending_buffer_q;

  // page being loaded
  always_ff @(posedge clk) begin
    if (reset_logic) begin
      write_parity_q <= 1'b0;
      pending_loading_q <= 1'b0;
      pending_ctx_q <= 1'b0;
      pending_loaded_q <= 1'b0;
      pending_parity_q <= 1'b0;
      pending_buffer_q <= 1'b0;
      pending_single_q <= 1'b0;
    end else begin
      if (page_begins) begin
        pending_loading_q <= 1'b1;
        pending_parity_q <= write_parity_q;
        pending_buffer_q <= free_buffer;
        write_parity_q <= ~write_parity_q;
      end else if (pending_leaves) begin
        pending_loading_q <= 1'b0;
      end
      if (pending_leaves) begin
        pending_ctx_q <= 1'b0;
        pending_loaded_q <= 1'b0;
      end else begin
        if (page_ctx_valid) begin
          pending_ctx_q <= 1'b1;
          pending_single_q <= page_ctx.pass_count <= 4'd1;
        end
        if (load_done) begin
          pending_loaded_q <= 1'b1;
        end
      end
    end
  end

  for (genvar slot = 0; slot < 2; slot++) begin : g_context
    logic          context_clk;
    page_context_t context_q;

    cdict_clock_gate u_context_gate (
      .clk_i         (clk),
      .enable_i      (page_ctx_valid & (pending_parity_q == 1'(slot))),
      .test_enable_i (scan_en),
      .clk_o         (context_clk)
    );

    always_ff @(posedge context_clk) begin
      context_q <= page_ctx;
    end

    assign context_word[slot] = context_q;
  end

  assign pending_ready = pending_loading_q & pending_ctx_q & pending_loaded_q;

  // next pass: the active page's, or the first pass of the loaded page
  assign merger_ready = ~run_busy_q | pass_done;
  assign from_active = active_valid_q;
  assign candidate_valid = active_valid_q | pending_ready;
  assign candidate_pass = from_active ? active_pass_q : 4'd1;
  assign candidate_count = from_active ? active_count_q : context_word[pending_parity_q].pass_count;
  assign candidate_source = from_active ? active_source_q : pending_buffer_q;
  assign candidate_parity = from_active ? active_parity_q : pending_parity_q;
  assign candidate_last = from_active ? active_last_q : pending_single_q;
  assign last_pass_clear = ~index_pending_q & (finish_state_q == FINISH_IDLE) & ~encode_busy;
  assign start_now = merger_ready & candidate_valid & (~candidate_last | last_pass_clear);

  // A loaded one-pass page whose pass cannot start now moves to the active
  // registers with its pass still to run, and frees the pending registers.
  // Its pass then starts under the same condition as from the pending ones.
  assign pending_park = pending_ready & ~from_active & pending_single_q & ~start_now;
  assign pending_leaves = (start_now & ~from_active) | pending_park;

  // The pass settings load every cycle and the merger takes them with
  // pass_start, so start_now drives only a few control flops.
  always_ff @(posedge clk) begin
    if (reset_logic) begin
      pass_start_q <= 1'b0;
      pass_source_q <= 1'b0;
      pass_last_q <= 1'b0;
      pass_run_words_q <= '0;
      pass_stream_words_q <= '0;
    end else begin
      pass_start_q <= start_now;
      pass_source_q <= candidate_source;
      pass_last_q <= candidate_last;
      pass_run_words_q <= 9'd1 << (candidate_pass + 4'(RUN_SHIFT));
      pass_stream_words_q <= 9'd1 << (candidate_count + 4'(RUN_SHIFT));
    end
  end

  assign pass_start = pass_start_q;
  assign pass_source = pass_source_q;
  assign pass_last = pass_last_q;
  assign pass_run_words = pass_run_words_q;
  assign pass_stream_words = pass_stream_words_q;

  // pass in the merger
  always_ff @(posedge clk) begin
    if (reset_logic) begin
      run_busy_q <= 1'b0;
      run_last_q <= 1'b0;
      run_source_q <= 1'b0;
    end else if (start_now) begin
      run_busy_q <= 1'b1;
      run_last_q <= candidate_last;
      run_source_q <= candidate_source;
    end else if (pass_done) begin
      run_busy_q <= 1'b0;
    end
  end

  // page in its passes, or a one-pass page waiting for its pass; it leaves
  // when its last pass starts
  always_ff @(posedge clk) begin
    if (reset_logic) begin
      active_valid_q <= 1'b0;
      active_parity_q <= 1'b0;
      active_source_q <= 1'b0;
      active_pass_q <= '0;
      active_count_q <= '0;
      active_last_q <= 1'b0;
    end else if (pending_park) begin
      active_valid_q <= 1'b1;
      active_parity_q <= candidate_parity;
      active_source_q <= candidate_source;
      active_pass_q <= candidate_pass;
      active_count_q <= candidate_count;
      active_last_q <= 1'b1;
    end else if (start_now) begin
      active_valid_q <= ~candidate_last;
      active_parity_q <= candidate_parity;
      active_source_q <= ~candidate_source;
      active_pass_q <= candidate_pass + 4'd1;
      active_count_q <= candidate_count;
      active_last_q <= candidate_pass + 4'd1 >= candidate_count;
    end
  end

  // last pass, encoder start
  always_ff @(posedge clk) begin
    if (reset_logic) begin
      finish_state_q <= FINISH_IDLE;
      guard_q <= '0;
      encode_start_q <= 1'b0;
    end else begin
      encode_start_q <= 1'b0;
      case (finish_state_q)
        FINISH_IDLE: begin
          if (start_now && candidate_last) begin
            finish_state_q <= FINISH_COUNT;
          end
        end
        FINISH_COUNT: begin
          guard_q <= '0;
          if (dict_count_valid) begin
            finish_state_q <= FINISH_SCATTER;
          end
        end
        FINISH_SCATTER: begin
          if (guard_q != 3'(GUARD_CYCLES)) begin
            guard_q <= guard_q + 3'd1;
          end else if (scatter_idle && !encode_busy) begin
            encode_start_q <= 1'b1;
            finish_state_q <= FINISH_IDLE;
          end
        end
        default: begin
          finish_state_q <= FINISH_IDLE;
        end
      endcase
    end
  end

  // The finish context follows the next page until its last pass starts, and
  // then holds until the page has left the block.
  always_ff @(posedge clk) begin
    if (!index_pending_q) begin
      finish_ctx_q <= context_word[candidate_parity];
    end
    if (finish_state_q == FINISH_COUNT && dict_count_valid) begin
      finish_dict_q <= dict_count;
    end
  end

  assign order_signed = finish_ctx_q.order_signed;
  assign encode_start = encode_start_q;
  assign encode_count = finish_ctx_q.value_count;
  assign encode_dict_count = finish_dict_q;

  // index page outstanding (the next last pass waits for it)
  always_ff @(posedge clk) begin
    if (reset_logic) begin
      index_pending_q <= 1'b0;
      complete_q <= 1'b0;
    end else begin
      complete_q <= index_page_sent & index_pending_q;
      if (start_now && candidate_last) begin
        index_pending_q <= 1'b1;
      end else if (index_page_sent) begin
        index_pending_q <= 1'b0;
      end
    end
  end

  assign page_complete = complete_q;
  assign complete_ctx = finish_ctx_q;
  assign complete_dict_count = finish_dict_q;

  // status
  always_ff @(posedge clk) begin
    if (reset_logic) begin
      busy_q <= 1'b0;
    end else begin
      busy_q <= page_receiving | pending_loading_q | active_valid_q | run_busy_q | (finish_state_q != FINISH_IDLE) | index_pending_q;
    end
  end

  assign page_busy = busy_q;

endmodule
