// Index store: four rank banks with their access registers and the port mux between scatter
// writes and encoder reads. Writes and reads never overlap in the schedule, and writes win.
module cdict_index_store
  import cdict_pkg::*;
(
  input  logic                      clk,
  input  logic                      reset_logic,

  input  logic [3:0]                bank_wr_en,
  input  logic [3:0][7:0]           bank_wr_addr,
  input  logic [3:0][RANK_BITS-1:0] bank_wr_rank,

  input  logic                      index_rd_en,
  input  logic [7:0]                index_rd_addr,
  output logic [3:0][RANK_BITS-1:0] index_rd_rank
);

  logic [3:0]                ce_q;
  logic [3:0]                we_q;
  logic [3:0][7:0]           addr_q;
  logic [3:0][RANK_BITS-1:0] wdata_q;
  logic [3:0][31:0]          rdata;

  // access registers at each bank
  for (genvar bank = 0; bank < 4; bank++) begin : g_port
    always_ff @(posedge clk) begin
      if (reset_logic) begin
        ce_q[bank] <= 1'b0;
        we_q[bank] <= 1'b0;
      end else begin
        ce_q[bank] <= bank_wr_en[bank] | index_rd_en;
        we_q[bank] <= bank_wr_en[bank];
      end
    end

    always_ff @(posedge clk) begin
      if (bank_wr_en[bank]) begin
        addr_q[bank] <= bank_wr_addr[bank];
        wdata_q[bank] <= bank_wr_rank[bank];
      end else if (index_rd_en) begin
        addr_q[bank] <= index_rd_addr;
      end
    end

    assign index_rd_rank[bank] = rdata[bank][RANK_BITS-1:0];
  end

  // banks
  cdict_sram_256x32 u_bank0 (
    .clk   (clk),
    .ce    (ce_q[0]),
    .we    (we_q[0]),
    .addr  (addr_q[0]),
    .wdata ({22'b0, wdata_q[0]}),
    .rdata (rdata[0])
  );

  cdict_sram_256x32 u_bank1 (
    .clk   (clk),
    .ce    (ce_q[1]),
    .we    (we_q[1]),
    .addr  (addr_q[1]),
    .wdata ({22'b0, wdata_q[1]}),
    .rdata (rdata[1])
  );

  cdict_sram_256x32 u_bank2 (
    .clk   (clk),
    .ce    (ce_q[2]),
    .we    (we_q[2]),
    .addr  (addr_q[2]),
    .wdata ({22'b0, wdata_q[2]}),
    .rdata (rdata[2])
  );

  cdict_sram_256x32 u_bank3 (
    .clk   (clk),
    .ce    (ce_q[3]),
    .we    (we_q[3]),
    .addr  (addr_q[3]),
    .wdata ({22'b0, wdata_q[3]}),
    .rdata (rdata[3])
  );

endmodule
