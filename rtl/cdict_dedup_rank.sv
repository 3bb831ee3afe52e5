// Dedup and rank, fed by the last pass with two sorted elements a cycle. Each
// element is compared with the one before it, the distinct values are
// numbered from 0, and every real element's rank goes to the scatter by its
// position. The distinct values are packed two a beat into the dictionary
// FIFO, pad elements are dropped, and at the end of the pass the dictionary
// size is reported with the last beat marked.
module cdict_dedup_rank
  import cdict_pkg::*;
#(
  parameter int FIFO_DEPTH = 12
) (
  input  logic                          clk,
  input  logic                          reset_logic,
  input  logic                          scan_en,

  // last pass
  input  logic                          start,
  input  logic                          order_signed,
  input  logic                          merged_valid,
  input  element_t [1:0]                merged_word,
  input  logic                          merged_last,

  // ranks to the scatter
  output logic [1:0]                    rank_valid,
  output logic [1:0][POS_BITS-1:0]      rank_pos,
  output logic [1:0][RANK_BITS-1:0]     rank_value,
  output logic [1:0][1:0]               rank_bank,

  // dictionary beats
  output logic                          dict_valid,
  input  logic                          dict_ready,
  output logic [127:0]                  dict_data,
  output logic [15:0]                   dict_keep,
  output logic                          dict_last,
  output logic                          dict_hold,

  // dictionary size
  output logic                          dict_count_valid,
  output logic [COUNT_BITS-1:0]         dict_count
);

  // Up to 15 values can still reach the packer after the select last ran
  // with the hold low. With the pending beat that makes nine pushes, and the
  // level leaves one entry to spare.
  localparam int HOLD_LEVEL = FIFO_DEPTH - 9;
  localparam int LEVEL_BITS = $clog2(FIFO_DEPTH + 1);
  localparam int ENTRY_BITS = 128 + 2 + 1;

  logic gated_clk;
  logic active_q;
  logic pass_open_q;

  logic [VALUE_BITS:0] previous_key_q;
  logic                previous_valid_q;
  logic                first_new;
  logic                second_new;

  logic           stage1_valid_q;
  element_t [1:0] stage1_word_q;
  logic [1:0]     stage1_new_q;
  logic           stage1_last_q;

  logic [1:0]                distinct;
  logic [COUNT_BITS-1:0]     running_q;
  logic [RANK_BITS-1:0]      previous_rank_q;
  logic [COUNT_BITS-1:0]     running_plus;
  logic [COUNT_BITS-1:0]     running_next;
  logic [RANK_BITS-1:0]      rank0;
  logic [RANK_BITS-1:0]      rank1;
  logic [VALUE_BITS-1:0]     sign_flip;
  logic [1:0]                rank_valid_q;
  logic [1:0][POS_BITS-1:0]  rank_pos_q;
  logic [1:0][RANK_BITS-1:0] rank_value_q;
  logic [1:0][1:0]           bank_fold;
  logic [1:0][1:0]           rank_bank_q;
  logic                      count_valid_q;
  logic [COUNT_BITS-1:0]     count_q;

  logic [1:0]            stage2_count_q;
  logic [VALUE_BITS-1:0] stage2_value0_q;
  logic [VALUE_BITS-1:0] stage2_value1_q;
  logic                  stage2_last_q;

  logic                  left_valid_q;
  logic [VALUE_BITS-1:0] left_value_q;
  logic                  pending_valid_q;
  logic [127:0]          pending_data_q;
  logic                  pending_half_q;
  logic                  ending_q;
  logic                  beat_valid;
  logic [127:0]          beat_data;
  logic                  left_valid_next;
  logic [VALUE_BITS-1:0] left_value_next;
  logic                  push;
  logic [127:0]          push_data;
  logic [1:0]            push_code;
  logic                  push_last;
  logic                  final_push;

  logic [ENTRY_BITS-1:0] entry_word [FIFO_DEPTH];
  logic [FIFO_DEPTH-1:0] write_select_q;
  logic [FIFO_DEPTH-1:0] read_select_q;
  logic [LEVEL_BITS-1:0] level_q;
  logic [LEVEL_BITS-1:0] level_next;
  logic                  pop;
  logic                  hold_q;
  logic [ENTRY_BITS-1:0] front;

  // clock gate, open from the start of the last pass until the FIFO drains
  always_ff @(posedge clk) begin
    if (reset_logic) begin
      pass_open_q <= 1'b0;
      active_q <= 1'b0;
    end else begin
      if (start) begin
        pass_open_q <= 1'b1;
      end else if (final_push) begin
        pass_open_q <= 1'b0;
      end
      active_q <= start | pass_open_q | (level_q != '0);
    end
  end

  cdict_clock_gate u_clock_gate (
    .clk_i         (clk),
    .enable_i      (active_q | reset_logic),
    .test_enable_i (scan_en),
    .clk_o         (gated_clk)
  );

  // equal neighbours, compared on {pad, key}
  assign first_new = ~previous_valid_q | ({merged_word[0].pad, merged_word[0].key} != previous_key_q);
  assign second_new = {merged_word[1].pad, merged_word[1].key} != {merged_word[0].pad, merged_word[0].key};

  always_ff @(posedge gated_clk) begin
    if (reset_logic) begin
      previous_valid_q <= 1'b0;
      stage1_valid_q <= 1'b0;
      stage1_last_q <= 1'b0;
    end else begin
      if (merged_valid) begin
        previous_valid_q <= ~merged_last;
      end
      stage1_valid_q <= merged_valid;
      stage1_last_q <= merged_valid & merged_last;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (merged_valid) begin
      previous_key_q <= {merged_word[1].pad, merged_word[1].key};
      stage1_word_q <= merged_word;
      stage1_new_q <= {second_new, first_new};
    end
  end

  // ranks
  assign distinct = stage1_new_q & ~{stage1_word_q[1].pad, stage1_word_q[0].pad};
  assign running_plus = running_q + COUNT_BITS'(distinct[0]);
  assign running_next = running_plus + COUNT_BITS'(distinct[1]);
  assign rank0 = distinct[0] ? running_q[RANK_BITS-1:0] : previous_rank_q;
  assign rank1 = distinct[1] ? running_plus[RANK_BITS-1:0] : rank0;
  assign sign_flip = {order_signed, {(VALUE_BITS - 1){1'b0}}};

  always_ff @(posedge gated_clk) begin
    if (reset_logic) begin
      running_q <= '0;
      previous_rank_q <= '0;
      rank_valid_q <= '0;
      count_valid_q <= 1'b0;
      count_q <= '0;
      stage2_count_q <= '0;
      stage2_last_q <= 1'b0;
    end else begin
      rank_valid_q <= '0;
      count_valid_q <= 1'b0;
      stage2_count_q <= '0;
      stage2_last_q <= 1'b0;
      if (stage1_valid_q) begin
        running_q <= stage1_last_q ? '0 : running_next;
        previous_rank_q <= rank1;
        rank_valid_q <= ~{stage1_word_q[1].pad, stage1_word_q[0].pad};
        count_valid_q <= stage1_last_q;
        stage2_count_q <= 2'(distinct[0]) + 2'(distinct[1]);
        stage2_last_q <= stage1_last_q;
        if (stage1_last_q) begin
          count_q <= running_next;
        end
      end
    end
  end

  // index bank of each position, folded here to keep it off the scatter input
  for (genvar lane = 0; lane < 2; lane++) begin : g_fold
    assign bank_fold[lane] = stage1_word_q[lane].pos[1:0] ^ stage1_word_q[lane].pos[3:2] ^ stage1_word_q[lane].pos[5:4]
                           ^ stage1_word_q[lane].pos[7:6] ^ stage1_word_q[lane].pos[9:8];
  end

  always_ff @(posedge gated_clk) begin
    if (stage1_valid_q) begin
      rank_pos_q <= {stage1_word_q[1].pos, stage1_word_q[0].pos};
      rank_bank_q <= bank_fold;
      rank_value_q <= {rank1, rank0};
      stage2_value0_q <= (distinct[0] ? stage1_word_q[0].key : stage1_word_q[1].key) ^ sign_flip;
      stage2_value1_q <= stage1_word_q[1].key ^ sign_flip;
    end
  end

  assign rank_valid = rank_valid_q;
  assign rank_pos = rank_pos_q;
  assign rank_value = rank_value_q;
  assign rank_bank = rank_bank_q;
  assign dict_count_valid = count_valid_q;
  assign dict_count = count_q;

  // pair the distinct values, lane 0 the smaller
  always_comb begin
    beat_valid = 1'b0;
    beat_data = {stage2_value0_q, left_value_q};
    left_valid_next = left_valid_q;
    left_value_next = left_value_q;
    case ({left_valid_q, stage2_count_q})
      3'b0_01: begin
        left_valid_next = 1'b1;
        left_value_next = stage2_value0_q;
      end
      3'b0_10: begin
        beat_valid = 1'b1;
        beat_data = {stage2_value1_q, stage2_value0_q};
      end
      3'b1_01: begin
        beat_valid = 1'b1;
        left_valid_next = 1'b0;
      end
      3'b1_10: begin
        beat_valid = 1'b1;
        left_value_next = stage2_value1_q;
      end
      default: begin
      end
    endcase
  end

  // One formed beat waits in the pending register, so the beat that ends the
  // page is known before it enters the FIFO. The end takes one or two cycles.
  always_comb begin
    push = 1'b0;
    push_data = pending_data_q;
    push_code = pending_half_q ? 2'b01 : 2'b11;
    push_last = 1'b0;
    final_push = 1'b0;
    if (ending_q) begin
      if (left_valid_q) begin
        push = pending_valid_q;
      end else begin
        push = 1'b1;
        push_last = 1'b1;
        final_push = 1'b1;
        if (!pending_valid_q) begin
          push_data = '0;
          push_code = 2'b00;
        end
      end
    end else begin
      push = beat_valid & pending_valid_q;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (reset_logic) begin
      left_valid_q <= 1'b0;
      pending_valid_q <= 1'b0;
      pending_half_q <= 1'b0;
      ending_q <= 1'b0;
    end else if (ending_q) begin
      if (left_valid_q) begin
        left_valid_q <= 1'b0;
        pending_valid_q <= 1'b1;
        pending_half_q <= 1'b1;
      end else begin
        pending_valid_q <= 1'b0;
        pending_half_q <= 1'b0;
        ending_q <= 1'b0;
      end
    end else begin
      left_valid_q <= left_valid_next;
      if (beat_valid) begin
        pending_valid_q <= 1'b1;
      end
      ending_q <= stage2_last_q;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (ending_q) begin
      if (left_valid_q) begin
        pending_data_q <= {{VALUE_BITS{1'b0}}, left_value_q};
      end
    end else begin
      left_value_q <= left_value_next;
      if (beat_valid) begin
        pending_data_q <= beat_data;
      end
    end
  end

  // dictionary FIFO
  assign pop = dict_ready & (level_q != '0);
  assign level_next = level_q + LEVEL_BITS'(push) - LEVEL_BITS'(pop);

  // Each entry has its own gate on the free clock, which folds in the unit
  // gate's enable: a push happens only while the unit is active.
  for (genvar index = 0; index < FIFO_DEPTH; index++) begin : g_entry
    logic                  entry_clk;
    logic [ENTRY_BITS-1:0] entry_q;

    cdict_clock_gate u_entry_gate (
      .clk_i         (clk),
      .enable_i      (push & write_select_q[index]),
      .test_enable_i (scan_en),
      .clk_o         (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= {push_data, push_code, push_last};
    end

    assign entry_word[index] = entry_q;
  end

  always_ff @(posedge gated_clk) begin
    if (reset_logic) begin
      write_select_q <= FIFO_DEPTH'(1);
      read_select_q <= FIFO_DEPTH'(1);
      level_q <= '0;
      hold_q <= 1'b0;
    end else begin
      if (push) begin
        write_select_q <= {write_select_q[FIFO_DEPTH-2:0], write_select_q[FIFO_DEPTH-1]};
      end
      if (pop) begin
        read_select_q <= {read_select_q[FIFO_DEPTH-2:0], read_select_q[FIFO_DEPTH-1]};
      end
      level_q <= level_next;
      hold_q <= level_next >= LEVEL_BITS'(HOLD_LEVEL);
    end
  end

  always_comb begin
    front = '0;
    for (int index = 0; index < FIFO_DEPTH; index++) begin
      front = front | ({ENTRY_BITS{read_select_q[index]}} & entry_word[index]);
    end
  end

  assign dict_valid = level_q != '0;
  assign dict_data = front[ENTRY_BITS-1 -: 128];
  assign dict_keep = {{8{front[2]}}, {8{front[1]}}};
  assign dict_last = front[0];
  assign dict_hold = hold_q;

endmodule
