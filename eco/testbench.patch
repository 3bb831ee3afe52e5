# ECO 1 testbench: ENTRIES in the bench and the gating bench, VERSION 0x0001_0001, and a bench of its own for the wrap at 2^32
diff -ruN a/tb/calambac_dict_tb.sv b/tb/calambac_dict_tb.sv
--- a/tb/calambac_dict_tb.sv	2026-12-23 18:33:36.761167658 +0000
+++ b/tb/calambac_dict_tb.sv	2026-12-23 18:33:36.762633295 +0000
@@ -11,7 +11,8 @@
   localparam logic [11:0] STATUS_ADDRESS = 12'h008;
   localparam logic [11:0] PAGES_ADDRESS = 12'h00c;
   localparam logic [11:0] LAST_PAGE_ADDRESS = 12'h010;
-  localparam logic [31:0] VERSION_VALUE = 32'h0001_0000;
+  localparam logic [11:0] ENTRIES_ADDRESS = 12'h014;
+  localparam logic [31:0] VERSION_VALUE = 32'h0001_0001;
 
   // Reset lengths, and the window of each reset: no transfer from the fourth
   // edge with the reset low (E4) to the third edge after its release (R3).
@@ -764,8 +765,8 @@
     end
   endfunction
 
-  // Registers once nothing has moved for a while: PAGES, LAST_PAGE and the
-  // flags are exact, BUSY is low, CTRL holds the last value written.
+  // Registers once nothing has moved for a while: PAGES, ENTRIES, LAST_PAGE
+  // and the flags are exact, BUSY is low, CTRL holds the last value written.
   task automatic check_status_settled(input string where);
     logic [31:0] value;
     logic [2:0]  must;
@@ -777,6 +778,10 @@
     if (value !== u_scoreboard.pages_since_reset) begin
       fail($sformatf("%s: PAGES %0d, expected %0d", where, value, u_scoreboard.pages_since_reset));
     end
+    apb_read(ENTRIES_ADDRESS, value, 1'b0);
+    if (value !== u_scoreboard.entries_since_reset) begin
+      fail($sformatf("%s: ENTRIES %0d, expected %0d", where, value, u_scoreboard.entries_since_reset));
+    end
     apb_read(LAST_PAGE_ADDRESS, value, 1'b0);
     if (value !== u_scoreboard.last_word) begin
       fail($sformatf("%s: LAST_PAGE %h, expected %h", where, value, u_scoreboard.last_word));
@@ -881,6 +886,33 @@
     return word;
   endfunction
 
+  function automatic logic [31:0] entries_at(input realtime when);
+    int          epoch;
+    logic [31:0] entries;
+    epoch = epoch_at(when);
+    entries = '0;
+    for (int i = 0; i < u_scoreboard.completion_time.size(); i++) begin
+      if (u_scoreboard.completion_epoch[i] == epoch && u_scoreboard.completion_time[i] <= when) begin
+        entries = u_scoreboard.completion_entries[i];
+      end
+    end
+    return entries;
+  endfunction
+
+  // ENTRIES once the given number of pages of an epoch have completed
+  function automatic bit entries_of_pages(input int epoch, input logic [31:0] pages, output logic [31:0] entries);
+    int seen;
+    entries = '0;
+    seen = 0;
+    for (int i = 0; i < u_scoreboard.completion_time.size() && 32'(seen) != pages; i++) begin
+      if (u_scoreboard.completion_epoch[i] == epoch) begin
+        entries = u_scoreboard.completion_entries[i];
+        seen++;
+      end
+    end
+    return 32'(seen) == pages;
+  endfunction
+
   // The oldest clk-domain state that a pclk read may still show. No status
   // transfer completes while either reset is low, and the first one after
   // a prst_n still carries the snapshot taken before it, so a reset
@@ -1016,6 +1048,27 @@
         fail($sformatf("PAGES read %0d at %0t, expected %0d then, or a value of the last %0.0f ns",
                        value, when, pages_at(when), when - oldest));
       end
+    end else if (address == ENTRIES_ADDRESS) begin
+      legal = (value === entries_at(oldest)) || (value === 0 && mirrors_may_be_zero(when));
+      for (int i = 0; i < u_scoreboard.completion_time.size(); i++) begin
+        if (u_scoreboard.completion_time[i] > oldest && u_scoreboard.completion_time[i] <= when
+            && value === entries_at(u_scoreboard.completion_time[i])) begin
+          legal = 1'b1;
+        end
+      end
+      foreach (clk_reset_window_times[i]) begin
+        if (clk_reset_window_times[i] > oldest && clk_reset_window_times[i] <= when
+            && after_status_guard(i, when) && value === entries_at(clk_reset_window_times[i])) begin
+          legal = 1'b1;
+        end
+      end
+      if (!legal && inside_status_guard(when)) begin
+        fail($sformatf("ENTRIES read %0d at %0t, a value from after an rst_n before its first snapshot can be read",
+                       value, when));
+      end else if (!legal) begin
+        fail($sformatf("ENTRIES read %0d at %0t, expected %0d then, or a value of the last %0.0f ns",
+                       value, when, entries_at(when), when - oldest));
+      end
     end else if (address == LAST_PAGE_ADDRESS) begin
       legal = (value === word_at(oldest)) || (value === 0 && mirrors_may_be_zero(when));
       for (int i = 0; i < u_scoreboard.completion_time.size(); i++) begin
@@ -1062,6 +1115,66 @@
     end
   endfunction
 
+  // whether a reset can come between the snapshots of reads made from
+  // start to finish
+  function automatic bit reset_between(input realtime start, input realtime finish);
+    foreach (clk_reset_times[i]) begin
+      realtime release_time;
+      release_time = (i < clk_reset_release_times.size()) ? clk_reset_release_times[i] : finish;
+      if (clk_reset_times[i] <= finish && release_time + STATUS_GUARD_CYCLES * period_ns
+          + STATUS_CAPTURE_PCLK_CYCLES * PCLK_PERIOD_NS + STATUS_MARGIN_NS >= start - STATUS_MARGIN_NS) begin
+        return 1'b1;
+      end
+    end
+    foreach (pclk_reset_times[i]) begin
+      realtime release_time;
+      release_time = (i < pclk_reset_release_times.size()) ? pclk_reset_release_times[i] : finish;
+      if (pclk_reset_times[i] <= finish && release_time + STATUS_MARGIN_NS >= start - STATUS_MARGIN_NS) begin
+        return 1'b1;
+      end
+    end
+    return 1'b0;
+  endfunction
+
+  int pairs_matched;
+
+  initial begin
+    pairs_matched = 0;
+  end
+
+  // PAGES, ENTRIES, PAGES as firmware reads a matching pair. Equal PAGES
+  // values tie ENTRIES to that PAGES value. A reset between the reads breaks
+  // the rule (PAGES can read alike on both sides of it), so those are only
+  // checked one read at a time.
+  task automatic read_entries_pair();
+    logic [31:0] pages;
+    logic [31:0] entries;
+    logic [31:0] pages_again;
+    logic [31:0] expected;
+    realtime     start;
+    int          epoch;
+
+    start = $realtime;
+    apb_read(PAGES_ADDRESS, pages, 1'b0);
+    check_status_read(PAGES_ADDRESS, pages, u_apb.last_end_time);
+    apb_read(ENTRIES_ADDRESS, entries, 1'b0);
+    check_status_read(ENTRIES_ADDRESS, entries, u_apb.last_end_time);
+    apb_read(PAGES_ADDRESS, pages_again, 1'b0);
+    check_status_read(PAGES_ADDRESS, pages_again, u_apb.last_end_time);
+
+    if (pages === pages_again && !reset_between(start, u_apb.last_end_time)) begin
+      epoch = epoch_at(u_apb.last_end_time);
+      pairs_matched++;
+      if (!entries_of_pages(epoch, pages, expected)) begin
+        fail($sformatf("PAGES read %0d twice at %0t, but only %0d pages completed", pages, u_apb.last_end_time,
+                       pages_at(u_apb.last_end_time)));
+      end else if (entries !== expected) begin
+        fail($sformatf("ENTRIES read %0d at %0t between two PAGES reads of %0d, expected %0d for those pages",
+                       entries, u_apb.last_end_time, pages, expected));
+      end
+    end
+  endtask
+
   task automatic poll_status();
     logic [31:0] value;
     int          which;
@@ -1069,10 +1182,15 @@
     poll_running = 1'b1;
     while (poll_enable) begin
       logic [11:0] address;
-      address = (which == 0) ? PAGES_ADDRESS : (which == 1) ? LAST_PAGE_ADDRESS : STATUS_ADDRESS;
-      apb_read(address, value, 1'b0);
-      check_status_read(address, value, u_apb.last_end_time);
-      which = (which + 1) % 3;
+      if (which == 4) begin
+        read_entries_pair();
+      end else begin
+        address = (which == 0) ? PAGES_ADDRESS : (which == 1) ? ENTRIES_ADDRESS
+                  : (which == 2) ? LAST_PAGE_ADDRESS : STATUS_ADDRESS;
+        apb_read(address, value, 1'b0);
+        check_status_read(address, value, u_apb.last_end_time);
+      end
+      which = (which + 1) % 5;
       poll_reads++;
     end
     poll_running = 1'b0;
@@ -1783,6 +1901,24 @@
     end
     stop_polling();
     wait_drained();
+    check_status_settled("rst_n during CTRL writes");
+
+    // A page in flight at each rst_n, and a read in the first pclk cycle
+    // after the release, ENTRIES and PAGES in turn, then a matching pair
+    for (int step = 0; step < 16; step++) begin
+      queue_page((step % 2 == 0) ? flagged_page : flagged_other_page);
+      queue_page(medium_page);
+      wait_completions(1);
+      repeat (11 * step) @(posedge clk);
+      pulse_clk_reset(0.1 + 0.27 * (step % 3), CLK_RESET_CYCLES, 1'b0);
+      check_first_access((step % 2 == 0) ? ENTRIES_ADDRESS : PAGES_ADDRESS,
+                         $sformatf("rst_n %0d cycles after a page completed", 11 * step));
+      read_entries_pair();
+      wait_drained();
+      if (step % 4 == 3) begin
+        check_status_settled($sformatf("rst_n %0d cycles after a page completed, page in flight", 11 * step));
+      end
+    end
     check_status_settled("end of the rst_n run");
   endtask
 
@@ -1823,6 +1959,17 @@
       end
     end
 
+    // the same for ENTRIES, each followed by a matching pair
+    for (int step = 0; step < 16; step++) begin
+      queue_page((step % 2 == 0) ? flagged_other_page : medium_page);
+      wait_completions(1);
+      #(step * 6.2);
+      pulse_pclk_reset(0.5, PCLK_RESET_CYCLES);
+      check_first_access(ENTRIES_ADDRESS, $sformatf("prst_n %0.1f ns after a page completed", step * 6.2));
+      read_entries_pair();
+    end
+    check_status_settled("ENTRIES read first after prst_n");
+
     // prst_n during a CTRL write: a write pending at E4 completes after the
     // release and keeps its value, one completed before it is reset
     for (int step = 0; step < 16; step++) begin
@@ -1849,6 +1996,9 @@
       check_status_settled($sformatf("prst_n %0.1f ns into a CTRL write", step * 3.7));
     end
 
+    pages_during_long_prst_n(30);
+    pages_during_long_prst_n(60);
+
     // a long prst_n with pages moving
     start_polling();
     send_page(medium_page);
@@ -1860,6 +2010,50 @@
     check_status_settled("end of the prst_n run");
   endtask
 
+  // Short and empty pages complete one after the other while a long prst_n
+  // holds off the status transfers, so the first snapshot after the release
+  // takes several pages at once.
+  task automatic pages_during_long_prst_n(input int cycles);
+    logic [63:0] no_values [$];
+    realtime     fall;
+    int          held_pages;
+    int          first_completion;
+
+    if (ctrl_value) begin
+      write_ctrl(1'b0);
+    end
+    wait_drained();
+    first_completion = u_scoreboard.completion_time.size();
+    for (int i = 0; i < 12; i++) begin
+      case (i % 4)
+        0: queue_values(no_values, 1'b0, "empty page during a long prst_n", 1'b0);
+        1: queue_page(small_page);
+        2: queue_page(flagged_other_page);
+        default: queue_page(order_free_page);
+      endcase
+    end
+    wait_completions(1);
+    pulse_pclk_reset(0.5, cycles);
+    fall = pclk_reset_times[pclk_reset_times.size() - 1];
+    check_first_access(ENTRIES_ADDRESS, $sformatf("prst_n of %0d cycles with pages completing", cycles));
+    read_entries_pair();
+    wait_drained();
+
+    // pages completed from E4 to the release, with no status transfer
+    held_pages = 0;
+    for (int i = first_completion; i < u_scoreboard.completion_time.size(); i++) begin
+      if (u_scoreboard.completion_time[i] > fall + RESET_FIRST_EDGE * PCLK_PERIOD_NS
+          && u_scoreboard.completion_time[i] < fall + cycles * PCLK_PERIOD_NS) begin
+        held_pages++;
+      end
+    end
+    note($sformatf("%0d pages completed inside a prst_n of %0d cycles", held_pages, cycles));
+    if (held_pages < 3) begin
+      fail($sformatf("only %0d pages completed inside a prst_n of %0d cycles", held_pages, cycles));
+    end
+    check_status_settled($sformatf("pages completed during a prst_n of %0d cycles", cycles));
+  endtask
+
   // both resets, together and overlapping
   task automatic run_reset_both();
     bit found;
@@ -2086,7 +2280,7 @@
   // register map, pslverr, W1C, BUSY and reads while PAGES moves
   task automatic run_apb();
     logic [31:0] value;
-    logic [11:0] unmapped [7] = '{12'h014, 12'h018, 12'h020, 12'h100, 12'h7fc, 12'h800, 12'hffc};
+    logic [11:0] unmapped [7] = '{12'h018, 12'h01c, 12'h020, 12'h100, 12'h7fc, 12'h800, 12'hffc};
     int          empty_page;
     int          overlong_page;
     int          first;
@@ -2120,6 +2314,7 @@
     apb_write(VERSION_ADDRESS, 32'hffff_ffff, 1'b1);
     apb_write(PAGES_ADDRESS, 32'hffff_ffff, 1'b1);
     apb_write(LAST_PAGE_ADDRESS, 32'hffff_ffff, 1'b1);
+    apb_write(ENTRIES_ADDRESS, 32'hffff_ffff, 1'b1);
     apb_read(VERSION_ADDRESS, value, 1'b0);
     if (value !== VERSION_VALUE) begin
       fail($sformatf("VERSION reads %h after a write", value));
@@ -2157,6 +2352,16 @@
     send_page(overlong_page);
     wait_drained();
     check_status_settled("three flags set");
+    for (int offset = 1; offset < 4; offset++) begin
+      apb_read(ENTRIES_ADDRESS + 12'(offset), value, 1'b0);
+      if (value !== u_scoreboard.entries_since_reset) begin
+        fail($sformatf("ENTRIES at offset %0d reads %0d, expected %0d", offset, value,
+                       u_scoreboard.entries_since_reset));
+      end
+    end
+    apb_write(ENTRIES_ADDRESS, 32'h0, 1'b1);
+    apb_write(ENTRIES_ADDRESS + 12'h3, ~u_scoreboard.entries_since_reset, 1'b1);
+    check_status_settled("ENTRIES written");
     apb_write(STATUS_ADDRESS, 32'h0, 1'b0);
     check_status_settled("STATUS written with zeros");
     apb_write(STATUS_ADDRESS, 32'hffff_fff8, 1'b0);
@@ -2312,6 +2517,7 @@
     $display("bench: %0d pages sent, %0d completed, %0d output beats checked, %0d APB accesses",
              pages_sent, u_scoreboard.pages_total, u_scoreboard.beats_checked, u_apb.accesses);
     $display("bench: %0d index page latencies checked", u_scoreboard.latencies_checked);
+    $display("bench: %0d matching PAGES and ENTRIES pairs checked", pairs_matched);
     if (errors == 0) begin
       $display("BENCH PASS");
     end else begin
diff -ruN a/tb/cdict_tb_scoreboard.sv b/tb/cdict_tb_scoreboard.sv
--- a/tb/cdict_tb_scoreboard.sv	2026-12-23 18:33:36.766922258 +0000
+++ b/tb/cdict_tb_scoreboard.sv	2026-12-23 18:33:36.768194937 +0000
@@ -45,10 +45,12 @@
   logic [31:0]  completion_word [$];
   int           completion_epoch [$];
   int           completion_id [$];
+  logic [31:0]  completion_entries [$];
   int           epoch;
   int           pages_since_reset;
   int           pages_total;
   logic [31:0]  last_word;
+  logic [31:0]  entries_since_reset;
 
   // throughput figure
   longint       cycle;
@@ -80,6 +82,7 @@
     pages_since_reset = 0;
     pages_total = 0;
     last_word = '0;
+    entries_since_reset = '0;
     cycle = 0;
     previous_full_cycle = 0;
     previous_full_valid = 1'b0;
@@ -124,7 +127,8 @@
     expect_beat.push_back(beat);
   endtask
 
-  // A reset of the clk domain drops every page in flight and restarts PAGES.
+  // A reset of the clk domain drops every page in flight and restarts PAGES
+  // and ENTRIES.
   task automatic clk_domain_reset();
     expect_data.delete();
     expect_other.delete();
@@ -143,6 +147,7 @@
     epoch++;
     pages_since_reset = 0;
     last_word = '0;
+    entries_since_reset = '0;
     previous_full_valid = 1'b0;
     latency_phase = LATENCY_IDLE;
   endtask
@@ -264,9 +269,11 @@
           pages_since_reset++;
           pages_total++;
           last_word = word;
+          entries_since_reset += 32'(page_dict[0]);
+          completion_entries.push_back(entries_since_reset);
           if (verbose) begin
-            $display("bench: %0t page complete: %s, PAGES %0d, LAST_PAGE %h", $realtime, page_label[0],
-                     pages_since_reset, word);
+            $display("bench: %0t page complete: %s, PAGES %0d, ENTRIES %0d, LAST_PAGE %h", $realtime,
+                     page_label[0], pages_since_reset, entries_since_reset, word);
           end
           if (page_count[0] == 1024) begin
             if (previous_full_valid && cycle - previous_full_cycle > max_page_cycles) begin
diff -ruN a/tests/entries/cdict_entries_wrap_tb.sv b/tests/entries/cdict_entries_wrap_tb.sv
--- a/tests/entries/cdict_entries_wrap_tb.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/tests/entries/cdict_entries_wrap_tb.sv	2026-12-23 18:33:36.776455987 +0000
@@ -0,0 +1,330 @@
+`timescale 1ns/1ps
+
+// ENTRIES and PAGES past 2^32 - 1, from a sum preset in the clk domain
+module cdict_entries_wrap_tb;
+
+  import cdict_tb_pkg::*;
+
+  localparam logic [11:0] VERSION_ADDRESS = 12'h000;
+  localparam logic [11:0] PAGES_ADDRESS = 12'h00c;
+  localparam logic [11:0] LAST_PAGE_ADDRESS = 12'h010;
+  localparam logic [11:0] ENTRIES_ADDRESS = 12'h014;
+  localparam logic [31:0] VERSION_VALUE = 32'h0001_0001;
+
+  // Both counters start a few pages short of the wrap. The pages below take
+  // ENTRIES to exactly 2^32 - 1, then past it, and PAGES wraps three
+  // pages before ENTRIES does.
+  localparam logic [31:0] ENTRIES_START = 32'hffff_f000;
+  localparam logic [31:0] PAGES_START = 32'hffff_fffd;
+
+  localparam real PCLK_PERIOD_NS = 10.0;
+  localparam int  RESET_PCLK_CYCLES = 8;
+  localparam int  SETTLE_PCLK_CYCLES = 40;
+  localparam int  WATCHDOG_CYCLES = 200000;
+
+  // clocks
+  real  period_ns;
+  int   clk_high_ps;
+  int   clk_low_ps;
+  logic clk;
+  logic pclk;
+  logic rst_n;
+  logic prst_n;
+
+  initial begin
+    if (!$value$plusargs("period_ns=%f", period_ns)) begin
+      period_ns = 0.943;
+    end
+    clk_high_ps = int'(period_ns * 1000.0) / 2;
+    clk_low_ps = int'(period_ns * 1000.0) - clk_high_ps;
+    clk = 1'b0;
+    #(1.0);
+    forever begin
+      clk = 1'b1;
+      #(real'(clk_high_ps) / 1000.0);
+      clk = 1'b0;
+      #(real'(clk_low_ps) / 1000.0);
+    end
+  end
+
+  initial begin
+    pclk = 1'b0;
+    #(3.217);
+    forever begin
+      pclk = 1'b1;
+      #(PCLK_PERIOD_NS / 2.0);
+      pclk = 1'b0;
+      #(PCLK_PERIOD_NS / 2.0);
+    end
+  end
+
+  // pins
+  logic [127:0] s_axis_tdata;
+  logic [15:0]  s_axis_tkeep;
+  logic         s_axis_tlast;
+  logic         s_axis_tvalid;
+  logic         s_axis_tready;
+  logic [127:0] m_axis_tdata;
+  logic [15:0]  m_axis_tkeep;
+  logic         m_axis_tuser;
+  logic         m_axis_tlast;
+  logic         m_axis_tvalid;
+  logic         m_axis_tready;
+  logic [11:0]  apb_paddr;
+  logic         apb_psel;
+  logic         apb_penable;
+  logic         apb_pwrite;
+  logic [31:0]  apb_pwdata;
+  logic [31:0]  apb_prdata;
+  logic         apb_pready;
+  logic         apb_pslverr;
+  logic         scan_en;
+  logic         scan_mode;
+  logic [15:0]  scan_in;
+  logic [15:0]  scan_out;
+
+  assign scan_en = 1'b0;
+  assign scan_mode = 1'b0;
+  assign scan_in = '0;
+
+  calambac_dict dut (
+    .clk           (clk),
+    .rst_n         (rst_n),
+    .pclk          (pclk),
+    .prst_n        (prst_n),
+    .s_axis_tdata  (s_axis_tdata),
+    .s_axis_tkeep  (s_axis_tkeep),
+    .s_axis_tlast  (s_axis_tlast),
+    .s_axis_tvalid (s_axis_tvalid),
+    .s_axis_tready (s_axis_tready),
+    .m_axis_tdata  (m_axis_tdata),
+    .m_axis_tkeep  (m_axis_tkeep),
+    .m_axis_tuser  (m_axis_tuser),
+    .m_axis_tlast  (m_axis_tlast),
+    .m_axis_tvalid (m_axis_tvalid),
+    .m_axis_tready (m_axis_tready),
+    .apb_paddr     (apb_paddr),
+    .apb_psel      (apb_psel),
+    .apb_penable   (apb_penable),
+    .apb_pwrite    (apb_pwrite),
+    .apb_pwdata    (apb_pwdata),
+    .apb_prdata    (apb_prdata),
+    .apb_pready    (apb_pready),
+    .apb_pslverr   (apb_pslverr),
+    .scan_en       (scan_en),
+    .scan_mode     (scan_mode),
+    .scan_in       (scan_in),
+    .scan_out      (scan_out)
+  );
+
+  cdict_tb_stream_source u_source (
+    .clk    (clk),
+    .tdata  (s_axis_tdata),
+    .tkeep  (s_axis_tkeep),
+    .tlast  (s_axis_tlast),
+    .tvalid (s_axis_tvalid),
+    .tready (s_axis_tready)
+  );
+
+  cdict_tb_stream_sink u_sink (
+    .clk    (clk),
+    .tready (m_axis_tready)
+  );
+
+  cdict_tb_scoreboard u_scoreboard (
+    .clk    (clk),
+    .tdata  (m_axis_tdata),
+    .tkeep  (m_axis_tkeep),
+    .tuser  (m_axis_tuser),
+    .tlast  (m_axis_tlast),
+    .tvalid (m_axis_tvalid),
+    .tready (m_axis_tready)
+  );
+
+  cdict_tb_apb_master u_apb (
+    .pclk    (pclk),
+    .prst_n  (prst_n),
+    .paddr   (apb_paddr),
+    .psel    (apb_psel),
+    .penable (apb_penable),
+    .pwrite  (apb_pwrite),
+    .pwdata  (apb_pwdata),
+    .prdata  (apb_prdata),
+    .pready  (apb_pready),
+    .pslverr (apb_pslverr)
+  );
+
+  // ------------------------------------------------------------------
+  // watchdog and verdict
+
+  longint cycle = 0;
+  int     errors = 0;
+
+  always @(posedge clk) begin
+    cycle <= cycle + 1;
+    if (cycle >= WATCHDOG_CYCLES) begin
+      $display("BENCH FAIL watchdog at clk cycle %0d: %0d input beats and %0d output beats outstanding",
+               cycle, u_source.pending_beats(), u_scoreboard.pending_beats());
+      $fatal(1, "watchdog");
+    end
+  end
+
+  function automatic void fail(input string message);
+    errors++;
+    $display("BENCH FAIL at %0t: %s", $realtime, message);
+  endfunction
+
+  // ------------------------------------------------------------------
+  // expected status, in the 32-bit arithmetic of the registers
+
+  logic [31:0] expect_pages;
+  logic [31:0] expect_entries;
+  logic [31:0] expect_last_page;
+  int          pages_sent = 0;
+
+  // A page of count values taken in turn from distinct ones, so D is
+  // exactly min(count, distinct) once the page is cut to 1,024 values.
+  task automatic send_page(input int count, input int distinct, input string label);
+    logic [63:0]  values [$];
+    logic [63:0]  kept [$];
+    output_beat_t beats [$];
+    int           dict;
+    int           width;
+    int           flags;
+
+    for (int i = 0; i < count; i++) begin
+      values.push_back({32'(i % distinct) ^ 32'h5a5a_0000, 32'h9e37_79b9 * (i % distinct + 1)});
+    end
+    kept = values;
+    while (kept.size() > 1024) begin
+      void'(kept.pop_back());
+    end
+    model_page(kept, 1'b0, beats, dict, width);
+    flags = ((count == 0) ? 4 : 0) | ((count > 1024) ? 2 : 0);
+    u_scoreboard.expect_page_info(pages_sent, kept.size(), dict, width, flags, label);
+    foreach (beats[i]) begin
+      u_scoreboard.expect_output(beats[i].user, beats[i].last, beats[i].keep, beats[i].data, pages_sent, i);
+    end
+    if (count == 0) begin
+      u_source.push_beat(128'h0, 16'h0000, 1'b1, pages_sent, 1'b1);
+    end
+    for (int i = 0; i < count; i += 2) begin
+      if (i + 1 < count) begin
+        u_source.push_beat({values[i + 1], values[i]}, 16'hffff, i + 2 >= count, pages_sent, i == 0);
+      end else begin
+        u_source.push_beat({64'h0, values[i]}, 16'h00ff, 1'b1, pages_sent, i == 0);
+      end
+    end
+    pages_sent++;
+
+    while (!u_source.idle() || u_scoreboard.pending_beats() != 0) begin
+      @(posedge clk);
+    end
+    expect_pages += 32'd1;
+    expect_entries += 32'(dict);
+    expect_last_page = last_page_word(kept.size(), dict, width);
+    check_status(label);
+  endtask
+
+  task automatic apb_read(input logic [11:0] address, output logic [31:0] value);
+    logic error;
+    int   waits;
+    bit   held;
+    u_apb.access(1'b0, address, 32'h0, value, error, waits, held);
+    if (error !== 1'b0) begin
+      fail($sformatf("read of %h answered with pslverr", address));
+    end
+  endtask
+
+  // PAGES, ENTRIES, LAST_PAGE, PAGES once the status has settled
+  task automatic check_status(input string where);
+    logic [31:0] pages;
+    logic [31:0] entries;
+    logic [31:0] last_page;
+    logic [31:0] pages_again;
+
+    repeat (SETTLE_PCLK_CYCLES) @(posedge pclk);
+    apb_read(PAGES_ADDRESS, pages);
+    apb_read(ENTRIES_ADDRESS, entries);
+    apb_read(LAST_PAGE_ADDRESS, last_page);
+    apb_read(PAGES_ADDRESS, pages_again);
+    $display("bench: %s: PAGES %h, ENTRIES %h, LAST_PAGE %h", where, pages, entries, last_page);
+    if (pages !== expect_pages || pages_again !== expect_pages) begin
+      fail($sformatf("%s: PAGES %h then %h, expected %h", where, pages, pages_again, expect_pages));
+    end
+    if (entries !== expect_entries) begin
+      fail($sformatf("%s: ENTRIES %h, expected %h", where, entries, expect_entries));
+    end
+    if (last_page !== expect_last_page) begin
+      fail($sformatf("%s: LAST_PAGE %h, expected %h", where, last_page, expect_last_page));
+    end
+  endtask
+
+  // ------------------------------------------------------------------
+  // run
+
+  initial begin
+    logic [31:0] value;
+
+    u_source.drive_delay = 0.2 * period_ns;
+    u_sink.drive_delay = 0.2 * period_ns;
+    u_apb.drive_delay = 0.2 * PCLK_PERIOD_NS;
+    rst_n = 1'b0;
+    prst_n = 1'b0;
+    expect_pages = '0;
+    expect_entries = '0;
+    expect_last_page = '0;
+    $display("bench: ENTRIES wrap, clk period %0.3f ns", period_ns);
+
+    // reset
+    repeat (RESET_PCLK_CYCLES) @(posedge pclk);
+    #(0.4 * PCLK_PERIOD_NS);
+    prst_n = 1'b1;
+    @(posedge clk);
+    #(0.3 * period_ns);
+    rst_n = 1'b1;
+    u_sink.force_low = 1'b0;
+    u_sink.ready_percent = 100;
+
+    apb_read(VERSION_ADDRESS, value);
+    if (value !== VERSION_VALUE) begin
+      fail($sformatf("VERSION %h, expected %h", value, VERSION_VALUE));
+    end
+    check_status("after reset");
+    send_page(3, 3, "three values from reset");
+
+    // The preset is forced on a falling edge with no page completing, so the
+    // ENTRIES gate is closed, and released before the next rising edge. A
+    // released variable keeps the forced value until it is next written.
+    @(negedge clk);
+    force dut.u_status_cdc.entries_q = ENTRIES_START;
+    force dut.u_status_cdc.pages_q = PAGES_START;
+    #(0.1 * period_ns);
+    release dut.u_status_cdc.entries_q;
+    release dut.u_status_cdc.pages_q;
+    expect_entries = ENTRIES_START;
+    expect_pages = PAGES_START;
+    check_status("preset");
+
+    send_page(1024, 1024, "1,024 distinct values");
+    send_page(1024, 1024, "1,024 distinct values, PAGES at 2^32 - 1");
+    send_page(1023, 1023, "1,023 distinct values, PAGES wraps");
+    send_page(0, 1, "empty page");
+    send_page(1024, 1024, "1,024 distinct values up to 2^32 - 1");
+    send_page(2, 1, "one distinct value, ENTRIES wraps");
+    send_page(1100, 1100, "overlong page");
+    send_page(900, 700, "700 distinct values");
+
+    if (u_scoreboard.errors != 0 || u_scoreboard.pages_total != pages_sent) begin
+      fail($sformatf("%0d output errors, %0d of %0d pages completed", u_scoreboard.errors,
+                     u_scoreboard.pages_total, pages_sent));
+    end
+    if (errors != 0) begin
+      $display("BENCH FAIL %0d errors", errors);
+      $fatal(1, "ENTRIES wrap bench failed");
+    end
+    $display("BENCH PASS");
+    $finish;
+  end
+
+endmodule
diff -ruN a/tests/gating/cdict_gating_tb.sv b/tests/gating/cdict_gating_tb.sv
--- a/tests/gating/cdict_gating_tb.sv	2026-12-23 18:33:36.772628993 +0000
+++ b/tests/gating/cdict_gating_tb.sv	2026-12-23 18:33:36.773939723 +0000
@@ -178,7 +178,7 @@
 
   localparam logic [11:0] VERSION_ADDRESS = 12'h000;
   localparam logic [11:0] CTRL_ADDRESS = 12'h004;
-  localparam logic [31:0] VERSION_VALUE = 32'h0001_0000;
+  localparam logic [31:0] VERSION_VALUE = 32'h0001_0001;
 
   localparam real PCLK_PERIOD_NS = 10.0;
   localparam int  RESET_PCLK_CYCLES = 8;
@@ -356,7 +356,14 @@
   localparam int DEDUP_ENTRY = BUFFER_WRITE + 4;
   localparam int OUTPUT_SKID = DEDUP_ENTRY + DEDUP_DEPTH;
   localparam int PAGE_CONTEXT = OUTPUT_SKID + 1;
-  localparam int TABLE_GATES = PAGE_CONTEXT + 2;
+  localparam int ENTRIES_SUM = PAGE_CONTEXT + 2;
+  localparam int TABLE_GATES = ENTRIES_SUM + 1;
+
+  // The ENTRIES gate opens for page_complete, two edges after the index
+  // page's last beat is accepted, and for the clk reset, which runs three
+  // edges behind rst_n as sampled at the pin.
+  localparam int COMPLETE_EDGES = 2;
+  localparam int RESET_EDGES = 3;
 
   // work buffer macros, numbered buffer * 4 + bank * 2 + (0 data, 1 pos)
   localparam int BUFFER_MACROS = 8;
@@ -391,6 +398,10 @@
   int dedup_previous_total = 0;
   int context_writes = 0;
   int next_context = 0;
+  int index_last_edges [$];
+  bit reset_sampled [$];
+  int entries_page_pulses = 0;
+  int index_pages = 0;
 
   int gate_errors [string];
   int total_errors = 0;
@@ -407,6 +418,9 @@
       if (m_axis_tuser === 1'b0) begin
         dictionary_edges.push_back(cdict_gating_pkg::clk_edges + 1);
       end
+      if (m_axis_tuser === 1'b1 && m_axis_tlast === 1'b1) begin
+        index_last_edges.push_back(cdict_gating_pkg::clk_edges + 1);
+      end
     end
   end
 
@@ -473,6 +487,7 @@
     for (int slot = 0; slot < 2; slot++) begin
       table_name[PAGE_CONTEXT + slot] = $sformatf("u_sequencer.g_context[%0d].u_context_gate", slot);
     end
+    table_name[ENTRIES_SUM] = "u_status_cdc.u_entries_gate";
 
     if (cdict_gating_pkg::dropped_probes != 0) begin
       gate_error("probes", $sformatf("%0d probes found no room in the record", cdict_gating_pkg::dropped_probes));
@@ -661,17 +676,37 @@
     end
   endfunction
 
+  // one pulse for each completed page, and one at every edge of the clk reset
+  function automatic void check_entries(input int e, input int completed);
+    bit in_reset;
+    bit pulsed;
+    in_reset = e > RESET_EDGES && reset_sampled[e - RESET_EDGES - 1];
+    pulsed = table_pulses(ENTRIES_SUM, 1'b0) != 0;
+    index_pages += completed;
+    if (pulsed != (in_reset || completed != 0)) begin
+      gate_error(table_name[ENTRIES_SUM],
+                 $sformatf("at clk edge %0d: pulsed %s, index page ended at edge %0d %s, clk reset %s",
+                           e, yes_no(pulsed), e - COMPLETE_EDGES, yes_no(completed != 0), yes_no(in_reset)));
+    end else if (pulsed && !in_reset) begin
+      entries_page_pulses++;
+    end
+  endfunction
+
   // The relations look one edge back or ahead, so the edges next to the scan
-  // window are left out of them.
+  // window are left out of them. The scan shift can leave a page completion
+  // or a reset in the flops of a netlist, so the ENTRIES gate is judged again
+  // only once they have been recomputed.
   function automatic void check_edge(input int e);
     int  beats;
     int  dictionary_beats;
+    int  completed;
     bit  scan;
     bit  near_scan;
 
     collect(e);
     beats = take(output_edges, e);
     dictionary_beats = take(dictionary_edges, e);
+    completed = take(index_last_edges, e - COMPLETE_EDGES);
     if (e < FIRST_CHECKED_EDGE) begin
       return;
     end
@@ -692,12 +727,16 @@
       check_streams(e);
       check_buffer_writes(e);
     end
+    if (e < scan_first - 1 || e > scan_last + RESET_EDGES + 1) begin
+      check_entries(e, completed);
+    end
   endfunction
 
   // Each rising edge judges edge e = clk_edges - 1. By then the probes have
   // filed the gate rises up to edge e and the macro accesses up to edge e + 1.
   always @(posedge clk) begin
     cdict_gating_pkg::clk_edges++;
+    reset_sampled.push_back(rst_n !== 1'b1);
     if (!probes_mapped) begin
       map_probes();
       probes_mapped = 1'b1;
@@ -725,6 +764,10 @@
     if (context_writes != pages) begin
       gate_error("u_sequencer.g_context", $sformatf("pulsed %0d times for %0d pages", context_writes, pages));
     end
+    if (entries_page_pulses != pages || index_pages != pages) begin
+      gate_error(table_name[ENTRIES_SUM], $sformatf("pulsed %0d times for %0d pages, %0d index pages ended",
+                                                    entries_page_pulses, pages, index_pages));
+    end
     if (scan_last - scan_first + 1 != SCAN_CYCLES) begin
       gate_error("scan", $sformatf("window runs from clk edge %0d to %0d", scan_first, scan_last));
     end
