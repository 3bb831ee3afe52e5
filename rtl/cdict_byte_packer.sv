// Byte packer of the index page: places chunks of up to 12 bytes at the running byte offset
// and cuts the stream into 16-byte beats. The offset shift and the merge are separate stages,
// and a two-entry output queue keeps index_ready off every path but its own.
module cdict_byte_packer (
  input  logic         clk,
  input  logic         reset_logic,

  input  logic         chunk_valid,
  input  logic [95:0]  chunk_data,
  input  logic [3:0]   chunk_length,
  input  logic         chunk_last,
  output logic         advance,
  output logic         idle,

  output logic         index_valid,
  input  logic         index_ready,
  output logic [127:0] index_data,
  output logic [15:0]  index_keep,
  output logic         index_last
);

  logic [3:0]   offset_q;
  logic         shift_valid_q;
  logic [215:0] shift_data_q;
  logic [4:0]   shift_end_q;
  logic         shift_last_q;

  logic [127:0] current_q;
  logic         flush_q;
  logic [3:0]   flush_end_q;

  logic         valid_q [2];
  logic [127:0] data_q [2];
  logic [15:0]  keep_q [2];
  logic         last_q [2];

  logic         room;
  logic         merge;
  logic [127:0] merged;
  logic         full_beat;
  logic         push;
  logic [127:0] push_data;
  logic [15:0]  push_keep;
  logic         push_last;
  logic         pop;

  function automatic logic [15:0] keep_of(logic [4:0] total);
    logic [15:0] keep;
    for (int lane = 0; lane < 16; lane++) begin
      keep[lane] = (5'(lane) < total);
    end
    return keep;
  endfunction

  // Nothing moves while the output queue is full or a last beat is being flushed.
  assign room = ~(valid_q[0] & valid_q[1]);
  assign advance = room & ~flush_q;

  // offset shift
  always_ff @(posedge clk) begin
    if (reset_logic) begin
      shift_valid_q <= 1'b0;
    end else if (advance) begin
      shift_valid_q <= chunk_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance & chunk_valid) begin
      shift_data_q <= {120'b0, chunk_data} << {offset_q, 3'b000};
      shift_end_q <= 5'(offset_q) + 5'(chunk_length);
      shift_last_q <= chunk_last;
    end
  end

  // running offset
  always_ff @(posedge clk) begin
    if (reset_logic) begin
      offset_q <= '0;
    end else if (advance & chunk_valid) begin
      offset_q <= chunk_last ? 4'd0 : offset_q + chunk_length;
    end
  end

  // merge into the current beat
  assign merge = advance & shift_valid_q;
  assign merged = current_q | shift_data_q[127:0];
  assign full_beat = shift_end_q[4];

  always_comb begin
    push = 1'b0;
    push_data = merged;
    push_keep = 16'hffff;
    push_last = 1'b0;
    if (flush_q & room) begin
      push = 1'b1;
      push_data = current_q;
      push_keep = keep_of({1'b0, flush_end_q});
      push_last = 1'b1;
    end else if (merge & (full_beat | shift_last_q)) begin
      push = 1'b1;
      if (full_beat) begin
        push_last = shift_last_q & (shift_end_q[3:0] == 4'd0);
      end else begin
        push_keep = keep_of(shift_end_q);
        push_last = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset_logic) begin
      current_q <= '0;
      flush_q <= 1'b0;
    end else if (flush_q & room) begin
      current_q <= '0;
      flush_q <= 1'b0;
    end else if (merge) begin
      if (full_beat) begin
        current_q <= {40'b0, shift_data_q[215:128]};
        flush_q <= shift_last_q & (shift_end_q[3:0] != 4'd0);
      end else if (shift_last_q) begin
        current_q <= '0;
      end else begin
        current_q <= merged;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (merge & full_beat) begin
      flush_end_q <= shift_end_q[3:0];
    end
  end

  // output queue
  assign pop = valid_q[0] & index_ready;

  always_ff @(posedge clk) begin
    if (reset_logic) begin
      valid_q[0] <= 1'b0;
      valid_q[1] <= 1'b0;
    end else begin
      valid_q[0] <= push | valid_q[1] | (valid_q[0] & ~pop);
      valid_q[1] <= (push & valid_q[0] & ~pop) | (valid_q[1] & ~pop);
    end
  end

  always_ff @(posedge clk) begin
    if (~valid_q[0] | (pop & ~valid_q[1])) begin
      data_q[0] <= push_data;
      keep_q[0] <= push_keep;
      last_q[0] <= push_last;
    end else if (pop) begin
      data_q[0] <= data_q[1];
      keep_q[0] <= keep_q[1];
      last_q[0] <= last_q[1];
    end
  end

  always_ff @(posedge clk) begin
    if (push & valid_q[0] & (valid_q[1] | ~pop)) begin
      data_q[1] <= push_data;
      keep_q[1] <= push_keep;
      last_q[1] <= push_last;
    end
  end

  assign idle = ~shift_valid_q & ~flush_q & ~valid_q[0] & ~valid_q[1];

  assign index_valid = valid_q[0];
  assign index_data = data_q[0];
  assign index_keep = keep_q[0];
  assign index_last = last_q[0];

endmodule
