// Prefetch queue of one stream: the register where read data enters the merge
// core, then a small FIFO. The front is the oldest stored word, or the
// crossing register itself when nothing is stored, so a word can reach the
// head in the cycle after it crosses.
module cdict_prefetch_queue
  import cdict_pkg::element_t;
  import cdict_pkg::ELEMENT_BITS;
  import cdict_pkg::VALUE_BITS;
#(
  parameter int DEPTH = 5
) (
  input  logic                clk,
  input  logic                reset_logic,
  input  logic                scan_en,

  // from the read register
  input  logic                push_valid,
  input  element_t [1:0]      push_word,

  // to the head
  input  logic                pop,
  output logic                front_valid,
  output element_t [1:0]      front_word,
  output logic [VALUE_BITS:0] front_key
);

  localparam int LEVEL_BITS = $clog2(DEPTH + 1);
  localparam int KEY_SLICES = 4;
  localparam int SLICE_BITS = VALUE_BITS / KEY_SLICES;

  logic                  crossing_valid_q;
  element_t [1:0]        crossing_word_q;
  element_t [1:0]        entry_word [DEPTH];
  logic [DEPTH-1:0]      write_select_q;
  logic [DEPTH-1:0]      read_select_q;
  logic [KEY_SLICES-1:0][DEPTH-1:0] key_select_q;
  logic [KEY_SLICES-1:0]             key_crossing_q;
  logic [LEVEL_BITS-1:0] level_q;
  logic                  stored_q;
  logic                  take_stored;
  logic                  keep_crossing;
  logic [LEVEL_BITS-1:0] level_next;
  logic                  crossing_clk;
  logic [VALUE_BITS:0]   crossing_key;
  logic [VALUE_BITS:0]   entry_key [DEPTH];

  // crossing register
  always_ff @(posedge clk) begin
    if (reset_logic) begin
      crossing_valid_q <= 1'b0;
    end else begin
      crossing_valid_q <= push_valid;
    end
  end

  cdict_clock_gate u_crossing_gate (
    .clk_i         (clk),
    .enable_i      (push_valid),
    .test_enable_i (scan_en),
    .clk_o         (crossing_clk)
  );

  always_ff @(posedge crossing_clk) begin
    crossing_word_q <= push_word;
  end

  // The select compares the front a cycle ahead, so the front mux runs from a
  // registered one-hot select. The compare key has its own copies of it, one
  // for each 16-bit slice of the compare (the top one with the pad), to keep
  // the head load's fan-out and a 65-bit fan-out off the compare path.
  always_comb begin
    front_word = stored_q ? '0 : crossing_word_q;
    for (int index = 0; index < DEPTH; index++) begin
      front_word = front_word | ({2 * ELEMENT_BITS{read_select_q[index]}} & entry_word[index]);
    end
  end

  for (genvar key_bit = 0; key_bit <= VALUE_BITS; key_bit++) begin : g_key_bit
    localparam int SLICE = (key_bit < 3 * SLICE_BITS) ? key_bit / SLICE_BITS : KEY_SLICES - 1;

    logic [DEPTH-1:0] entry_bits;

    for (genvar index = 0; index < DEPTH; index++) begin : g_entry_bit
      assign entry_bits[index] = entry_key[index][key_bit];
    end

    assign front_key[key_bit] = (key_crossing_q[SLICE] & crossing_key[key_bit]) | (|(key_select_q[SLICE] & entry_bits));
  end

  assign crossing_key = {crossing_word_q[0].pad, crossing_word_q[0].key};

  for (genvar index = 0; index < DEPTH; index++) begin : g_entry_key
    assign entry_key[index] = {entry_word[index][0].pad, entry_word[index][0].key};
  end

  assign front_valid = stored_q | crossing_valid_q;
  assign take_stored = pop & stored_q;
  assign keep_crossing = crossing_valid_q & ~(pop & ~stored_q);
  assign level_next = level_q + LEVEL_BITS'(keep_crossing) - LEVEL_BITS'(take_stored);

  // The crossing word is written whether or not the head takes it, so the
  // select fans out only to the pointers. The slot is free: credits keep the
  // FIFO from being full while a word crosses, except when the head is empty
  // and the front leaves in the same cycle.
  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic           entry_clk;
    element_t [1:0] entry_q;

    cdict_clock_gate u_entry_gate (
      .clk_i         (clk),
      .enable_i      (crossing_valid_q & write_select_q[index]),
      .test_enable_i (scan_en),
      .clk_o         (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= crossing_word_q;
    end

    assign entry_word[index] = entry_q;
  end

  // The read select is kept at zero while nothing is stored, so the front
  // mux needs no further gating.
  always_ff @(posedge clk) begin
    if (reset_logic) begin
      write_select_q <= DEPTH'(1);
      read_select_q <= '0;
      key_select_q <= '0;
      key_crossing_q <= '1;
      level_q <= '0;
      stored_q <= 1'b0;
    end else begin
      if (keep_crossing) begin
        write_select_q <= {write_select_q[DEPTH-2:0], write_select_q[DEPTH-1]};
      end
      if (level_next == '0) begin
        read_select_q <= '0;
        key_select_q <= '0;
      end else if (!stored_q) begin
        read_select_q <= write_select_q;
        key_select_q <= {KEY_SLICES{write_select_q}};
      end else if (take_stored) begin
        read_select_q <= {read_select_q[DEPTH-2:0], read_select_q[DEPTH-1]};
        key_select_q <= {KEY_SLICES{read_select_q[DEPTH-2:0], read_select_q[DEPTH-1]}};
      end
      level_q <= level_next;
      stored_q <= level_next != '0;
      key_crossing_q <= {KEY_SLICES{level_next == '0}};
    end
  end

endmodule
