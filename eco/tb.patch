diff -ruN base/tb/cse_bench_pkg.sv patched/tb/cse_bench_pkg.sv
--- base/tb/cse_bench_pkg.sv	2026-12-23 23:40:42.317642000 +0000
+++ patched/tb/cse_bench_pkg.sv	2026-12-24 01:32:32.945220225 +0000
@@ -9,6 +9,7 @@
   localparam int CSR_BASE_HI    = 12'h00C;
   localparam int CSR_STATUS     = 12'h010;
   localparam int CSR_ERROR      = 12'h014;
+  localparam int CSR_INFO       = 12'h018;
   localparam int CSR_SAVES      = 12'h020;
   localparam int CSR_RESTORES   = 12'h024;
   localparam int CSR_REGS_SAVED = 12'h028;
@@ -72,6 +73,7 @@
     int              held = 0;         // edges a write-back beat of it waited for wb_ready
     bit              source_started;
     longint          first_payload_edge = -1;
+    longint          rs_from = -1;         // the source presents none of its beats before this edge
     restore_plan     plan;
     vreg_t           expect_regs[$];
     int              wb_seen;
@@ -107,6 +109,7 @@
     longint      start_edge;
     longint      ack_edge = -1;
     bit          status_check;     // judged against the commands in the engine around it
+    longint      not_before = 0;   // first edge that may sample the request
   endclass
 
   class cse_bench;
@@ -923,6 +926,7 @@
     // COMPLETION
     function void complete(bench_cmd c);
       c.done_edge = edge_now;
+      info_note_command(c);
       if (c.bad) begin
         err_expect |= ERR_BAD;
         if (c.restore) bad_restores_done++;
@@ -1013,6 +1017,9 @@
       exp_strays = 0;
       bad_saves_done = 0;
       bad_restores_done = 0;
+      info_sources.delete();
+      info_held = 0;
+      info_cleared_edge = edge_now;
       rx_owed = rx_depth;
       rx_buffer = 0;
       credits_granted = 0;
@@ -1053,6 +1060,7 @@
         sample_restore_stream(e);
         sample_write_back(e);
         sample_save_stream(e);
+        apply_write_early();
         sample_command(e);
         sample_csr(e);
         if (cmd_done === 1'b1) begin
@@ -1122,6 +1130,7 @@
         last_stray_edge = e;
         exp_strays++;
         err_expect |= ERR_STRAY;
+        info_note_stray(e);
       end else if (c.rf_half[k] == 1) begin
         c.reg_hs.push_back(e);
         c.words_taken += c.image.codes[c.rf_reg[k]].word_count();
@@ -1296,6 +1305,108 @@
       cmd_gap_until = e + (cmd_gap_max > 0 ? $urandom_range(cmd_gap_max, 0) : 0);
     endfunction
 
+    // ERROR_INFO AS THE BENCH EXPECTS IT
+    // The bench knows which commands and stray beats flagged, but not the cycle of each flag, so a read is
+    // judged against every capture that one of them could have made since the last clear. A source is sure
+    // when all of its flags fall after that clear, and 0 reads only while no sure source exists. Once a read
+    // shows VALID, every later read must repeat it until the next clear or reset. INFO_MARGIN bounds the
+    // cycles from a command's cmd_done or a stray beat's handshake to its flag.
+    localparam int INFO_MARGIN = 8;
+
+    class info_source;
+      bit         stray;
+      bit         restore;
+      int         warp;
+      logic [4:0] flags;
+      bit         sure;
+      longint     last_edge;
+    endclass
+
+    info_source  info_sources[$];
+    bit          info_held = 0;
+    logic [31:0] info_value;
+    longint      info_cleared_edge = 0;
+    longint      info_last_edge = -1000;
+    int          info_reads_judged = 0;
+
+    function logic [4:0] command_flags(bench_cmd c);
+      if (c.bad) return ERR_BAD;
+      if (!c.restore || c.plan == null) return '0;
+      return {1'b0, c.plan.err_length, c.plan.err_reserved, c.plan.err_header, 1'b0};
+    endfunction
+
+    function void info_note_command(bench_cmd c);
+      info_source s;
+      if (command_flags(c) == 0) return;
+      s = new;
+      s.restore = c.restore;
+      s.warp = c.warp;
+      s.flags = command_flags(c);
+      s.sure = c.taken_edge >= info_cleared_edge;
+      s.last_edge = edge_now;
+      info_sources.push_back(s);
+      info_last_edge = edge_now;
+    endfunction
+
+    function void info_note_stray(longint e);
+      info_source s;
+      s = new;
+      s.stray = 1;
+      s.sure = e >= info_cleared_edge;
+      s.last_edge = e;
+      info_sources.push_back(s);
+      info_last_edge = e;
+    endfunction
+
+    // A flag raised in the acknowledge cycle of the write is captured, so recent sources stay candidates.
+    function void info_note_clear(longint ack);
+      info_source keep[$];
+      info_held = 0;
+      info_cleared_edge = ack;
+      foreach (info_sources[i])
+        if (info_sources[i].last_edge >= ack - INFO_MARGIN) begin
+          info_sources[i].sure = 0;
+          keep.push_back(info_sources[i]);
+        end
+      info_sources = keep;
+    endfunction
+
+    function bit info_possible(logic [31:0] v);
+      foreach (info_sources[i]) begin
+        info_source s;
+        s = info_sources[i];
+        if (s.stray && v === error_info_word(1, 0, 0, ERR_STRAY)) return 1;
+        if (!s.stray && v[31] && v[4:0] != 0 && (v[4:0] & ~s.flags) == 0 &&
+            v === error_info_word(0, s.restore, s.warp, v[4:0]))
+          return 1;
+      end
+      return 0;
+    endfunction
+
+    function void judge_info(csr_op op);
+      logic [31:0] v;
+      bit          settled;
+      v = op.rdata;
+      settled = engine_q.size() == 0 && info_last_edge + INFO_MARGIN < op.start_edge && !reset_settling_at(op.start_edge);
+      if (info_held) begin
+        if (v !== info_value) fail($sformatf("ERROR_INFO reads 0x%08h, held at 0x%08h since an earlier read", v, info_value));
+        return;
+      end
+      if (settled) begin
+        bit sure;
+        sure = 0;
+        foreach (info_sources[i]) if (info_sources[i].sure) sure = 1;
+        info_reads_judged++;
+        if (v[31] ? !info_possible(v) : (v !== 32'h0 || sure))
+          fail($sformatf("ERROR_INFO reads 0x%08h, which no flag since the last clear explains (%0d sources, %0d sure)", v,
+                         info_sources.size(), sure));
+      end
+      if (v[31] === 1'b1) begin
+        info_held = 1;
+        info_value = v;
+      end
+    endfunction
+
     function void apply_csr_write(csr_op op);
       case (op.addr & 12'hFFC)
         CSR_CTRL: begin
@@ -1305,6 +1416,7 @@
         CSR_BASE_LO: base_shadow[31:6] = op.wdata[31:6];
         CSR_BASE_HI: base_shadow[39:32] = op.wdata[7:0];
         CSR_ERROR: err_expect &= ~op.wdata[4:0];
+        CSR_INFO: info_note_clear(op.ack_edge);
         CSR_SAVES: begin
           exp_saves = 0;
           bad_saves_done = 0;
@@ -1321,6 +1433,17 @@
       endcase
     endfunction
 
+    // CTRL and SAVE_BASE hold a write's value in its acknowledge cycle, so a command taken in that cycle
+    // samples the new value. Apply such a write before the command is sampled.
+    function void apply_write_early();
+      if (csr_ack !== 1'b1 || csr_cur == null) return;
+      if (!csr_cur.write) return;
+      case (csr_cur.addr & 12'hFFC)
+        CSR_CTRL, CSR_BASE_LO, CSR_BASE_HI: apply_csr_write(csr_cur);
+        default: ;
+      endcase
+    endfunction
+
     function void sample_csr(longint e);
       if (csr_ack === 1'b1) begin
         last_progress = e;
@@ -1334,6 +1457,7 @@
           if (csr_cur.status_check) status_pending = csr_cur;
           csr_cur.done = 1;
           if (csr_cur.write) apply_csr_write(csr_cur);
+          else if ((csr_cur.addr & 12'hFFC) == CSR_INFO) judge_info(csr_cur);
           csr_cur = null;
         end
       end else if (csr_cur != null && e > csr_cur.start_edge + 6) begin
@@ -1534,7 +1658,7 @@
         c = src_q.size() > 0 ? src_q[0] : null;
         if (c != null && !c.source_started && (c.taken_edge >= 0 || c.early) && !older_save_of_warp(c))
           start_source(c);
-        if (c != null && c.source_started && e >= rs_hold_until && !chance(rs_bubble_pct)) begin
+        if (c != null && c.source_started && e >= rs_hold_until && e >= c.rs_from && !chance(rs_bubble_pct)) begin
           rs_valid = 1'b1;
           rs_data = c.rs_beats[c.rs_pos];
         end else rs_valid = 1'b0;
@@ -1579,7 +1703,7 @@
           op.status_check = 1;
           csr_q.push_back(op);
         end
-        if (csr_cur == null && csr_q.size() > 0) begin
+        if (csr_cur == null && csr_q.size() > 0 && csr_q[0].not_before <= e + 1) begin
           csr_cur = csr_q.pop_front();
           csr_cur.start_edge = e + 1;
         end
@@ -1717,6 +1841,7 @@
       csr_expect(CSR_WORDS, 32'(exp_words_saved), {where, ": WORDS_SAVED"});
       csr_expect(CSR_STRAYS, 32'(exp_strays), {where, ": STRAY_BEATS"});
       csr_expect(CSR_ERROR, {27'h0, err_expect}, {where, ": ERROR"});
+      csr_rd(CSR_INFO, v);
     endtask
 
     task check_idle_status(string where);
@@ -2109,7 +2234,7 @@
 
     // REGISTER PORT
     task test_csr();
-      int              unmapped[$] = '{12'h018, 12'h01C, 12'h038, 12'h03C, 12'h040, 12'h100, 12'h7FC, 12'h800, 12'hFFC};
+      int              unmapped[$] = '{12'h01C, 12'h038, 12'h03C, 12'h040, 12'h100, 12'h7FC, 12'h800, 12'hFFC};
       int              counters[6] = '{CSR_SAVES, CSR_RESTORES, CSR_REGS_SAVED, CSR_REGS_REST, CSR_WORDS, CSR_STRAYS};
       longint unsigned base1, base2;
       logic [31:0]     v;
@@ -2220,6 +2345,7 @@
       csr_wr(CSR_ERROR, 32'hFFFF_FFFF);
       csr_expect(CSR_ERROR, 0, "ERROR after clearing all");
       held_clear_rounds();
+      sample_rounds();
 
       // counters clear on write
       check_counters("counters");
@@ -2228,6 +2354,14 @@
         check_counters($sformatf("after clearing 0x%03h", counters[i]));
       end
 
+      // again from the last counter, while the counters below it are nonzero
+      pair(12, regs_random(20));
+      wait_idle();
+      for (int i = 5; i >= 0; i--) begin
+        csr_wr(counters[i], $urandom());
+        check_counters($sformatf("after clearing 0x%03h with the lower counters set", counters[i]));
+      end
+
       // save area across the top of the address space
       set_base(64'hFF_FFFF_F000);
       pair(0, regs_of_kind(200, KIND_DENSE));
@@ -2237,6 +2371,54 @@
       check_idle_status("end");
     endtask
 
+    // CTRL and SAVE_BASE written around a handshake
+    // The write is acknowledged from two cycles before the save's handshake cycle to two after, for a save on
+    // each entry of the queue. A value that reaches a command after its handshake shows in the save's image
+    // (RAW) or in its address (SAVE_BASE).
+    task sample_rounds();
+      longint unsigned base;
+      bench_cmd        s;
+      csr_op           write;
+      int              after [4] = '{0, 0, 0, 0};
+      for (int offset = -3; offset <= 1; offset++) begin
+        for (int round = 0; round < 4; round++) begin
+          bit          raw;
+          int          addr;
+          logic [31:0] wdata;
+          wait_idle();
+          raw = 1'((offset + round / 2) & 1);
+          base = random_base();
+          enable(raw);
+          set_base(base);
+          addr = round[0] ? CSR_BASE_LO : CSR_CTRL;
+          wdata = round[0] ? 32'(base) ^ 32'h0001_0040 : {30'h0, !raw, 1'b1};
+          s = save_cmd(30 + round, regs_random(24));
+          write = new;
+          write.write = 1;
+          write.addr = addr;
+          write.wdata = wdata;
+          if (offset < 0) begin
+            csr_q.push_back(write);
+            tick(-offset);
+          end
+          issue(s);
+          if (offset >= 0) begin
+            tick(offset);
+            csr_q.push_back(write);
+          end
+          wait_done(s);
+          while (!write.done) tick();
+          if (write.ack_edge == s.taken_edge + 1) after[round]++;
+          if (round == 1) issue(save_cmd(34, regs_random(4)));
+        end
+      end
+      wait_idle();
+      enable();
+      foreach (after[round])
+        if (after[round] == 0) fail($sformatf("bench: no write of round %0d acknowledged in the cycle after the handshake", round));
+      check_counters("writes around a handshake");
+    endtask
+
     // A held write of 1 to STRAY_BEAT meets a stray beat taken from four cycles before its acknowledge to
     // three after. The beat's index reaches the compare only through its input register, so the flag is set
     // no earlier than the edge after the beat is taken. A beat taken two cycles before the acknowledge
@@ -2772,6 +2954,18 @@
       file_round(26, 256, 0);
       file_round(27, 60, 1);
       wait_idle();
+
+      // a short save behind a long one
+      // The short save's payload leaves the ring while the long save's table still drains, so its own table
+      // starts some cycles after its ring phase, with the payload words counted there.
+      for (int i = 0; i < 3; i++) begin
+        issue(save_cmd(40, regs_of_kind(256, KIND_DENSE)));
+        issue(save_cmd(41, regs_random(1 + 3 * i)));
+        wait_idle();
+        issue(restore_cmd(40, 256));
+        issue(restore_cmd(41, 1 + 3 * i));
+        wait_idle();
+      end
       status_poll = 0;
       status_poll_report("order");
       check_counters("save behind a restore of its warp");
@@ -2798,6 +2992,511 @@
       wait_idle();
     endtask
 
+    // FIRST ERROR
+    function logic [31:0] info_of(bit restore, int warp, logic [4:0] flags);
+      return first_error(flags, restore, warp, '0, 0, 0, 0);
+    endfunction
+
+    // a header of count 0, which no command of 1 to 256 registers matches, dropped after its one beat
+    function beat_q_t header_only(int warp);
+      beat_q_t q;
+      q.push_back(make_header(GRANULE, warp, 0, 0, 0));
+      return q;
+    endfunction
+
+    function void mark_reserved(ref beat_q_t beats, input int index);
+      int per_beat, bits;
+      per_beat = descriptors_per_beat(GRANULE);
+      bits = descriptor_bits(GRANULE);
+      beats[1 + index / per_beat][bits * (index % per_beat) + bits - 1 -: 2] = CLASS_RESERVED;
+    endfunction
+
+    // zero registers under a header of 0 words, so the restore hands the stream on after its table
+    function beat_q_t zero_image(int warp, int count, int reserved);
+      vreg_q_t regs;
+      beat_q_t beats;
+      for (int i = 0; i < count; i++) regs.push_back('0);
+      beats = image_beats(build_image(regs, warp, 0, GRANULE, 0));
+      if (reserved >= 0) mark_reserved(beats, reserved);
+      return beats;
+    endfunction
+
+    // registers of their own under a header of the given words, the payload filled up with noise
+    function beat_q_t length_image(int warp, vreg_q_t regs, int words);
+      save_image img;
+      beat_q_t   beats;
+      img = build_image(regs, warp, 0, GRANULE, 0);
+      beats.push_back(make_header(GRANULE, warp, regs.size(), words, payload_beats(GRANULE, words)));
+      foreach (img.table_beats_q[j]) beats.push_back(img.table_beats_q[j]);
+      for (int k = 0; k < payload_beats(GRANULE, words); k++) beats.push_back(k < img.payload.size() ? img.payload[k] : random_beat());
+      return beats;
+    endfunction
+
+    function bench_cmd reserved_restore(int warp, int count, int index);
+      vreg_q_t  regs;
+      beat_q_t  beats;
+      bench_cmd r;
+      regs = regs_random(count);
+      regs[index] = '0;
+      beats = image_beats(build_image(regs, warp, 0, GRANULE, 0));
+      mark_reserved(beats, index);
+      r = restore_image_cmd(warp, count, beats);
+      r.expect_regs = regs;
+      return r;
+    endfunction
+
+    function bench_cmd stray_save(int warp, int count, int position);
+      bench_cmd s;
+      s = save_cmd(warp, regs_random(count));
+      insert_stray(s, position, 200, random_beat());
+      return s;
+    endfunction
+
+    task info_clear();
+      wait_idle();
+      csr_wr(CSR_ERROR, 32'h1F);
+      csr_wr(CSR_INFO, $urandom());
+    endtask
+
+    task info_expect(logic [31:0] info, logic [4:0] error, string what);
+      wait_idle();
+      csr_expect(CSR_INFO, info, {what, ": ERROR_INFO"});
+      csr_expect(CSR_ERROR, {27'h0, error}, {what, ": ERROR"});
+    endtask
+
+    // Commands take the two queue entries in turn, so one more command moves the next case to the other one.
+    task other_entry();
+      wait_idle();
+      issue(save_cmd(6'h3B, regs_random(1)));
+      wait_idle();
+    endtask
+
+    task info_model_check();
+      if (first_error(ERR_RESERVED, 1, 3, ERR_HEADER, 1, 9, 0) !== 32'h8001_0304 ||
+          first_error(5'h0, 0, 45, ERR_HEADER, 1, 14, 1) !== 32'h8001_0E02 ||
+          first_error(5'h0, 0, 45, 5'h0, 0, 7, 1) !== 32'h8002_0001 ||
+          first_error(ERR_BAD | ERR_STRAY, 0, 63, 5'h0, 0, 0, 1) !== 32'h8000_3F10 ||
+          first_error(5'h0, 0, 1, 5'h0, 1, 2, 0) !== 32'h0)
+        fail("model: ERROR_INFO words");
+    endtask
+
+    // CAPTURE OF EACH FLAG
+    task info_captures();
+      bench_cmd s, r;
+      vreg_q_t  regs;
+
+      // bad counts, alone in both entries and behind a running command in both
+      info_clear();
+      issue(bad_cmd(0, 6'h2A, 0));
+      info_expect(info_of(0, 6'h2A, ERR_BAD), ERR_BAD, "bad save");
+      info_clear();
+      issue(bad_cmd(1, 6'h15, 300));
+      info_expect(info_of(1, 6'h15, ERR_BAD), ERR_BAD, "bad restore");
+      info_clear();
+      issue(bad_cmd(0, 6'h3F, 257));
+      info_expect(info_of(0, 6'h3F, ERR_BAD), ERR_BAD, "bad save in the other entry");
+      info_clear();
+      s = save_cmd(6'h07, regs_random(60));
+      issue(s);
+      issue(bad_cmd(0, 6'h38, 0));
+      info_expect(info_of(0, 6'h38, ERR_BAD), ERR_BAD, "bad save behind a save");
+      issue(save_cmd(6'h30, regs_random(40)));
+      info_clear();
+      r = restore_cmd(6'h30, 40);
+      issue(r);
+      issue(bad_cmd(1, 6'h0B, 0));
+      info_expect(info_of(1, 6'h0B, ERR_BAD), ERR_BAD, "bad restore behind a restore");
+
+      // header mismatch, alone and behind a running save
+      info_clear();
+      regs = regs_random(20);
+      restore_crafted(63, 20, image_beats(build_image(regs, 62, 0, GRANULE, 0)), regs);
+      info_expect(info_of(1, 63, ERR_HEADER), ERR_HEADER, "header of another warp");
+      info_clear();
+      issue(save_cmd(6'h11, regs_random(100)));
+      restore_crafted(6'h2E, 20, header_only(6'h2E), regs);
+      info_expect(info_of(1, 6'h2E, ERR_HEADER), ERR_HEADER, "header mismatch behind a save");
+
+      // reserved class, alone and behind a restore
+      info_clear();
+      issue(reserved_restore(6'h21, 30, 12));
+      info_expect(info_of(1, 6'h21, ERR_RESERVED), ERR_RESERVED, "reserved class");
+      info_clear();
+      regs = regs_random(40);
+      restore_crafted(6'h0C, 40, image_beats(build_image(regs, 6'h0C, 0, GRANULE, 0)), regs);
+      issue(reserved_restore(6'h33, 20, 19));
+      info_expect(info_of(1, 6'h33, ERR_RESERVED), ERR_RESERVED, "reserved class behind a restore");
+
+      // payload length, alone and behind a restore
+      info_clear();
+      regs = regs_of_kind(20, KIND_DENSE);
+      restore_crafted(6'h12, 20, length_image(6'h12, regs, 620), regs);
+      info_expect(info_of(1, 6'h12, ERR_LENGTH), ERR_LENGTH, "payload length");
+      info_clear();
+      regs = regs_random(40);
+      restore_crafted(6'h2D, 40, image_beats(build_image(regs, 6'h2D, 0, GRANULE, 0)), regs);
+      regs = regs_of_kind(10, KIND_DENSE);
+      restore_crafted(6'h1B, 10, length_image(6'h1B, regs, 357), regs);
+      info_expect(info_of(1, 6'h1B, ERR_LENGTH), ERR_LENGTH, "payload length behind a restore");
+
+      // a stray beat alone belongs to no command
+      info_clear();
+      issue(stray_save(45, 10, 4));
+      info_expect(32'h8002_0001, ERR_STRAY, "stray beat");
+    endtask
+
+    // HOLD AND CLEAR
+    task info_hold_and_clear();
+      logic [31:0] held, values[4];
+      vreg_q_t     regs;
+
+      // later flags leave a held value alone
+      info_clear();
+      regs = regs_random(20);
+      restore_crafted(6'h27, 20, header_only(6'h27), regs);
+      held = info_of(1, 6'h27, ERR_HEADER);
+      info_expect(held, ERR_HEADER, "first of several flags");
+      issue(bad_cmd(1, 6'h01, 0));
+      issue(reserved_restore(6'h02, 16, 3));
+      issue(stray_save(6'h04, 6, 0));
+      regs = regs_of_kind(4, KIND_DENSE);
+      restore_crafted(6'h05, 4, length_image(6'h05, regs, 100), regs);
+      info_expect(held, 5'h1F, "held while later flags are raised");
+
+      // writes to ERROR leave ERROR_INFO, and any write to ERROR_INFO clears it and leaves ERROR
+      csr_wr(CSR_ERROR, 32'h1F);
+      info_expect(held, 5'h0, "after clearing ERROR");
+      values = '{32'h0, 32'hFFFF_FFFF, 32'h8000_0000, $urandom()};
+      foreach (values[i]) begin
+        csr_wr(CSR_INFO + (i == 3 ? 3 : 0), values[i]);
+        info_expect(32'h0, i == 0 ? 5'h0 : ERR_BAD, $sformatf("after writing 0x%08h to ERROR_INFO", values[i]));
+        csr_wr(CSR_ERROR, 32'h1F);
+        if (i % 2 == 0) begin
+          issue(bad_cmd(1, 6'h08 + i, 0));
+          info_expect(info_of(1, 6'h08 + i, ERR_BAD), ERR_BAD, "capture after a clearing write");
+        end else begin
+          issue(stray_save(6'h08 + i, 4, 2));
+          info_expect(32'h8002_0001, ERR_STRAY, "stray beat after a clearing write");
+          csr_wr(CSR_ERROR, 32'h1F);
+          issue(bad_cmd(0, 6'h0C + i, 0));
+          info_expect(32'h8002_0001, ERR_BAD, "bad count behind a held stray beat");
+        end
+      end
+      csr_wr(CSR_ERROR, 32'h1F);
+
+      // a flag that ERROR already holds is captured again after ERROR_INFO alone is cleared
+      info_clear();
+      issue(reserved_restore(6'h21, 24, 5));
+      info_expect(info_of(1, 6'h21, ERR_RESERVED), ERR_RESERVED, "reserved class");
+      csr_wr(CSR_INFO, $urandom());
+      info_expect(32'h0, ERR_RESERVED, "ERROR_INFO cleared, ERROR left set");
+      issue(reserved_restore(6'h1E, 24, 23));
+      info_expect(info_of(1, 6'h1E, ERR_RESERVED), ERR_RESERVED, "reserved class again with ERROR set");
+      csr_wr(CSR_ERROR, 32'h1F);
+    endtask
+
+    // OWNERS OF THE RESTORE STREAM AND THE STAGING RING
+    // Warp 3 takes no payload, so warp 9 takes the restore stream while warp 3 still writes back its registers.
+    task info_owners();
+      bench_cmd older, younger;
+      vreg_q_t  regs;
+
+      info_clear();
+      older = restore_image_cmd(3, 256, zero_image(3, 256, 200));
+      regs = regs_random(20);
+      younger = restore_image_cmd(9, 20, image_beats(build_image(regs, 9, 0, GRANULE, 0)));
+      younger.expect_regs = regs;
+      issue(older);
+      issue(younger);
+      info_expect(info_of(1, 3, ERR_RESERVED), ERR_RESERVED, "reserved class of a restore that no longer owns the stream");
+      if (younger.rs_hs.size() == 0 || older.wb_hs.size() < 512 || younger.rs_hs[0] >= older.wb_hs[400])
+        fail("bench: warp 9 did not take its header before warp 3 wrote back register 200");
+
+      other_entry();
+      info_clear();
+      older = restore_image_cmd(3, 256, zero_image(3, 256, -1));
+      younger = restore_image_cmd(9, 20, header_only(9));
+      issue(older);
+      issue(younger);
+      info_expect(info_of(1, 9, ERR_HEADER), ERR_HEADER, "header mismatch while another restore owns the ring");
+      if (younger.rs_hs.size() == 0 || older.wb_hs.size() < 512 || younger.rs_hs[0] >= older.wb_hs[200])
+        fail("bench: warp 9 did not take its header while warp 3 wrote back its registers");
+    endtask
+
+    // ONE-CYCLE COINCIDENCES
+    // The specification gives no latency from an event to its flag, so a flag's cycle is found with a held
+    // write of 1 to its ERROR bit, which leaves the bit set exactly when the flag is raised in the write's
+    // acknowledge cycle or later. Every round starts from an idle engine and is timed from the handshake of
+    // its first command, so rounds differ only in their knob and their probe. Two flags are proved to share a
+    // cycle when both survive a write acknowledged at that offset and neither survives one a cycle later.
+    localparam int PAIR_RESERVED_HEADER = 0;   // knob: the younger restore's header
+    localparam int PAIR_LENGTH_HEADER   = 1;   // knob: the younger restore's header
+    localparam int PAIR_RESERVED_BAD    = 2;   // knob: the bad command on the command port
+    localparam int PAIR_STRAY_HEADER    = 3;   // knob: the stray beat on the register read port
+    localparam int PAIR_HEADER_CLEAR    = 4;   // knob: the restore's header
+    localparam int PROBE_FIRST          = 5;
+    localparam longint NEVER            = 64'h7FFF_FFFF_FFFF;
+
+    class round_result;
+      logic [31:0] error;
+      logic [31:0] info;
+      int          span;
+      string       timing;
+    endclass
+
+    int pair_rounds = 0;
+    int pairs_proved = 0;
+
+    task pair_round(int scenario, int knob, int probe_ack, int probe_addr, logic [31:0] probe_data, output round_result r);
+      bench_cmd first, second;
+      csr_op    probe;
+      longint   t0;
+      vreg_q_t  regs;
+      r = new;
+      probe = null;
+      second = null;
+      info_clear();
+      pair_rounds++;
+      case (scenario)
+        PAIR_RESERVED_HEADER: begin
+          first = restore_image_cmd(3, 48, zero_image(3, 48, 40));
+          second = restore_image_cmd(9, 20, header_only(9));
+        end
+        PAIR_LENGTH_HEADER: begin
+          regs = regs_of_kind(30, KIND_DENSE);
+          first = restore_image_cmd(6'h2C, 30, length_image(6'h2C, regs, 0));
+          second = restore_image_cmd(6'h13, 20, header_only(6'h13));
+        end
+        PAIR_RESERVED_BAD: begin
+          first = restore_image_cmd(6'h1D, 48, zero_image(6'h1D, 48, 40));
+          second = bad_cmd(0, 6'h22, 0);
+        end
+        PAIR_STRAY_HEADER: begin
+          first = save_cmd(6'h31, regs_of_kind(8, KIND_DENSE));
+          insert_stray(first, 0, 200, random_beat());
+          second = restore_image_cmd(6'h0E, 20, header_only(6'h0E));
+          rf_hold_until = NEVER;
+        end
+        default: begin
+          issue(bad_cmd(0, 6'h15, 0));
+          wait_idle();
+          first = restore_image_cmd(6'h2A, 20, header_only(6'h2A));
+        end
+      endcase
+      if (scenario == PAIR_HEADER_CLEAR) first.rs_from = NEVER;
+      if (scenario == PAIR_RESERVED_HEADER || scenario == PAIR_LENGTH_HEADER) second.rs_from = NEVER;
+      issue(first);
+      if (second != null && scenario != PAIR_RESERVED_BAD) issue(second);
+      wait_taken(first);
+      t0 = first.taken_edge;
+      case (scenario)
+        PAIR_RESERVED_HEADER, PAIR_LENGTH_HEADER: second.rs_from = t0 + knob;
+        PAIR_RESERVED_BAD: begin
+          cmd_gap_until = t0 + knob;
+          issue(second);
+        end
+        PAIR_STRAY_HEADER: rf_hold_until = t0 + knob;
+        default: first.rs_from = t0 + knob;
+      endcase
+      if (probe_ack >= 0) begin
+        probe = new;
+        probe.write = 1;
+        probe.addr = probe_addr;
+        probe.wdata = probe_data;
+        probe.not_before = t0 + probe_ack - 2;
+        csr_q.push_back(probe);
+      end
+      wait_done(first);
+      if (second != null) wait_done(second);
+      wait_idle();
+      if (probe != null && probe.ack_edge != t0 + probe_ack)
+        fail($sformatf("bench: probe acknowledged at offset %0d, planned at %0d", probe.ack_edge - t0, probe_ack));
+      csr_rd(CSR_ERROR, r.error);
+      csr_rd(CSR_INFO, r.info);
+      r.span = int'(first.done_edge - t0);
+      r.timing = $sformatf("%0d", first.done_edge - t0);
+      if (second != null) begin
+        if (int'(second.done_edge - t0) > r.span) r.span = int'(second.done_edge - t0);
+        r.timing = $sformatf("%s %0d %0d", r.timing, second.taken_edge - t0, second.done_edge - t0);
+      end
+    endtask
+
+    task flag_survives(int scenario, int knob, int probe_ack, logic [4:0] flags, output bit survived, output round_result r);
+      pair_round(scenario, knob, probe_ack, CSR_ERROR, {27'h0, flags}, r);
+      survived = (r.error[4:0] & flags) != 0;
+    endtask
+
+    // the last acknowledge offset whose held write leaves the flag set, which is the flag's own cycle
+    task find_flag_cycle(int scenario, int knob, logic [4:0] flag, int hi, output int raise);
+      int          lo, mid;
+      bit          survived;
+      round_result r;
+      raise = -1;
+      lo = PROBE_FIRST;
+      flag_survives(scenario, knob, lo, flag, survived, r);
+      if (!survived) begin
+        fail($sformatf("bench: flag 0x%02h of scenario %0d raised before offset %0d", flag, scenario, lo));
+        return;
+      end
+      flag_survives(scenario, knob, hi, flag, survived, r);
+      if (survived) begin
+        fail($sformatf("bench: flag 0x%02h of scenario %0d still raised at offset %0d", flag, scenario, hi));
+        return;
+      end
+      while (hi - lo > 1) begin
+        mid = (lo + hi) / 2;
+        flag_survives(scenario, knob, mid, flag, survived, r);
+        if (survived) lo = mid;
+        else hi = mid;
+      end
+      raise = lo;
+    endtask
+
+    // The knob moves one flag, the other stays. The knob is searched for the first setting at which the moving
+    // flag is raised no earlier than the fixed one, and the case fails unless that lands on the same cycle.
+    task make_coincide(int scenario, logic [4:0] fixed_flag, logic [4:0] moving_flag, int knob_lo, int knob_hi,
+                       logic [31:0] both_info, logic [31:0] moving_first_info, string what);
+      round_result r;
+      int          raise, lo, hi, mid;
+      bit          survived;
+      string       timing;
+
+      pair_round(scenario, knob_hi, -1, 0, 0, r);
+      find_flag_cycle(scenario, knob_hi, fixed_flag, r.span + INFO_MARGIN, raise);
+      if (raise < 0) return;
+
+      lo = knob_lo;
+      hi = knob_hi;
+      flag_survives(scenario, lo, raise, moving_flag, survived, r);
+      if (survived) begin
+        fail($sformatf("bench: %s: the moving flag is not yet ahead of the fixed one at knob %0d", what, lo));
+        return;
+      end
+      if (r.info !== moving_first_info)
+        fail($sformatf("%s, moving flag first: ERROR_INFO 0x%08h, expected 0x%08h", what, r.info, moving_first_info));
+      flag_survives(scenario, hi, raise, moving_flag, survived, r);
+      if (!survived) begin
+        fail($sformatf("bench: %s: the moving flag is still ahead of the fixed one at knob %0d", what, hi));
+        return;
+      end
+      while (hi - lo > 1) begin
+        mid = (lo + hi) / 2;
+        flag_survives(scenario, mid, raise, moving_flag, survived, r);
+        if (survived) hi = mid;
+        else lo = mid;
+      end
+
+      // the same rounds from both queue entries
+      for (int k = 0; k < 2; k++) begin
+        if (k == 1) other_entry();
+        pair_round(scenario, hi, raise + k, CSR_ERROR, {27'h0, fixed_flag | moving_flag}, r);
+        if ((r.error[4:0] & (fixed_flag | moving_flag)) != (k == 0 ? (fixed_flag | moving_flag) : 5'h0)) begin
+          fail($sformatf("%s: flags 0x%02h and 0x%02h not raised in one cycle (ERROR 0x%02h after a held write at offset %0d, knob %0d)",
+                         what, fixed_flag, moving_flag, r.error[4:0], raise + k, hi));
+          return;
+        end
+        if (r.info !== both_info)
+          fail($sformatf("%s in one cycle: ERROR_INFO 0x%08h, expected 0x%08h", what, r.info, both_info));
+        if (k == 0) timing = r.timing;
+        else if (r.timing != timing) fail($sformatf("bench: %s: rounds timed %s and %s", what, timing, r.timing));
+      end
+      pairs_proved++;
+      $display("cse_tb: %s in one cycle at offset %0d, knob %0d", what, raise, hi);
+    endtask
+
+    // A clearing write acknowledged in the cycle of a flag captures that flag, and one a cycle later clears it.
+    task clear_meets_capture();
+      round_result r;
+      int          raise;
+      logic [31:0] expected;
+      pair_round(PAIR_HEADER_CLEAR, 10, -1, 0, 0, r);
+      if (r.info !== info_of(0, 6'h15, ERR_BAD) || r.error[4:0] !== (ERR_BAD | ERR_HEADER))
+        fail($sformatf("clear and capture, no write: ERROR_INFO 0x%08h, ERROR 0x%02h", r.info, r.error[4:0]));
+      find_flag_cycle(PAIR_HEADER_CLEAR, 10, ERR_HEADER, r.span + INFO_MARGIN, raise);
+      if (raise < 0) return;
+      for (int k = -1; k <= 1; k++) begin
+        pair_round(PAIR_HEADER_CLEAR, 10, raise + k, CSR_INFO, $urandom(), r);
+        expected = (k <= 0) ? info_of(1, 6'h2A, ERR_HEADER) : 32'h0;
+        if (r.info !== expected)
+          fail($sformatf("ERROR_INFO 0x%08h after a clearing write %0d cycles from the header mismatch, expected 0x%08h", r.info, k,
+                         expected));
+        if (r.error[4:0] !== (ERR_BAD | ERR_HEADER))
+          fail($sformatf("ERROR 0x%02h after a clearing write to ERROR_INFO", r.error[4:0]));
+      end
+      pairs_proved++;
+      $display("cse_tb: clear and capture in one cycle at offset %0d", raise);
+    endtask
+
+    task info_coincidences();
+      clear_meets_capture();
+      make_coincide(PAIR_RESERVED_HEADER, ERR_RESERVED, ERR_HEADER, 5, 400,
+                  first_error(ERR_RESERVED, 1, 3, ERR_HEADER, 1, 9, 0), info_of(1, 9, ERR_HEADER),
+                  "older reserved class and younger header mismatch");
+      make_coincide(PAIR_LENGTH_HEADER, ERR_LENGTH, ERR_HEADER, 5, 400,
+                  first_error(ERR_LENGTH, 1, 6'h2C, ERR_HEADER, 1, 6'h13, 0), info_of(1, 6'h13, ERR_HEADER),
+                  "older payload length and younger header mismatch");
+      make_coincide(PAIR_RESERVED_BAD, ERR_RESERVED, ERR_BAD, 5, 400,
+                  first_error(ERR_RESERVED, 1, 6'h1D, ERR_BAD, 0, 6'h22, 0), info_of(0, 6'h22, ERR_BAD),
+                  "older reserved class and younger bad count");
+      make_coincide(PAIR_STRAY_HEADER, ERR_HEADER, ERR_STRAY, 2, 200,
+                  first_error(5'h0, 0, 6'h31, ERR_HEADER, 1, 6'h0E, 1), first_error(5'h0, 0, 0, 5'h0, 0, 0, 1),
+                  "stray beat and header mismatch");
+      rf_hold_until = -1;
+      if (pairs_proved != 5) fail($sformatf("bench: %0d of 5 coincidences proved", pairs_proved));
+      $display("cse_tb: %0d rounds for the coincidences", pair_rounds);
+    endtask
+
+    // RESETS
+    // A read presented in cycle E0 and one presented in cycle E2 are both acknowledged in cycle E4. The value
+    // held through the first reset is a command's and through the second a stray beat's.
+    task info_resets();
+      csr_op read, error_read;
+      for (int late = 0; late < 2; late++) begin
+        info_clear();
+        if (late) begin
+          issue(stray_save(6'h3D, 4, 1));
+          info_expect(32'h8002_0001, ERR_STRAY, "stray beat before a reset");
+        end else begin
+          issue(bad_cmd(1, 6'h3C, 0));
+          info_expect(info_of(1, 6'h3C, ERR_BAD), ERR_BAD, "bad restore before a reset");
+        end
+        rst_first = edge_now + 2;
+        rst_length = 4 + late;
+        while (edge_now < rst_first + 2) tick();
+        read = new;
+        read.addr = CSR_INFO;
+        read.not_before = rst_first + rst_length + 2 * late;
+        error_read = new;
+        error_read.addr = CSR_ERROR;
+        csr_q.push_back(read);
+        csr_q.push_back(error_read);
+        while (!error_read.done) tick();
+        if (read.lost || read.start_edge != rst_first + rst_length + 2 * late || read.ack_edge != reset_cycle_sample(4))
+          fail($sformatf("bench: ERROR_INFO read after reset presented at edge %0d, acknowledged at %0d", read.start_edge,
+                         read.ack_edge));
+        if (read.rdata !== 32'h0) fail($sformatf("ERROR_INFO reads 0x%08h in the first read after reset", read.rdata));
+        if (error_read.rdata !== 32'h0) fail($sformatf("ERROR reads 0x%08h after reset", error_read.rdata));
+        enable();
+        issue(bad_cmd(0, 6'h19, 0));
+        info_expect(info_of(0, 6'h19, ERR_BAD), ERR_BAD, "first flag after a reset");
+      end
+    endtask
+
+    task test_error_info();
+      start_run();
+      set_base(random_base());
+      info_model_check();
+      info_captures();
+      info_hold_and_clear();
+      info_owners();
+      info_coincidences();
+      info_resets();
+      info_clear();
+      check_counters("error_info");
+      check_idle_status("error_info");
+      if (info_reads_judged == 0) fail("bench: no ERROR_INFO read was judged against its sources");
+    endtask
+
     task run_test();
       case (test_name)
         "workload": test_workload();
@@ -2807,9 +3506,14 @@
         "b2b_free": test_back_to_back(0);
         "b2b_held": test_back_to_back(1);
         "csr":      test_csr();
-        "errors":   test_errors();
+        "errors": begin
+          test_errors();
+          reset_engine(5);
+          test_error_info();
+        end
         "reset":    test_reset();
         "order":    test_order();
+        "error_info": test_error_info();
         default:    fail($sformatf("unknown test %s", test_name));
       endcase
     endtask
