diff -ruN base/rtl/cse.sv patched/rtl/cse.sv
--- base/rtl/cse.sv	2026-12-23 23:40:42.315581705 +0000
+++ patched/rtl/cse.sv	2026-12-23 23:40:50.098315012 +0000
@@ -109,6 +109,10 @@
   logic                        save_completed;
   logic                        restore_completed;
   logic                        bad_command;
+  logic                        queue_head;
+  logic [1:0]                  queue_valid;
+  logic [1:0]                  queue_restore;
+  logic [5:0]                  queue_warp [2];
   logic                        class_valid;
   logic [511:0]                class_low_data;
   logic [511:0]                class_high_data;
@@ -194,6 +198,12 @@
     .reserved_class    (reserved_class),
     .payload_length    (payload_length),
     .bad_command       (bad_command),
+    .queue_head        (queue_head),
+    .entry_valid       (queue_valid),
+    .entry_restore     (queue_restore),
+    .entry_warp        (queue_warp),
+    .restore_bank      (restore_bank),
+    .ring_bank         (ring_bank),
     .save_completed    (save_completed),
     .restore_completed (restore_completed),
     .register_saved    (class_valid),
@@ -249,7 +259,11 @@
     .commands           (commands),
     .save_completed     (save_completed),
     .restore_completed  (restore_completed),
-    .bad_command        (bad_command)
+    .bad_command        (bad_command),
+    .queue_head         (queue_head),
+    .queue_valid        (queue_valid),
+    .queue_restore      (queue_restore),
+    .queue_warp         (queue_warp)
   );
 
   // INTAKE
diff -ruN base/rtl/cse_error_info.sv patched/rtl/cse_error_info.sv
--- base/rtl/cse_error_info.sv	1970-01-01 00:00:00.000000000 +0000
+++ patched/rtl/cse_error_info.sv	2026-12-23 23:40:49.673842096 +0000
@@ -0,0 +1,80 @@
+// First-error capture of the error flags, with the warp and direction of the command that raised them.
+module cse_error_info (
+  input  logic        clock,
+  input  logic        reset_n,
+  input  logic [4:0]  raised,               // in the bit order of ERROR
+  input  logic        clear,
+  input  logic        head,
+  input  logic [1:0]  entry_valid,
+  input  logic [1:0]  entry_restore,
+  input  logic [5:0]  entry_warp [2],
+  input  logic        restore_bank,
+  input  logic        ring_bank,
+  output logic [31:0] value
+);
+
+  localparam int STRAY_BEAT      = 0;
+  localparam int HEADER_MISMATCH = 1;
+  localparam int RESERVED_CLASS  = 2;
+  localparam int PAYLOAD_LENGTH  = 3;
+  localparam int BAD_COMMAND     = 4;
+
+  logic       bad_entry;
+  logic [1:0] flagged;
+  logic       owner;
+  logic       owned;
+  logic [4:0] owner_flags;
+  logic       valid;
+  logic [4:0] flags;
+  logic [5:0] warp;
+  logic       restore;
+  logic       no_command;
+
+  // OWNERS
+  // A bad count is flagged two cycles after its command was taken. No command can be taken in between, so the
+  // flagged command is then the youngest in the queue.
+  assign bad_entry = (entry_valid[0] && entry_valid[1]) ? !head : head;
+
+  always_comb begin
+    for (int entry = 0; entry < 2; entry++) begin
+      flagged[entry] = (raised[HEADER_MISMATCH] && (restore_bank == 1'(entry)))
+                       || ((raised[RESERVED_CLASS] || raised[PAYLOAD_LENGTH]) && (ring_bank == 1'(entry)))
+                       || (raised[BAD_COMMAND] && (bad_entry == 1'(entry)));
+    end
+  end
+
+  // The older command is captured when both entries flag in one cycle.
+  assign owned = flagged[0] || flagged[1];
+  assign owner = (flagged[0] && flagged[1]) ? head : flagged[1];
+  assign owner_flags = {raised[BAD_COMMAND] && (bad_entry == owner),
+                        raised[PAYLOAD_LENGTH] && (ring_bank == owner),
+                        raised[RESERVED_CLASS] && (ring_bank == owner),
+                        raised[HEADER_MISMATCH] && (restore_bank == owner),
+                        raised[STRAY_BEAT] && !owned};
+
+  // CAPTURE
+  always_ff @(posedge clock) begin
+    if (!reset_n) begin
+      valid <= 1'b0;
+      flags <= 5'd0;
+      warp <= 6'd0;
+      restore <= 1'b0;
+      no_command <= 1'b0;
+    end else if ((raised != 5'd0) && (clear || !valid)) begin
+      valid <= 1'b1;
+      flags <= owner_flags;
+      warp <= owned ? entry_warp[owner] : 6'd0;
+      restore <= owned && entry_restore[owner];
+      no_command <= !owned;
+    end else if (clear) begin
+      valid <= 1'b0;
+      flags <= 5'd0;
+      warp <= 6'd0;
+      restore <= 1'b0;
+      no_command <= 1'b0;
+    end
+  end
+
+  assign value = {valid, 13'd0, no_command, restore, 2'd0, warp, 3'd0, flags};
+
+endmodule
diff -ruN base/rtl/cse_regs.sv patched/rtl/cse_regs.sv
--- base/rtl/cse_regs.sv	2026-12-23 23:40:42.317059768 +0000
+++ patched/rtl/cse_regs.sv	2026-12-23 23:40:50.096948559 +0000
@@ -30,6 +30,13 @@
   input  logic                 reserved_class,
   input  logic                 payload_length,
   input  logic                 bad_command,
+  // COMMAND QUEUE
+  input  logic                 queue_head,
+  input  logic [1:0]           entry_valid,
+  input  logic [1:0]           entry_restore,
+  input  logic [5:0]           entry_warp [2],
+  input  logic                 restore_bank,
+  input  logic                 ring_bank,
   input  logic                 save_completed,
   input  logic                 restore_completed,
   input  logic                 register_saved,
@@ -44,6 +51,7 @@
   localparam logic [9:0] ADDRESS_SAVE_BASE_HI       = 10'h003;
   localparam logic [9:0] ADDRESS_STATUS             = 10'h004;
   localparam logic [9:0] ADDRESS_ERROR              = 10'h005;
+  localparam logic [9:0] ADDRESS_ERROR_INFO         = 10'h006;
   localparam logic [9:0] ADDRESS_SAVES              = 10'h008;
   localparam logic [9:0] ADDRESS_RESTORES           = 10'h009;
   localparam logic [9:0] ADDRESS_REGISTERS_SAVED    = 10'h00A;
@@ -74,6 +82,7 @@
   logic [31:0] stray_beats;
   logic [31:0] read_value;
   logic [15:0] status;
+  logic [31:0] error_info;
 
   // PORT REGISTERS
   always_ff @(posedge clock) begin
@@ -140,6 +149,20 @@
     end
   end
 
+  cse_error_info u_error_info (
+    .clock         (clock),
+    .reset_n       (reset_n),
+    .raised        (error_set),
+    .clear         (write && (port_address == ADDRESS_ERROR_INFO)),
+    .head          (queue_head),
+    .entry_valid   (entry_valid),
+    .entry_restore (entry_restore),
+    .entry_warp    (entry_warp),
+    .restore_bank  (restore_bank),
+    .ring_bank     (ring_bank),
+    .value         (error_info)
+  );
+
   // EVENT REGISTERS
   always_ff @(posedge clock) begin
     if (!reset_n) begin
@@ -198,6 +221,7 @@
       ADDRESS_SAVE_BASE_HI:       read_value = {24'd0, save_base[39:32]};
       ADDRESS_STATUS:             read_value = {16'd0, status};
       ADDRESS_ERROR:              read_value = {27'd0, error};
+      ADDRESS_ERROR_INFO:         read_value = error_info;
       ADDRESS_SAVES:              read_value = saves;
       ADDRESS_RESTORES:           read_value = restores;
       ADDRESS_REGISTERS_SAVED:    read_value = registers_saved;
diff -ruN base/rtl/cse_sequencer.sv patched/rtl/cse_sequencer.sv
--- base/rtl/cse_sequencer.sv	2026-12-23 23:40:42.317238723 +0000
+++ patched/rtl/cse_sequencer.sv	2026-12-23 23:40:50.097784817 +0000
@@ -54,7 +54,12 @@
   output logic [1:0]           commands,
   output logic                 save_completed,
   output logic                 restore_completed,
-  output logic                 bad_command
+  output logic                 bad_command,
+  // QUEUE STATE
+  output logic                 queue_head,
+  output logic [1:0]           queue_valid,
+  output logic [1:0]           queue_restore,
+  output logic [5:0]           queue_warp [2]
 );
 
   typedef enum logic [2:0] {
@@ -142,6 +147,11 @@
   assign save_waits = !cmd_restore && ((counted[0] && entry_restore[0] && (entry_warp[0] == cmd_warp))
                                        || (counted[1] && entry_restore[1] && (entry_warp[1] == cmd_warp)));
 
+  assign queue_head = head;
+  assign queue_valid = {entry_valid[1], entry_valid[0]};
+  assign queue_restore = {entry_restore[1], entry_restore[0]};
+  assign queue_warp = entry_warp;
+
   // GRANTS
   // A command waits for one cycle after it is taken, while its count is checked and its area is formed.
   always_comb begin
diff -ruN base/rtl/files.f patched/rtl/files.f
--- base/rtl/files.f	2026-12-23 23:40:42.317424312 +0000
+++ patched/rtl/files.f	2026-12-23 23:40:51.725087119 +0000
@@ -9,5 +9,6 @@
 rtl/cse_formatter.sv
 rtl/cse_expand_xbar.sv
 rtl/cse_sequencer.sv
+rtl/cse_error_info.sv
 rtl/cse_regs.sv
 rtl/cse.sv
