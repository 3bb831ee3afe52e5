// Scatter: writes each (position, rank) from dedup into its index bank through a queue per
// bank. Position p lives in bank p[1:0]^p[3:2]^p[5:4]^p[7:6]^p[9:8] at address p[9:2], and each
// bank takes one write a cycle. Dedup registers the bank beside the rank, so no fold sits on
// the input path. scatter_hold rises while any queue has too little room left for the ranks
// that can still arrive once the select has seen it. Ranks pass an input register on the way in.
module cdict_scatter
  import cdict_pkg::*;
#(
  parameter int QUEUE_DEPTH = 32,
  parameter int RANKS_AFTER_HOLD = 12
) (
  input  logic                      clk,
  input  logic                      reset_logic,
  input  logic                      scan_en,

  input  logic [1:0]                rank_valid,
  input  logic [1:0][POS_BITS-1:0]  rank_pos,
  input  logic [1:0][RANK_BITS-1:0] rank_value,
  input  logic [1:0][1:0]           rank_bank,

  output logic                      scatter_hold,
  output logic                      scatter_idle,

  output logic [3:0]                bank_wr_en,
  output logic [3:0][7:0]           bank_wr_addr,
  output logic [3:0][RANK_BITS-1:0] bank_wr_rank
);

  localparam int FILL_BITS = $clog2(QUEUE_DEPTH) + 1;
  localparam int ENTRY_BITS = 8 + RANK_BITS;

  // Besides the ranks that may follow hold, a queue must take the two that arrive while hold
  // is being registered. The drain of one write a cycle is not counted on, and a rank in the
  // input registers counts as queued.
  localparam int HOLD_LIMIT = QUEUE_DEPTH - RANKS_AFTER_HOLD - 2;

  logic clk_gated;
  logic active;

  logic [1:0][3:0]            arrive;
  logic [1:0][3:0]            push_q;
  logic [1:0][ENTRY_BITS-1:0] entry_q;
  logic [3:0][FILL_BITS-1:0]  fill_next;
  logic [3:0][FILL_BITS-1:0]  load_next;
  logic [3:0]                 bank_busy;
  logic [3:0]                 bank_full;

  logic hold_q;
  logic idle_q;

  // clock gate
  assign active = (|rank_valid) | ~idle_q;

  cdict_clock_gate u_clock_gate (
    .clk_i         (clk),
    .enable_i      (active | reset_logic),
    .test_enable_i (scan_en),
    .clk_o         (clk_gated)
  );

  // input registers and bank decode
  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    for (genvar bank = 0; bank < 4; bank++) begin : g_decode
      assign arrive[lane][bank] = rank_valid[lane] & (rank_bank[lane] == 2'(bank));
    end

    always_ff @(posedge clk_gated) begin
      if (reset_logic) begin
        push_q[lane] <= '0;
      end else begin
        push_q[lane] <= arrive[lane];
      end
    end

    always_ff @(posedge clk_gated) begin
      if (rank_valid[lane]) begin
        entry_q[lane] <= {rank_pos[lane][9:2], rank_value[lane]};
      end
    end
  end

  // queues
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    logic [ENTRY_BITS-1:0] head_data;

    cdict_rank_queue #(
      .DEPTH (QUEUE_DEPTH),
      .WIDTH (ENTRY_BITS)
    ) u_queue (
      .clk         (clk_gated),
      .reset_logic (reset_logic),
      .push_first  (push_q[0][bank]),
      .push_second (push_q[1][bank]),
      .first_data  (entry_q[0]),
      .second_data (entry_q[1]),
      .head_valid  (bank_wr_en[bank]),
      .head_data   (head_data),
      .fill_next   (fill_next[bank])
    );

    // queued ranks
    assign load_next[bank] = fill_next[bank] + FILL_BITS'(arrive[0][bank]) + FILL_BITS'(arrive[1][bank]);

    assign bank_wr_addr[bank] = head_data[ENTRY_BITS-1:RANK_BITS];
    assign bank_wr_rank[bank] = head_data[RANK_BITS-1:0];
    // Ranks are queued or on their way when the queue holds any, when one was
    // pushed last cycle or when one arrives now. This is load_next != 0
    // without its adders, since the fill never wraps.
    assign bank_busy[bank] = bank_wr_en[bank] | push_q[0][bank] | push_q[1][bank] | arrive[0][bank] | arrive[1][bank];
    assign bank_full[bank] = (load_next[bank] > FILL_BITS'(HOLD_LIMIT));
  end

  // hold and idle
  always_ff @(posedge clk_gated) begin
    if (reset_logic) begin
      hold_q <= 1'b0;
      idle_q <= 1'b1;
    end else begin
      hold_q <= |bank_full;
      idle_q <= ~(|bank_busy) & ~(|bank_wr_en);
    end
  end

  assign scatter_hold = hold_q;
  assign scatter_idle = idle_q;

endmodule
