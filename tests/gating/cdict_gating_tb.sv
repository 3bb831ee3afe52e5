`timescale 1ns/1ps

// Testbench of the register clock gates of calambac_dict
module cdict_gating_tb;

  import cdict_tb_pkg::*;

  localparam logic [11:0] VERSION_ADDRESS = 12'h000;
  localparam logic [11:0] CTRL_ADDRESS = 12'h004;
  localparam logic [31:0] VERSION_VALUE = 32'h0001_0000;

  localparam real PCLK_PERIOD_NS = 10.0;
  localparam int  RESET_PCLK_CYCLES = 8;
  localparam int  SCAN_CYCLES = 16;
  localparam int  WATCHDOG_CYCLES = 120000;

  // After the first gate error the run goes on for a few cycles, so that the
  // other gates that fail in the same cycles are reported too.
  localparam int FAIL_GRACE_CYCLES = 8;

  // gate numbering of the checkers
  localparam int QUEUE_DEPTH = 5;
  localparam int DEDUP_DEPTH = 12;
  localparam int QUEUE_A_ENTRY = 0;
  localparam int QUEUE_A_CROSSING = QUEUE_A_ENTRY + QUEUE_DEPTH;
  localparam int QUEUE_B_ENTRY = QUEUE_A_CROSSING + 1;
  localparam int QUEUE_B_CROSSING = QUEUE_B_ENTRY + QUEUE_DEPTH;
  localparam int STREAM_A_WORD = QUEUE_B_CROSSING + 1;
  localparam int STREAM_B_WORD = STREAM_A_WORD + 1;
  localparam int BUFFER0_WRITE = STREAM_B_WORD + 1;
  localparam int BUFFER1_WRITE = BUFFER0_WRITE + 2;
  localparam int DEDUP_ENTRY = BUFFER1_WRITE + 2;
  localparam int OUTPUT_SKID = DEDUP_ENTRY + DEDUP_DEPTH;
  localparam int PAGE_CONTEXT = OUTPUT_SKID + 1;
  localparam int GATE_COUNT = PAGE_CONTEXT + 2;

  // register widths of the gated groups
  localparam int WORD_BITS = 2 * $bits(cdict_pkg::element_t);
  localparam int BANK_WRITE_BITS = 128 + 32;
  localparam int DEDUP_ENTRY_BITS = 128 + 2 + 1;
  localparam int SKID_BITS = 128 + 16 + 1 + 1;

  // clocks
  real  period_ns;
  int   clk_high_ps;
  int   clk_low_ps;
  logic clk;
  logic pclk;
  logic rst_n;
  logic prst_n;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.943;
    end
    clk_high_ps = int'(period_ns * 1000.0) / 2;
    clk_low_ps = int'(period_ns * 1000.0) - clk_high_ps;
    clk = 1'b0;
    #(1.0);
    forever begin
      clk = 1'b1;
      #(real'(clk_high_ps) / 1000.0);
      clk = 1'b0;
      #(real'(clk_low_ps) / 1000.0);
    end
  end

  initial begin
    pclk = 1'b0;
    #(3.217);
    forever begin
      pclk = 1'b1;
      #(PCLK_PERIOD_NS / 2.0);
      pclk = 1'b0;
      #(PCLK_PERIOD_NS / 2.0);
    end
  end

  // pins
  logic [127:0] s_axis_tdata;
  logic [15:0]  s_axis_tkeep;
  logic         s_axis_tlast;
  logic         s_axis_tvalid;
  logic         s_axis_tready;
  logic [127:0] m_axis_tdata;
  logic [15:0]  m_axis_tkeep;
  logic         m_axis_tuser;
  logic         m_axis_tlast;
  logic         m_axis_tvalid;
  logic         m_axis_tready;
  logic [11:0]  apb_paddr;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         scan_en;
  logic         scan_mode;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  assign scan_mode = 1'b0;
  assign scan_in = '0;

  calambac_dict dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .pclk          (pclk),
    .prst_n        (prst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tkeep  (s_axis_tkeep),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tkeep  (m_axis_tkeep),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .apb_paddr     (apb_paddr),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  cdict_tb_stream_source u_source (
    .clk    (clk),
    .tdata  (s_axis_tdata),
    .tkeep  (s_axis_tkeep),
    .tlast  (s_axis_tlast),
    .tvalid (s_axis_tvalid),
    .tready (s_axis_tready)
  );

  cdict_tb_stream_sink u_sink (
    .clk    (clk),
    .tready (m_axis_tready)
  );

  cdict_tb_scoreboard u_scoreboard (
    .clk    (clk),
    .tdata  (m_axis_tdata),
    .tkeep  (m_axis_tkeep),
    .tuser  (m_axis_tuser),
    .tlast  (m_axis_tlast),
    .tvalid (m_axis_tvalid),
    .tready (m_axis_tready)
  );

  cdict_tb_apb_master u_apb (
    .pclk    (pclk),
    .prst_n  (prst_n),
    .paddr   (apb_paddr),
    .psel    (apb_psel),
    .penable (apb_penable),
    .pwrite  (apb_pwrite),
    .pwdata  (apb_pwdata),
    .prdata  (apb_prdata),
    .pready  (apb_pready),
    .pslverr (apb_pslverr)
  );

  // ------------------------------------------------------------------
  // gate checkers

  logic checks_done;
  int   gate_errors [GATE_COUNT];

  // prefetch queue entries, stream A
  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_queue_a_entry
    cdict_gating_check #(
      .PREFIX ("u_merger.u_queue_a.g_entry"),
      .INDEX  (i),
      .SUFFIX (".u_entry_gate"),
      .WIDTH  (WORD_BITS)
    ) u_check (
      .clk       (clk),
      .gated_clk (dut.u_merger.u_queue_a.g_entry[i].u_entry_gate.clk_o),
      .enable    (dut.u_merger.u_queue_a.crossing_valid_q & dut.u_merger.u_queue_a.write_select_q[i]),
      .scan_en   (scan_en),
      .registers (dut.u_merger.u_queue_a.entry_q[i]),
      .done      (checks_done),
      .errors    (gate_errors[QUEUE_A_ENTRY + i])
    );
  end

  // prefetch queue crossing register, stream A
  cdict_gating_check #(
    .PREFIX ("u_merger.u_queue_a.u_crossing_gate"),
    .WIDTH  (WORD_BITS)
  ) u_check_queue_a_crossing (
    .clk       (clk),
    .gated_clk (dut.u_merger.u_queue_a.u_crossing_gate.clk_o),
    .enable    (dut.u_merger.u_queue_a.push_valid),
    .scan_en   (scan_en),
    .registers (dut.u_merger.u_queue_a.crossing_word_q),
    .done      (checks_done),
    .errors    (gate_errors[QUEUE_A_CROSSING])
  );

  // prefetch queue entries, stream B
  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_queue_b_entry
    cdict_gating_check #(
      .PREFIX ("u_merger.u_queue_b.g_entry"),
      .INDEX  (i),
      .SUFFIX (".u_entry_gate"),
      .WIDTH  (WORD_BITS)
    ) u_check (
      .clk       (clk),
      .gated_clk (dut.u_merger.u_queue_b.g_entry[i].u_entry_gate.clk_o),
      .enable    (dut.u_merger.u_queue_b.crossing_valid_q & dut.u_merger.u_queue_b.write_select_q[i]),
      .scan_en   (scan_en),
      .registers (dut.u_merger.u_queue_b.entry_q[i]),
      .done      (checks_done),
      .errors    (gate_errors[QUEUE_B_ENTRY + i])
    );
  end

  // prefetch queue crossing register, stream B
  cdict_gating_check #(
    .PREFIX ("u_merger.u_queue_b.u_crossing_gate"),
    .WIDTH  (WORD_BITS)
  ) u_check_queue_b_crossing (
    .clk       (clk),
    .gated_clk (dut.u_merger.u_queue_b.u_crossing_gate.clk_o),
    .enable    (dut.u_merger.u_queue_b.push_valid),
    .scan_en   (scan_en),
    .registers (dut.u_merger.u_queue_b.crossing_word_q),
    .done      (checks_done),
    .errors    (gate_errors[QUEUE_B_CROSSING])
  );

  // stream read registers
  cdict_gating_check #(
    .PREFIX ("u_merger.u_stream_a.u_word_gate"),
    .WIDTH  (WORD_BITS)
  ) u_check_stream_a_word (
    .clk       (clk),
    .gated_clk (dut.u_merger.u_stream_a.u_word_gate.clk_o),
    .enable    (dut.u_merger.u_stream_a.pending_q[1]),
    .scan_en   (scan_en),
    .registers (dut.u_merger.u_stream_a.word_q),
    .done      (checks_done),
    .errors    (gate_errors[STREAM_A_WORD])
  );

  cdict_gating_check #(
    .PREFIX ("u_merger.u_stream_b.u_word_gate"),
    .WIDTH  (WORD_BITS)
  ) u_check_stream_b_word (
    .clk       (clk),
    .gated_clk (dut.u_merger.u_stream_b.u_word_gate.clk_o),
    .enable    (dut.u_merger.u_stream_b.pending_q[1]),
    .scan_en   (scan_en),
    .registers (dut.u_merger.u_stream_b.word_q),
    .done      (checks_done),
    .errors    (gate_errors[STREAM_B_WORD])
  );

  // work buffer write data, buffer 0
  for (genvar bank = 0; bank < 2; bank++) begin : g_buffer0_write
    cdict_gating_check #(
      .PREFIX ("u_work_buffer0.g_bank"),
      .INDEX  (bank),
      .SUFFIX (".u_write_gate"),
      .WIDTH  (BANK_WRITE_BITS)
    ) u_check (
      .clk       (clk),
      .gated_clk (dut.u_work_buffer0.g_bank[bank].u_write_gate.clk_o),
      .enable    (dut.u_work_buffer0.write_hit[bank] | dut.u_work_buffer0.load_hit[bank]),
      .scan_en   (scan_en),
      .registers ({dut.u_work_buffer0.data_q[bank], dut.u_work_buffer0.pos_q[bank]}),
      .done      (checks_done),
      .errors    (gate_errors[BUFFER0_WRITE + bank])
    );
  end

  // work buffer write data, buffer 1
  for (genvar bank = 0; bank < 2; bank++) begin : g_buffer1_write
    cdict_gating_check #(
      .PREFIX ("u_work_buffer1.g_bank"),
      .INDEX  (bank),
      .SUFFIX (".u_write_gate"),
      .WIDTH  (BANK_WRITE_BITS)
    ) u_check (
      .clk       (clk),
      .gated_clk (dut.u_work_buffer1.g_bank[bank].u_write_gate.clk_o),
      .enable    (dut.u_work_buffer1.write_hit[bank] | dut.u_work_buffer1.load_hit[bank]),
      .scan_en   (scan_en),
      .registers ({dut.u_work_buffer1.data_q[bank], dut.u_work_buffer1.pos_q[bank]}),
      .done      (checks_done),
      .errors    (gate_errors[BUFFER1_WRITE + bank])
    );
  end

  // dedup FIFO entries
  for (genvar i = 0; i < DEDUP_DEPTH; i++) begin : g_dedup_entry
    cdict_gating_check #(
      .PREFIX ("u_dedup.g_entry"),
      .INDEX  (i),
      .SUFFIX (".u_entry_gate"),
      .WIDTH  (DEDUP_ENTRY_BITS)
    ) u_check (
      .clk       (clk),
      .gated_clk (dut.u_dedup.g_entry[i].u_entry_gate.clk_o),
      .enable    (dut.u_dedup.push & dut.u_dedup.write_select_q[i]),
      .scan_en   (scan_en),
      .registers (dut.u_dedup.entry_q[i]),
      .done      (checks_done),
      .errors    (gate_errors[DEDUP_ENTRY + i])
    );
  end

  // output skid register
  cdict_gating_check #(
    .PREFIX ("u_output_slice.u_skid_gate"),
    .WIDTH  (SKID_BITS)
  ) u_check_output_skid (
    .clk       (clk),
    .gated_clk (dut.u_output_slice.u_skid_gate.clk_o),
    .enable    (dut.u_output_slice.in_fire),
    .scan_en   (scan_en),
    .registers (dut.u_output_slice.skid_beat_q),
    .done      (checks_done),
    .errors    (gate_errors[OUTPUT_SKID])
  );

  // sequencer page contexts
  for (genvar slot = 0; slot < 2; slot++) begin : g_page_context
    cdict_gating_check #(
      .PREFIX ("u_sequencer.g_context"),
      .INDEX  (slot),
      .SUFFIX (".u_context_gate"),
      .WIDTH  ($bits(cdict_pkg::page_context_t))
    ) u_check (
      .clk       (clk),
      .gated_clk (dut.u_sequencer.g_context[slot].u_context_gate.clk_o),
      .enable    (dut.u_sequencer.page_ctx_valid & (dut.u_sequencer.pending_parity_q == 1'(slot))),
      .scan_en   (scan_en),
      .registers (dut.u_sequencer.context_q[slot]),
      .done      (checks_done),
      .errors    (gate_errors[PAGE_CONTEXT + slot])
    );
  end

  function automatic int total_gate_errors();
    int total;
    total = 0;
    foreach (gate_errors[i]) begin
      total += gate_errors[i];
    end
    return total;
  endfunction

  // ------------------------------------------------------------------
  // watchdog and early stop

  longint cycle;
  int     fail_countdown;

  initial begin
    cycle = 0;
    fail_countdown = -1;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle >= WATCHDOG_CYCLES) begin
      $display("BENCH FAIL watchdog at clk cycle %0d: %0d input beats and %0d output beats outstanding",
               cycle, u_source.pending_beats(), u_scoreboard.pending_beats());
      $fatal(1, "watchdog");
    end
    if (fail_countdown < 0 && total_gate_errors() > 0) begin
      fail_countdown = FAIL_GRACE_CYCLES;
    end else if (fail_countdown > 0) begin
      fail_countdown--;
    end else if (fail_countdown == 0) begin
      $display("BENCH FAIL %0d gate errors", total_gate_errors());
      $fatal(1, "clock gate mismatch");
    end
  end

  // ------------------------------------------------------------------
  // stimulus

  int          seed;
  int unsigned random_state;
  int          pages_sent;

  function automatic logic [63:0] random_value();
    return {next_random(random_state), next_random(random_state)};
  endfunction

  // A page draws its values from a pool, so a pool smaller than the page
  // gives repeats. A quarter of the values are shifted down to spread their
  // magnitudes.
  function automatic void make_values(input int count, input int distinct, ref logic [63:0] values [$]);
    logic [63:0] pool [$];
    values.delete();
    for (int i = 0; i < distinct; i++) begin
      pool.push_back(random_value() >> ((random_below(random_state, 4) == 0) ? random_below(random_state, 64) : 0));
    end
    for (int i = 0; i < count; i++) begin
      values.push_back((distinct >= count) ? pool[i] : pool[random_below(random_state, distinct)]);
    end
  endfunction

  task automatic queue_page(input int count, input int distinct, input bit order_signed, input string label);
    logic [63:0]  values [$];
    output_beat_t beats [$];
    int           dict;
    int           width;
    int           id;

    make_values(count, (distinct < 1) ? 1 : distinct, values);
    model_page(values, order_signed, beats, dict, width);
    id = pages_sent;
    u_scoreboard.expect_page_info(id, count, dict, width, (count == 0) ? 4 : 0,
                                  $sformatf("%s page %0d (%0d values, %0d distinct)", label, id, count, dict));
    foreach (beats[i]) begin
      u_scoreboard.expect_output(beats[i].user, beats[i].last, beats[i].keep, beats[i].data, id, i);
    end

    if (count == 0) begin
      u_source.push_beat(128'h0, 16'h0000, 1'b1, id, 1'b1);
    end
    for (int i = 0; i < count; i += 2) begin
      if (i + 1 < count) begin
        u_source.push_beat({values[i + 1], values[i]}, 16'hffff, i + 2 >= count, id, i == 0);
      end else begin
        u_source.push_beat({random_value(), values[i]}, 16'h00ff, 1'b1, id, i == 0);
      end
    end
    $display("bench: queued %s page %0d, %0d values, %0d distinct", label, id, count, dict);
    pages_sent++;
  endtask

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data);
    logic error;
    int   waits;
    bit   held;
    u_apb.access(write, address, data, read_data, error, waits, held);
    if (error !== 1'b0) begin
      $display("BENCH FAIL apb at clk cycle %0d: pslverr at address %h", cycle, address);
      $fatal(1, "apb error");
    end
  endtask

  task automatic wait_source_idle();
    while (!u_source.idle()) begin
      @(posedge clk);
    end
  endtask

  task automatic wait_drained();
    while (!u_source.idle() || u_scoreboard.pending_beats() != 0) begin
      @(posedge clk);
    end
    repeat (8) @(posedge clk);
  endtask

  initial begin
    logic [31:0] read_data;
    int          total;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    random_state = 32'h3c00_0001 + seed * 32'h9e37_79b9;
    u_source.random_state = 32'h1000_0001 + seed * 32'h9e37_79b9;
    u_sink.random_state = 32'h2000_0003 + seed * 32'h85eb_ca6b;
    u_source.drive_delay = 0.2 * period_ns;
    u_sink.drive_delay = 0.2 * period_ns;
    u_apb.drive_delay = 0.2 * PCLK_PERIOD_NS;
    pages_sent = 0;
    checks_done = 1'b0;
    scan_en = 1'b0;
    rst_n = 1'b0;
    prst_n = 1'b0;
    $display("bench: gating, seed %0d, clk period %0.3f ns", seed, period_ns);

    // reset
    repeat (RESET_PCLK_CYCLES) @(posedge pclk);
    #(0.4 * PCLK_PERIOD_NS);
    prst_n = 1'b1;
    @(posedge clk);
    #(0.3 * period_ns);
    rst_n = 1'b1;
    repeat (4) @(posedge pclk);

    u_source.gap_percent = 5 + random_below(random_state, 20);
    u_sink.ready_percent = 55 + random_below(random_state, 40);
    u_sink.force_low = 1'b0;
    $display("bench: source gaps %0d%%, sink ready %0d%%", u_source.gap_percent, u_sink.ready_percent);

    apb_access(1'b0, VERSION_ADDRESS, 32'h0, read_data);
    if (read_data !== VERSION_VALUE) begin
      $display("BENCH FAIL apb at clk cycle %0d: VERSION %h, expected %h", cycle, read_data, VERSION_VALUE);
      $fatal(1, "version");
    end

    // unsigned pages
    queue_page(1024, 1024, 1'b0, "unsigned");
    queue_page(1 + 2 * random_below(random_state, 4), 3, 1'b0, "unsigned short");
    queue_page(9 + random_below(random_state, 600), 2 + random_below(random_state, 60), 1'b0, "unsigned repeats");
    queue_page(0, 1, 1'b0, "unsigned empty");
    queue_page(1024, 1 + random_below(random_state, 64), 1'b0, "unsigned repeats");
    queue_page(2 + random_below(random_state, 8), 2 + random_below(random_state, 8), 1'b0, "unsigned short");

    // signed pages, after CTRL.SIGNED has crossed, under heavier back-pressure
    wait_source_idle();
    apb_access(1'b1, CTRL_ADDRESS, 32'h1, read_data);
    u_sink.ready_percent = 20 + random_below(random_state, 30);
    $display("bench: sink ready %0d%%", u_sink.ready_percent);
    queue_page(100 + random_below(random_state, 924), 600, 1'b1, "signed");
    queue_page(1024, 200 + random_below(random_state, 824), 1'b1, "signed");
    queue_page(3 + random_below(random_state, 30), 1 + random_below(random_state, 30), 1'b1, "signed short");
    wait_drained();

    // Scan shift opens every gate. The sink is held off first, because the
    // shift clocks the whole block and may leave a stray beat on the pins.
    u_sink.force_low = 1'b1;
    repeat (4) @(posedge clk);
    #(0.2 * period_ns);
    scan_en = 1'b1;
    repeat (SCAN_CYCLES) @(posedge clk);
    #(0.2 * period_ns);
    scan_en = 1'b0;
    repeat (8) @(posedge clk);

    // enable coverage, then the verdict
    checks_done = 1'b1;
    repeat (2) @(posedge clk);
    total = total_gate_errors();
    $display("bench: %0d pages sent, %0d completed, %0d output beats checked, %0d clk cycles",
             pages_sent, u_scoreboard.pages_total, u_scoreboard.beats_checked, cycle);
    if (total != 0 || u_scoreboard.errors != 0 || u_scoreboard.pages_total != pages_sent) begin
      $display("BENCH FAIL %0d gate errors, %0d output errors, %0d of %0d pages completed",
               total, u_scoreboard.errors, u_scoreboard.pages_total, pages_sent);
      $fatal(1, "gating bench failed");
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule


// Pulse and hold check of one register clock gate
module cdict_gating_check #(
  parameter string PREFIX = "",
  parameter int    INDEX = -1,
  parameter string SUFFIX = "",
  parameter int    WIDTH = 1
) (
  input  logic             clk,
  input  logic             gated_clk,
  input  logic             enable,
  input  logic             scan_en,
  input  logic [WIDTH-1:0] registers,
  input  logic             done,
  output int               errors
);

  localparam int REPORT_LIMIT = 4;

  string            name;
  longint           edge_count;
  bit               pulsed;
  bit               expected;
  bit               expected_scan;
  logic [WIDTH-1:0] previous;
  int               enabled_edges;
  int               pulses;
  bit               reported;

  function automatic void report(input string message);
    errors++;
    if (errors <= REPORT_LIMIT) begin
      $display("BENCH FAIL gate %s at clk edge %0d (%0.3f ns): %s", name, edge_count, $realtime, message);
    end
  endfunction

  // The first sample is taken before the first rising edge at 1 ns.
  initial begin
    name = (INDEX < 0) ? PREFIX : {PREFIX, $sformatf("[%0d]", INDEX), SUFFIX};
    errors = 0;
    edge_count = 0;
    pulsed = 1'b0;
    enabled_edges = 0;
    pulses = 0;
    reported = 1'b0;
    #(0.5);
    expected = enable | scan_en;
    expected_scan = scan_en;
    previous = registers;
  end

  always @(posedge gated_clk) begin
    pulsed = 1'b1;
  end

  // Enables and registers are sampled at the falling edge of clk. Nothing
  // that feeds an enable changes while clk is low, so the sample is the value
  // that the gate's latch holds at the next rising edge, and each falling
  // edge judges the rising edge just before it.
  always @(negedge clk) begin
    edge_count++;
    if (pulsed && !expected) begin
      report($sformatf("clock pulsed with the enable low (scan_en %b)", expected_scan));
    end else if (!pulsed && expected) begin
      report($sformatf("no clock pulse with the enable high (scan_en %b)", expected_scan));
    end
    if (registers !== previous && !pulsed) begin
      report($sformatf("registers changed without a clock pulse, %h to %h", previous, registers));
    end
    if (expected && !expected_scan) begin
      enabled_edges++;
    end
    pulses += int'(pulsed);

    pulsed = 1'b0;
    expected = enable | scan_en;
    expected_scan = scan_en;
    previous = registers;
  end

  // enable coverage
  always @(posedge done) begin
    if (!reported) begin
      reported = 1'b1;
      $display("bench: gate %s: enable high at %0d of %0d edges, %0d pulses", name, enabled_edges, edge_count, pulses);
      if (enabled_edges == 0) begin
        errors++;
        $display("BENCH FAIL gate %s: enable never high outside scan shift, so its pulses went unchecked", name);
      end
    end
  end

endmodule
