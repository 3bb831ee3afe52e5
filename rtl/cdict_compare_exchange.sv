// One compare-exchange of the sorting network on the key {pad, key}
module cdict_compare_exchange
  import cdict_pkg::*;
#(
  parameter bit DESCENDING = 1'b0
) (
  input  element_t first_i,
  input  element_t second_i,
  output element_t first_o,
  output element_t second_o
);

  logic first_above;
  logic swap;

  assign first_above = {first_i.pad, first_i.key} > {second_i.pad, second_i.key};
  assign swap = DESCENDING ? ({first_i.pad, first_i.key} < {second_i.pad, second_i.key}) : first_above;

  assign first_o = swap ? second_i : first_i;
  assign second_o = swap ? first_i : second_i;

endmodule
