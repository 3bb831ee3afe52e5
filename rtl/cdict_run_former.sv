// Run former: gathers RUN_LENGTH elements from the input slice, sorts them in the bitonic
// network and sends the sorted run to the load writer as RUN_LENGTH/2 words of two.
// Pairs arrive at most one a cycle, so a run is complete at most every RUN_LENGTH/2 cycles
// and the serializer has always sent the previous run when the next one leaves the network.
module cdict_run_former
  import cdict_pkg::*;
#(
  parameter int RUN_LENGTH = 8
) (
  input  logic           clk,
  input  logic           reset_logic,
  input  logic           scan_en,

  input  logic           pair_valid,
  input  element_t [1:0] pair,
  input  logic           pair_last,

  output logic           load_valid,
  output element_t [1:0] load_word,
  output logic           load_last
);

  localparam int PAIRS = RUN_LENGTH / 2;
  localparam int PAIR_BITS = $clog2(PAIRS);

  logic clk_gated;
  logic active;

  element_t [1:0]            gather_q [PAIRS-1];
  logic [PAIR_BITS-1:0]      gather_count_q;
  logic                      run_valid;
  element_t [RUN_LENGTH-1:0] run_elements;

  logic                      sorted_valid;
  logic                      sorter_busy;
  logic                      sorted_last;
  element_t [RUN_LENGTH-1:0] sorted_elements;

  logic                      serial_busy_q;
  logic [PAIR_BITS-1:0]      serial_word_q;
  logic                      serial_last_q;

  logic                      load_valid_q;
  element_t [1:0]            load_word_q;
  logic                      load_last_q;
  element_t [1:0]            serial_word;

  // clock gate
  assign active = pair_valid | (gather_count_q != '0) | sorter_busy | serial_busy_q | load_valid_q;

  cdict_clock_gate u_clock_gate (
    .clk_i         (clk),
    .enable_i      (active | reset_logic),
    .test_enable_i (scan_en),
    .clk_o         (clk_gated)
  );

  // gather
  always_ff @(posedge clk_gated) begin
    if (reset_logic) begin
      gather_count_q <= '0;
    end else if (pair_valid) begin
      gather_count_q <= pair_last ? '0 : gather_count_q + PAIR_BITS'(1);
    end
  end

  for (genvar slot = 0; slot < PAIRS - 1; slot++) begin : g_gather
    always_ff @(posedge clk_gated) begin
      if (pair_valid & (gather_count_q == PAIR_BITS'(slot))) begin
        gather_q[slot] <= pair;
      end
    end

    assign run_elements[2*slot] = gather_q[slot][0];
    assign run_elements[2*slot+1] = gather_q[slot][1];
  end

  // The last pair of a run goes straight into the network.
  assign run_elements[RUN_LENGTH-2] = pair[0];
  assign run_elements[RUN_LENGTH-1] = pair[1];
  assign run_valid = pair_valid & (gather_count_q == PAIR_BITS'(PAIRS - 1));

  // sort
  cdict_bitonic_sorter #(
    .SIZE (RUN_LENGTH)
  ) u_sorter (
    .clk          (clk_gated),
    .reset_logic  (reset_logic),
    .in_valid     (run_valid),
    .in_last      (pair_last),
    .in_elements  (run_elements),
    .out_valid    (sorted_valid),
    .out_last     (sorted_last),
    .out_elements (sorted_elements),
    .busy         (sorter_busy)
  );

  // serialize
  always_ff @(posedge clk_gated) begin
    if (reset_logic) begin
      serial_busy_q <= 1'b0;
      serial_word_q <= '0;
      serial_last_q <= 1'b0;
    end else if (sorted_valid) begin
      serial_busy_q <= 1'b1;
      serial_word_q <= PAIR_BITS'(1);
      serial_last_q <= sorted_last;
    end else if (serial_busy_q) begin
      serial_busy_q <= (serial_word_q != PAIR_BITS'(PAIRS - 1));
      serial_word_q <= serial_word_q + PAIR_BITS'(1);
    end
  end

  always_ff @(posedge clk_gated) begin
    if (reset_logic) begin
      load_valid_q <= 1'b0;
      load_last_q <= 1'b0;
    end else begin
      load_valid_q <= sorted_valid | serial_busy_q;
      load_last_q <= serial_busy_q & serial_last_q & (serial_word_q == PAIR_BITS'(PAIRS - 1));
    end
  end

  always_comb begin
    serial_word = '0;
    for (int word = 0; word < PAIRS; word++) begin
      if (serial_word_q == PAIR_BITS'(word)) begin
        serial_word = {sorted_elements[2*word+1], sorted_elements[2*word]};
      end
    end
  end

  always_ff @(posedge clk_gated) begin
    if (sorted_valid) begin
      load_word_q <= {sorted_elements[1], sorted_elements[0]};
    end else if (serial_busy_q) begin
      load_word_q <= serial_word;
    end
  end

  assign load_valid = load_valid_q;
  assign load_word = load_word_q;
  assign load_last = load_last_q;

endmodule
