--- a/tb/cse_bench_pkg.sv
+++ b/tb/cse_bench_pkg.sv
@@ -55,6 +55,7 @@
     longint          fill_words;
     int              words_taken;
     int              payload_seen;
+    int              payload_bursts;   // payload beats with sv_first
     int              table_seen;
     bit              header_seen;
     longint          header_edge = -1;
@@ -201,6 +202,12 @@
     bench_cmd src_q[$];
     csr_op    csr_q[$];
     csr_op    csr_cur;
+    csr_op    reset_read;   // a read held across a reset, outside the queue
+    bench_cmd reset_cmd;    // a command presented in cycles L0 and L1, outside the queue
+    bit       sv_marks_quiet = 0;
+    bit       wb_index_quiet = 0;
+    bit       rr_watch = 0;
+    bit       rr_ready_at[longint];   // while rr_watch is set
     int       next_id = 0;
     longint   last_progress = 0;
     longint   cmd_gap_until = 0;
@@ -614,6 +621,7 @@
       case (pick_kind)
         1: begin
           pick.payload_seen++;
+          if (first) pick.payload_bursts++;
           if (pick.payload_seen == pick.image.payload.size() && !last)
             fail($sformatf("save %0d: last payload beat %0d without sv_last", pick.id, pick.payload_seen - 1));
         end
@@ -1044,6 +1052,10 @@
       if (!ignore) check_cmd_ready_rule(e);
 
       if (reset_low_at(e) && !reset_low_at(e - 1)) drop_everything();
+      if (reset_read != null) sample_reset_read(e);
+      if (reset_cmd != null) begin
+        if (taken_now && reset_cmd.taken_edge < 0) reset_cmd.taken_edge = e;
+      end
       if (e == rst_first + rst_length) first_cycle_inputs = {cmd_valid, csr_req, rr_valid, rs_valid, sv_credit};
 
       if (reset_quiet_at(e)) begin
@@ -1054,6 +1066,8 @@
       end
       if (!ignore && csr_ack !== 1'b1 && csr_rdata !== 32'h0)
         fail($sformatf("csr_rdata 0x%08h without csr_ack", csr_rdata));
+      check_idle_marks(e);
+      if (rr_watch) rr_ready_at[e] = (rr_ready === 1'b1);
 
       if (!ignore) begin
         sample_register_port(e);
@@ -1062,7 +1076,7 @@
         sample_save_stream(e);
         apply_write_early();
         sample_command(e);
-        sample_csr(e);
+        if (reset_read == null) sample_csr(e);
         if (cmd_done === 1'b1) begin
           last_progress = e;
           if (engine_q.size() == 0) fail("cmd_done with no command in the engine");
@@ -1623,7 +1637,12 @@
       rst_n = !resetting;
 
       // command port
-      if (resetting) begin
+      if (reset_cmd != null) begin
+        cmd_valid = (e + 1 == rst_first || e == rst_first) && reset_cmd.taken_edge < 0;
+        cmd_restore = reset_cmd.restore;
+        cmd_warp = 6'(reset_cmd.warp);
+        cmd_count = 9'(reset_cmd.count);
+      end else if (resetting) begin
         cmd_valid = 1'b0;
       end else begin
         if (cmd_cur == null && cmd_q.size() > 0 && e >= cmd_gap_until) cmd_cur = cmd_q.pop_front();
@@ -1693,7 +1712,11 @@
       foreach (credit_force[i]) if (credit_force[i] == e + 1) sv_credit = 1'b1;
 
       // register port
-      if (resetting) begin
+      if (reset_read != null) begin
+        csr_req = !reset_read.done && e + 1 >= reset_read.start_edge;
+        csr_write = 1'b0;
+        csr_addr = 12'(reset_read.addr);
+      end else if (resetting) begin
         csr_req = 1'b0;
       end else begin
         if (status_poll && csr_cur == null && csr_q.size() == 0 && (engine_q.size() > 0 || cmd_cur != null)) begin
@@ -3497,6 +3520,540 @@
       if (info_reads_judged == 0) fail("bench: no ERROR_INFO read was judged against its sources");
     endtask
 
+    // ERROR PENDING
+    // Reads are made with the engine idle, where the whole STATUS word is known, and each is paired with a
+    // read of ERROR.
+    int pending_reads = 0;
+
+    task pending_expect(logic [4:0] error, string what);
+      logic [31:0] v, expected;
+      wait_idle();
+      while (rx_owed > 0 || rx_buffer > 0) tick();
+      tick(4);
+      expected = {16'h0, status_word(0, 0, 0, 0, rx_depth, error)};
+      csr_expect(CSR_ERROR, {27'h0, error}, {what, ": ERROR"});
+      csr_rd(CSR_STATUS, v);
+      pending_reads++;
+      if (v !== expected) fail($sformatf("%s: STATUS reads 0x%08h, expected 0x%08h", what, v, expected));
+    endtask
+
+    // the STATUS read is the next request after the write
+    task pending_write(int addr, logic [31:0] wdata, logic [4:0] error, string what);
+      logic [31:0] v;
+      csr_wr(addr, wdata);
+      csr_rd(CSR_STATUS, v);
+      if (v[5] !== error_pending(error))
+        fail($sformatf("%s: STATUS 0x%08h in the read after the write to 0x%03h, ERROR_PENDING expected %0d", what, v, addr,
+                       error_pending(error)));
+      pending_expect(error, what);
+    endtask
+
+    // W1C writes, writes to STATUS and writes to ERROR_INFO
+    task pending_writes();
+      wait_idle();
+      pending_expect(5'h0, "idle");
+      pending_write(CSR_STATUS, 32'hFFFF_FFFF, 5'h0, "STATUS written with ones");
+      issue(stray_save(14, 6, 3));
+      issue(bad_cmd(0, 14, 0));
+      pending_expect(ERR_STRAY | ERR_BAD, "stray beat and bad command");
+      pending_write(CSR_STATUS, 32'h0, ERR_STRAY | ERR_BAD, "STATUS written with zeros");
+      pending_write(CSR_ERROR, 32'h0, ERR_STRAY | ERR_BAD, "ERROR written with zeros");
+      pending_write(CSR_ERROR, {27'h0, ERR_BAD}, ERR_STRAY, "BAD_COMMAND cleared, STRAY_BEAT left");
+      pending_write(CSR_ERROR, {27'h0, ERR_STRAY}, 5'h0, "last flag cleared");
+
+      csr_wr(CSR_INFO, 0);
+      issue(stray_save(15, 4, 1));
+      pending_expect(ERR_STRAY, "stray beat");
+      pending_write(CSR_INFO, $urandom(), ERR_STRAY, "ERROR_INFO written with ERROR set");
+      issue(stray_save(16, 4, 2));
+      pending_expect(ERR_STRAY, "second stray beat");
+      csr_expect(CSR_INFO, 32'h8002_0001, "ERROR_INFO after the second stray beat");
+      pending_write(CSR_ERROR, 32'h1F, 5'h0, "ERROR cleared with ERROR_INFO valid");
+      csr_expect(CSR_INFO, 32'h8002_0001, "ERROR_INFO after ERROR was cleared");
+      pending_write(CSR_INFO, $urandom(), 5'h0, "ERROR_INFO written with ERROR clear");
+    endtask
+
+    // A held write of 1 to STRAY_BEAT meets a stray beat swept over the cycles around its acknowledge. ERROR
+    // keeps a flag raised in the cycle of the write, and STATUS[5] must follow it in every round. The sweep
+    // must reach a round that clears the flag and one that keeps it.
+    task held_clear_round(int k, output int offset, output logic [31:0] status, output logic [31:0] error);
+      bench_cmd s;
+      csr_op    op;
+      longint   ack;
+      s = stray_save(17, 3, 0);
+      rf_hold_until = NEVER;
+      issue(s);
+      wait_taken(s);
+      while (rr_ready !== 1'b1) tick();
+      ack = edge_now + 12;
+      op = new;
+      op.write = 1;
+      op.addr = CSR_ERROR;
+      op.wdata = {27'h0, ERR_STRAY};
+      op.not_before = ack - 2;
+      csr_q.push_back(op);
+      rf_hold_until = ack + k - 1;
+      while (!op.done) tick();
+      wait_done(s);
+      if (op.lost || op.ack_edge != ack)
+        fail($sformatf("bench: held write acknowledged at edge %0d, planned at %0d", op.ack_edge, ack));
+      csr_rd(CSR_STATUS, status);
+      csr_rd(CSR_ERROR, error);
+      offset = int'(last_stray_edge - op.ack_edge);
+      csr_wr(CSR_ERROR, 32'h1F);
+      wait_idle();
+    endtask
+
+    task pending_held_clear();
+      int kept_first, cleared_last;
+      bit kept_seen, cleared_seen;
+      kept_first = 0;
+      cleared_last = 0;
+      kept_seen = 0;
+      cleared_seen = 0;
+      for (int k = -5; k <= 0; k++) begin
+        int          offset;
+        logic [31:0] status, error;
+        held_clear_round(k, offset, status, error);
+        if (status[5] !== error_pending(error[4:0]))
+          fail($sformatf("STATUS 0x%08h and ERROR 0x%08h after a held write of 1 acknowledged %0d cycles after a stray beat",
+                         status, error, -offset));
+        if (offset >= -2 && !error[0])
+          fail($sformatf("ERROR 0x%08h: a held write of 1 cleared the STRAY_BEAT of a beat taken %0d cycles before its acknowledge",
+                         error, -offset));
+        if (error[0] && (!kept_seen || offset < kept_first)) begin
+          kept_first = offset;
+          kept_seen = 1;
+        end
+        if (!error[0] && (!cleared_seen || offset > cleared_last)) begin
+          cleared_last = offset;
+          cleared_seen = 1;
+        end
+      end
+      if (!kept_seen || !cleared_seen)
+        fail($sformatf("bench: the held writes around a stray beat %s cleared it", kept_seen ? "never" : "always"));
+      else if (cleared_last + 1 != kept_first)
+        fail($sformatf("STRAY_BEAT cleared by a held write at offset %0d and kept at %0d", cleared_last, kept_first));
+      else $display("cse_tb: a held write of 1 keeps STRAY_BEAT of a beat taken up to %0d cycles before its acknowledge",
+                    -kept_first);
+    endtask
+
+    // The specification gives no latency from a stray beat to its flag, so the beat is swept over the cycles
+    // around a read, and each round is made once with a read of STATUS and once with a read of ERROR. STATUS[5]
+    // must equal the ERROR read of its offset in the read and in the next one. A beat taken in the presentation
+    // cycle or later is flagged after it, so both reads show 0 there.
+    task pending_round(int addr, int k, output int offset, output logic [31:0] value, output logic [31:0] next);
+      bench_cmd s;
+      csr_op    op;
+      longint   start;
+      s = stray_save(18, 3, 0);
+      rf_hold_until = NEVER;
+      issue(s);
+      wait_taken(s);
+      while (rr_ready !== 1'b1) tick();
+      start = edge_now + 12;
+      op = new;
+      op.addr = addr;
+      op.not_before = start;
+      csr_q.push_back(op);
+      rf_hold_until = start + k - 1;
+      while (!op.done) tick();
+      csr_rd(addr, next);
+      wait_done(s);
+      if (op.lost || op.start_edge != start)
+        fail($sformatf("bench: read of 0x%03h presented at edge %0d, planned at %0d", addr, op.start_edge, start));
+      offset = int'(last_stray_edge - op.start_edge);
+      value = op.rdata;
+      csr_wr(CSR_ERROR, 32'h1F);
+      wait_idle();
+    endtask
+
+    task pending_sweep();
+      int shown_last, hidden_first, differed;
+      bit shown_seen, hidden_seen;
+      shown_last = 0;
+      hidden_first = 0;
+      shown_seen = 0;
+      hidden_seen = 0;
+      differed = 0;
+      for (int k = -5; k <= 1; k++) begin
+        int          offset, status_offset;
+        logic [31:0] error, error_next, status, status_next;
+        pending_round(CSR_ERROR, k, offset, error, error_next);
+        pending_round(CSR_STATUS, k, status_offset, status, status_next);
+        if (status_offset != offset)
+          fail($sformatf("bench: stray beat at offset %0d for the ERROR read and %0d for the STATUS read", offset, status_offset));
+        if (status[5] !== error_pending(error[4:0]) || status_next[5] !== error_pending(error_next[4:0])) begin
+          differed++;
+          fail($sformatf("STATUS 0x%08h then 0x%08h, ERROR 0x%08h then 0x%08h, with a stray beat taken at offset %0d from the read",
+                         status, status_next, error, error_next, offset));
+        end
+        if (offset >= 0 && (error[0] || status[5]))
+          fail($sformatf("ERROR 0x%08h and STATUS 0x%08h show a stray beat taken %0d cycles after the read was presented", error,
+                         status, offset));
+        if (error[0] && (!shown_seen || offset > shown_last)) begin
+          shown_last = offset;
+          shown_seen = 1;
+        end
+        if (!error[0] && (!hidden_seen || offset < hidden_first)) begin
+          hidden_first = offset;
+          hidden_seen = 1;
+        end
+        if (!error[0] && shown_seen && offset == shown_last + 1 && !status_next[5])
+          fail($sformatf("STATUS 0x%08h: the read after the first that misses the flag still misses it", status_next));
+      end
+      if (!shown_seen || !hidden_seen)
+        fail($sformatf("bench: the ERROR reads around a stray beat %s showed it", shown_seen ? "always" : "never"));
+      else if (shown_last + 1 != hidden_first)
+        fail($sformatf("ERROR shows a stray beat at offset %0d and misses it at %0d", shown_last, hidden_first));
+      else if (differed == 0)
+        $display("cse_tb: ERROR and ERROR_PENDING show a stray beat taken up to %0d cycles before the read is presented",
+                 -shown_last);
+    endtask
+
+    // each flag alone, kept by a write of the other bits and cleared by a write of its own
+    task pending_flags();
+      logic [4:0] flags[5] = '{ERR_STRAY, ERR_HEADER, ERR_RESERVED, ERR_LENGTH, ERR_BAD};
+      vreg_q_t    regs;
+      info_clear();
+      foreach (flags[i]) begin
+        string what;
+        what = $sformatf("ERROR 0x%02h alone", flags[i]);
+        case (i)
+          0: issue(stray_save(6'h25, 4, 1));
+          1: begin
+            regs = regs_random(20);
+            restore_crafted(6'h26, 20, header_only(6'h26), regs);
+          end
+          2: issue(reserved_restore(6'h27, 16, 5));
+          3: begin
+            regs = regs_of_kind(20, KIND_DENSE);
+            restore_crafted(6'h28, 20, length_image(6'h28, regs, 620), regs);
+          end
+          default: issue(bad_cmd(1, 6'h29, 0));
+        endcase
+        pending_expect(flags[i], what);
+        pending_write(CSR_ERROR, {27'h0, ~flags[i]}, flags[i], {what, ", other bits written"});
+        pending_write(CSR_ERROR, {27'h0, flags[i]}, 5'h0, {what, ", cleared"});
+      end
+      csr_wr(CSR_INFO, 0);
+      $display("cse_tb: %0d idle STATUS reads judged against ERROR", pending_reads);
+    endtask
+
+    // A flag set when the reset comes reads 0 from the first read after it, presented in cycle E0 or E2 and
+    // acknowledged in cycle E4, and the next flag sets the bit again.
+    task pending_resets();
+      csr_op status_read, next_read, error_read;
+      for (int late = 0; late < 2; late++) begin
+        wait_idle();
+        enable();
+        if (late) issue(stray_save(6'h3D, 4, 1));
+        else issue(bad_cmd(0, 6'h3C, 0));
+        pending_expect(late ? ERR_STRAY : ERR_BAD, "before a reset");
+        rst_first = edge_now + 2;
+        rst_length = 4 + late;
+        while (edge_now < rst_first + 2) tick();
+        status_read = new;
+        status_read.addr = CSR_STATUS;
+        status_read.not_before = rst_first + rst_length + 2 * late;
+        next_read = new;
+        next_read.addr = CSR_STATUS;
+        error_read = new;
+        error_read.addr = CSR_ERROR;
+        csr_q.push_back(status_read);
+        csr_q.push_back(next_read);
+        csr_q.push_back(error_read);
+        while (!error_read.done) tick();
+        if (status_read.lost || status_read.start_edge != rst_first + rst_length + 2 * late ||
+            status_read.ack_edge != reset_cycle_sample(4))
+          fail($sformatf("bench: STATUS read after reset presented at edge %0d, acknowledged at %0d", status_read.start_edge,
+                         status_read.ack_edge));
+        if (status_read.rdata[7:0] !== 8'h0)
+          fail($sformatf("STATUS reads 0x%08h in the first read after reset", status_read.rdata));
+        if (next_read.rdata[7:0] !== 8'h0)
+          fail($sformatf("STATUS reads 0x%08h in the second read after reset", next_read.rdata));
+        if (error_read.rdata !== 32'h0) fail($sformatf("ERROR reads 0x%08h after reset", error_read.rdata));
+        pending_expect(5'h0, "after reset");
+        enable();
+        issue(bad_cmd(1, 6'h19, 0));
+        pending_expect(ERR_BAD, "first flag after a reset");
+        csr_wr(CSR_ERROR, 32'h1F);
+      end
+      pending_expect(5'h0, "end");
+      pending_reset_reads();
+      $display("cse_tb: %0d idle STATUS reads judged against ERROR", pending_reads);
+    endtask
+
+    // READS AROUND A RESET
+    // The queue drops its requests at a reset, so these reads are driven and sampled on their own, in every
+    // cycle of the reset. Bench edge rst_first is L1, and a request first presented in cycle L0 is first
+    // sampled there.
+    function void sample_reset_read(longint e);
+      if (csr_ack !== 1'b1) return;
+      if (reset_read.done || e <= reset_read.start_edge) begin
+        fail($sformatf("csr_ack at edge %0d for a read presented at edge %0d", e, reset_read.start_edge));
+        return;
+      end
+      reset_read.ack_edge = e;
+      reset_read.rdata = csr_rdata;
+      reset_read.done = 1;
+      last_progress = e;
+    endfunction
+
+    task pending_reset_read(int addr, int cycle);
+      csr_op       read;
+      logic [31:0] expected;
+      longint      expected_ack;
+      string       what;
+      wait_idle();
+      enable();
+      issue(bad_cmd(0, 6'h3E, 0));
+      pending_expect(ERR_BAD, "before a reset");
+      if (addr == CSR_STATUS) what = "STATUS read first presented in cycle L0";
+      else what = "ERROR read first presented in cycle L0";
+      if (cycle != 0) what = {what, $sformatf("%s%0d", cycle > 0 ? "+" : "", cycle)};
+      rst_first = edge_now + 6;
+      rst_length = 4;
+      read = new;
+      read.addr = addr;
+      read.start_edge = rst_first + cycle;
+      reset_read = read;
+      while (!read.done && edge_now < reset_cycle_sample(RESET_ACK_CYCLE + 6)) tick();
+      reset_read = null;
+      wait_reset_end();
+
+      // up to L0 the read is served before the reset, from L1 it waits for E4
+      if (cycle <= 0) begin
+        expected_ack = read.start_edge + 2;
+        expected = addr == CSR_STATUS ? {16'h0, status_word(0, 0, 0, 0, rx_depth, ERR_BAD)} : {27'h0, ERR_BAD};
+      end else begin
+        expected_ack = reset_cycle_sample(RESET_ACK_CYCLE);
+        expected = 32'h0;
+      end
+      if (!read.done) fail($sformatf("%s: no csr_ack", what));
+      else begin
+        if (read.ack_edge != expected_ack)
+          fail($sformatf("%s: acknowledged at edge %0d, expected %0d (L1 is edge %0d)", what, read.ack_edge, expected_ack,
+                         rst_first));
+        if (addr == CSR_STATUS && cycle > 0) begin
+          if (read.rdata[31:16] !== 16'h0 || read.rdata[7:0] !== 8'h0)
+            fail($sformatf("%s: reads 0x%08h, expected 0 in bits 31:16 and 7:0", what, read.rdata));
+        end else if (read.rdata !== expected)
+          fail($sformatf("%s: reads 0x%08h, expected 0x%08h", what, read.rdata, expected));
+      end
+      pending_expect(5'h0, "after a reset");
+    endtask
+
+    task pending_reset_reads();
+      int errors_before;
+      errors_before = errors;
+      for (int cycle = -2; cycle <= 2; cycle++) begin
+        pending_reset_read(CSR_STATUS, cycle);
+        pending_reset_read(CSR_ERROR, cycle);
+      end
+      if (errors == errors_before) $display("cse_tb: reads first presented up to cycle L0 show ERROR from before the reset, from L1 on they wait for E%0d",
+               RESET_ACK_CYCLE);
+    endtask
+
+    task test_pending_csr();
+      pending_writes();
+      pending_held_clear();
+      pending_sweep();
+      $display("cse_tb: %0d idle STATUS reads judged against ERROR", pending_reads);
+    endtask
+
+    // IDLE MARKS AFTER A RESET
+    // From edge L3 on, sampled one edge later, sv_first, sv_last and sv_addr stay 0 until the first save
+    // stream beat and wb_index until the first write-back beat (Interface specification, section Reset).
+    function void check_idle_marks(longint e);
+      if (e == rst_first + 3) begin
+        sv_marks_quiet = 1;
+        wb_index_quiet = 1;
+      end
+      if (sv_valid === 1'b1) sv_marks_quiet = 0;
+      if (wb_valid === 1'b1) wb_index_quiet = 0;
+      // one report for each reset
+      if (sv_marks_quiet && (sv_first !== 1'b0 || sv_last !== 1'b0 || sv_addr !== 40'h0)) begin
+        fail($sformatf("sv_first %b, sv_last %b, sv_addr 0x%010h before the first save beat after a reset", sv_first,
+                       sv_last, sv_addr));
+        sv_marks_quiet = 0;
+      end
+      if (wb_index_quiet && wb_index !== 8'h0) begin
+        fail($sformatf("wb_index 0x%02h before the first write-back beat after a reset", wb_index));
+        wb_index_quiet = 0;
+      end
+    endfunction
+
+    // LAST BEAT BEHIND A STRAY
+    // A stray beat just before the last beat leaves no matching beat behind the port when the last one is
+    // taken. No save takes registers after it, so rr_ready is low in the two cycles that follow (Interface
+    // specification, section Save).
+    task last_beat_rounds();
+      int counts[3] = '{1, 3, 20};
+      foreach (counts[i]) begin
+        bench_cmd s;
+        longint   last;
+        wait_idle();
+        rr_ready_at.delete();
+        rr_watch = 1;
+        s = stray_save(6'h31 + i, counts[i], 2 * counts[i] - 1);
+        issue(s);
+        wait_done(s);
+        rr_watch = 0;
+        last = s.reg_hs[counts[i] - 1];
+        if (last_stray_edge < 0 || last_stray_edge >= last)
+          fail($sformatf("bench: stray beat at edge %0d, last register of save %0d at edge %0d", last_stray_edge, s.id, last));
+        for (longint e = last + 1; e <= last + 2; e++)
+          if (!rr_ready_at.exists(e) || rr_ready_at[e])
+            fail($sformatf("save %0d of %0d registers: rr_ready high at edge %0d, %0d after its last beat was taken behind a stray",
+                           s.id, counts[i], e, e - last));
+        csr_wr(CSR_ERROR, 32'h1F);
+      end
+      wait_idle();
+      csr_wr(CSR_INFO, 0);
+      $display("cse_tb: rr_ready judged after %0d last beats taken behind a stray", $size(counts));
+    endtask
+
+    // SURPLUS PAYLOAD WITH THE WRITE-BACK HELD
+    // The table lists 256 words and the header 8,192, so the restore writes the first 16 payload beats into
+    // the staging ring and discards the other 496 without waiting for room there. With wb_ready held low the
+    // engine still takes every beat of the image (Interface specification, section Restore).
+    task surplus_discard();
+      vreg_q_t  regs;
+      beat_q_t  beats;
+      bench_cmd r;
+      longint   limit;
+      wait_idle();
+      for (int i = 0; i < 256; i++) regs.push_back(reg_lanes(32'h1 << $urandom_range(31, 0)));
+      beats = length_image(6'h35, regs, 8192);
+      r = restore_image_cmd(6'h35, 256, beats);
+      r.expect_regs = regs;
+      wb_hold_until = NEVER;
+      issue(r);
+      wait_taken(r);
+      limit = edge_now + 4 * beats.size();
+      while (r.rs_pos < beats.size() && edge_now < limit) tick();
+      if (r.rs_pos < beats.size())
+        fail($sformatf("restore %0d: %0d of %0d image beats taken with wb_ready low, surplus payload not discarded",
+                       r.id, r.rs_pos, beats.size()));
+      wb_hold_until = -1;
+      wait_done(r);
+      csr_expect(CSR_ERROR, {27'h0, ERR_LENGTH}, "ERROR after the surplus payload");
+      $display("cse_tb: %0d image beats taken in %0d cycles with wb_ready low", r.rs_hs.size(),
+               r.rs_hs[r.rs_hs.size() - 1] - r.rs_hs[0]);
+      csr_wr(CSR_ERROR, 32'h1F);
+      wait_idle();
+      csr_wr(CSR_INFO, 0);
+    endtask
+
+    // A STAGED PAYLOAD AS ONE BURST
+    // Credits are held across a reset, so the engine starts with none and stages the whole payload before
+    // the first credit. Each payload beat then finds the next one complete and no table or header waits, so
+    // the payload leaves as one burst (Interface specification, section Save stream).
+    task staged_burst();
+      bench_cmd s;
+      wait_idle();
+      set_receiver(64, 100, 100);
+      rx_hold_until = NEVER;
+      reset_engine(4);
+      enable();
+      s = save_cmd(6'h36, regs_of_kind(20, KIND_DENSE));
+      issue(s);
+      while (s.reg_hs.size() < s.count) tick();
+      tick(20);
+      if (beats_seen != 0) fail($sformatf("bench: %0d save beats sent with credits held", beats_seen));
+      rx_hold_until = -1;
+      wait_done(s);
+      if (s.payload_bursts != 1)
+        fail($sformatf("save %0d: staged payload of %0d beats sent in %0d bursts, expected one", s.id,
+                       s.image.payload.size(), s.payload_bursts));
+      else $display("cse_tb: staged payload of %0d beats sent as one burst", s.image.payload.size());
+      wait_idle();
+      check_idle_status("after a staged payload");
+    endtask
+
+    // COUNTERS PAST BIT 7
+    // Two hundred saves of one register each from cleared counters take SAVES and REGISTERS_SAVED past 127
+    // (Interface specification, section Register port).
+    task counter_carry();
+      wait_idle();
+      enable();
+      csr_wr(CSR_SAVES, 0);
+      csr_wr(CSR_REGS_SAVED, 0);
+      for (int i = 0; i < 200; i++) issue(save_cmd(i % 64, regs_random(1)));
+      wait_idle();
+      csr_expect(CSR_SAVES, 32'd200, "SAVES after 200 saves");
+      csr_expect(CSR_REGS_SAVED, 32'd200, "REGISTERS_SAVED after 200 saves");
+      check_counters("after 200 saves");
+      $display("cse_tb: counters read after 200 saves");
+    endtask
+
+    // A BAD COMMAND TAKEN IN CYCLE L1
+    // A command with a count of 0 is presented in cycles L0 and L1 of a reset and taken in L1, once on each
+    // queue entry. It is lost with the rest of the engine's state, so ERROR stays 0 after the reset and the
+    // save and restore that follow run in full (Interface specification, section Reset).
+    task reset_taken_rounds();
+      for (int entry = 0; entry < 2; entry++) begin
+        bench_cmd lost;
+        reset_engine(4);
+        enable();
+        if (entry == 1) begin
+          issue(save_cmd(6'h3A, regs_random(3)));
+          wait_idle();
+        end
+
+        lost = bad_cmd(entry, 6'h3B, 0);
+        lost.id = next_id++;
+        rst_first = edge_now + 6;
+        rst_length = 4;
+        reset_cmd = lost;
+        wait_reset_end();
+        reset_cmd = null;
+        if (lost.taken_edge != rst_first + 1)
+          fail($sformatf("bench: command presented in cycles L0 and L1 taken at edge %0d, L1 ends at edge %0d", lost.taken_edge,
+                         rst_first + 1));
+        tick(10);
+        csr_expect(CSR_ERROR, 32'h0, $sformatf("ERROR after a bad command taken in cycle L1 on entry %0d", entry));
+        enable();
+        pair(6'h3C, regs_random(10));
+        wait_idle();
+        check_counters($sformatf("after a bad command taken in cycle L1 on entry %0d", entry));
+      end
+      $display("cse_tb: bad commands taken in cycle L1 of a reset on both entries");
+    endtask
+
+    // RESET WITH A RESERVED DESCRIPTOR DECODED
+    // The write-back is held while an image of reserved descriptors expands, so the reset finds one decoded and
+    // not yet issued. ERROR returns to zero at the reset and stays zero, as no command runs after it
+    // (Interface specification, section Reset).
+    task reserved_reset();
+      beat_q_t  beats;
+      vreg_q_t  regs;
+      bench_cmd r;
+      wait_idle();
+      enable();
+      beats = zero_image(6'h39, 40, -1);
+      for (int i = 0; i < 40; i++) begin
+        mark_reserved(beats, i);
+        regs.push_back('0);
+      end
+      r = restore_image_cmd(6'h39, 40, beats);
+      r.expect_regs = regs;
+      wb_hold_until = NEVER;
+      issue(r);
+      wait_taken(r);
+      while (r.rs_pos < beats.size()) tick();
+      tick(40);
+      csr_expect(CSR_ERROR, {27'h0, ERR_RESERVED}, "ERROR with the write-back of reserved registers held");
+
+      reset_engine(4);
+      wb_hold_until = -1;
+      tick(10);
+      csr_expect(CSR_ERROR, 32'h0, "ERROR after a reset with a reserved descriptor decoded");
+      csr_expect(CSR_INFO, 32'h0, "ERROR_INFO after a reset with a reserved descriptor decoded");
+      wait_idle();
+    endtask
+
     task run_test();
       case (test_name)
         "workload": test_workload();
@@ -3505,13 +4062,26 @@
         "stalls":   test_stalls();
         "b2b_free": test_back_to_back(0);
         "b2b_held": test_back_to_back(1);
-        "csr":      test_csr();
+        "csr": begin
+          test_csr();
+          test_pending_csr();
+          counter_carry();
+        end
         "errors": begin
           test_errors();
           reset_engine(5);
           test_error_info();
+          pending_flags();
+          last_beat_rounds();
+          surplus_discard();
+        end
+        "reset": begin
+          test_reset();
+          staged_burst();
+          reserved_reset();
+          reset_taken_rounds();
+          pending_resets();
         end
-        "reset":    test_reset();
         "order":    test_order();
         "error_info": test_error_info();
         default:    fail($sformatf("unknown test %s", test_name));
