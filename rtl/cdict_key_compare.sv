// Unsigned compare of two compare keys ({pad, key}) in two halves. The
// halves are registered by the user and joined in the next cycle. Each half
// is two 16-bit slices compared side by side (the top slice also holds the
// pad) and joined by one gate. Nothing reads the lowest slice's equal.
module cdict_key_compare
  import cdict_pkg::VALUE_BITS;
(
  input  logic [VALUE_BITS:0] a_key,
  input  logic [VALUE_BITS:0] b_key,
  output logic                high_below,
  output logic                high_equal,
  output logic                low_below
);

  localparam int SLICE_BITS = VALUE_BITS / 4;

  logic [3:0] slice_below;
  logic [3:0] slice_equal;

  // slice 3 is bits 64:48, with the pad
  for (genvar slice = 0; slice < 3; slice++) begin : g_slice
    localparam int LOW = slice * SLICE_BITS;

    cdict_slice_compare #(
      .WIDTH (SLICE_BITS)
    ) u_compare (
      .a     (a_key[LOW+SLICE_BITS-1:LOW]),
      .b     (b_key[LOW+SLICE_BITS-1:LOW]),
      .below (slice_below[slice]),
      .equal (slice_equal[slice])
    );
  end

  cdict_slice_compare #(
    .WIDTH (VALUE_BITS + 1 - 3 * SLICE_BITS)
  ) u_top_compare (
    .a     (a_key[VALUE_BITS:3*SLICE_BITS]),
    .b     (b_key[VALUE_BITS:3*SLICE_BITS]),
    .below (slice_below[3]),
    .equal (slice_equal[3])
  );

  // pairs of slices
  assign high_below = slice_below[3] | (slice_equal[3] & slice_below[2]);
  assign high_equal = slice_equal[3] & slice_equal[2];
  assign low_below = slice_below[1] | (slice_equal[1] & slice_below[0]);

endmodule
