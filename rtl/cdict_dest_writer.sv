// Destination write: merged run j goes to bank j mod 2 of the other buffer,
// each bank filling from address 0. The last pass writes nothing and hands
// its words to dedup instead.
module cdict_dest_writer
  import cdict_pkg::element_t;
(
  input  logic           clk,
  input  logic           reset_logic,

  // merged words
  input  logic           out_valid,
  input  element_t [1:0] out_word,
  input  logic           out_merge_end,
  input  logic           out_pass_end,
  input  logic           out_to_dedup,
  input  logic           out_dest,

  // write request to the banks
  output logic           write_valid,
  output logic           write_buffer,
  output logic           write_bank,
  output logic [7:0]     write_addr,
  output element_t [1:0] write_word,

  // last pass
  output logic           merged_valid,
  output element_t [1:0] merged_word,
  output logic           merged_last
);

  logic       bank_q;
  logic [7:0] addr0_q;
  logic [7:0] addr1_q;

  assign write_valid = out_valid & ~out_to_dedup;
  assign write_buffer = out_dest;
  assign write_bank = bank_q;
  assign write_addr = bank_q ? addr1_q : addr0_q;
  assign write_word = out_word;

  always_ff @(posedge clk) begin
    if (reset_logic) begin
      bank_q <= 1'b0;
      addr0_q <= '0;
      addr1_q <= '0;
    end else if (write_valid) begin
      if (out_pass_end) begin
        bank_q <= 1'b0;
        addr0_q <= '0;
        addr1_q <= '0;
      end else begin
        if (bank_q) begin
          addr1_q <= addr1_q + 8'd1;
        end else begin
          addr0_q <= addr0_q + 8'd1;
        end
        if (out_merge_end) begin
          bank_q <= ~bank_q;
        end
      end
    end
  end

  assign merged_valid = out_valid & out_to_dedup;
  assign merged_word = out_word;
  assign merged_last = out_pass_end;

endmodule
