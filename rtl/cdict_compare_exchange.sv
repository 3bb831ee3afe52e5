// Compare of one compare-exchange of the sorting network, on the key
// {pad, key}. The compare is the sliced one of the merger, joined in the same
// cycle. The sorter registers the decision with the unexchanged pair and
// makes the exchange after the register.
module cdict_compare_exchange
  import cdict_pkg::*;
#(
  parameter bit DESCENDING = 1'b0
) (
  input  element_t first_i,
  input  element_t second_i,
  output logic     swap_o
);

  logic [VALUE_BITS:0] lower_key;
  logic [VALUE_BITS:0] upper_key;
  logic                high_below;
  logic                high_equal;
  logic                low_below;

  // ascending swaps when second is below first, descending the other way
  assign lower_key = DESCENDING ? {first_i.pad, first_i.key} : {second_i.pad, second_i.key};
  assign upper_key = DESCENDING ? {second_i.pad, second_i.key} : {first_i.pad, first_i.key};

  cdict_key_compare u_compare (
    .a_key      (lower_key),
    .b_key      (upper_key),
    .high_below (high_below),
    .high_equal (high_equal),
    .low_below  (low_below)
  );

  assign swap_o = high_below | (high_equal & low_below);

endmodule
