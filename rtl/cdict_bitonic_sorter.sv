// Pipelined bitonic sorting network for SIZE elements, ascending by {pad, key}.
// Each stage is one column of independent compare-exchanges followed by a register, so a new
// set of elements can enter every cycle. The last stage loads only with valid data and holds
// the sorted set until the next one arrives, so the caller can read it out over several cycles.
// A stage registers its pairs unexchanged with the compare results, and the exchange is made
// after the register, so that the fan-out of a compare result to its 150 mux bits and the
// compare of the next stage share a cycle instead of the compare and its own fan-out.
module cdict_bitonic_sorter
  import cdict_pkg::*;
#(
  parameter int SIZE = 8
) (
  input  logic                clk,
  input  logic                reset_logic,
  input  logic                in_valid,
  input  logic                in_last,
  input  element_t [SIZE-1:0] in_elements,
  output logic                out_valid,
  output logic                out_last,
  output element_t [SIZE-1:0] out_elements,
  output logic                busy
);

  localparam int LOG_SIZE = $clog2(SIZE);
  localparam int STAGES = LOG_SIZE * (LOG_SIZE + 1) / 2;

  // stage geometry
  function automatic int stage_block(int stage);
    int index;
    int result;
    index = 0;
    result = 2;
    for (int block = 2; block <= SIZE; block = block * 2) begin
      for (int span = block / 2; span >= 1; span = span / 2) begin
        if (index == stage) begin
          result = block;
        end
        index = index + 1;
      end
    end
    return result;
  endfunction

  function automatic int stage_span(int stage);
    int index;
    int result;
    index = 0;
    result = 1;
    for (int block = 2; block <= SIZE; block = block * 2) begin
      for (int span = block / 2; span >= 1; span = span / 2) begin
        if (index == stage) begin
          result = span;
        end
        index = index + 1;
      end
    end
    return result;
  endfunction

  element_t [SIZE-1:0] stage_in [STAGES];
  element_t [SIZE-1:0] stage_q [STAGES];
  element_t [SIZE-1:0] stage_out [STAGES];
  logic [STAGES-1:0]   valid_q;
  logic [STAGES-1:0]   last_q;

  assign stage_in[0] = in_elements;

  for (genvar stage = 0; stage < STAGES; stage++) begin : g_stage
    localparam int BLOCK = stage_block(stage);
    localparam int SPAN = stage_span(stage);

    if (stage > 0) begin : g_link
      assign stage_in[stage] = stage_out[stage-1];
    end

    for (genvar lane = 0; lane < SIZE; lane++) begin : g_lane
      if ((lane & SPAN) == 0) begin : g_exchange
        logic swap;
        logic swap_q;

        cdict_compare_exchange #(
          .DESCENDING ((lane & BLOCK) != 0)
        ) u_exchange (
          .first_i  (stage_in[stage][lane]),
          .second_i (stage_in[stage][lane+SPAN]),
          .swap_o   (swap)
        );

        if (stage == STAGES - 1) begin : g_hold
          always_ff @(posedge clk) begin
            if (valid_q[stage-1]) begin
              swap_q <= swap;
            end
          end
        end else begin : g_flow
          always_ff @(posedge clk) begin
            swap_q <= swap;
          end
        end

        assign stage_out[stage][lane] = swap_q ? stage_q[stage][lane+SPAN] : stage_q[stage][lane];
        assign stage_out[stage][lane+SPAN] = swap_q ? stage_q[stage][lane] : stage_q[stage][lane+SPAN];
      end
    end

    if (stage == STAGES - 1) begin : g_hold
      always_ff @(posedge clk) begin
        if (valid_q[stage-1]) begin
          stage_q[stage] <= stage_in[stage];
        end
      end
    end else begin : g_flow
      always_ff @(posedge clk) begin
        stage_q[stage] <= stage_in[stage];
      end
    end
  end

  // valid and last
  always_ff @(posedge clk) begin
    if (reset_logic) begin
      valid_q <= '0;
      last_q <= '0;
    end else begin
      valid_q <= {valid_q[STAGES-2:0], in_valid};
      last_q <= {last_q[STAGES-2:0], in_valid & in_last};
    end
  end

  assign out_valid = valid_q[STAGES-1];
  assign out_last = last_q[STAGES-1];
  assign out_elements = stage_out[STAGES-1];
  assign busy = |valid_q;

endmodule
