`timescale 1ns/1ps

// APB master, one access at a time
module cdict_tb_apb_master (
  input  logic        pclk,
  input  logic        prst_n,
  output logic [11:0] paddr,
  output logic        psel,
  output logic        penable,
  output logic        pwrite,
  output logic [31:0] pwdata,
  input  logic [31:0] prdata,
  input  logic        pready,
  input  logic        pslverr
);

  real     drive_delay = 2.0;
  int      ticket_next;
  int      ticket_serving;
  int      accesses;
  int      max_wait_cycles = 1000;
  realtime last_start_time;
  realtime last_end_time;

  initial begin
    paddr = '0;
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    pwdata = '0;
    ticket_next = 0;
    ticket_serving = 0;
    accesses = 0;
    last_start_time = 0.0;
    last_end_time = 0.0;
  end

  // One transfer. The setup phase starts at the next pclk edge. waits counts
  // the access-phase cycles with pready low. A transfer pending when prst_n
  // falls is held with psel and penable high until pready, and held is set.
  task automatic access(input bit write, input logic [11:0] address, input logic [31:0] data,
                        output logic [31:0] read_data, output logic error, output int waits,
                        output bit held);
    bit done;
    int ticket;

    // first come, first served
    ticket = ticket_next;
    ticket_next++;
    while (ticket != ticket_serving) begin
      @(posedge pclk);
    end

    read_data = '0;
    error = 1'b0;
    waits = 0;
    held = 1'b0;
    done = 1'b0;

    // setup phase
    @(posedge pclk);
    last_start_time = $realtime;
    held = prst_n !== 1'b1;
    #(drive_delay);
    paddr = address;
    pwrite = write;
    pwdata = write ? data : 32'h0;
    psel = 1'b1;
    penable = 1'b0;

    // access phase
    @(posedge pclk);
    held |= prst_n !== 1'b1;
    #(drive_delay);
    penable = 1'b1;

    while (!done) begin
      @(posedge pclk);
      if (prst_n !== 1'b1) begin
        held = 1'b1;
      end
      if (pready === 1'b1) begin
        read_data = prdata;
        error = pslverr;
        done = 1'b1;
      end else begin
        waits++;
        if (waits > max_wait_cycles) begin
          $display("BENCH FAIL apb at %0t: no pready for %0d cycles at address %h", $realtime, waits, address);
          $error("apb time-out");
          done = 1'b1;
        end
      end
    end

    last_end_time = $realtime;
    #(drive_delay);
    psel = 1'b0;
    penable = 1'b0;
    accesses++;
    ticket_serving++;
  endtask

endmodule
