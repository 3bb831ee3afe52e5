// Unsigned compare of two compare keys ({pad, key}) in two halves. The
// halves are registered by the user and joined in the next cycle, which
// takes one gate there and keeps the 65-bit compare to half its depth.
module cdict_key_compare
  import cdict_pkg::VALUE_BITS;
(
  input  logic [VALUE_BITS:0] a_key,
  input  logic [VALUE_BITS:0] b_key,
  output logic                high_below,
  output logic                high_equal,
  output logic                low_below
);

  localparam int LOW_BITS = VALUE_BITS / 2;

  assign high_below = a_key[VALUE_BITS:LOW_BITS] < b_key[VALUE_BITS:LOW_BITS];
  assign high_equal = a_key[VALUE_BITS:LOW_BITS] == b_key[VALUE_BITS:LOW_BITS];
  assign low_below = a_key[LOW_BITS-1:0] < b_key[LOW_BITS-1:0];

endmodule
