// Load writer: run k from the run former goes to bank k mod 2 of the load
// buffer, the runs of one bank at consecutive addresses from 0.
module cdict_load_writer
  import cdict_pkg::element_t;
#(
  parameter int RUN_LENGTH = 8
) (
  input  logic           clk,
  input  logic           reset_logic,

  // buffer assigned by the sequencer
  input  logic           load_target,

  // runs
  input  logic           load_valid,
  input  element_t [1:0] load_word,
  input  logic           load_last,

  // write request to the banks
  output logic           write_valid,
  output logic           write_buffer,
  output logic           write_bank,
  output logic [7:0]     write_addr,
  output element_t [1:0] write_word,

  // the last word is in the bank registers
  output logic           load_done
);

  // words of a run, as an address bit count
  localparam int RUN_BITS = $clog2(RUN_LENGTH / 2);

  logic [8:0] word_count_q;
  logic       load_done_q;

  // The bit above the word-in-run bits is the bank, the rest is the address.
  assign write_valid = load_valid;
  assign write_buffer = load_target;
  assign write_bank = word_count_q[RUN_BITS];
  assign write_addr = {word_count_q[8:RUN_BITS+1], word_count_q[RUN_BITS-1:0]};
  assign write_word = load_word;

  always_ff @(posedge clk) begin
    if (reset_logic) begin
      word_count_q <= '0;
    end else if (load_valid) begin
      word_count_q <= load_last ? '0 : word_count_q + 9'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_logic) begin
      load_done_q <= 1'b0;
    end else begin
      load_done_q <= load_valid & load_last;
    end
  end

  assign load_done = load_done_q;

endmodule
