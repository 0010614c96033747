--- a/rtl/cse_regs.sv
+++ b/rtl/cse_regs.sv
@@ -82,6 +82,7 @@
   logic [31:0] stray_beats;
   logic [31:0] read_value;
   logic [15:0] status;
+  logic        error_pending;
   logic [31:0] error_info;
 
   // PORT REGISTERS
@@ -191,6 +192,11 @@
     end
   end
 
+  // ERROR PENDING
+  // Taken from the live ERROR register in the read path, because the base layout has no spare flop for it.
+  // It is ORed into the STATUS read value, whose bit 5 is otherwise 0.
+  assign error_pending = |error;
+
   // COUNTERS
   always_ff @(posedge clock) begin
     if (!reset_n) begin
@@ -219,7 +225,7 @@
       ADDRESS_CTRL:               read_value = {30'd0, ctrl_raw, ctrl_enable};
       ADDRESS_SAVE_BASE_LO:       read_value = {save_base[31:6], 6'd0};
       ADDRESS_SAVE_BASE_HI:       read_value = {24'd0, save_base[39:32]};
-      ADDRESS_STATUS:             read_value = {16'd0, status};
+      ADDRESS_STATUS:             read_value = {16'd0, status} | {26'd0, error_pending, 5'd0};
       ADDRESS_ERROR:              read_value = {27'd0, error};
       ADDRESS_ERROR_INFO:         read_value = error_info;
       ADDRESS_SAVES:              read_value = saves;
