// Encoder of the index page. It reads the ranks back from the index banks in position order,
// four a cycle, and walks over the page twice. The first pass marks for every group of eight
// whether it is uniform and whether it starts a new run. The second pass reads the ranks again,
// measures each run from those marks before its header is due, and sends the width byte, the
// run headers and the run data as chunks of at most 12 bytes to the byte packer.
module cdict_encoder
  import cdict_pkg::*;
(
  input  logic                      clk,
  input  logic                      reset_logic,
  input  logic                      scan_en,

  input  logic                      encode_start,
  input  logic [COUNT_BITS-1:0]     encode_count,
  input  logic [COUNT_BITS-1:0]     encode_dict_count,
  output logic                      encode_busy,

  output logic                      index_rd_en,
  output logic [7:0]                index_rd_addr,
  input  logic [3:0][RANK_BITS-1:0] index_rd_rank,

  output logic                      index_valid,
  input  logic                      index_ready,
  output logic [127:0]              index_data,
  output logic [15:0]               index_keep,
  output logic                      index_last
);

  localparam int RETURN_DEPTH = 4;
  localparam int GROUPS = PAGE_VALUES / 8;

  typedef enum logic [2:0] {
    IDLE,
    SETUP,
    SCAN,
    EMIT,
    DRAIN
  } phase_t;

  typedef enum logic [1:0] {
    RUN_SEEK,
    RUN_HEADER,
    RUN_READY,
    RUN_DONE
  } run_state_t;

  logic clk_gated;

  phase_t phase_q;
  phase_t phase_next;
  logic   pass_start;

  // page
  logic [COUNT_BITS-1:0] count_q;
  logic [COUNT_BITS-1:0] dict_count_q;
  logic [3:0]            width_q;
  logic [1:0]            value_bytes_q;
  logic [8:0]            reads_q;
  logic [7:0]            group_total_q;
  logic [7:0]            last_group_q;
  logic [3:0]            width_next;

  // reads
  logic [8:0]  read_addr_q;
  logic        read_issue;
  logic [1:0]  read_flight_q;
  logic [2:0]  outstanding;

  logic [3:0][RANK_BITS-1:0] return_q [RETURN_DEPTH];
  logic [2:0]                return_fill_q;
  logic                      return_push;
  logic                      return_pop;

  // group assembly
  logic [8:0]                pop_addr_q;
  logic [1:0]                pop_fold;
  logic [3:0][RANK_BITS-1:0] pop_ranks;
  logic [3:0][RANK_BITS-1:0] half_q;
  logic                      group_valid_q;
  logic [7:0][RANK_BITS-1:0] group_q;
  logic [7:0]                group_index_q;
  logic                      group_take;
  logic                      group_free;
  logic [7:0]                pop_group;
  logic [7:0]                pop_exists;

  // first pass
  logic [GROUPS-1:0]    run_start_mark_q;
  logic [GROUPS-1:0]    uniform_mark_q;
  logic                 previous_uniform_q;
  logic [RANK_BITS-1:0] previous_value_q;
  logic                 group_uniform;
  logic                 group_continues;
  logic [7:0]           groups_done_q;

  // run tracker
  run_state_t run_state_q;
  logic [7:0] run_first_q;
  logic [7:0] run_end_q;
  logic [7:0] seek_q;
  logic       run_uniform_q;
  logic       run_final_q;
  logic [1:0] header_length_q;
  logic [15:0] header_bytes_q;
  logic       seek_stop;
  logic [7:0] run_groups;
  logic [COUNT_BITS:0] run_header_value;

  // chunks
  logic        width_pending_q;
  logic        advance;
  logic        packer_idle;
  logic        group_at_start;
  logic        group_at_end;
  logic        group_is_last;
  logic [8*RANK_BITS-1:0] packed_bits;
  logic [RANK_BITS-1:0]   run_value;
  logic [79:0] data_bits;
  logic [3:0]  data_length;
  logic [1:0]  header_length;
  logic [95:0] chunk_data;
  logic [3:0]  chunk_length;
  logic        chunk_last;

  logic        chunk_valid_q;
  logic [95:0] chunk_data_q;
  logic [3:0]  chunk_length_q;
  logic        chunk_last_q;

  // clock gate
  cdict_clock_gate u_clock_gate (
    .clk_i         (clk),
    .enable_i      (encode_start | (phase_q != IDLE) | reset_logic),
    .test_enable_i (scan_en),
    .clk_o         (clk_gated)
  );

  // page setup
  always_comb begin
    logic [COUNT_BITS-1:0] top_index;
    top_index = dict_count_q - COUNT_BITS'(1);
    width_next = 4'd0;
    for (int bits = 0; bits < RANK_BITS; bits++) begin
      if (top_index[bits]) begin
        width_next = 4'(bits + 1);
      end
    end
    if (dict_count_q <= COUNT_BITS'(1)) begin
      width_next = 4'd0;
    end
  end

  always_ff @(posedge clk_gated) begin
    if ((phase_q == IDLE) & encode_start) begin
      count_q <= encode_count;
      dict_count_q <= encode_dict_count;
    end
  end

  always_ff @(posedge clk_gated) begin
    if (phase_q == SETUP) begin
      width_q <= width_next;
      if (width_next == 4'd0) begin
        value_bytes_q <= 2'd0;
      end else if (width_next <= 4'd8) begin
        value_bytes_q <= 2'd1;
      end else begin
        value_bytes_q <= 2'd2;
      end
      group_total_q <= 8'((count_q + COUNT_BITS'(7)) >> 3);
      last_group_q <= 8'((count_q + COUNT_BITS'(7)) >> 3) - 8'd1;
      reads_q <= 9'((count_q + COUNT_BITS'(7)) >> 3) << 1;
    end
  end

  // phases
  assign pass_start = (phase_q == SETUP) | ((phase_q == SCAN) & (groups_done_q == group_total_q));

  always_comb begin
    phase_next = phase_q;
    case (phase_q)
      IDLE: begin
        if (encode_start) begin
          phase_next = SETUP;
        end
      end
      SETUP: begin
        phase_next = SCAN;
      end
      SCAN: begin
        if (groups_done_q == group_total_q) begin
          phase_next = EMIT;
        end
      end
      EMIT: begin
        if (~width_pending_q & (groups_done_q == group_total_q)) begin
          phase_next = DRAIN;
        end
      end
      DRAIN: begin
        if (~chunk_valid_q & packer_idle) begin
          phase_next = IDLE;
        end
      end
      default: begin
        phase_next = IDLE;
      end
    endcase
  end

  always_ff @(posedge clk_gated) begin
    if (reset_logic) begin
      phase_q <= IDLE;
    end else begin
      phase_q <= phase_next;
    end
  end

  assign encode_busy = (phase_q != IDLE);

  // reads
  assign outstanding = return_fill_q + 3'(read_flight_q[0]) + 3'(read_flight_q[1]);
  // All reads of a pass have been issued when its last group is taken.
  assign read_issue = ((phase_q == SCAN) | (phase_q == EMIT)) & (read_addr_q != reads_q)
                    & (outstanding < 3'(RETURN_DEPTH));

  always_ff @(posedge clk_gated) begin
    if (pass_start) begin
      read_addr_q <= '0;
    end else if (read_issue) begin
      read_addr_q <= read_addr_q + 9'd1;
    end
  end

  // Ranks are valid in the second cycle after the request.
  always_ff @(posedge clk_gated) begin
    if (reset_logic) begin
      read_flight_q <= '0;
    end else begin
      read_flight_q <= {read_flight_q[0], read_issue};
    end
  end

  assign index_rd_en = read_issue;
  assign index_rd_addr = read_addr_q[7:0];

  // return queue
  assign return_push = read_flight_q[1];

  for (genvar entry = 0; entry < RETURN_DEPTH; entry++) begin : g_return
    always_ff @(posedge clk_gated) begin
      if (return_pop & (3'(entry + 1) < return_fill_q)) begin
        return_q[entry] <= return_q[(entry + 1) % RETURN_DEPTH];
      end else if (return_push & (3'(entry) == return_fill_q - 3'(return_pop))) begin
        return_q[entry] <= index_rd_rank;
      end
    end
  end

  always_ff @(posedge clk_gated) begin
    if (reset_logic) begin
      return_fill_q <= '0;
    end else begin
      return_fill_q <= return_fill_q + 3'(return_push) - 3'(return_pop);
    end
  end

  // group assembly and unfold
  assign pop_fold = pop_addr_q[1:0] ^ pop_addr_q[3:2] ^ pop_addr_q[5:4] ^ pop_addr_q[7:6];

  for (genvar lane = 0; lane < 4; lane++) begin : g_unfold
    assign pop_ranks[lane] = return_q[0][2'(lane) ^ pop_fold];
  end

  // A group is taken at most every second cycle, so the odd pop can wait for an empty slot.
  assign group_free = ~group_valid_q;
  assign return_pop = (return_fill_q != '0) & (~pop_addr_q[0] | group_free);
  assign pop_group = pop_addr_q[8:1];

  // Values past the end of the page do not exist and read as index 0.
  always_comb begin
    for (int index = 0; index < 8; index++) begin
      pop_exists[index] = (pop_group != last_group_q) | (count_q[2:0] == 3'd0) | (3'(index) < count_q[2:0]);
    end
  end

  always_ff @(posedge clk_gated) begin
    if (pass_start) begin
      pop_addr_q <= '0;
    end else if (return_pop) begin
      pop_addr_q <= pop_addr_q + 9'd1;
    end
  end

  always_ff @(posedge clk_gated) begin
    if (return_pop & ~pop_addr_q[0]) begin
      half_q <= pop_ranks;
    end
  end

  always_ff @(posedge clk_gated) begin
    if (return_pop & pop_addr_q[0]) begin
      for (int index = 0; index < 4; index++) begin
        group_q[index] <= pop_exists[index] ? half_q[index] : '0;
        group_q[index+4] <= pop_exists[index+4] ? pop_ranks[index] : '0;
      end
      group_index_q <= pop_group;
    end
  end

  always_ff @(posedge clk_gated) begin
    if (reset_logic | pass_start) begin
      group_valid_q <= 1'b0;
    end else if (return_pop & pop_addr_q[0]) begin
      group_valid_q <= 1'b1;
    end else if (group_take) begin
      group_valid_q <= 1'b0;
    end
  end

  // first pass marks
  always_comb begin
    group_uniform = 1'b1;
    for (int index = 1; index < 8; index++) begin
      if ((group_q[index] != group_q[0]) & ((group_index_q != last_group_q) | (count_q[2:0] == 3'd0) | (3'(index) < count_q[2:0]))) begin
        group_uniform = 1'b0;
      end
    end
  end

  assign group_continues = (group_index_q != 8'd0)
                         & ((group_uniform & previous_uniform_q & (group_q[0] == previous_value_q))
                         | (~group_uniform & ~previous_uniform_q));

  always_ff @(posedge clk_gated) begin
    if ((phase_q == SCAN) & group_valid_q) begin
      run_start_mark_q[group_index_q[6:0]] <= ~group_continues;
      uniform_mark_q[group_index_q[6:0]] <= group_uniform;
      previous_uniform_q <= group_uniform;
      previous_value_q <= group_q[0];
    end
  end

  always_ff @(posedge clk_gated) begin
    if (pass_start) begin
      groups_done_q <= '0;
    end else if (group_take) begin
      groups_done_q <= groups_done_q + 8'd1;
    end
  end

  // run tracker
  assign seek_stop = (seek_q >= group_total_q) | run_start_mark_q[seek_q[6:0]];
  assign run_groups = run_end_q - run_first_q;

  always_comb begin
    logic [COUNT_BITS-1:0] run_count;
    if (run_final_q) begin
      run_count = count_q - {run_first_q, 3'b000};
    end else begin
      run_count = {run_groups, 3'b000};
    end
    if (run_uniform_q) begin
      run_header_value = {run_count, 1'b0};
    end else begin
      run_header_value = {3'b000, run_groups, 1'b1};
    end
  end

  always_ff @(posedge clk_gated) begin
    if (reset_logic) begin
      run_state_q <= RUN_DONE;
    end else if ((phase_q == SCAN) & (groups_done_q == group_total_q)) begin
      run_state_q <= (group_total_q == 8'd0) ? RUN_DONE : RUN_SEEK;
    end else begin
      case (run_state_q)
        RUN_SEEK: begin
          if (seek_stop) begin
            run_state_q <= RUN_HEADER;
          end
        end
        RUN_HEADER: begin
          run_state_q <= RUN_READY;
        end
        RUN_READY: begin
          if (group_take & (group_index_q == run_end_q - 8'd1)) begin
            run_state_q <= run_final_q ? RUN_DONE : RUN_SEEK;
          end
        end
        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge clk_gated) begin
    if ((phase_q == SCAN) & (groups_done_q == group_total_q)) begin
      run_first_q <= '0;
      seek_q <= 8'd1;
    end else if ((run_state_q == RUN_SEEK) & ~seek_stop) begin
      seek_q <= seek_q + 8'd1;
    end else if ((run_state_q == RUN_SEEK) & seek_stop) begin
      run_end_q <= seek_q;
      run_final_q <= (seek_q >= group_total_q);
      run_uniform_q <= uniform_mark_q[run_first_q[6:0]];
    end else if ((run_state_q == RUN_READY) & group_take & (group_index_q == run_end_q - 8'd1)) begin
      run_first_q <= run_end_q;
      seek_q <= run_end_q + 8'd1;
    end
  end

  // varint header
  always_ff @(posedge clk_gated) begin
    if (run_state_q == RUN_HEADER) begin
      if (run_header_value < 12'd128) begin
        header_length_q <= 2'd1;
        header_bytes_q <= {8'd0, 1'b0, run_header_value[6:0]};
      end else begin
        header_length_q <= 2'd2;
        header_bytes_q <= {3'b000, run_header_value[11:7], 1'b1, run_header_value[6:0]};
      end
    end
  end

  // chunk of one group
  assign group_take = group_valid_q & ((phase_q == SCAN) | ((phase_q == EMIT) & ~width_pending_q & (run_state_q == RUN_READY) & advance));
  assign group_at_start = (group_index_q == run_first_q);
  assign group_at_end = (group_index_q == run_end_q - 8'd1);
  assign group_is_last = (group_index_q == last_group_q);

  cdict_bit_packer u_bit_packer (
    .ranks       (group_q),
    .width       (width_q),
    .packed_bits (packed_bits)
  );

  assign run_value = group_q[0] & RANK_BITS'((11'd1 << width_q) - 11'd1);

  // A uniform run goes out with its last group rather than its first, so a
  // page that ends in one takes as long as any other and the page interval
  // does not depend on the content.
  always_comb begin
    if (run_uniform_q) begin
      header_length = group_at_end ? header_length_q : 2'd0;
      data_bits = {64'd0, 6'd0, run_value};
      data_length = group_at_end ? 4'(value_bytes_q) : 4'd0;
    end else begin
      header_length = group_at_start ? header_length_q : 2'd0;
      data_bits = packed_bits;
      data_length = width_q;
    end

    case (header_length)
      2'd1: chunk_data = {8'd0, data_bits, header_bytes_q[7:0]};
      2'd2: chunk_data = {data_bits, header_bytes_q};
      default: chunk_data = {16'd0, data_bits};
    endcase

    chunk_length = 4'(header_length) + data_length;
    chunk_last = run_final_q & group_is_last;
  end

  // chunk register
  always_ff @(posedge clk_gated) begin
    if (reset_logic | pass_start) begin
      width_pending_q <= 1'b1;
    end else if ((phase_q == EMIT) & advance) begin
      width_pending_q <= 1'b0;
    end
  end

  always_ff @(posedge clk_gated) begin
    if (reset_logic) begin
      chunk_valid_q <= 1'b0;
    end else if (advance) begin
      chunk_valid_q <= ((phase_q == EMIT) & width_pending_q) | (group_take & (phase_q == EMIT) & (chunk_length != 4'd0));
    end
  end

  always_ff @(posedge clk_gated) begin
    if (advance & (phase_q == EMIT)) begin
      if (width_pending_q) begin
        chunk_data_q <= {88'd0, 4'd0, width_q};
        chunk_length_q <= 4'd1;
        chunk_last_q <= (count_q == '0);
      end else if (group_take) begin
        chunk_data_q <= chunk_data;
        chunk_length_q <= chunk_length;
        chunk_last_q <= chunk_last;
      end
    end
  end

  cdict_byte_packer u_byte_packer (
    .clk          (clk_gated),
    .reset_logic  (reset_logic),
    .chunk_valid  (chunk_valid_q),
    .chunk_data   (chunk_data_q),
    .chunk_length (chunk_length_q),
    .chunk_last   (chunk_last_q),
    .advance      (advance),
    .idle         (packer_idle),
    .index_valid  (index_valid),
    .index_ready  (index_ready),
    .index_data   (index_data),
    .index_keep   (index_keep),
    .index_last   (index_last)
  );

endmodule
