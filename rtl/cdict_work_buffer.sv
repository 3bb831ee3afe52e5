// Work buffer: two banks, each a key macro and a position macro. The bank
// registers take whichever request names this buffer and bank, so the
// address, enables and write data reach every macro straight from a register.
module cdict_work_buffer
  import cdict_pkg::element_t;
#(
  parameter logic BUFFER_INDEX = 1'b0
) (
  input  logic           clk,
  input  logic           reset_logic,
  input  logic           scan_en,

  // stream reads, A on bank 0 and B on bank 1
  input  logic           read_a_valid,
  input  logic           read_a_buffer,
  input  logic [7:0]     read_a_addr,
  input  logic           read_b_valid,
  input  logic           read_b_buffer,
  input  logic [7:0]     read_b_addr,

  // merged runs
  input  logic           write_valid,
  input  logic           write_buffer,
  input  logic           write_bank,
  input  logic [7:0]     write_addr,
  input  element_t [1:0] write_word,

  // runs from the run former
  input  logic           load_valid,
  input  logic           load_buffer,
  input  logic           load_bank,
  input  logic [7:0]     load_addr,
  input  element_t [1:0] load_word,

  // macro outputs, valid in the cycle after a read
  output element_t [1:0] bank0_word,
  output element_t [1:0] bank1_word
);

  logic [1:0]      write_hit;
  logic [1:0]      load_hit;
  logic [1:0]      read_hit;
  logic [1:0][7:0] read_addr;
  logic [127:0]    write_data_word;
  logic [31:0]     write_pos_word;
  logic [127:0]    load_data_word;
  logic [31:0]     load_pos_word;

  logic [1:0]        ce_q;
  logic [1:0]        we_q;
  logic [1:0][7:0]   addr_q;
  logic [1:0][127:0] data_q;
  logic [1:0][31:0]  pos_q;
  logic [1:0][127:0] data_read;
  logic [1:0][31:0]  pos_read;

  // word formats
  assign write_data_word = {write_word[1].key, write_word[0].key};
  assign write_pos_word = {5'b0, write_word[1].pad, write_word[1].pos, 5'b0, write_word[0].pad, write_word[0].pos};
  assign load_data_word = {load_word[1].key, load_word[0].key};
  assign load_pos_word = {5'b0, load_word[1].pad, load_word[1].pos, 5'b0, load_word[0].pad, load_word[0].pos};

  // requests for this buffer
  assign read_hit[0] = read_a_valid & (read_a_buffer == BUFFER_INDEX);
  assign read_hit[1] = read_b_valid & (read_b_buffer == BUFFER_INDEX);
  assign read_addr[0] = read_a_addr;
  assign read_addr[1] = read_b_addr;

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      write_hit[bank] = write_valid & (write_buffer == BUFFER_INDEX) & (write_bank == 1'(bank));
      load_hit[bank] = load_valid & (load_buffer == BUFFER_INDEX) & (load_bank == 1'(bank));
    end
  end

  // bank registers
  always_ff @(posedge clk) begin
    if (reset_logic) begin
      ce_q <= '0;
      we_q <= '0;
    end else begin
      ce_q <= write_hit | load_hit | read_hit;
      we_q <= write_hit | load_hit;
    end
  end

  // The schedule never sends two requests to one bank in a cycle, so the
  // order of these muxes is arbitrary.
  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 2; bank++) begin
      if (write_hit[bank]) begin
        addr_q[bank] <= write_addr;
      end else if (load_hit[bank]) begin
        addr_q[bank] <= load_addr;
      end else if (read_hit[bank]) begin
        addr_q[bank] <= read_addr[bank];
      end
    end
  end

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic write_clk;

    cdict_clock_gate u_write_gate (
      .clk_i         (clk),
      .enable_i      (write_hit[bank] | load_hit[bank]),
      .test_enable_i (scan_en),
      .clk_o         (write_clk)
    );

    always_ff @(posedge write_clk) begin
      data_q[bank] <= write_hit[bank] ? write_data_word : load_data_word;
      pos_q[bank] <= write_hit[bank] ? write_pos_word : load_pos_word;
    end
  end

  // macros
  cdict_sram_256x128 u_bank0_data (
    .clk   (clk),
    .ce    (ce_q[0]),
    .we    (we_q[0]),
    .addr  (addr_q[0]),
    .wdata (data_q[0]),
    .rdata (data_read[0])
  );

  cdict_sram_256x32 u_bank0_pos (
    .clk   (clk),
    .ce    (ce_q[0]),
    .we    (we_q[0]),
    .addr  (addr_q[0]),
    .wdata (pos_q[0]),
    .rdata (pos_read[0])
  );

  cdict_sram_256x128 u_bank1_data (
    .clk   (clk),
    .ce    (ce_q[1]),
    .we    (we_q[1]),
    .addr  (addr_q[1]),
    .wdata (data_q[1]),
    .rdata (data_read[1])
  );

  cdict_sram_256x32 u_bank1_pos (
    .clk   (clk),
    .ce    (ce_q[1]),
    .we    (we_q[1]),
    .addr  (addr_q[1]),
    .wdata (pos_q[1]),
    .rdata (pos_read[1])
  );

  // read words; bits 15:11 and 31:27 of the position word are unused
  assign bank0_word[0] = '{pad: pos_read[0][10], key: data_read[0][63:0], pos: pos_read[0][9:0]};
  assign bank0_word[1] = '{pad: pos_read[0][26], key: data_read[0][127:64], pos: pos_read[0][25:16]};
  assign bank1_word[0] = '{pad: pos_read[1][10], key: data_read[1][63:0], pos: pos_read[1][9:0]};
  assign bank1_word[1] = '{pad: pos_read[1][26], key: data_read[1][127:64], pos: pos_read[1][25:16]};

endmodule
