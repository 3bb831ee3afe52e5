// Simulation model of the fakeram7_256x32 macro
module fakeram7_256x32 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  localparam integer WIDTH = 32;
  localparam integer DEPTH = 256;

  output reg  [WIDTH-1:0] rd_out;
  input  wire [7:0]       addr_in;
  input  wire             we_in;
  input  wire [WIDTH-1:0] wd_in;
  input  wire             clk;
  input  wire             ce_in;

  reg [WIDTH-1:0] memory [0:DEPTH-1];

  integer word;

  // An access with an unknown enable or address spoils every word it may
  // have written, so the bench sees the X instead of a plausible old value.
  always @(posedge clk) begin
    if (ce_in === 1'b0) begin
      rd_out <= {WIDTH{1'bx}};
    end else if (ce_in === 1'b1 && ^addr_in !== 1'bx) begin
      rd_out <= memory[addr_in];
      if (we_in === 1'b1) begin
        memory[addr_in] <= wd_in;
      end else if (we_in !== 1'b0) begin
        memory[addr_in] <= {WIDTH{1'bx}};
      end
    end else begin
      rd_out <= {WIDTH{1'bx}};
      if (we_in !== 1'b0) begin
        for (word = 0; word < DEPTH; word = word + 1) begin
          memory[word] <= {WIDTH{1'bx}};
        end
      end
    end
  end

endmodule
