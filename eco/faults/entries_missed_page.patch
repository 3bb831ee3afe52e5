# deliberate test bug: a page that completes in the cycle the held status is loaded
# is left out of ENTRIES, while PAGES and LAST_PAGE still count it
diff -ruN a/rtl/cdict_status_cdc.sv b/rtl/cdict_status_cdc.sv
--- a/rtl/cdict_status_cdc.sv
+++ b/rtl/cdict_status_cdc.sv
@@ -109,7 +109,7 @@
     if (reset_logic) begin
       entries_q <= '0;
     end else begin
-      entries_q <= entries_q + 32'(complete_dict_count);
+      entries_q <= entries_q + (load ? 32'd0 : 32'(complete_dict_count));
     end
   end
 
