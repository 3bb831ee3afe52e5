`timescale 1ns/1ps

// Common functions of the testbench
package cdict_tb_pkg;

  // xorshift32, so that a seed gives the same traffic in every simulator
  function automatic int unsigned next_random(ref int unsigned state);
    int unsigned value;
    value = (state == 0) ? 32'h1234_5678 : state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    state = value;
    return value;
  endfunction

  function automatic int unsigned random_below(ref int unsigned state, input int unsigned limit);
    return next_random(state) % limit;
  endfunction

  // STATUS event of every completed page, with or without a flag (DONE)
  localparam int STATUS_DONE = 8;

  // LAST_PAGE word of a page
  function automatic logic [31:0] last_page_word(input int count, input int dict, input int width);
    logic [31:0] word;
    word = '0;
    word[10:0] = count[10:0];
    word[26:16] = dict[10:0];
    word[31:28] = width[3:0];
    return word;
  endfunction

  // Expected output of the block, one beat
  typedef struct packed {
    logic         user;
    logic         last;
    logic [15:0]  keep;
    logic [127:0] data;
  } output_beat_t;

  // Page model, used for pages that the bench makes up itself and checked
  // against every page of the vector files when they are loaded.

  function automatic void append_varint(ref logic [7:0] page_bytes [$], input int number);
    while (number >= 128) begin
      page_bytes.push_back(8'h80 | 8'(number & 127));
      number = number >> 7;
    end
    page_bytes.push_back(8'(number));
  endfunction

  function automatic void encode_index_page(input int ranks [$], input int width, ref logic [7:0] page_bytes [$]);
    int count;
    int groups;
    int group;
    bit uniform [$];

    count = ranks.size();
    groups = (count + 7) / 8;
    page_bytes.delete();
    page_bytes.push_back(8'(width));

    // uniform groups
    for (int g = 0; g < groups; g++) begin
      bit same;
      same = 1'b1;
      for (int p = 8 * g; p < 8 * g + 8 && p < count; p++) begin
        same &= ranks[p] == ranks[8 * g];
      end
      uniform.push_back(same);
    end

    // runs in position order
    group = 0;
    while (group < groups) begin
      int first;
      first = group;
      if (uniform[group]) begin
        int index;
        int end_position;
        index = ranks[8 * group];
        while (group < groups && uniform[group] && ranks[8 * group] == index) begin
          group++;
        end
        end_position = (8 * group < count) ? 8 * group : count;
        append_varint(page_bytes, (end_position - 8 * first) << 1);
        for (int b = 0; b < (width + 7) / 8; b++) begin
          page_bytes.push_back(8'(index >> (8 * b)));
        end
      end else begin
        int packed_bits;
        int filled;
        while (group < groups && !uniform[group]) begin
          group++;
        end
        append_varint(page_bytes, ((group - first) << 1) | 1);
        packed_bits = 0;
        filled = 0;
        for (int p = 8 * first; p < 8 * group; p++) begin
          packed_bits |= ((p < count) ? ranks[p] : 0) << filled;
          filled += width;
          while (filled >= 8) begin
            page_bytes.push_back(8'(packed_bits));
            packed_bits = packed_bits >> 8;
            filled -= 8;
          end
        end
      end
    end
  endfunction

  // Dictionary page and index page of a page of values
  function automatic void model_page(input logic [63:0] values [$], input bit order_signed,
                                     ref output_beat_t beats [$], output int dict, output int width);
    logic [63:0] sign_flip;
    logic [63:0] value_of [logic [63:0]];
    int          rank_of [logic [63:0]];
    logic [63:0] dictionary [$];
    int          ranks [$];
    logic [7:0]  page_bytes [$];
    logic [63:0] key;

    // an associative array walks its keys in ascending order
    sign_flip = {order_signed, 63'b0};
    foreach (values[i]) begin
      value_of[values[i] ^ sign_flip] = values[i];
    end
    if (value_of.first(key)) begin
      do begin
        rank_of[key] = dictionary.size();
        dictionary.push_back(value_of[key]);
      end while (value_of.next(key));
    end
    foreach (values[i]) begin
      ranks.push_back(rank_of[values[i] ^ sign_flip]);
    end
    dict = dictionary.size();
    width = (dict <= 1) ? 0 : $clog2(dict);
    encode_index_page(ranks, width, page_bytes);

    // dictionary beats
    beats.delete();
    if (dict == 0) begin
      beats.push_back('{user: 1'b0, last: 1'b1, keep: 16'h0000, data: 128'h0});
    end
    for (int i = 0; i < dict; i += 2) begin
      if (i + 1 < dict) begin
        beats.push_back('{user: 1'b0, last: i + 2 >= dict, keep: 16'hffff, data: {dictionary[i + 1], dictionary[i]}});
      end else begin
        beats.push_back('{user: 1'b0, last: 1'b1, keep: 16'h00ff, data: {64'h0, dictionary[i]}});
      end
    end

    // index beats
    for (int start = 0; start < page_bytes.size(); start += 16) begin
      output_beat_t beat;
      beat = '0;
      beat.user = 1'b1;
      beat.last = start + 16 >= page_bytes.size();
      for (int lane = 0; lane < 16 && start + lane < page_bytes.size(); lane++) begin
        beat.keep[lane] = 1'b1;
        beat.data[8 * lane +: 8] = page_bytes[start + lane];
      end
      beats.push_back(beat);
    end
  endfunction

endpackage
