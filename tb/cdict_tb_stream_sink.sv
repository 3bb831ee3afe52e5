`timescale 1ns/1ps

// AXI4-Stream sink ready with optional random back-pressure
module cdict_tb_stream_sink (
  input  logic clk,
  output logic tready
);

  import cdict_tb_pkg::*;

  real         drive_delay = 0.1;
  int unsigned random_state = 32'h5eed_0002;
  int          ready_percent = 100;
  bit          force_low;

  initial begin
    tready = 1'b0;
    force_low = 1'b1;
  end

  always @(posedge clk) begin
    logic next_ready;
    if (force_low) begin
      next_ready = 1'b0;
    end else if (ready_percent >= 100) begin
      next_ready = 1'b1;
    end else begin
      next_ready = random_below(random_state, 100) < ready_percent;
    end
    #(drive_delay);
    tready = next_ready;
  end

endmodule
