diff -ruN base/model/cse_model.sv patched/model/cse_model.sv
--- base/model/cse_model.sv	2026-12-23 23:40:42.318923935 +0000
+++ patched/model/cse_model.sv	2026-12-23 23:49:05.417768594 +0000
@@ -354,6 +354,26 @@
     return p;
   endfunction
 
+  // FIRST ERROR
+  // Flags in the bit order of ERROR. STRAY_BEAT belongs to no command, so a command's flags never hold it.
+  localparam logic [4:0] FLAG_STRAY_BEAT = 5'h01;
+
+  function automatic logic [31:0] error_info_word(bit no_command, bit restore, int warp, logic [4:0] flags);
+    return {1'b1, 13'd0, no_command, restore, 2'd0, 6'(warp), 3'd0, flags};
+  endfunction
+
+  // ERROR_INFO after a cycle in which VALID was clear and the two commands in the engine raised these flags
+  function automatic logic [31:0] first_error(logic [4:0] older_flags, bit older_restore, int older_warp,
+                                              logic [4:0] younger_flags, bit younger_restore, int younger_warp,
+                                              bit stray);
+    if ((older_flags & ~FLAG_STRAY_BEAT) != 0)
+      return error_info_word(0, older_restore, older_warp, older_flags & ~FLAG_STRAY_BEAT);
+    if ((younger_flags & ~FLAG_STRAY_BEAT) != 0)
+      return error_info_word(0, younger_restore, younger_warp, younger_flags & ~FLAG_STRAY_BEAT);
+    if (stray) return error_info_word(1, 0, 0, FLAG_STRAY_BEAT);
+    return 32'd0;
+  endfunction
+
   // STAGING SLOTS AT GRANULE 32
   // Every command starts at slot 0. Bank b holds slots 2b (bits 31:0) and 2b+1 (bits 63:32) of a row.
   function automatic int slot_of(int payload_word);
