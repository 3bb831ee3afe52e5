// Feedback merge: holds the upper two elements of the merge so far. Each
// word is merged with the held pair, the lower two of the four go out and the
// upper two are held. The first word of a merge pushes the previous merge's
// held pair out in the same cycle, and the pass ends with one cycle that
// pushes out the last held pair alone.
//
// The compares are made one cycle ahead: while a word is merged, the next
// word (still in the chosen register) is compared against all four elements
// that can be held afterwards, and the merge table then picks the four
// results that apply. The loop is therefore a small table and a mux, and no
// 65-bit compare sits inside it.
module cdict_feedback_merge
  import cdict_pkg::element_t;
  import cdict_pkg::ELEMENT_BITS;
(
  input  logic           clk,
  input  logic           reset_logic,

  // chosen word
  input  logic           chosen_valid,
  input  element_t [1:0] chosen_word,
  input  logic           chosen_first,
  input  logic           chosen_end,
  input  logic           chosen_to_dedup,
  input  logic           chosen_dest,

  // merged words
  output logic           out_valid,
  output element_t [1:0] out_word,
  output logic           out_merge_end,
  output logic           out_pass_end,
  output logic           out_to_dedup,
  output logic           out_dest,

  // the pass has left the select
  output logic           pass_done
);

  // candidate order in the one-hot selects
  localparam int H0 = 0;
  localparam int H1 = 1;
  localparam int W0 = 2;
  localparam int W1 = 3;

  element_t [1:0]  word_q;
  logic            word_valid_q;
  logic            word_first_q;
  logic            word_end_q;
  logic            word_to_dedup_q;
  logic            word_dest_q;
  logic [3:0][2:0] next0_parts_q;
  logic [3:0][2:0] next1_parts_q;
  logic [3:0]      held0_select_q;
  logic [3:0]      held1_select_q;
  logic [1:0][2:0] w0_parts;
  logic [1:0][2:0] w1_parts;
  logic [1:0]      w0_below;
  logic [1:0]      w1_below;

  element_t [1:0] held_q;
  logic           held_valid_q;
  logic           held_to_dedup_q;
  logic           held_dest_q;
  logic           flush_q;

  logic           out_valid_q;
  element_t [1:0] out_word_q;
  logic           out_merge_end_q;
  logic           out_pass_end_q;
  logic           out_to_dedup_q;
  logic           out_dest_q;

  element_t [3:0]  candidate;
  logic [3:0][2:0] next0_parts;
  logic [3:0][2:0] next1_parts;
  logic            merge_step;
  logic            start_step;
  logic            flush_step;
  logic [3:0]      upper0_select;
  logic [3:0]      upper1_select;
  logic [3:0]      held0_select;
  logic [3:0]      held1_select;
  logic [3:0]      lower1_select;
  element_t [1:0]  lower;
  element_t        held0_next;
  element_t        held1_next;

  // pick the compares of the held pair, then join their halves
  always_comb begin
    w0_parts = '0;
    w1_parts = '0;
    for (int index = 0; index < 4; index++) begin
      w0_parts[0] = w0_parts[0] | ({3{held0_select_q[index]}} & next0_parts_q[index]);
      w0_parts[1] = w0_parts[1] | ({3{held1_select_q[index]}} & next0_parts_q[index]);
      w1_parts[0] = w1_parts[0] | ({3{held0_select_q[index]}} & next1_parts_q[index]);
      w1_parts[1] = w1_parts[1] | ({3{held1_select_q[index]}} & next1_parts_q[index]);
    end
    for (int held = 0; held < 2; held++) begin
      w0_below[held] = w0_parts[held][2] | (w0_parts[held][1] & w0_parts[held][0]);
      w1_below[held] = w1_parts[held][2] | (w1_parts[held][1] & w1_parts[held][0]);
    end
  end

  assign merge_step = word_valid_q & ~word_first_q;
  assign start_step = word_valid_q & word_first_q;
  assign flush_step = ~word_valid_q & flush_q;

  // Merge table of two sorted pairs from the registered compares. Of the
  // upper pair the larger takes one compare and the smaller is the third of
  // the four.
  assign upper1_select[H0] = 1'b0;
  assign upper1_select[H1] = w1_below[1];
  assign upper1_select[W0] = 1'b0;
  assign upper1_select[W1] = ~w1_below[1];
  assign upper0_select[H0] = w1_below[0];
  assign upper0_select[H1] = w0_below[1] & ~w1_below[0] & ~w1_below[1];
  assign upper0_select[W0] = ~w0_below[1];
  assign upper0_select[W1] = w0_below[1] & ~w1_below[0] & w1_below[1];
  assign lower1_select[H0] = w0_below[0] & ~w1_below[0];
  assign lower1_select[H1] = ~w0_below[1];
  assign lower1_select[W0] = w0_below[1] & ~w0_below[0];
  assign lower1_select[W1] = w1_below[0];

  // what is held after this cycle
  always_comb begin
    if (merge_step) begin
      held0_select = upper0_select;
      held1_select = upper1_select;
    end else if (start_step) begin
      held0_select = 4'b0001 << W0;
      held1_select = 4'b0001 << W1;
    end else begin
      held0_select = 4'b0001 << H0;
      held1_select = 4'b0001 << H1;
    end
  end

  assign candidate[H0] = held_q[0];
  assign candidate[H1] = held_q[1];
  assign candidate[W0] = word_q[0];
  assign candidate[W1] = word_q[1];

  always_comb begin
    held0_next = '0;
    held1_next = '0;
    lower[1] = '0;
    for (int index = 0; index < 4; index++) begin
      held0_next = held0_next | ({ELEMENT_BITS{held0_select[index]}} & candidate[index]);
      held1_next = held1_next | ({ELEMENT_BITS{held1_select[index]}} & candidate[index]);
      lower[1] = lower[1] | ({ELEMENT_BITS{lower1_select[index]}} & candidate[index]);
    end
    lower[0] = w0_below[0] ? word_q[0] : held_q[0];
  end

  // The compares are made a cycle ahead. While a word is merged, the next
  // word (still in the chosen register) is compared against all four
  // elements that can be held afterwards, and the next cycle picks the
  // results that apply. The loop is then two small muxes and a table, with
  // no 65-bit compare inside it.
  for (genvar index = 0; index < 4; index++) begin : g_candidate
    cdict_key_compare u_next0 (
      .a_key      ({chosen_word[0].pad, chosen_word[0].key}),
      .b_key      ({candidate[index].pad, candidate[index].key}),
      .high_below (next0_parts[index][2]),
      .high_equal (next0_parts[index][1]),
      .low_below  (next0_parts[index][0])
    );

    cdict_key_compare u_next1 (
      .a_key      ({chosen_word[1].pad, chosen_word[1].key}),
      .b_key      ({candidate[index].pad, candidate[index].key}),
      .high_below (next1_parts[index][2]),
      .high_equal (next1_parts[index][1]),
      .low_below  (next1_parts[index][0])
    );
  end

  always_ff @(posedge clk) begin
    next0_parts_q <= next0_parts;
    next1_parts_q <= next1_parts;
    held0_select_q <= held0_select;
    held1_select_q <= held1_select;
  end


  // word stage
  always_ff @(posedge clk) begin
    if (reset_logic) begin
      word_valid_q <= 1'b0;
      word_first_q <= 1'b0;
      word_end_q <= 1'b0;
      word_to_dedup_q <= 1'b0;
      word_dest_q <= 1'b0;
    end else begin
      word_valid_q <= chosen_valid;
      word_first_q <= chosen_first;
      word_end_q <= chosen_end;
      word_to_dedup_q <= chosen_to_dedup;
      word_dest_q <= chosen_dest;
    end
  end

  always_ff @(posedge clk) begin
    if (chosen_valid) begin
      word_q <= chosen_word;
    end
  end

  // held pair
  always_ff @(posedge clk) begin
    if (reset_logic) begin
      held_valid_q <= 1'b0;
      flush_q <= 1'b0;
    end else begin
      if (start_step) begin
        held_valid_q <= 1'b1;
      end else if (flush_step) begin
        held_valid_q <= 1'b0;
      end
      flush_q <= word_valid_q & word_end_q;
    end
  end

  always_ff @(posedge clk) begin
    if (merge_step | start_step) begin
      held_q <= {held1_next, held0_next};
    end
    if (start_step) begin
      held_to_dedup_q <= word_to_dedup_q;
      held_dest_q <= word_dest_q;
    end
  end

  // output register
  always_ff @(posedge clk) begin
    if (reset_logic) begin
      out_valid_q <= 1'b0;
      out_merge_end_q <= 1'b0;
      out_pass_end_q <= 1'b0;
      out_to_dedup_q <= 1'b0;
      out_dest_q <= 1'b0;
    end else if (merge_step) begin
      out_valid_q <= 1'b1;
      out_merge_end_q <= 1'b0;
      out_pass_end_q <= 1'b0;
      out_to_dedup_q <= word_to_dedup_q;
      out_dest_q <= word_dest_q;
    end else if (start_step | flush_step) begin
      out_valid_q <= held_valid_q;
      out_merge_end_q <= 1'b1;
      out_pass_end_q <= flush_q;
      out_to_dedup_q <= held_to_dedup_q;
      out_dest_q <= held_dest_q;
    end else begin
      out_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (merge_step) begin
      out_word_q <= lower;
    end else if (start_step | flush_step) begin
      out_word_q <= held_q;
    end
  end

  assign out_valid = out_valid_q;
  assign out_word = out_word_q;
  assign out_merge_end = out_merge_end_q;
  assign out_pass_end = out_pass_end_q;
  assign out_to_dedup = out_to_dedup_q;
  assign out_dest = out_dest_q;
  assign pass_done = flush_q;

endmodule
