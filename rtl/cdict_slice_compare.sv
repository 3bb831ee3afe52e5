// Unsigned less-than and equal of one key slice, as a tree of bit pairs
// rather than a carry chain, so its depth grows with the log of the width
module cdict_slice_compare #(
  parameter int WIDTH = 16
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  output logic             below,
  output logic             equal
);

  localparam int LEVELS = $clog2(WIDTH);
  localparam int SPAN = 1 << LEVELS;

  // Each level joins node pairs in place: node n takes nodes 2n+1 (upper)
  // and 2n, which no lower node of the same level has written yet.
  always_comb begin
    logic [SPAN-1:0] node_below;
    logic [SPAN-1:0] node_equal;

    node_below = '0;
    node_equal = '1;
    for (int bit_index = 0; bit_index < WIDTH; bit_index++) begin
      node_below[bit_index] = ~a[bit_index] & b[bit_index];
      node_equal[bit_index] = ~(a[bit_index] ^ b[bit_index]);
    end

    for (int level = 1; level <= LEVELS; level++) begin
      for (int node = 0; node < (SPAN >> level); node++) begin
        node_below[node] = node_below[2*node+1] | (node_equal[2*node+1] & node_below[2*node]);
        node_equal[node] = node_equal[2*node+1] & node_equal[2*node];
      end
    end

    below = node_below[0];
    equal = node_equal[0];
  end

endmodule
