// Select loop: each stream has a head register with its next word. Every
// cycle the first elements of the two heads are compared, the smaller head's
// word goes to the chosen register, and that head refills from its prefetch
// queue. Per-merge counters tell when a stream has used up its run, so an
// exhausted stream is never chosen while the other one still has words.
//
// Choosing by the first elements keeps the merge sorted. Take any element x
// still to come. If x is in the chosen word's stream, both chosen elements are
// at or below x. If x is in the other stream, the chosen word's first element
// is at or below x, because it was the smallest left, and so is each element
// held in the feedback merge: it is at or below everything left in its own
// stream, and when it came from the chosen word's stream it is also at or
// below the chosen word. Either way two of the four merged elements are at or
// below x, so the lower two that go out are too.
module cdict_select
  import cdict_pkg::element_t;
  import cdict_pkg::VALUE_BITS;
(
  input  logic                clk,
  input  logic                reset_logic,

  // pass set-up
  input  logic                pass_start,
  input  logic                pass_last,
  input  logic                pass_dest,
  input  logic [8:0]          pass_run_words,
  input  logic [8:0]          pass_stream_words,

  // stall from dedup and scatter, honoured in the last pass
  input  logic                hold,

  // prefetch queues
  input  logic                front_a_valid,
  input  element_t [1:0]      front_a_word,
  input  logic [VALUE_BITS:0] front_a_key,
  output logic                pop_a,
  input  logic                front_b_valid,
  input  element_t [1:0]      front_b_word,
  input  logic [VALUE_BITS:0] front_b_key,
  output logic                pop_b,

  // credit return to the stream readers
  output logic                dequeue_a,
  output logic                dequeue_b,

  // chosen word
  output logic                chosen_valid,
  output element_t [1:0]      chosen_word,
  output logic                chosen_first,
  output logic                chosen_end,
  output logic                chosen_to_dedup,
  output logic                chosen_dest
);

  element_t [1:0] head_a_q;
  element_t [1:0] head_b_q;
  logic           head_a_valid_q;
  logic           head_b_valid_q;
  logic [8:0]     run_words_q;
  logic           last_pass_q;
  logic           dest_q;
  logic [8:0]     remaining_a_q;
  logic [8:0]     remaining_b_q;
  logic           live_a_q;
  logic           live_b_q;
  logic           single_a_q;
  logic           single_b_q;
  logic [9:0]     pass_remaining_q;
  logic           pass_single_q;
  logic           merge_first_q;

  logic           chosen_valid_q;
  element_t [1:0] chosen_word_q;
  logic           chosen_first_q;
  logic           chosen_end_q;
  logic           chosen_to_dedup_q;
  logic           chosen_dest_q;
  logic           dequeue_a_q;
  logic           dequeue_b_q;

  logic [2:0] head_b_front_a;
  logic [2:0] front_b_head_a;
  logic [2:0] front_b_front_a;
  logic [2:0] head_b_front_a_q;
  logic [2:0] front_b_head_a_q;
  logic [2:0] front_b_front_a_q;
  logic       load_a_q;
  logic       load_b_q;
  logic [2:0] b_below_a_parts;
  logic [2:0] b_below_a_q;
  logic       a_not_above_b;
  logic       a_wins;
  logic       take_a;
  logic       take_b;
  logic       stall;
  logic       select_a;
  logic       select_b;
  logic       selected;
  logic       merge_end;
  logic       load_a;
  logic       load_b;

  // The first elements are compared a cycle ahead for every pair of heads
  // that can follow, and the loop picks the registered result by which heads
  // were loaded, so no 65-bit compare sits inside it. Ties go to A.
  always_comb begin
    case ({load_b_q, load_a_q})
      2'b01: b_below_a_parts = head_b_front_a_q;
      2'b10: b_below_a_parts = front_b_head_a_q;
      2'b11: b_below_a_parts = front_b_front_a_q;
      default: b_below_a_parts = b_below_a_q;
    endcase
  end

  assign a_not_above_b = ~(b_below_a_parts[2] | (b_below_a_parts[1] & b_below_a_parts[0]));
  assign a_wins = ~live_b_q | (head_b_valid_q & a_not_above_b);
  assign take_a = live_a_q & head_a_valid_q & a_wins;
  assign take_b = live_b_q & head_b_valid_q & (~live_a_q | (head_a_valid_q & ~a_not_above_b));
  assign stall = hold & last_pass_q;
  assign select_a = take_a & ~stall;
  assign select_b = take_b & ~stall;
  assign selected = select_a | select_b;
  assign merge_end = (select_a & single_a_q & ~live_b_q) | (select_b & single_b_q & ~live_a_q);

  // head refill
  assign load_a = select_a | ~head_a_valid_q;
  assign load_b = select_b | ~head_b_valid_q;
  assign pop_a = load_a & front_a_valid;
  assign pop_b = load_b & front_b_valid;

  always_ff @(posedge clk) begin
    if (reset_logic) begin
      head_a_valid_q <= 1'b0;
      head_b_valid_q <= 1'b0;
    end else begin
      if (load_a) begin
        head_a_valid_q <= front_a_valid;
      end
      if (load_b) begin
        head_b_valid_q <= front_b_valid;
      end
    end
  end

  cdict_key_compare u_head_b_front_a (
    .a_key      ({head_b_q[0].pad, head_b_q[0].key}),
    .b_key      (front_a_key),
    .high_below (head_b_front_a[2]),
    .high_equal (head_b_front_a[1]),
    .low_below  (head_b_front_a[0])
  );

  cdict_key_compare u_front_b_head_a (
    .a_key      (front_b_key),
    .b_key      ({head_a_q[0].pad, head_a_q[0].key}),
    .high_below (front_b_head_a[2]),
    .high_equal (front_b_head_a[1]),
    .low_below  (front_b_head_a[0])
  );

  cdict_key_compare u_front_b_front_a (
    .a_key      (front_b_key),
    .b_key      (front_a_key),
    .high_below (front_b_front_a[2]),
    .high_equal (front_b_front_a[1]),
    .low_below  (front_b_front_a[0])
  );

  always_ff @(posedge clk) begin
    head_b_front_a_q <= head_b_front_a;
    front_b_head_a_q <= front_b_head_a;
    front_b_front_a_q <= front_b_front_a;
    b_below_a_q <= b_below_a_parts;
  end

  always_ff @(posedge clk) begin
    if (reset_logic) begin
      load_a_q <= 1'b0;
      load_b_q <= 1'b0;
    end else begin
      load_a_q <= load_a;
      load_b_q <= load_b;
    end
  end

  always_ff @(posedge clk) begin
    if (pop_a) begin
      head_a_q <= front_a_word;
    end
    if (pop_b) begin
      head_b_q <= front_b_word;
    end
  end

  // pass settings
  always_ff @(posedge clk) begin
    if (reset_logic) begin
      run_words_q <= '0;
      last_pass_q <= 1'b0;
      dest_q <= 1'b0;
    end else if (pass_start) begin
      run_words_q <= pass_run_words;
      last_pass_q <= pass_last;
      dest_q <= pass_dest;
    end
  end

  // Words left in the current merge. The flags are kept beside the counters
  // so that the select reads them straight from registers.
  always_ff @(posedge clk) begin
    if (reset_logic) begin
      remaining_a_q <= '0;
      remaining_b_q <= '0;
      live_a_q <= 1'b0;
      live_b_q <= 1'b0;
      single_a_q <= 1'b0;
      single_b_q <= 1'b0;
    end else if (pass_start) begin
      remaining_a_q <= pass_run_words;
      remaining_b_q <= pass_run_words;
      live_a_q <= pass_run_words != '0;
      live_b_q <= pass_run_words != '0;
      single_a_q <= pass_run_words == 9'd1;
      single_b_q <= pass_run_words == 9'd1;
    end else if (merge_end) begin
      remaining_a_q <= run_words_q;
      remaining_b_q <= run_words_q;
      live_a_q <= run_words_q != '0;
      live_b_q <= run_words_q != '0;
      single_a_q <= run_words_q == 9'd1;
      single_b_q <= run_words_q == 9'd1;
    end else begin
      if (select_a) begin
        remaining_a_q <= remaining_a_q - 9'd1;
        live_a_q <= ~single_a_q;
        single_a_q <= remaining_a_q == 9'd2;
      end
      if (select_b) begin
        remaining_b_q <= remaining_b_q - 9'd1;
        live_b_q <= ~single_b_q;
        single_b_q <= remaining_b_q == 9'd2;
      end
    end
  end

  // words left in the pass
  always_ff @(posedge clk) begin
    if (reset_logic) begin
      pass_remaining_q <= '0;
      pass_single_q <= 1'b0;
      merge_first_q <= 1'b0;
    end else if (pass_start) begin
      pass_remaining_q <= {pass_stream_words, 1'b0};
      pass_single_q <= 1'b0;
      merge_first_q <= 1'b1;
    end else begin
      if (selected) begin
        pass_remaining_q <= pass_remaining_q - 10'd1;
        pass_single_q <= pass_remaining_q == 10'd2;
      end
      merge_first_q <= merge_end | (merge_first_q & ~selected);
    end
  end

  // chosen register and the credit copies of the select
  always_ff @(posedge clk) begin
    if (reset_logic) begin
      chosen_valid_q <= 1'b0;
      chosen_first_q <= 1'b0;
      chosen_end_q <= 1'b0;
      chosen_to_dedup_q <= 1'b0;
      chosen_dest_q <= 1'b0;
      dequeue_a_q <= 1'b0;
      dequeue_b_q <= 1'b0;
    end else begin
      chosen_valid_q <= selected;
      chosen_first_q <= merge_first_q;
      chosen_end_q <= pass_single_q;
      chosen_to_dedup_q <= last_pass_q;
      chosen_dest_q <= dest_q;
      dequeue_a_q <= select_a;
      dequeue_b_q <= select_b;
    end
  end

  // the data follows the compare, not the hold
  always_ff @(posedge clk) begin
    if (take_a | take_b) begin
      chosen_word_q <= take_a ? head_a_q : head_b_q;
    end
  end

  assign chosen_valid = chosen_valid_q;
  assign chosen_word = chosen_word_q;
  assign chosen_first = chosen_first_q;
  assign chosen_end = chosen_end_q;
  assign chosen_to_dedup = chosen_to_dedup_q;
  assign chosen_dest = chosen_dest_q;
  assign dequeue_a = dequeue_a_q;
  assign dequeue_b = dequeue_b_q;

endmodule
