// Stream reader: issues one read a cycle on its bank of the source buffer,
// from address 0 upwards, while it has credit. A credit is returned when the
// select takes a word from the stream's head, one cycle late through the
// registered dequeue. The read data passes one 2:1 buffer mux into the read
// register, which sits in the bank channel.
module cdict_stream_reader
  import cdict_pkg::element_t;
#(
  parameter int CREDITS = 6
) (
  input  logic           clk,
  input  logic           reset_logic,
  input  logic           scan_en,

  // pass set-up
  input  logic           pass_start,
  input  logic           pass_source,
  input  logic [8:0]     pass_stream_words,

  // credit return
  input  logic           dequeue,

  // read request to the banks
  output logic           read_valid,
  output logic           read_buffer,
  output logic [7:0]     read_addr,

  // macro outputs of this stream's bank in both buffers
  input  element_t [1:0] buffer0_word,
  input  element_t [1:0] buffer1_word,

  // read register
  output logic           word_valid,
  output element_t [1:0] word
);

  logic           source_q;
  logic [8:0]     issued_q;
  logic [8:0]     total_q;
  logic [2:0]     outstanding_q;
  logic [1:0]     pending_q;
  logic [1:0]     pending_source_q;
  logic           word_valid_q;
  element_t [1:0] word_q;
  logic           credit;
  logic           word_clk;

  // issue
  assign credit = (outstanding_q != 3'(CREDITS)) | dequeue;
  assign read_valid = (issued_q != total_q) & credit;
  assign read_buffer = source_q;
  assign read_addr = issued_q[7:0];

  always_ff @(posedge clk) begin
    if (reset_logic) begin
      issued_q <= '0;
      total_q <= '0;
      source_q <= 1'b0;
    end else if (pass_start) begin
      issued_q <= '0;
      total_q <= pass_stream_words;
      source_q <= pass_source;
    end else if (read_valid) begin
      issued_q <= issued_q + 9'd1;
    end
  end

  // words issued and not yet dequeued, head included
  always_ff @(posedge clk) begin
    if (reset_logic) begin
      outstanding_q <= '0;
    end else begin
      outstanding_q <= outstanding_q + 3'(read_valid) - 3'(dequeue);
    end
  end

  // bank register, then macro output
  always_ff @(posedge clk) begin
    if (reset_logic) begin
      pending_q <= '0;
    end else begin
      pending_q <= {pending_q[0], read_valid};
    end
  end

  always_ff @(posedge clk) begin
    pending_source_q <= {pending_source_q[0], source_q};
  end

  // read register
  always_ff @(posedge clk) begin
    if (reset_logic) begin
      word_valid_q <= 1'b0;
    end else begin
      word_valid_q <= pending_q[1];
    end
  end

  cdict_clock_gate u_word_gate (
    .clk_i         (clk),
    .enable_i      (pending_q[1]),
    .test_enable_i (scan_en),
    .clk_o         (word_clk)
  );

  always_ff @(posedge word_clk) begin
    word_q <= pending_source_q[1] ? buffer1_word : buffer0_word;
  end

  assign word_valid = word_valid_q;
  assign word = word_q;

endmodule
