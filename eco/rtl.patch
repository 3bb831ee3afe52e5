# ECO 1: the ENTRIES register, the sum of D over completed pages, and VERSION 0x0001_0001
diff -ru a/rtl/calambac_dict.sv b/rtl/calambac_dict.sv
--- a/rtl/calambac_dict.sv	2026-12-23 17:52:14.359942430 +0000
+++ b/rtl/calambac_dict.sv	2026-12-23 17:52:14.439628507 +0000
@@ -57,6 +57,7 @@
   logic [2:0]            status_events;
   logic [31:0]           status_pages;
   logic [31:0]           status_last_page;
+  logic [31:0]           status_entries;
   logic                  page_complete;
   page_context_t         complete_ctx;
   logic [COUNT_BITS-1:0] complete_dict_count;
@@ -185,12 +186,14 @@
     .status_busy      (status_busy),
     .status_events    (status_events),
     .status_pages     (status_pages),
-    .status_last_page (status_last_page)
+    .status_last_page (status_last_page),
+    .status_entries   (status_entries)
   );
 
   cdict_status_cdc u_status_cdc (
     .clk                 (clk),
     .reset_logic         (clk_reset_logic),
+    .scan_en             (scan_en),
     .ctrl_signed         (ctrl_signed),
     .cfg_order_signed    (cfg_order_signed),
     .page_complete       (page_complete),
@@ -202,7 +205,8 @@
     .status_busy         (status_busy),
     .status_events       (status_events),
     .status_pages        (status_pages),
-    .status_last_page    (status_last_page)
+    .status_last_page    (status_last_page),
+    .status_entries      (status_entries)
   );
 
   // input and runs
diff -ru a/rtl/cdict_apb_regs.sv b/rtl/cdict_apb_regs.sv
--- a/rtl/cdict_apb_regs.sv	2026-12-23 17:52:14.359974580 +0000
+++ b/rtl/cdict_apb_regs.sv	2026-12-23 17:52:14.439830907 +0000
@@ -28,16 +28,18 @@
   input  logic        status_busy,
   input  logic [2:0]  status_events,
   input  logic [31:0] status_pages,
-  input  logic [31:0] status_last_page
+  input  logic [31:0] status_last_page,
+  input  logic [31:0] status_entries
 );
 
-  localparam logic [31:0] VERSION = 32'h0001_0000;
+  localparam logic [31:0] VERSION = 32'h0001_0001;
 
   localparam logic [9:0] ADDR_VERSION = 10'h000;
   localparam logic [9:0] ADDR_CTRL = 10'h001;
   localparam logic [9:0] ADDR_STATUS = 10'h002;
   localparam logic [9:0] ADDR_PAGES = 10'h003;
   localparam logic [9:0] ADDR_LAST_PAGE = 10'h004;
+  localparam logic [9:0] ADDR_ENTRIES = 10'h005;
 
   logic        ctrl_echo;
   logic        req_sync;
@@ -46,6 +48,7 @@
   logic        busy_q;
   logic [31:0] pages_q;
   logic [31:0] last_page_q;
+  logic [31:0] entries_q;
   logic [2:0]  sticky_q;
   logic [2:0]  sticky_clear;
   logic        ctrl_q;
@@ -98,10 +101,12 @@
       busy_q <= 1'b0;
       pages_q <= '0;
       last_page_q <= '0;
+      entries_q <= '0;
     end else if (capture) begin
       busy_q <= status_busy;
       pages_q <= status_pages;
       last_page_q <= status_last_page;
+      entries_q <= status_entries;
     end
   end
 
@@ -140,6 +145,10 @@
         read_data = last_page_q;
         access_error = apb_pwrite;
       end
+      ADDR_ENTRIES: begin
+        read_data = entries_q;
+        access_error = apb_pwrite;
+      end
       default: begin
         access_error = 1'b1;
       end
diff -ru a/rtl/cdict_status_cdc.sv b/rtl/cdict_status_cdc.sv
--- a/rtl/cdict_status_cdc.sv	2026-12-23 17:52:14.360032321 +0000
+++ b/rtl/cdict_status_cdc.sv	2026-12-23 17:52:14.439754600 +0000
@@ -1,13 +1,14 @@
 // Clock-domain side of the configuration and status crossings. CTRL.SIGNED
 // is synchronized into clk and sent back for the echo. Completed pages update
-// the PAGES counter, LAST_PAGE and the pending sticky events, and a copy of
-// them is loaded into the held register and offered to pclk with a four-phase
-// handshake, over and over.
+// the PAGES counter, the ENTRIES sum, LAST_PAGE and the pending sticky events,
+// and a copy of them is loaded into the held register and offered to pclk with
+// a four-phase handshake, over and over.
 module cdict_status_cdc
   import cdict_pkg::*;
 (
   input  logic                  clk,
   input  logic                  reset_logic,
+  input  logic                  scan_en,
 
   // configuration
   input  logic                  ctrl_signed,
@@ -25,7 +26,8 @@
   output logic                  status_busy,
   output logic [2:0]            status_events,
   output logic [31:0]           status_pages,
-  output logic [31:0]           status_last_page
+  output logic [31:0]           status_last_page,
+  output logic [31:0]           status_entries
 );
 
   // After reset, wait 64 cycles (about six pclk periods) before the first
@@ -40,6 +42,8 @@
   logic                  load;
   logic [31:0]           pages_q;
   logic [31:0]           last_page_q;
+  logic                  entries_clk;
+  logic [31:0]           entries_q;
   logic [2:0]            pending_q;
   logic [2:0]            page_events;
   logic [COUNT_BITS-1:0] dict_minus_one;
@@ -92,6 +96,23 @@
     end
   end
 
+  // Sum of D over the completed pages. The register holds between pages, so
+  // it has a gate of its own, opened by the reset as well.
+  cdict_clock_gate u_entries_gate (
+    .clk_i         (clk),
+    .enable_i      (page_complete | reset_logic),
+    .test_enable_i (scan_en),
+    .clk_o         (entries_clk)
+  );
+
+  always_ff @(posedge entries_clk) begin
+    if (reset_logic) begin
+      entries_q <= '0;
+    end else begin
+      entries_q <= entries_q + 32'(complete_dict_count);
+    end
+  end
+
   // events wait here until the next load
   always_ff @(posedge clk) begin
     if (reset_logic) begin
@@ -133,6 +154,7 @@
       status_events <= pending_q;
       status_pages <= pages_q;
       status_last_page <= last_page_q;
+      status_entries <= entries_q;
     end
   end
 
