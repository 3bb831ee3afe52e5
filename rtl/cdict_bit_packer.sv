// Packs the eight indexes of a group at `width` bits each, index i at bits [i*width, i*width+width).
// The width is fixed for a page, so each output bit is a static choice between ten wirings.
module cdict_bit_packer
  import cdict_pkg::*;
(
  input  logic [7:0][RANK_BITS-1:0] ranks,
  input  logic [3:0]                width,
  output logic [8*RANK_BITS-1:0]    packed_bits
);

  logic [8*RANK_BITS-1:0] by_width [RANK_BITS+1];

  assign by_width[0] = '0;

  for (genvar bits = 1; bits <= RANK_BITS; bits++) begin : g_width
    for (genvar index = 0; index < 8; index++) begin : g_index
      assign by_width[bits][index*bits +: bits] = ranks[index][bits-1:0];
    end

    if (bits < RANK_BITS) begin : g_fill
      assign by_width[bits][8*RANK_BITS-1:8*bits] = '0;
    end
  end

  // widths above RANK_BITS select nothing and give zero
  always_comb begin
    packed_bits = '0;
    for (int bits = 1; bits <= RANK_BITS; bits++) begin
      packed_bits = packed_bits | ({8 * RANK_BITS{width == 4'(bits)}} & by_width[bits]);
    end
  end

endmodule
