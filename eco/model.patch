--- a/model/cse_model.sv
+++ b/model/cse_model.sv
@@ -374,6 +374,18 @@
     return 32'd0;
   endfunction
 
+  // STATUS
+  // ERROR_PENDING is formed from ERROR in the read path, so a STATUS read shows the ERROR value that a read
+  // of ERROR presented in the same cycle returns.
+  function automatic bit error_pending(logic [4:0] error);
+    return |error;
+  endfunction
+
+  function automatic logic [15:0] status_word(bit busy, int commands, bit ring_save, bit ring_restore, int credits,
+                                              logic [4:0] error);
+    return {8'(credits), 2'd0, error_pending(error), ring_restore, ring_save, 2'(commands), busy};
+  endfunction
+
   // STAGING SLOTS AT GRANULE 32
   // Every command starts at slot 0. Bank b holds slots 2b (bits 31:0) and 2b+1 (bits 63:32) of a row.
   function automatic int slot_of(int payload_word);
