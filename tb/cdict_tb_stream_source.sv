`timescale 1ns/1ps

// AXI4-Stream source with optional random gaps
module cdict_tb_stream_source (
  input  logic         clk,
  output logic [127:0] tdata,
  output logic [15:0]  tkeep,
  output logic         tlast,
  output logic         tvalid,
  input  logic         tready
);

  import cdict_tb_pkg::*;

  // beats waiting to be sent, the first one is on the pins while tvalid is high
  logic [127:0] queue_data [$];
  logic [15:0]  queue_keep [$];
  logic         queue_last [$];
  int           queue_page [$];
  bit           queue_first [$];

  // Inputs change a while after the clock edge, so that a netlist whose
  // clock arrives through buffers still samples the values of the last cycle.
  real         drive_delay = 0.1;

  int unsigned random_state = 32'h5eed_0001;
  int          gap_percent = 0;
  bit          dummy_mode;
  bit          showing_dummy;
  bit          flushed;

  // acceptance record
  longint      beats_accepted;
  realtime     started_time [$];
  int          started_id [$];
  realtime     last_beat_time;

  initial begin
    tdata = '0;
    tkeep = '0;
    tlast = 1'b0;
    tvalid = 1'b0;
    dummy_mode = 1'b0;
    showing_dummy = 1'b0;
    flushed = 1'b0;
    beats_accepted = 0;
    last_beat_time = 0.0;
  end

  task automatic push_beat(input logic [127:0] data, input logic [15:0] keep, input logic last,
                           input int page, input bit first);
    queue_data.push_back(data);
    queue_keep.push_back(keep);
    queue_last.push_back(last);
    queue_page.push_back(page);
    queue_first.push_back(first);
  endtask

  // Drop every queued beat. With hold_valid set, a dummy beat stays on the pins
  // so that a reset sees a transfer pending; it must never be accepted.
  task automatic flush(input bit hold_valid);
    queue_data.delete();
    queue_keep.delete();
    queue_last.delete();
    queue_page.delete();
    queue_first.delete();
    dummy_mode = hold_valid;
    flushed = 1'b1;
  endtask

  function automatic bit idle();
    return queue_data.size() == 0 && !tvalid && !dummy_mode;
  endfunction

  function automatic int pending_beats();
    return queue_data.size();
  endfunction

  always @(posedge clk) begin
    bit           accepted;
    bit           hold;
    logic [127:0] next_data;
    logic [15:0]  next_keep;
    logic         next_last;
    logic         next_valid;

    accepted = tvalid && tready;
    hold = tvalid && !tready && !showing_dummy && !dummy_mode && !flushed;
    flushed = 1'b0;

    // bookkeeping of the beat taken at this edge
    if (accepted && !showing_dummy && queue_data.size() > 0) begin
      if (queue_first[0]) begin
        started_time.push_back($realtime);
        started_id.push_back(queue_page[0]);
      end
      if (queue_last[0]) begin
        last_beat_time = $realtime;
      end
      beats_accepted++;
      void'(queue_data.pop_front());
      void'(queue_keep.pop_front());
      void'(queue_last.pop_front());
      void'(queue_page.pop_front());
      void'(queue_first.pop_front());
    end

    // next beat on the pins
    next_data = tdata;
    next_keep = tkeep;
    next_last = tlast;
    if (hold) begin
      next_valid = 1'b1;
    end else if (dummy_mode) begin
      showing_dummy = 1'b1;
      next_data = {4{32'hdead_beef}};
      next_keep = 16'hffff;
      next_last = 1'b0;
      next_valid = 1'b1;
    end else if (queue_data.size() > 0 && (gap_percent == 0 || random_below(random_state, 100) >= gap_percent)) begin
      showing_dummy = 1'b0;
      next_data = queue_data[0];
      next_keep = queue_keep[0];
      next_last = queue_last[0];
      next_valid = 1'b1;
    end else begin
      showing_dummy = 1'b0;
      next_valid = 1'b0;
    end

    #(drive_delay);
    tdata = next_data;
    tkeep = next_keep;
    tlast = next_last;
    tvalid = next_valid;
  end

endmodule
