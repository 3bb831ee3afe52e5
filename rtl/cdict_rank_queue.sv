// Rank queue of one index bank: up to two entries in and one out per cycle
module cdict_rank_queue #(
  parameter int DEPTH = 16,
  parameter int WIDTH = 18
) (
  input  logic                       clk,
  input  logic                       reset_logic,
  input  logic                       push_first,
  input  logic                       push_second,
  input  logic [WIDTH-1:0]           first_data,
  input  logic [WIDTH-1:0]           second_data,
  output logic                       head_valid,
  output logic [WIDTH-1:0]           head_data,
  output logic [$clog2(DEPTH):0]     fill_next
);

  localparam int INDEX_BITS = $clog2(DEPTH);

  logic [WIDTH-1:0]      entry_q [DEPTH];
  logic [INDEX_BITS-1:0] write_q;
  logic [INDEX_BITS-1:0] read_q;
  logic [INDEX_BITS:0]   fill_q;

  logic                  pop;
  logic                  push_any;
  logic                  push_both;
  logic [WIDTH-1:0]      write_data;
  logic [INDEX_BITS-1:0] write_after;

  // Entries leave every cycle while the queue holds any, because bank writes always win.
  assign pop = (fill_q != '0);
  assign push_any = push_first | push_second;
  assign push_both = push_first & push_second;
  assign write_data = push_first ? first_data : second_data;
  assign write_after = write_q + INDEX_BITS'(1);

  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    always_ff @(posedge clk) begin
      if (push_any & (write_q == INDEX_BITS'(index))) begin
        entry_q[index] <= write_data;
      end else if (push_both & (write_after == INDEX_BITS'(index))) begin
        entry_q[index] <= second_data;
      end
    end
  end

  assign fill_next = fill_q + (INDEX_BITS+1)'(push_first) + (INDEX_BITS+1)'(push_second) - (INDEX_BITS+1)'(pop);

  always_ff @(posedge clk) begin
    if (reset_logic) begin
      write_q <= '0;
      read_q <= '0;
      fill_q <= '0;
    end else begin
      write_q <= write_q + INDEX_BITS'(push_first) + INDEX_BITS'(push_second);
      read_q <= read_q + INDEX_BITS'(pop);
      fill_q <= fill_next;
    end
  end

  assign head_valid = pop;
  assign head_data = entry_q[read_q];

endmodule
