// Input slice: the s_axis pin registers, tkeep decode, value count, page flags and padding.
// A beat is decoded into a pair of elements in the cycle after the pin registers take it, and
// the pair then waits in a pending register, because a null beat with tlast can still end the
// page after its last value. After tlast we pad the page two elements a cycle up to
// RUN_LENGTH * 2^P.
module cdict_input_slice
  import cdict_pkg::*;
#(
  parameter int RUN_LENGTH = 8
) (
  input  logic           clk,
  input  logic           reset_pins,
  input  logic           reset_logic,
  input  logic           scan_en,

  input  logic [127:0]   s_axis_tdata,
  input  logic [15:0]    s_axis_tkeep,
  input  logic           s_axis_tlast,
  input  logic           s_axis_tvalid,
  output logic           s_axis_tready,

  input  logic           cfg_order_signed,
  input  logic           load_grant,

  output logic           pair_valid,
  output element_t [1:0] pair,
  output logic           pair_last,

  output logic           page_ctx_valid,
  output page_context_t  page_ctx,

  // a page is in the slice: from the edge that accepts its first beat until
  // its padding and guard are over, by when its first pair has left
  output logic           page_receiving
);

  localparam int LOG_RUN = $clog2(RUN_LENGTH);
  localparam int SORT_STAGES = LOG_RUN * (LOG_RUN + 1) / 2;

  // The sequencer may react to the end of a page only when the run former has delivered the
  // page's last word, so load_grant is not read again until that word has left.
  localparam int GRANT_GUARD = RUN_LENGTH / 2 + SORT_STAGES + 8;
  localparam int GUARD_BITS = $clog2(GRANT_GUARD + 1);

  typedef enum logic [2:0] {
    IDLE,
    LOAD,
    SIZE,
    PAD,
    GUARD
  } state_t;

  logic clk_gated;
  logic active;

  state_t state_q;
  state_t state_next;

  logic         ready_q;
  logic         capture_q;
  logic         beat_valid_q;
  logic [127:0] beat_data_q;
  logic [15:0]  beat_keep_q;
  logic         beat_last_q;
  logic         beat_order_q;

  logic                  order_q;
  logic [COUNT_BITS-1:0] count_q;
  logic                  page_full_q;
  logic                  keep_error_q;
  logic                  overlong_q;
  logic [COUNT_BITS-1:0] size_q;
  logic [COUNT_BITS-1:0] pad_pos_q;
  logic [GUARD_BITS-1:0] guard_q;

  logic           pending_valid_q;
  element_t [1:0] pending_q;

  logic           pair_valid_q;
  element_t [1:0] pair_q;
  logic           pair_last_q;
  logic           ctx_valid_q;
  page_context_t  ctx_q;

  logic                  take;
  logic                  accepting;
  logic                  ready_next;
  logic                  first_beat;
  logic                  full_keep;
  logic                  half_keep;
  logic                  null_keep;
  logic                  bad_keep;
  logic [1:0]            value_total;
  logic                  page_full;
  logic                  keep_values;
  logic                  full_base;
  logic                  full_after_two;
  logic                  full_after_one;
  logic                  page_full_next;
  logic [COUNT_BITS-1:0] count_next;
  logic                  order_beat;
  element_t [1:0]        beat_pair;
  logic                  beat_pair_valid;
  logic                  page_end;

  logic [COUNT_BITS-2:0] run_total;
  logic [3:0]            pass_next;
  logic                  pad_done;

  // clock gate
  assign active = (state_q != IDLE) | beat_valid_q | capture_q | load_grant;

  cdict_clock_gate u_clock_gate (
    .clk_i         (clk),
    .enable_i      (active | reset_logic),
    .test_enable_i (scan_en),
    .clk_o         (clk_gated)
  );

  // pin registers
  always_ff @(posedge clk_gated) begin
    if (reset_logic) begin
      beat_valid_q <= 1'b0;
    end else if (capture_q) begin
      beat_valid_q <= s_axis_tvalid;
    end else if (take) begin
      beat_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk_gated) begin
    if (capture_q) begin
      beat_data_q <= s_axis_tdata;
      beat_keep_q <= s_axis_tkeep;
      beat_last_q <= s_axis_tlast;
      beat_order_q <= cfg_order_signed;
    end
  end

  // A beat is accepted only while the slice can take it in the next cycle, so every beat in
  // the pin registers is decoded at once.
  assign take = beat_valid_q;
  assign first_beat = (state_q == IDLE);

  // tkeep decode
  assign full_keep = (beat_keep_q == 16'hffff);
  assign half_keep = (beat_keep_q == 16'h00ff);
  assign null_keep = (beat_keep_q == 16'h0000);
  assign bad_keep = ~full_keep & ~null_keep & ~(half_keep & beat_last_q);

  always_comb begin
    if (null_keep) begin
      value_total = 2'd0;
    end else if (half_keep & beat_last_q) begin
      value_total = 2'd1;
    end else begin
      value_total = 2'd2;
    end
  end

  // The count is even on every beat but the last, so a beat is kept or dropped whole.
  assign page_full = page_full_q;
  assign keep_values = ~page_full & ~null_keep;
  assign order_beat = first_beat ? beat_order_q : order_q;

  always_comb begin
    logic [COUNT_BITS-1:0] base;

    base = first_beat ? '0 : count_q;
    count_next = keep_values ? base + COUNT_BITS'(value_total) : base;

    beat_pair[0].pad = 1'b0;
    beat_pair[0].key = beat_data_q[63:0] ^ {order_beat, 63'b0};
    beat_pair[0].pos = base[POS_BITS-1:0];

    if (value_total == 2'd1) begin
      beat_pair[1].pad = 1'b1;
      beat_pair[1].key = '1;
    end else begin
      beat_pair[1].pad = 1'b0;
      beat_pair[1].key = beat_data_q[127:64] ^ {order_beat, 63'b0};
    end
    beat_pair[1].pos = base[POS_BITS-1:0] + POS_BITS'(1);
  end

  // count_next == PAGE_VALUES, with the count compared before the add
  assign full_base = first_beat ? 1'b0 : (count_q == COUNT_BITS'(PAGE_VALUES));
  assign full_after_two = ~first_beat & (count_q == COUNT_BITS'(PAGE_VALUES - 2));
  assign full_after_one = ~first_beat & (count_q == COUNT_BITS'(PAGE_VALUES - 1));
  always_comb begin
    if (!keep_values) begin
      page_full_next = full_base;
    end else if (value_total == 2'd2) begin
      page_full_next = full_after_two;
    end else begin
      page_full_next = full_after_one;
    end
  end

  assign beat_pair_valid = take & keep_values;
  assign page_end = take & beat_last_q;

  // pass count and padded size
  assign run_total = (COUNT_BITS-1)'((count_q + COUNT_BITS'(RUN_LENGTH - 1)) >> LOG_RUN);

  always_comb begin
    pass_next = 4'd1;
    for (int pass = 1; pass < 8; pass++) begin
      if (run_total > (COUNT_BITS-1)'(1 << pass)) begin
        pass_next = 4'(pass + 1);
      end
    end
  end

  assign pad_done = pending_valid_q ? (pad_pos_q == size_q) : (pad_pos_q + COUNT_BITS'(2) == size_q);

  // page state
  always_comb begin
    state_next = state_q;
    case (state_q)
      IDLE: begin
        if (take) begin
          state_next = beat_last_q ? SIZE : LOAD;
        end
      end
      LOAD: begin
        if (page_end) begin
          state_next = SIZE;
        end
      end
      SIZE: begin
        state_next = PAD;
      end
      PAD: begin
        if (pad_done) begin
          state_next = GUARD;
        end
      end
      GUARD: begin
        if (guard_q == GUARD_BITS'(GRANT_GUARD)) begin
          state_next = IDLE;
        end
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  always_ff @(posedge clk_gated) begin
    if (reset_logic) begin
      state_q <= IDLE;
    end else begin
      state_q <= state_next;
    end
  end

  // Ready must stay high from the edge that accepts a page's first beat and fall at the edge
  // that accepts its tlast beat, so that a page never pauses and the next page waits at the
  // source. The tvalid and tlast pins therefore reach the ready registers through a mux, the
  // only input path without a register in front. The pin copy of ready drives nothing else,
  // and a twin drives the pin register enables.
  assign accepting = s_axis_tvalid & capture_q;
  assign ready_next = accepting ? ~s_axis_tlast
                    : (state_next == LOAD) | ((state_next == IDLE) & load_grant);

  always_ff @(posedge clk_gated) begin
    if (reset_pins | reset_logic) begin
      ready_q <= 1'b0;
      capture_q <= 1'b0;
    end else begin
      ready_q <= ready_next;
      capture_q <= ready_next;
    end
  end

  always_ff @(posedge clk_gated) begin
    if (state_q == GUARD) begin
      guard_q <= guard_q + GUARD_BITS'(1);
    end else begin
      guard_q <= '0;
    end
  end

  // count, order and flags
  always_ff @(posedge clk_gated) begin
    if (take) begin
      count_q <= count_next;
      if (first_beat) begin
        order_q <= beat_order_q;
        keep_error_q <= bad_keep;
        overlong_q <= page_full & (value_total != 2'd0);
      end else begin
        keep_error_q <= keep_error_q | bad_keep;
        overlong_q <= overlong_q | (page_full & (value_total != 2'd0));
      end
    end
  end

  always_ff @(posedge clk_gated) begin
    if (reset_logic | (state_q == SIZE)) begin
      page_full_q <= 1'b0;
    end else if (take) begin
      page_full_q <= page_full_next;
    end
  end

  // size and padding position
  always_ff @(posedge clk_gated) begin
    if (state_q == SIZE) begin
      size_q <= COUNT_BITS'(RUN_LENGTH) << pass_next;
      pad_pos_q <= count_q + COUNT_BITS'(count_q[0]);
    end else if ((state_q == PAD) & ~pending_valid_q) begin
      pad_pos_q <= pad_pos_q + COUNT_BITS'(2);
    end
  end

  // page context
  always_ff @(posedge clk_gated) begin
    if (state_q == SIZE) begin
      ctx_q.order_signed <= order_q;
      ctx_q.value_count <= count_q;
      ctx_q.pass_count <= pass_next;
      ctx_q.keep_error <= keep_error_q;
      ctx_q.overlong <= overlong_q;
      ctx_q.empty <= (count_q == '0);
    end
  end

  // pending pair
  always_ff @(posedge clk_gated) begin
    if (reset_logic) begin
      pending_valid_q <= 1'b0;
    end else if (beat_pair_valid) begin
      pending_valid_q <= 1'b1;
    end else if (state_q == PAD) begin
      pending_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk_gated) begin
    if (beat_pair_valid) begin
      pending_q <= beat_pair;
    end
  end

  // pair output
  always_ff @(posedge clk_gated) begin
    if (reset_logic) begin
      pair_valid_q <= 1'b0;
      pair_last_q <= 1'b0;
      ctx_valid_q <= 1'b0;
    end else begin
      pair_valid_q <= (beat_pair_valid & pending_valid_q) | (state_q == PAD);
      pair_last_q <= (state_q == PAD) & pad_done;
      ctx_valid_q <= (state_q == PAD) & pad_done;
    end
  end

  always_ff @(posedge clk_gated) begin
    if (state_q == PAD) begin
      if (pending_valid_q) begin
        pair_q <= pending_q;
      end else begin
        pair_q[0].pad <= 1'b1;
        pair_q[0].key <= '1;
        pair_q[0].pos <= pad_pos_q[POS_BITS-1:0];
        pair_q[1].pad <= 1'b1;
        pair_q[1].key <= '1;
        pair_q[1].pos <= pad_pos_q[POS_BITS-1:0] + POS_BITS'(1);
      end
    end else if (beat_pair_valid) begin
      pair_q <= pending_q;
    end
  end

  assign s_axis_tready = ready_q;
  assign pair_valid = pair_valid_q;
  assign pair = pair_q;
  assign pair_last = pair_last_q;
  assign page_ctx_valid = ctx_valid_q;
  assign page_ctx = ctx_q;
  assign page_receiving = beat_valid_q | (state_q != IDLE);

endmodule
