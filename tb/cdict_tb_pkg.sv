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

  // LAST_PAGE word of a page
  function automatic logic [31:0] last_page_word(input int count, input int dict, input int width);
    logic [31:0] word;
    word = '0;
    word[10:0] = count[10:0];
    word[26:16] = dict[10:0];
    word[31:28] = width[3:0];
    return word;
  endfunction

endpackage
