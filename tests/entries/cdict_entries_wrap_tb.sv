`timescale 1ns/1ps

// ENTRIES and PAGES past 2^32 - 1, from a sum preset in the clk domain
module cdict_entries_wrap_tb;

  import cdict_tb_pkg::*;

  localparam logic [11:0] VERSION_ADDRESS = 12'h000;
  localparam logic [11:0] PAGES_ADDRESS = 12'h00c;
  localparam logic [11:0] LAST_PAGE_ADDRESS = 12'h010;
  localparam logic [11:0] ENTRIES_ADDRESS = 12'h014;
  localparam logic [31:0] VERSION_VALUE = 32'h0001_0002;

  // Both counters start a few pages short of the wrap. The pages below take
  // ENTRIES to exactly 2^32 - 1, then past it, and PAGES wraps three
  // pages before ENTRIES does.
  localparam logic [31:0] ENTRIES_START = 32'hffff_f000;
  localparam logic [31:0] PAGES_START = 32'hffff_fffd;

  localparam real PCLK_PERIOD_NS = 10.0;
  localparam int  RESET_PCLK_CYCLES = 8;
  localparam int  SETTLE_PCLK_CYCLES = 40;
  localparam int  WATCHDOG_CYCLES = 200000;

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
      period_ns = 0.833;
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

  assign scan_en = 1'b0;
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
  // watchdog and verdict

  longint cycle = 0;
  int     errors = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle >= WATCHDOG_CYCLES) begin
      $display("BENCH FAIL watchdog at clk cycle %0d: %0d input beats and %0d output beats outstanding",
               cycle, u_source.pending_beats(), u_scoreboard.pending_beats());
      $fatal(1, "watchdog");
    end
  end

  function automatic void fail(input string message);
    errors++;
    $display("BENCH FAIL at %0t: %s", $realtime, message);
  endfunction

  // ------------------------------------------------------------------
  // expected status, in the 32-bit arithmetic of the registers

  logic [31:0] expect_pages;
  logic [31:0] expect_entries;
  logic [31:0] expect_last_page;
  int          pages_sent = 0;

  // A page of count values taken in turn from distinct ones, so D is
  // exactly min(count, distinct) once the page is cut to 1,024 values.
  task automatic send_page(input int count, input int distinct, input string label);
    logic [63:0]  values [$];
    logic [63:0]  kept [$];
    output_beat_t beats [$];
    int           dict;
    int           width;
    int           flags;

    for (int i = 0; i < count; i++) begin
      values.push_back({32'(i % distinct) ^ 32'h5a5a_0000, 32'h9e37_79b9 * (i % distinct + 1)});
    end
    kept = values;
    while (kept.size() > 1024) begin
      void'(kept.pop_back());
    end
    model_page(kept, 1'b0, beats, dict, width);
    flags = ((count == 0) ? 4 : 0) | ((count > 1024) ? 2 : 0);
    u_scoreboard.expect_page_info(pages_sent, kept.size(), dict, width, flags, label);
    foreach (beats[i]) begin
      u_scoreboard.expect_output(beats[i].user, beats[i].last, beats[i].keep, beats[i].data, pages_sent, i);
    end
    if (count == 0) begin
      u_source.push_beat(128'h0, 16'h0000, 1'b1, pages_sent, 1'b1);
    end
    for (int i = 0; i < count; i += 2) begin
      if (i + 1 < count) begin
        u_source.push_beat({values[i + 1], values[i]}, 16'hffff, i + 2 >= count, pages_sent, i == 0);
      end else begin
        u_source.push_beat({64'h0, values[i]}, 16'h00ff, 1'b1, pages_sent, i == 0);
      end
    end
    pages_sent++;

    while (!u_source.idle() || u_scoreboard.pending_beats() != 0) begin
      @(posedge clk);
    end
    expect_pages += 32'd1;
    expect_entries += 32'(dict);
    expect_last_page = last_page_word(kept.size(), dict, width);
    check_status(label);
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] value);
    logic error;
    int   waits;
    bit   held;
    u_apb.access(1'b0, address, 32'h0, value, error, waits, held);
    if (error !== 1'b0) begin
      fail($sformatf("read of %h answered with pslverr", address));
    end
  endtask

  // PAGES, ENTRIES, LAST_PAGE, PAGES once the status has settled
  task automatic check_status(input string where);
    logic [31:0] pages;
    logic [31:0] entries;
    logic [31:0] last_page;
    logic [31:0] pages_again;

    repeat (SETTLE_PCLK_CYCLES) @(posedge pclk);
    apb_read(PAGES_ADDRESS, pages);
    apb_read(ENTRIES_ADDRESS, entries);
    apb_read(LAST_PAGE_ADDRESS, last_page);
    apb_read(PAGES_ADDRESS, pages_again);
    $display("bench: %s: PAGES %h, ENTRIES %h, LAST_PAGE %h", where, pages, entries, last_page);
    if (pages !== expect_pages || pages_again !== expect_pages) begin
      fail($sformatf("%s: PAGES %h then %h, expected %h", where, pages, pages_again, expect_pages));
    end
    if (entries !== expect_entries) begin
      fail($sformatf("%s: ENTRIES %h, expected %h", where, entries, expect_entries));
    end
    if (last_page !== expect_last_page) begin
      fail($sformatf("%s: LAST_PAGE %h, expected %h", where, last_page, expect_last_page));
    end
  endtask

  // ------------------------------------------------------------------
  // run

  initial begin
    logic [31:0] value;

    u_source.drive_delay = 0.2 * period_ns;
    u_sink.drive_delay = 0.2 * period_ns;
    u_apb.drive_delay = 0.2 * PCLK_PERIOD_NS;
    rst_n = 1'b0;
    prst_n = 1'b0;
    expect_pages = '0;
    expect_entries = '0;
    expect_last_page = '0;
    $display("bench: ENTRIES wrap, clk period %0.3f ns", period_ns);

    // reset
    repeat (RESET_PCLK_CYCLES) @(posedge pclk);
    #(0.4 * PCLK_PERIOD_NS);
    prst_n = 1'b1;
    @(posedge clk);
    #(0.3 * period_ns);
    rst_n = 1'b1;
    u_sink.force_low = 1'b0;
    u_sink.ready_percent = 100;

    apb_read(VERSION_ADDRESS, value);
    if (value !== VERSION_VALUE) begin
      fail($sformatf("VERSION %h, expected %h", value, VERSION_VALUE));
    end
    check_status("after reset");
    send_page(3, 3, "three values from reset");

    // The preset is forced on a falling edge with no page completing, so the
    // ENTRIES gate is closed, and released before the next rising edge. A
    // released variable keeps the forced value until it is next written.
    @(negedge clk);
    force dut.u_status_cdc.entries_q = ENTRIES_START;
    force dut.u_status_cdc.pages_q = PAGES_START;
    #(0.1 * period_ns);
    release dut.u_status_cdc.entries_q;
    release dut.u_status_cdc.pages_q;
    expect_entries = ENTRIES_START;
    expect_pages = PAGES_START;
    check_status("preset");

    send_page(1024, 1024, "1,024 distinct values");
    send_page(1024, 1024, "1,024 distinct values, PAGES at 2^32 - 1");
    send_page(1023, 1023, "1,023 distinct values, PAGES wraps");
    send_page(0, 1, "empty page");
    send_page(1024, 1024, "1,024 distinct values up to 2^32 - 1");
    send_page(2, 1, "one distinct value, ENTRIES wraps");
    send_page(1100, 1100, "overlong page");
    send_page(900, 700, "700 distinct values");

    if (u_scoreboard.errors != 0 || u_scoreboard.pages_total != pages_sent) begin
      fail($sformatf("%0d output errors, %0d of %0d pages completed", u_scoreboard.errors,
                     u_scoreboard.pages_total, pages_sent));
    end
    if (errors != 0) begin
      $display("BENCH FAIL %0d errors", errors);
      $fatal(1, "ENTRIES wrap bench failed");
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
