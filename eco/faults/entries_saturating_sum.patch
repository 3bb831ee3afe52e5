# deliberate test bug: the ENTRIES sum saturates at 2^32 - 1 instead of wrapping
--- a/rtl/cdict_status_cdc.sv
+++ b/rtl/cdict_status_cdc.sv
@@ -109,7 +109,7 @@
     if (reset_logic) begin
       entries_q <= '0;
     end else begin
-      entries_q <= entries_q + 32'(complete_dict_count);
+      entries_q <= (33'(entries_q) + 33'(complete_dict_count) > 33'h0_ffff_ffff) ? 32'hffff_ffff : entries_q + 32'(complete_dict_count);
     end
   end
 
