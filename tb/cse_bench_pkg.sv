package cse_bench_pkg;

  import cse_model_pkg::*;

  // CSR MAP
  localparam int CSR_ID         = 12'h000;
  localparam int CSR_CTRL       = 12'h004;
  localparam int CSR_BASE_LO    = 12'h008;
  localparam int CSR_BASE_HI    = 12'h00C;
  localparam int CSR_STATUS     = 12'h010;
  localparam int CSR_ERROR      = 12'h014;
  localparam int CSR_INFO       = 12'h018;
  localparam int CSR_SAVES      = 12'h020;
  localparam int CSR_RESTORES   = 12'h024;
  localparam int CSR_REGS_SAVED = 12'h028;
  localparam int CSR_REGS_REST  = 12'h02C;
  localparam int CSR_WORDS      = 12'h030;
  localparam int CSR_STRAYS     = 12'h034;

  localparam logic [4:0] ERR_STRAY    = 5'h01;
  localparam logic [4:0] ERR_HEADER   = 5'h02;
  localparam logic [4:0] ERR_RESERVED = 5'h04;
  localparam logic [4:0] ERR_LENGTH   = 5'h08;
  localparam logic [4:0] ERR_BAD      = 5'h10;


  localparam int GRANULE = 32;

  class bench_cmd;
    int              id;
    bit              restore;
    int              warp;
    int              count;            // as driven on cmd_count
    bit              bad;              // count 0 or above 256
    bit              early;            // peers present its data before the command is taken
    bit              rate_limit;       // fail when its throughput is worse than 2 cycles a register

    // sampled when taken
    bit              raw;
    longint unsigned base;
    longint unsigned area;
    longint          taken_edge = -1;
    longint          done_edge = -1;

    // save
    vreg_t           regs[$];
    save_image       image;
    beat_t           rf_data[$];
    int              rf_index[$];
    int              rf_reg[$];        // -1 for a stray beat
    int              rf_half[$];
    int              rf_pos;
    longint          reg_hs[$];        // handshake edge of each register's second beat
    int              fill_regs;        // registers counted into the ring fill so far
    longint          fill_words;
    int              words_taken;
    int              payload_seen;
    int              payload_bursts;   // payload beats with sv_first
    int              table_seen;
    bit              header_seen;
    longint          header_edge = -1;
    bit              overtaken;        // a younger save wrote the same area before this one completed
    bit              from_file = 0;    // registers read from the register file model at the handshake
    vreg_t           restored[$];      // what the restore ahead of it wrote back
    bench_cmd        behind = null;    // that restore

    // restore
    bit              from_memory;
    beat_t           rs_beats[$];
    int              rs_pos;
    longint          rs_hs[$];         // handshake edge of each stream beat
    int              stall_offset = -1; // write-back stall, in edges after the first payload beat
    int              stall_length = 0;
    int              held = 0;         // edges a write-back beat of it waited for wb_ready
    bit              source_started;
    longint          first_payload_edge = -1;
    longint          rs_from = -1;         // the source presents none of its beats before this edge
    restore_plan     plan;
    vreg_t           expect_regs[$];
    int              wb_seen;
    longint          wb_present[$];
    longint          wb_hs[$];
  endclass

  class latency_reg;
    bench_cmd cmd;
    int       index;
    longint   hs_edge;
    int       remaining;
    longint   last_write = -1;
  endclass

  class read_group;
    longint cycle;
    int     row[16];

    function new(longint c);
      cycle = c;
      foreach (row[b]) row[b] = -1;
    endfunction
  endclass

  class csr_op;
    bit          write;
    int          addr;
    logic [31:0] wdata;
    logic [31:0] rdata;
    bit          done;
    bit          lost;
    longint      start_edge;
    longint      ack_edge = -1;
    bit          status_check;     // judged against the commands in the engine around it
    longint      not_before = 0;   // first edge that may sample the request
  endclass

  class cse_bench;

    // RUN SETTINGS
    string  test_name = "workload";
    int     seed = 1;
    real    period_ns = 0.943;
    bit     figures_on = 0;
    longint max_edges = 200000;
    event   tick_ev;   // falling clock edge

    // DRIVEN PORTS
    // The top module applies these after every rising edge.
    logic         rst_n = 1'b0;
    logic         rr_valid = 1'b0;
    logic [511:0] rr_data = '0;
    logic [7:0]   rr_index = '0;
    logic         wb_ready = 1'b0;
    logic         sv_credit = 1'b0;
    logic         rs_valid = 1'b0;
    logic [511:0] rs_data = '0;
    logic         cmd_valid = 1'b0;
    logic         cmd_restore = 1'b0;
    logic [5:0]   cmd_warp = '0;
    logic [8:0]   cmd_count = '0;
    logic         csr_req = 1'b0;
    logic         csr_write = 1'b0;
    logic [11:0]  csr_addr = '0;
    logic [31:0]  csr_wdata = '0;

    // SAMPLED PORTS
    logic         rr_ready;
    logic         wb_valid;
    logic [511:0] wb_data;
    logic [7:0]   wb_index;
    logic         sv_valid;
    logic [511:0] sv_data;
    logic [39:0]  sv_addr;
    logic         sv_first;
    logic         sv_last;
    logic         rs_ready;
    logic         cmd_ready;
    logic         cmd_done;
    logic         csr_ack;
    logic [31:0]  csr_rdata;

    // RESET SCHEDULE
    // Edges rst_first .. rst_first+rst_length-1 sample rst_n low. Outputs may still carry traffic at the
    // first three of them and must be quiet from the fourth until the second edge after release.
    longint edge_now = 0;
    longint rst_first = 0;
    int     rst_length = 6;

    function bit reset_low_at(longint e);
      return e >= rst_first && e < rst_first + rst_length;
    endfunction

    function bit reset_ignore_at(longint e);
      return e >= rst_first && e < rst_first + 3;
    endfunction

    function bit reset_quiet_at(longint e);
      return e >= rst_first + 3 && e <= rst_first + rst_length + 1;
    endfunction

    function bit reset_settling_at(longint e);
      return e >= rst_first && e <= rst_first + rst_length + 1;
    endfunction

    // ERRORS
    int errors = 0;

    function void fail(string msg);
      errors++;
      if (errors <= 30) $display("ERROR edge %0d: %s", edge_now, msg);
      if (errors >= 30) begin
        $display("too many errors, stopping");
        $display("BENCH FAIL");
        $finish;
      end
    endfunction

    // BENCH STATE
    bench_cmd cmd_q[$];
    bench_cmd cmd_cur;
    bench_cmd engine_q[$];
    bench_cmd rf_q[$];
    bench_cmd src_q[$];
    csr_op    csr_q[$];
    csr_op    csr_cur;
    csr_op    reset_read;   // a read held across a reset, outside the queue
    bench_cmd reset_cmd;    // a command presented in cycles L0 and L1, outside the queue
    bit       sv_marks_quiet = 0;
    bit       wb_index_quiet = 0;
    bit       rr_watch = 0;
    bit       rr_ready_at[longint];   // while rr_watch is set
    int       next_id = 0;
    longint   last_progress = 0;
    longint   cmd_gap_until = 0;
    int       cmd_gap_max = 0;

    // engine registers as the bench expects them
    logic [1:0]      ctrl_shadow = '0;
    longint unsigned base_shadow = 0;
    longint          ctrl_changed_edge = 0;
    logic [4:0]      err_expect = '0;
    longint unsigned exp_saves = 0;
    longint unsigned exp_restores = 0;
    longint unsigned exp_regs_saved = 0;
    longint unsigned exp_regs_restored = 0;
    longint unsigned exp_words_saved = 0;
    longint unsigned exp_strays = 0;
    int              bad_saves_done = 0;
    int              bad_restores_done = 0;

    // memory behind the save stream
    beat_t    mem[longint unsigned];
    bit       area_valid[longint unsigned];
    bench_cmd area_save[longint unsigned];

    // save stream receiver
    int     rx_depth = 64;
    int     rx_owed = 0;
    int     rx_buffer = 0;
    longint rx_hold_until = -1;
    int     rx_drain_pct = 100;
    int     rx_credit_pct = 100;
    longint credits_granted = 0;
    longint beats_seen = 0;
    bit     burst_open = 0;
    longint unsigned burst_addr = 0;

    // register file, restore source, write-back sink
    int     rr_bubble_pct = 0;
    longint rf_hold_until = -1;
    int     rf_reset_register = -1;
    int     rf_reset_length = 4;
    int     rs_bubble_pct = 0;
    longint rs_hold_until = -1;
    int     rs_gap_min = 0;        // idle cycles after each restore beat
    int     rs_gap_max = 0;
    int     wb_ready_pct = 100;
    longint wb_hold_until = -1;
    bit     wb_prev_stalled = 0;
    logic [511:0] wb_prev_data;
    logic [7:0]   wb_prev_index;

    // figures
    real    worst_save_rate = -1.0;
    real    worst_restore_rate = -1.0;
    int     worst_save_latency = -1;
    int     worst_restore_latency = -1;
    latency_reg slot_owner[RING_SLOTS];
    int         slot_word[RING_SLOTS];
    latency_reg latency_pending[$];
    read_group  read_groups[$];

    // ports driven in the first cycle after the last reset: cmd, csr, rr, rs, credit
    logic [4:0] first_cycle_inputs = '0;

    // the register port stalled with the staging ring nearly full
    bit     rr_stall_seen = 0;

    // register file behind the read and write-back ports, by warp and register
    vreg_t  reg_file[int];

    // wb_ready as sampled at each edge
    bit     wb_ready_at[longint];

    // command port as sampled at the edge before
    bit     cmd_rule_on = 1;
    bit     cmd_prev_allowed = 0;
    bit     cmd_prev_valid = 0;
    int     cmd_rule_misses = 0;
    longint cmd_rule_first_miss = -1;

    // ring fill W(t) of the save stream rule
    localparam int FILL_LIMIT = 1920;
    logic   rr_ready_before;
    longint fill_over_cycles = 0;
    longint fill_worst = 0;

    // STATUS reads while commands run
    bit     status_poll = 0;
    int     engine_count_ring[8];
    csr_op  status_pending;
    int     status_reads = 0;
    int     status_steady[3] = '{0, 0, 0};

    // sv_credit forced high at these edges, during a reset included
    longint credit_force[$];

    longint last_stray_edge = -1;

    // write-back timing, worst margin seen against the bound
    int     wb_late_worst = -1000;
    int     wb_late_misses = 0;

    // RANDOM
    function int chance(int pct);
      return $urandom_range(99, 0) < pct;
    endfunction

    function logic [31:0] nonzero32();
      logic [31:0] v;
      v = $urandom();
      if (v == 0) v = 32'h0000_0001;
      return v;
    endfunction

    // REGISTER PATTERNS
    localparam int KIND_ZERO      = 0;
    localparam int KIND_UNIFORM   = 1;
    localparam int KIND_SPARSE    = 2;
    localparam int KIND_DENSE     = 3;
    localparam int KIND_SINGLE    = 4;
    localparam int KIND_HALF      = 5;
    localparam int KIND_ALMOST    = 6;
    localparam int KIND_LANE0ZERO = 7;
    localparam int KINDS          = 8;

    function vreg_t lane_set(vreg_t r, int lane, logic [31:0] v);
      r[32 * lane +: 32] = v;
      return r;
    endfunction

    function vreg_t reg_uniform(logic [31:0] v);
      vreg_t r;
      for (int l = 0; l < 32; l++) r[32 * l +: 32] = v;
      return r;
    endfunction

    function vreg_t reg_lanes(logic [31:0] lanes);
      vreg_t r;
      r = '0;
      for (int l = 0; l < 32; l++) if (lanes[l]) r[32 * l +: 32] = nonzero32();
      return r;
    endfunction

    function vreg_t reg_of_kind(int kind);
      vreg_t       r;
      logic [31:0] v;
      r = '0;
      case (kind)
        KIND_ZERO: r = '0;
        KIND_UNIFORM: begin
          case ($urandom_range(5, 0))
            0: v = 32'hFFFF_FFFF;
            1: v = 32'h8000_0000;
            2: v = 32'h0000_0001;
            default: v = nonzero32();
          endcase
          r = reg_uniform(v);
        end
        KIND_SPARSE: begin
          logic [31:0] lanes;
          lanes = $urandom() & $urandom();
          if (lanes == 0) lanes = 32'h1 << $urandom_range(31, 0);
          r = reg_lanes(lanes);
        end
        KIND_DENSE: r = reg_lanes(32'hFFFF_FFFF);
        KIND_SINGLE: r = reg_lanes(32'h1 << $urandom_range(31, 0));
        KIND_HALF: r = reg_lanes($urandom_range(1, 0) ? 32'hFFFF_0000 : 32'h0000_FFFF);
        KIND_ALMOST: begin
          v = nonzero32();
          r = reg_uniform(v);
          r = lane_set(r, $urandom_range(31, 0), v ^ 32'h0001_0000);
        end
        KIND_LANE0ZERO: begin
          r = reg_uniform(nonzero32());
          r = lane_set(r, 0, 32'h0);
        end
        default: r = '0;
      endcase
      return r;
    endfunction

    function vreg_t reg_random();
      return reg_of_kind($urandom_range(KINDS - 1, 0));
    endfunction

    function vreg_q_t regs_random(int count);
      vreg_q_t q;
      for (int i = 0; i < count; i++) q.push_back(reg_random());
      return q;
    endfunction

    function vreg_q_t regs_of_kind(int count, int kind);
      vreg_q_t q;
      for (int i = 0; i < count; i++) q.push_back(reg_of_kind(kind));
      return q;
    endfunction

    // COMMANDS
    function bench_cmd save_cmd(int warp, vreg_q_t regs);
      bench_cmd c;
      c = new;
      c.restore = 0;
      c.warp = warp;
      c.count = regs.size();
      c.regs = regs;
      foreach (regs[i]) begin
        for (int h = 0; h < 2; h++) begin
          c.rf_data.push_back(h == 0 ? regs[i][511:0] : regs[i][1023:512]);
          c.rf_index.push_back(i);
          c.rf_reg.push_back(i);
          c.rf_half.push_back(h);
        end
      end
      return c;
    endfunction

    function void insert_stray(bench_cmd c, int position, int index, logic [511:0] data);
      c.rf_data.insert(position, data);
      c.rf_index.insert(position, index);
      c.rf_reg.insert(position, -1);
      c.rf_half.insert(position, 0);
    endfunction

    function bench_cmd restore_cmd(int warp, int count);
      bench_cmd c;
      c = new;
      c.restore = 1;
      c.warp = warp;
      c.count = count;
      c.from_memory = 1;
      c.base = base_shadow;
      return c;
    endfunction

    function bench_cmd restore_at(int warp, int count, longint unsigned base);
      bench_cmd c;
      c = restore_cmd(warp, count);
      c.base = base;
      return c;
    endfunction

    function bench_cmd restore_image_cmd(int warp, int count, beat_q_t beats);
      bench_cmd c;
      c = new;
      c.restore = 1;
      c.warp = warp;
      c.count = count;
      c.from_memory = 0;
      c.rs_beats = beats;
      return c;
    endfunction

    function bench_cmd bad_cmd(bit restore, int warp, int count);
      bench_cmd c;
      c = new;
      c.restore = restore;
      c.warp = warp;
      c.count = count;
      c.bad = 1;
      return c;
    endfunction

    function void issue(bench_cmd c);
      c.id = next_id++;
      if (c.count == 0 || c.count > MAX_REGISTERS) c.bad = 1;
      if (c.early) begin
        bit older_early;
        older_early = (cmd_cur == null || cmd_cur.early);
        foreach (cmd_q[i]) if (!cmd_q[i].early) older_early = 0;
        if (!older_early) fail("bench: early command behind a command that is not early");
        if (!c.restore && !c.bad) rf_q.push_back(c);
        if (c.restore && !c.bad) src_q.push_back(c);
      end
      cmd_q.push_back(c);
    endfunction

    // IMAGES IN MEMORY
    function bit fetch_image(bench_cmd c);
      beat_t h;
      int    hcount, hbeats;
      longint unsigned a;
      a = area_address(c.base, c.warp);
      if (!area_valid.exists(a) || !area_valid[a]) begin
        fail($sformatf("bench: restore of warp %0d has no complete image in memory", c.warp));
        return 0;
      end
      if (!mem.exists(a >> 6)) begin
        fail($sformatf("restore of warp %0d: header missing in memory", c.warp));
        return 0;
      end
      h = mem[a >> 6];
      hcount = int'(h[24:16]);
      hbeats = int'(h[57:48]);
      c.rs_beats.delete();
      c.rs_beats.push_back(h);
      for (int j = 0; j < table_beats(GRANULE, hcount); j++) begin
        longint unsigned t;
        t = table_address(c.base, c.warp, j);
        if (!mem.exists(t >> 6)) begin
          fail($sformatf("restore of warp %0d: table beat %0d missing in memory", c.warp, j));
          return 0;
        end
        c.rs_beats.push_back(mem[t >> 6]);
      end
      for (int k = 0; k < hbeats; k++) begin
        longint unsigned p;
        p = payload_address(c.base, c.warp, k);
        if (!mem.exists(p >> 6)) begin
          fail($sformatf("restore of warp %0d: payload beat %0d missing in memory", c.warp, k));
          return 0;
        end
        c.rs_beats.push_back(mem[p >> 6]);
      end
      if (area_save.exists(a)) c.expect_regs = area_save[a].regs;
      return 1;
    endfunction

    function void start_source(bench_cmd c);
      if (c.from_memory && !fetch_image(c)) begin
        c.rs_beats.delete();
        c.rs_beats.push_back('0);
      end
      c.plan = plan_restore(c.rs_beats, c.warp, c.count, GRANULE);
      if (1 + c.plan.take_table + c.plan.take_payload != c.rs_beats.size())
        fail($sformatf("bench: restore image of %0d beats, engine should take %0d", c.rs_beats.size(),
                       1 + c.plan.take_table + c.plan.take_payload));
      if (c.plan.match && c.expect_regs.size() == c.count) begin
        foreach (c.expect_regs[i])
          if (c.plan.known[i] && c.plan.regs[i] != c.expect_regs[i])
            fail($sformatf("model: decoded register %0d of warp %0d differs from the saved one", i, c.warp));
      end
      c.source_started = 1;
    endfunction

    function bit older_save_of_warp(bench_cmd c);
      foreach (engine_q[i]) begin
        if (engine_q[i] == c) return 0;
        if (!engine_q[i].restore && !engine_q[i].bad && engine_q[i].warp == c.warp) return 1;
      end
      return 0;
    endfunction

    // SAVE STREAM MATCHING
    function int save_expects(bench_cmd c, longint unsigned addr);
      longint unsigned off;
      off = (addr - c.area) & ADDR_MASK;
      if (c.payload_seen < c.image.payload.size())
        return (off == TABLE_REGION + 64 * longint'(c.payload_seen)) ? 1 : 0;
      if (c.table_seen < c.image.table_beats_q.size())
        return (off == 64 + 64 * longint'(c.table_seen)) ? 2 : 0;
      return (off == 0) ? 3 : 0;
    endfunction

    function beat_t save_expected_beat(bench_cmd c, int kind);
      case (kind)
        1: return c.image.payload[c.payload_seen];
        2: return c.image.table_beats_q[c.table_seen];
        default: return c.image.header;
      endcase
    endfunction

    function void take_save_beat(longint unsigned addr, beat_t data, bit first, bit last);
      bench_cmd pick;
      int       pick_kind;
      bench_cmd fallback;
      int       fallback_kind;
      string    what;
      pick = null;
      fallback = null;
      foreach (engine_q[i]) begin
        bench_cmd c;
        int       kind;
        c = engine_q[i];
        if (c.restore || c.bad || c.header_seen || c.taken_edge < 0) continue;
        kind = save_expects(c, addr);
        if (kind == 0) continue;
        if (fallback == null) begin
          fallback = c;
          fallback_kind = kind;
        end
        if (save_expected_beat(c, kind) == data) begin
          pick = c;
          pick_kind = kind;
          break;
        end
      end
      if (pick == null && fallback == null) begin
        fail($sformatf("save beat at unexpected address 0x%010h", addr));
        return;
      end
      if (pick == null) begin
        beat_t exp;
        pick = fallback;
        pick_kind = fallback_kind;
        exp = save_expected_beat(pick, pick_kind);
        for (int w = 0; w < 16; w++)
          if (exp[32 * w +: 32] != data[32 * w +: 32]) begin
            what = $sformatf("word %0d is 0x%08h, expected 0x%08h", w, data[32 * w +: 32], exp[32 * w +: 32]);
            break;
          end
        fail($sformatf("save %0d (warp %0d) %s beat %0d at 0x%010h: %s", pick.id, pick.warp,
                       pick_kind == 1 ? "payload" : pick_kind == 2 ? "table" : "header",
                       pick_kind == 1 ? pick.payload_seen : pick_kind == 2 ? pick.table_seen : 0, addr, what));
      end

      foreach (engine_q[i]) begin
        if (engine_q[i] == pick) break;
        if (!engine_q[i].restore && !engine_q[i].bad && engine_q[i].area == pick.area) engine_q[i].overtaken = 1;
      end

      case (pick_kind)
        1: begin
          pick.payload_seen++;
          if (first) pick.payload_bursts++;
          if (pick.payload_seen == pick.image.payload.size() && !last)
            fail($sformatf("save %0d: last payload beat %0d without sv_last", pick.id, pick.payload_seen - 1));
        end
        2: begin
          if (!(first && last)) fail($sformatf("save %0d: table beat %0d is not a burst of one", pick.id, pick.table_seen));
          pick.table_seen++;
        end
        default: begin
          if (!(first && last)) fail($sformatf("save %0d: header beat is not a burst of one", pick.id));
          pick.header_seen = 1;
          pick.header_edge = edge_now;
        end
      endcase
    endfunction

    function void check_saved_image(bench_cmd c);
      save_image img;
      img = c.image;
      if (!mem.exists(c.area >> 6) || mem[c.area >> 6] != img.header)
        fail($sformatf("save %0d: header in memory differs from the model", c.id));
      foreach (img.table_beats_q[j]) begin
        longint unsigned a;
        a = table_address(c.base, c.warp, j);
        if (!mem.exists(a >> 6) || mem[a >> 6] != img.table_beats_q[j])
          fail($sformatf("save %0d: table beat %0d in memory differs from the model", c.id, j));
      end
      foreach (img.payload[k]) begin
        longint unsigned a;
        a = payload_address(c.base, c.warp, k);
        if (!mem.exists(a >> 6) || mem[a >> 6] != img.payload[k])
          fail($sformatf("save %0d: payload beat %0d in memory differs from the model", c.id, k));
      end
    endfunction

    // STAGING TRACE
    function void watch_register(bench_cmd c, int index, longint hs);
      latency_reg l;
      int first, n;
      first = c.image.first_word[index];
      n = c.image.codes[index].word_count();
      if (n == 0) return;
      l = new;
      l.cmd = c;
      l.index = index;
      l.hs_edge = hs;
      l.remaining = n;
      for (int w = 0; w < n; w++) begin
        int s;
        s = slot_of(first + w);
        if (slot_owner[s] != null) fail($sformatf("bench: staging slot %0d still owed a word at register %0d", s, index));
        slot_owner[s] = l;
        slot_word[s] = first + w;
      end
      latency_pending.push_back(l);
    endfunction

    function void apply_stage_write(cse_trace_pkg::stage_write_t w);
      for (int h = 0; h < 2; h++) begin
        logic [31:0] m, d;
        int          s;
        latency_reg  l;
        m = w.mask[32 * h +: 32];
        d = w.data[32 * h +: 32];
        if (m == 0) continue;
        s = w.row * ROW_SLOTS + w.bank * 2 + h;
        if (s < 0 || s >= RING_SLOTS) continue;
        l = slot_owner[s];
        if (l == null) continue;
        if (m != 32'hFFFF_FFFF || d != l.cmd.image.words[slot_word[s]][31:0]) begin
          fail($sformatf("staging write bank %0d row %0d word %0d: 0x%08h mask 0x%08h, model slot %0d holds 0x%08h of register %0d",
                         w.bank, w.row, h, d, m, s, l.cmd.image.words[slot_word[s]][31:0], l.index));
          continue;
        end
        slot_owner[s] = null;
        l.remaining--;
        if (longint'(w.cycle) > l.last_write) l.last_write = longint'(w.cycle);
      end
    endfunction

    function void settle_latencies();
      while (latency_pending.size() > 0) begin
        latency_reg l;
        l = latency_pending[0];
        if (l.remaining == 0) begin
          int lat;
          lat = int'(l.last_write - l.hs_edge);
          if (lat <= 0) fail($sformatf("register %0d written to staging before its handshake", l.index));
          if (lat > worst_save_latency) worst_save_latency = lat;
          void'(latency_pending.pop_front());
        end else if (edge_now > l.hs_edge + 64) begin
          fail($sformatf("save %0d register %0d: %0d words never written to their staging slots",
                         l.cmd.id, l.index, l.remaining));
          for (int s = 0; s < RING_SLOTS; s++) if (slot_owner[s] == l) slot_owner[s] = null;
          void'(latency_pending.pop_front());
        end else break;
      end
    endfunction

    function void add_stage_read(cse_trace_pkg::stage_read_t r);
      read_group g;
      if (read_groups.size() == 0 || read_groups[read_groups.size() - 1].cycle != longint'(r.cycle)) begin
        g = new(longint'(r.cycle));
        read_groups.push_back(g);
      end
      g = read_groups[read_groups.size() - 1];
      if (r.bank >= 0 && r.bank < 16) g.row[r.bank] = r.row;
    endfunction

    function void trim_read_groups();
      longint keep_from;
      keep_from = edge_now - 64;
      foreach (engine_q[i])
        if (engine_q[i].restore && engine_q[i].first_payload_edge >= 0 && engine_q[i].first_payload_edge < keep_from)
          keep_from = engine_q[i].first_payload_edge;
      while (read_groups.size() > 0 && read_groups[0].cycle < keep_from) void'(read_groups.pop_front());
    endfunction

    function void process_trace();
      while (cse_trace_pkg::stage_hazards.size() > 0) begin
        cse_trace_pkg::stage_read_t h;
        h = cse_trace_pkg::stage_hazards.pop_front();
        // A start from any state may leave bank enables set until the reset has acted.
        if (reset_settling_at(h.cycle)) continue;
        fail($sformatf("staging bank %0d row %0d read and written at the same edge %0d", h.bank, h.row, h.cycle));
      end
      while (cse_trace_pkg::stage_writes.size() > 0) begin
        cse_trace_pkg::stage_write_t w;
        w = cse_trace_pkg::stage_writes.pop_front();
        if (figures_on) apply_stage_write(w);
      end
      while (cse_trace_pkg::stage_reads.size() > 0) begin
        cse_trace_pkg::stage_read_t r;
        r = cse_trace_pkg::stage_reads.pop_front();
        if (figures_on) add_stage_read(r);
      end
      if (figures_on) begin
        settle_latencies();
        trim_read_groups();
      end
    endfunction

    // RESTORE LATENCY
    function void half_rows(int first_slot_word, int words, ref int rows[16]);
      foreach (rows[b]) rows[b] = -1;
      for (int w = 0; w < words; w++) begin
        int s;
        s = slot_of(first_slot_word + w);
        rows[bank_of_slot(s)] = row_of_slot(s);
      end
    endfunction

    function bit same_rows(read_group g, int rows[16]);
      foreach (rows[b]) if (g.row[b] != rows[b]) return 0;
      return 1;
    endfunction

    function void half_need(bench_cmd c, int i, int h, ref int rows[16], output bit required,
                                      output bit optional);
      restore_plan p;
      int n0, n1;
      p = c.plan;
      required = 0;
      optional = 0;
      foreach (rows[b]) rows[b] = -1;
      case (p.cls[i])
        CLASS_UNIFORM: begin
          half_rows(p.first_word[i], 1, rows);
          required = (h == 0);
          optional = (h == 1);
        end
        CLASS_PACKED: begin
          n0 = $countones(p.mask[i][15:0]);
          n1 = $countones(p.mask[i][31:16]);
          if (h == 0) half_rows(p.first_word[i], n0, rows);
          else half_rows(p.first_word[i] + n0, n1, rows);
          required = (h == 0) ? (n0 > 0) : (n1 > 0);
        end
        default: ;
      endcase
    endfunction

    // Staging reads are matched to the halves in write-back order by the bank rows they touch. The second
    // half of a uniform register may or may not read its word again, so it takes a read only when one fits.
    function void restore_latency(bench_cmd c);
      int p;
      p = 0;
      while (p < read_groups.size() && read_groups[p].cycle < c.first_payload_edge) p++;
      for (int k = 0; k < 2 * c.count; k++) begin
        int     rows[16];
        bit     required, optional;
        longint present;
        half_need(c, k / 2, k % 2, rows, required, optional);
        present = c.wb_present[k];
        if (required) begin
          while (p < read_groups.size() && !same_rows(read_groups[p], rows) && read_groups[p].cycle < present) p++;
          if (p >= read_groups.size() || !same_rows(read_groups[p], rows) || read_groups[p].cycle >= present) begin
            fail($sformatf("restore %0d register %0d half %0d: no staging read of its words before write-back",
                           c.id, k / 2, k % 2));
            return;
          end
          if (int'(present - read_groups[p].cycle) > worst_restore_latency)
            worst_restore_latency = int'(present - read_groups[p].cycle);
          p++;
        end else if (optional) begin
          if (p < read_groups.size() && same_rows(read_groups[p], rows) && read_groups[p].cycle < present) begin
            int  next_rows[16];
            bit  next_required, next_optional, leave;
            leave = 0;
            for (int q = k + 1; q < 2 * c.count; q++) begin
              half_need(c, q / 2, q % 2, next_rows, next_required, next_optional);
              if (!next_required) continue;
              if (same_rows(read_groups[p], next_rows) &&
                  !(p + 1 < read_groups.size() && same_rows(read_groups[p + 1], next_rows) &&
                    read_groups[p + 1].cycle < c.wb_present[q]))
                leave = 1;
              break;
            end
            if (!leave) begin
              if (int'(present - read_groups[p].cycle) > worst_restore_latency)
                worst_restore_latency = int'(present - read_groups[p].cycle);
              p++;
            end
          end
        end
      end
    endfunction

    // WRITE-BACK TIMING
    // A half register is written back no later than WB_BOUND edges after the handshake of the stream beat that
    // completes its words, once wb_ready is high and the half before it has been taken. The beat sits in the
    // input register one edge after its handshake, the refill writes it to the banks at the next edge, the
    // expansion reads the half no earlier than the cycle after that write, and the specification bounds the
    // read to the write-back port at 6 cycles, so 1 + 1 + 1 + 6 = 9 cycles to the beat and one more edge to its
    // handshake. A register's descriptor is counted as in from 15 cycles after its table beat, the spacing the
    // specification gives between table beats.
    localparam int WB_BOUND = 10;
    localparam int TABLE_SETTLE = 15;

    function longint half_inputs(bench_cmd c, int k);
      restore_plan p;
      int     i, h, first, words, last_word, beat;
      longint edge_in;
      p = c.plan;
      i = k / 2;
      h = k % 2;
      edge_in = c.rs_hs[1 + i / descriptors_per_beat(GRANULE)] + TABLE_SETTLE;
      first = p.first_word[i];
      words = 0;
      case (p.cls[i])
        CLASS_UNIFORM: words = 1;
        CLASS_PACKED: begin
          words = $countones(p.mask[i][15:0]);
          if (h == 1) begin
            first += words;
            words = $countones(p.mask[i][31:16]);
          end
        end
        default: words = 0;
      endcase
      if (words == 0) return edge_in;
      last_word = first + words - 1;
      beat = last_word / words_per_beat(GRANULE);
      if (beat >= p.take_payload) beat = p.take_payload - 1;
      if (beat >= 0 && c.rs_hs[1 + p.take_table + beat] > edge_in) edge_in = c.rs_hs[1 + p.take_table + beat];
      return edge_in;
    endfunction

    function void check_write_back_timing(bench_cmd c);
      for (int k = 1; k < 2 * c.count; k++) begin
        longint ready_edge, inputs_edge, limit;
        bit     steady;
        ready_edge = c.wb_hs[k - 1] + 1;
        while (ready_edge < c.wb_hs[k] && !(wb_ready_at.exists(ready_edge) && wb_ready_at[ready_edge])) ready_edge++;
        inputs_edge = half_inputs(c, k);
        limit = (inputs_edge + WB_BOUND > ready_edge) ? inputs_edge + WB_BOUND : ready_edge;
        steady = 1;
        for (longint e = ready_edge; e <= limit && e <= c.wb_hs[k]; e++)
          if (!(wb_ready_at.exists(e) && wb_ready_at[e])) steady = 0;
        if (!steady) continue;
        if (int'(c.wb_hs[k] - inputs_edge) > wb_late_worst && c.wb_hs[k] > ready_edge)
          wb_late_worst = int'(c.wb_hs[k] - inputs_edge);
        if (c.wb_hs[k] > limit) begin
          wb_late_misses++;
          if (wb_late_misses <= 5)
            fail($sformatf("restore %0d register %0d half %0d taken at edge %0d, %0d edges after its words and descriptor were in, %0d after wb_ready and the half before; the bound is %0d",
                           c.id, k / 2, k % 2, c.wb_hs[k], c.wb_hs[k] - inputs_edge, c.wb_hs[k] - ready_edge, WB_BOUND));
        end
      end
    endfunction

    // SAVE BEHIND A RESTORE OF ITS WARP
    function void check_file_save(bench_cmd c);
      int differ, first;
      if (c.behind == null || c.restored.size() != c.count) return;
      if (c.behind.done_edge < 0 || c.taken_edge <= c.behind.done_edge)
        fail($sformatf("save %0d of warp %0d taken at edge %0d, before the cmd_done of restore %0d of its warp (edge %0d)",
                       c.id, c.warp, c.taken_edge, c.behind.id, c.behind.done_edge));
      differ = 0;
      first = -1;
      foreach (c.regs[i])
        if (c.regs[i] != c.restored[i]) begin
          differ++;
          if (first < 0) first = i;
        end
      if (differ > 0)
        fail($sformatf("save %0d of warp %0d stored %0d of %0d registers other than the restore wrote back, first register %0d",
                       c.id, c.warp, differ, c.count, first));
    endfunction

    // COMPLETION
    function void complete(bench_cmd c);
      c.done_edge = edge_now;
      info_note_command(c);
      if (c.bad) begin
        err_expect |= ERR_BAD;
        if (c.restore) bad_restores_done++;
        else bad_saves_done++;
        if (c.rf_pos != 0 || c.rs_pos != 0) fail($sformatf("command %0d with count %0d moved data", c.id, c.count));
        return;
      end

      if (!c.restore) begin
        if (c.rf_pos != c.rf_data.size())
          fail($sformatf("save %0d done after %0d of %0d register beats", c.id, c.rf_pos, c.rf_data.size()));
        if (!c.header_seen) fail($sformatf("save %0d done before its header beat", c.id));
        else begin
          if (c.payload_seen != c.image.payload.size() || c.table_seen != c.image.table_beats_q.size())
            fail($sformatf("save %0d done with %0d payload and %0d table beats", c.id, c.payload_seen, c.table_seen));
          if (!c.overtaken) check_saved_image(c);
        end
        if (c.from_file) check_file_save(c);
        exp_saves++;
        exp_regs_saved += c.count;
        exp_words_saved += c.image.payload_words();
        area_valid[c.area] = 1;
        area_save[c.area] = c;
        if (c.count >= 2 && c.reg_hs.size() == c.count) begin
          real rate;
          rate = real'(c.reg_hs[c.count - 1] - c.reg_hs[0]) / real'(c.count - 1);
          if (figures_on && rate > worst_save_rate) worst_save_rate = rate;
          if (c.rate_limit && rate > 2.0)
            fail($sformatf("save %0d took %0.3f cycles a register, more than 2", c.id, rate));
        end
      end else begin
        int expect_wb;
        if (!c.source_started || c.plan == null) begin
          fail($sformatf("restore %0d done before its image was presented", c.id));
          return;
        end
        if (c.rs_pos != c.rs_beats.size())
          fail($sformatf("restore %0d done after %0d of %0d stream beats", c.id, c.rs_pos, c.rs_beats.size()));
        expect_wb = c.plan.match ? 2 * c.count : 0;
        if (c.wb_seen != expect_wb)
          fail($sformatf("restore %0d done after %0d of %0d write-back beats", c.id, c.wb_seen, expect_wb));
        exp_restores++;
        if (c.plan.match) exp_regs_restored += c.count;
        if (c.plan.err_header) err_expect |= ERR_HEADER;
        if (c.plan.err_reserved) err_expect |= ERR_RESERVED;
        if (c.plan.err_length) err_expect |= ERR_LENGTH;
        if (c.plan.match && c.count >= 2 && c.wb_hs.size() == 2 * c.count) begin
          real rate;
          rate = real'(c.wb_hs[2 * (c.count - 1)] - c.wb_hs[0]) / real'(c.count - 1);
          if (figures_on && rate > worst_restore_rate) worst_restore_rate = rate;
          if (c.rate_limit && rate > 2.0)
            fail($sformatf("restore %0d took %0.3f cycles a register, more than 2", c.id, rate));
        end
        if (figures_on && c.plan.match && c.wb_present.size() == 2 * c.count) restore_latency(c);
        if (c.plan.match && c.wb_hs.size() == 2 * c.count && c.rs_hs.size() == c.rs_beats.size())
          check_write_back_timing(c);
      end
    endfunction

    // RESET OF THE BENCH'S VIEW
    function void drop_everything();
      foreach (engine_q[i]) if (!engine_q[i].restore && !engine_q[i].bad) area_valid[engine_q[i].area] = 0;
      foreach (rf_q[i]) if (rf_q[i].taken_edge >= 0) area_valid[rf_q[i].area] = 0;
      cmd_q.delete();
      cmd_cur = null;
      engine_q.delete();
      rf_q.delete();
      src_q.delete();
      foreach (csr_q[i]) begin
        csr_q[i].lost = 1;
        csr_q[i].done = 1;
      end
      csr_q.delete();
      if (csr_cur != null) begin
        csr_cur.lost = 1;
        csr_cur.done = 1;
        csr_cur = null;
      end
      ctrl_shadow = '0;
      base_shadow = 0;
      ctrl_changed_edge = edge_now;
      err_expect = '0;
      exp_saves = 0;
      exp_restores = 0;
      exp_regs_saved = 0;
      exp_regs_restored = 0;
      exp_words_saved = 0;
      exp_strays = 0;
      bad_saves_done = 0;
      bad_restores_done = 0;
      info_sources.delete();
      info_held = 0;
      info_cleared_edge = edge_now;
      rx_owed = rx_depth;
      rx_buffer = 0;
      credits_granted = 0;
      beats_seen = 0;
      burst_open = 0;
      wb_prev_stalled = 0;
      latency_pending.delete();
      foreach (slot_owner[s]) slot_owner[s] = null;
    endfunction

    // EDGE PROCESSING
    function void sample_edge();
      longint   e;
      bit       ignore;
      bit       taken_now;
      bench_cmd done_now;
      e = edge_now;
      ignore = reset_ignore_at(e);
      taken_now = cmd_valid && cmd_ready === 1'b1;
      done_now = null;
      wb_ready_at[e] = wb_ready;
      if (!ignore) check_cmd_ready_rule(e);

      if (reset_low_at(e) && !reset_low_at(e - 1)) drop_everything();
      if (reset_read != null) sample_reset_read(e);
      if (reset_cmd != null) begin
        if (taken_now && reset_cmd.taken_edge < 0) reset_cmd.taken_edge = e;
      end
      if (e == rst_first + rst_length) first_cycle_inputs = {cmd_valid, csr_req, rr_valid, rs_valid, sv_credit};

      if (reset_quiet_at(e)) begin
        if (rr_ready !== 1'b0 || rs_ready !== 1'b0 || cmd_ready !== 1'b0 || csr_ack !== 1'b0 ||
            sv_valid !== 1'b0 || wb_valid !== 1'b0 || cmd_done !== 1'b0)
          fail($sformatf("outputs active during reset: rr_ready %b rs_ready %b cmd_ready %b csr_ack %b sv_valid %b wb_valid %b cmd_done %b",
                         rr_ready, rs_ready, cmd_ready, csr_ack, sv_valid, wb_valid, cmd_done));
      end
      if (!ignore && csr_ack !== 1'b1 && csr_rdata !== 32'h0)
        fail($sformatf("csr_rdata 0x%08h without csr_ack", csr_rdata));
      check_idle_marks(e);
      if (rr_watch) rr_ready_at[e] = (rr_ready === 1'b1);

      if (!ignore) begin
        sample_register_port(e);
        sample_restore_stream(e);
        sample_write_back(e);
        sample_save_stream(e);
        apply_write_early();
        sample_command(e);
        if (reset_read == null) sample_csr(e);
        if (cmd_done === 1'b1) begin
          last_progress = e;
          if (engine_q.size() == 0) fail("cmd_done with no command in the engine");
          else begin
            done_now = engine_q.pop_front();
            complete(done_now);
          end
        end
        check_ready_rules(e);
        check_ring_fill(e);
      end
      record_engine_count(e, done_now);
      rr_ready_before = rr_ready;
      cmd_prev_allowed = cmd_allowed(e, taken_now, done_now);
      cmd_prev_valid = cmd_valid;
      if (sv_credit) credits_granted++;
      process_trace();
    endfunction

    // COMMAND PORT RULE
    // cmd_ready is the engine's decision on the command presented in the cycle before. It is high exactly when
    // that command was valid and not taken, CTRL.ENABLE was set, the engine was out of reset, fewer than two
    // commands were in the engine and the command was not a save of a warp whose restore was in the engine. A
    // command is in the engine from the cycle after its handshake up to and including its cmd_done cycle.
    function bit cmd_allowed(longint e, bit taken_now, bench_cmd done_now);
      int in_engine;
      bit blocked;
      if (cmd_valid !== 1'b1 || taken_now || !ctrl_shadow[0] || reset_settling_at(e)) return 0;
      in_engine = 0;
      blocked = 0;
      foreach (engine_q[i]) begin
        if (engine_q[i].taken_edge >= e) continue;
        in_engine++;
        if (engine_q[i].restore && engine_q[i].warp == int'(cmd_warp) && !cmd_restore) blocked = 1;
      end
      if (done_now != null) begin
        in_engine++;
        if (done_now.restore && done_now.warp == int'(cmd_warp) && !cmd_restore) blocked = 1;
      end
      return in_engine < 2 && !blocked;
    endfunction

    function void check_cmd_ready_rule(longint e);
      if (!cmd_rule_on || cmd_ready === cmd_prev_allowed) return;
      cmd_rule_misses++;
      if (cmd_rule_first_miss < 0) cmd_rule_first_miss = e;
      if (cmd_rule_misses <= 3)
        fail($sformatf("cmd_ready %b, expected %b from the cycle before: cmd_valid %b there, ENABLE %b, engine %s",
                       cmd_ready, cmd_prev_allowed, cmd_prev_valid, ctrl_shadow[0], describe_engine()));
    endfunction

    function void sample_register_port(longint e);
      bench_cmd c;
      int       k;
      if (!(rr_valid && rr_ready === 1'b1)) return;
      last_progress = e;
      if (rf_q.size() == 0) begin
        fail("bench: register beat taken with nothing presented");
        return;
      end
      c = rf_q[0];
      k = c.rf_pos;
      if (c.taken_edge < 0) fail($sformatf("register beat taken before save %0d was taken", c.id));
      else if (c.rf_reg[k] < 0) begin
        last_stray_edge = e;
        exp_strays++;
        err_expect |= ERR_STRAY;
        info_note_stray(e);
      end else if (c.rf_half[k] == 1) begin
        c.reg_hs.push_back(e);
        c.words_taken += c.image.codes[c.rf_reg[k]].word_count();
        if (figures_on) watch_register(c, c.rf_reg[k], e);
      end else if (rf_reset_register == c.rf_reg[k]) begin
        rst_first = e + 2;
        rst_length = rf_reset_length;
        rf_hold_until = e + 2;
        rf_reset_register = -1;
      end
      c.rf_pos++;
      if (c.rf_pos == c.rf_data.size()) void'(rf_q.pop_front());
    endfunction

    function void sample_restore_stream(longint e);
      bench_cmd c;
      if (!(rs_valid && rs_ready === 1'b1)) return;
      last_progress = e;
      if (src_q.size() == 0) begin
        fail("bench: restore beat taken with nothing presented");
        return;
      end
      c = src_q[0];
      if (c.taken_edge < 0) fail($sformatf("restore beat taken before restore %0d was taken", c.id));
      if (c.rs_pos == 1 + c.plan.take_table && c.first_payload_edge < 0) c.first_payload_edge = e;
      if (rs_gap_max > 0) rs_hold_until = e + $urandom_range(rs_gap_max, rs_gap_min);
      c.rs_hs.push_back(e);
      c.rs_pos++;
      if (c.rs_pos == c.rs_beats.size()) void'(src_q.pop_front());
    endfunction

    function void sample_write_back(longint e);
      bench_cmd c;
      if (wb_prev_stalled && !(wb_valid === 1'b1 && wb_data === wb_prev_data && wb_index === wb_prev_index))
        fail("write-back beat changed or withdrawn before its handshake");
      wb_prev_stalled = (wb_valid === 1'b1 && !wb_ready);
      wb_prev_data = wb_data;
      wb_prev_index = wb_index;
      if (wb_valid !== 1'b1) return;
      c = null;
      foreach (engine_q[i]) begin
        bench_cmd r;
        r = engine_q[i];
        if (!r.restore || r.bad) continue;
        if (r.plan == null) begin
          c = r;
          break;
        end
        if (r.plan.match && r.wb_seen < 2 * r.count) begin
          c = r;
          break;
        end
      end
      if (c == null) begin
        fail($sformatf("write-back beat (index %0d) with no restore expecting one", wb_index));
        return;
      end
      if (c.plan == null) begin
        fail($sformatf("write-back beat for restore %0d before its image was presented", c.id));
        return;
      end
      // a beat sampled at an edge has been on the port since the edge before
      if (c.wb_present.size() == c.wb_seen) c.wb_present.push_back(e - 1);
      if (!wb_ready) c.held++;
      if (wb_ready) begin
        int i, h;
        last_progress = e;
        i = c.wb_seen / 2;
        h = c.wb_seen % 2;
        if (wb_index != 8'(i))
          fail($sformatf("restore %0d write-back beat %0d has index %0d, expected %0d", c.id, c.wb_seen, wb_index, i));
        else if (c.plan.known[i]) begin
          logic [511:0] exp;
          exp = h == 0 ? c.plan.regs[i][511:0] : c.plan.regs[i][1023:512];
          if (wb_data != exp) begin
            int lane;
            lane = 0;
            for (int l = 0; l < 16; l++) if (wb_data[32 * l +: 32] != exp[32 * l +: 32]) begin
              lane = l;
              break;
            end
            fail($sformatf("restore %0d register %0d lane %0d written back 0x%08h, expected 0x%08h", c.id, i,
                           16 * h + lane, wb_data[32 * lane +: 32], exp[32 * lane +: 32]));
          end
        end
        file_write(c.warp, int'(wb_index), h, wb_data);
        c.wb_hs.push_back(e);
        c.wb_seen++;
      end
    endfunction

    function void sample_save_stream(longint e);
      longint unsigned a;
      if (sv_valid !== 1'b1) return;
      last_progress = e;
      beats_seen++;
      if (beats_seen > credits_granted)
        fail($sformatf("save beat %0d sent with %0d credits returned", beats_seen, credits_granted));
      rx_buffer++;
      if (rx_buffer > rx_depth) fail("save stream receiver overflow");
      if (sv_addr[5:0] != 0) fail($sformatf("sv_addr 0x%010h not 64-byte aligned", sv_addr));
      if (sv_first) begin
        if (burst_open) fail($sformatf("burst at 0x%010h starts inside an open burst", sv_addr));
        burst_addr = longint'(sv_addr);
      end else begin
        if (!burst_open) fail($sformatf("beat at 0x%010h without sv_first outside a burst", sv_addr));
        burst_addr = (burst_addr + 64) & ADDR_MASK;
        if (longint'(sv_addr) != burst_addr)
          fail($sformatf("beat carries 0x%010h but its burst places it at 0x%010h", sv_addr, burst_addr));
      end
      burst_open = !sv_last;
      a = burst_addr & ~longint'(63);
      mem[a >> 6] = sv_data;
      take_save_beat(a, sv_data, sv_first, sv_last);
    endfunction

    // REGISTER FILE MODEL
    function vreg_t file_read(int warp, int index);
      return reg_file.exists(256 * warp + index) ? reg_file[256 * warp + index] : '0;
    endfunction

    function void file_write(int warp, int index, int half, logic [511:0] data);
      vreg_t r;
      r = file_read(warp, index);
      if (half == 0) r[511:0] = data;
      else r[1023:512] = data;
      reg_file[256 * warp + index] = r;
    endfunction

    // The register file presents what it holds at the handshake and keeps those beats until they are taken.
    function void file_snapshot(bench_cmd c);
      bench_cmd fresh;
      vreg_q_t  regs;
      for (int i = 0; i < c.count; i++) regs.push_back(file_read(c.warp, i));
      fresh = save_cmd(c.warp, regs);
      c.regs = fresh.regs;
      c.rf_data = fresh.rf_data;
      c.rf_index = fresh.rf_index;
      c.rf_reg = fresh.rf_reg;
      c.rf_half = fresh.rf_half;
    endfunction

    function void take_command(bench_cmd c, longint e);
      c.taken_edge = e;
      c.raw = ctrl_shadow[1];
      if (c.from_file && !c.bad) file_snapshot(c);
      if (!c.restore) c.base = base_shadow;
      c.area = area_address(c.base, c.warp);
      if (!c.restore && !c.bad) begin
        c.image = build_image(c.regs, c.warp, c.raw, GRANULE, c.base);
        area_valid[c.area] = 0;
        if (!c.early) rf_q.push_back(c);
      end
      if (c.restore && !c.bad && !c.early) src_q.push_back(c);
      engine_q.push_back(c);
    endfunction

    function void sample_command(longint e);
      int in_engine;
      if (!(cmd_valid && cmd_ready === 1'b1)) return;
      last_progress = e;
      in_engine = engine_q.size() - (cmd_done === 1'b1 ? 1 : 0);
      if (cmd_cur == null) begin
        fail("bench: command taken with nothing presented");
        return;
      end
      if (in_engine >= 2) fail($sformatf("command %0d taken with two commands in the engine", cmd_cur.id));
      if (!ctrl_shadow[0] && e > ctrl_changed_edge + 2)
        fail($sformatf("command %0d taken with CTRL.ENABLE clear", cmd_cur.id));
      take_command(cmd_cur, e);
      cmd_cur = null;
      cmd_gap_until = e + (cmd_gap_max > 0 ? $urandom_range(cmd_gap_max, 0) : 0);
    endfunction

    // ERROR_INFO AS THE BENCH EXPECTS IT
    // The bench knows which commands and stray beats flagged, but not the cycle of each flag, so a read is
    // judged against every capture that one of them could have made since the last clear. A source is sure
    // when all of its flags fall after that clear, and 0 reads only while no sure source exists. Once a read
    // shows VALID, every later read must repeat it until the next clear or reset. INFO_MARGIN bounds the
    // cycles from a command's cmd_done or a stray beat's handshake to its flag.
    localparam int INFO_MARGIN = 8;

    class info_source;
      bit         stray;
      bit         restore;
      int         warp;
      logic [4:0] flags;
      bit         sure;
      longint     last_edge;
    endclass

    info_source  info_sources[$];
    bit          info_held = 0;
    logic [31:0] info_value;
    longint      info_cleared_edge = 0;
    longint      info_last_edge = -1000;
    int          info_reads_judged = 0;

    function logic [4:0] command_flags(bench_cmd c);
      if (c.bad) return ERR_BAD;
      if (!c.restore || c.plan == null) return '0;
      return {1'b0, c.plan.err_length, c.plan.err_reserved, c.plan.err_header, 1'b0};
    endfunction

    function void info_note_command(bench_cmd c);
      info_source s;
      if (command_flags(c) == 0) return;
      s = new;
      s.restore = c.restore;
      s.warp = c.warp;
      s.flags = command_flags(c);
      s.sure = c.taken_edge >= info_cleared_edge;
      s.last_edge = edge_now;
      info_sources.push_back(s);
      info_last_edge = edge_now;
    endfunction

    function void info_note_stray(longint e);
      info_source s;
      s = new;
      s.stray = 1;
      s.sure = e >= info_cleared_edge;
      s.last_edge = e;
      info_sources.push_back(s);
      info_last_edge = e;
    endfunction

    // A flag raised in the acknowledge cycle of the write is captured, so recent sources stay candidates.
    function void info_note_clear(longint ack);
      info_source keep[$];
      info_held = 0;
      info_cleared_edge = ack;
      foreach (info_sources[i])
        if (info_sources[i].last_edge >= ack - INFO_MARGIN) begin
          info_sources[i].sure = 0;
          keep.push_back(info_sources[i]);
        end
      info_sources = keep;
    endfunction

    function bit info_possible(logic [31:0] v);
      foreach (info_sources[i]) begin
        info_source s;
        s = info_sources[i];
        if (s.stray && v === error_info_word(1, 0, 0, ERR_STRAY)) return 1;
        if (!s.stray && v[31] && v[4:0] != 0 && (v[4:0] & ~s.flags) == 0 &&
            v === error_info_word(0, s.restore, s.warp, v[4:0]))
          return 1;
      end
      return 0;
    endfunction

    function void judge_info(csr_op op);
      logic [31:0] v;
      bit          settled;
      v = op.rdata;
      settled = engine_q.size() == 0 && info_last_edge + INFO_MARGIN < op.start_edge && !reset_settling_at(op.start_edge);
      if (info_held) begin
        if (v !== info_value) fail($sformatf("ERROR_INFO reads 0x%08h, held at 0x%08h since an earlier read", v, info_value));
        return;
      end
      if (settled) begin
        bit sure;
        sure = 0;
        foreach (info_sources[i]) if (info_sources[i].sure) sure = 1;
        info_reads_judged++;
        if (v[31] ? !info_possible(v) : (v !== 32'h0 || sure))
          fail($sformatf("ERROR_INFO reads 0x%08h, which no flag since the last clear explains (%0d sources, %0d sure)", v,
                         info_sources.size(), sure));
      end
      if (v[31] === 1'b1) begin
        info_held = 1;
        info_value = v;
      end
    endfunction

    function void apply_csr_write(csr_op op);
      case (op.addr & 12'hFFC)
        CSR_CTRL: begin
          ctrl_shadow = op.wdata[1:0];
          ctrl_changed_edge = edge_now;
        end
        CSR_BASE_LO: base_shadow[31:6] = op.wdata[31:6];
        CSR_BASE_HI: base_shadow[39:32] = op.wdata[7:0];
        CSR_ERROR: err_expect &= ~op.wdata[4:0];
        CSR_INFO: info_note_clear(op.ack_edge);
        CSR_SAVES: begin
          exp_saves = 0;
          bad_saves_done = 0;
        end
        CSR_RESTORES: begin
          exp_restores = 0;
          bad_restores_done = 0;
        end
        CSR_REGS_SAVED: exp_regs_saved = 0;
        CSR_REGS_REST: exp_regs_restored = 0;
        CSR_WORDS: exp_words_saved = 0;
        CSR_STRAYS: exp_strays = 0;
        default: ;
      endcase
    endfunction

    // CTRL and SAVE_BASE hold a write's value in its acknowledge cycle, so a command taken in that cycle
    // samples the new value. Apply such a write before the command is sampled.
    function void apply_write_early();
      if (csr_ack !== 1'b1 || csr_cur == null) return;
      if (!csr_cur.write) return;
      case (csr_cur.addr & 12'hFFC)
        CSR_CTRL, CSR_BASE_LO, CSR_BASE_HI: apply_csr_write(csr_cur);
        default: ;
      endcase
    endfunction

    function void sample_csr(longint e);
      if (csr_ack === 1'b1) begin
        last_progress = e;
        if (csr_cur == null) fail("csr_ack without a request");
        else if (e <= csr_cur.start_edge) fail("csr_ack in the cycle its request was presented");
        else begin
          if (e != csr_cur.start_edge + 2 && !reset_settling_at(csr_cur.start_edge))
            fail($sformatf("csr_ack %0d cycles after its request, expected 2", e - csr_cur.start_edge));
          csr_cur.rdata = csr_rdata;
          csr_cur.ack_edge = e;
          if (csr_cur.status_check) status_pending = csr_cur;
          csr_cur.done = 1;
          if (csr_cur.write) apply_csr_write(csr_cur);
          else if ((csr_cur.addr & 12'hFFC) == CSR_INFO) judge_info(csr_cur);
          csr_cur = null;
        end
      end else if (csr_cur != null && e > csr_cur.start_edge + 6) begin
        fail($sformatf("no csr_ack for the request at 0x%03h", csr_cur.addr));
        csr_cur.lost = 1;
        csr_cur.done = 1;
        csr_cur = null;
      end
    endfunction

    function string describe_engine();
      string text;
      text = "";
      foreach (engine_q[i]) begin
        bench_cmd c;
        c = engine_q[i];
        text = {text, $sformatf("[%0d %s warp %0d count %0d taken %0d", c.id, c.restore ? "restore" : "save", c.warp,
                                c.count, c.taken_edge)};
        if (c.restore)
          text = {text, $sformatf(" stream %0d/%0d wb %0d/%0d]", c.rs_pos, c.rs_beats.size(), c.wb_seen, 2 * c.count)};
        else if (c.image != null)
          text = {text, $sformatf(" beats %0d/%0d words %0d payload %0d/%0d table %0d/%0d header %0d]", c.rf_pos,
                                  c.rf_data.size(), c.image.payload_words(), c.payload_seen, c.image.payload.size(),
                                  c.table_seen, c.image.table_beats_q.size(), c.header_seen)};
        else text = {text, "]"};
      end
      return text;
    endfunction

    // rr_ready comes from a flip-flop, so it may stay high for two edges after the last register
    function bit save_taking(bench_cmd s, longint e);
      if (s.restore || s.bad || s.taken_edge < 0 || s.taken_edge >= e) return 0;
      if (s.reg_hs.size() == s.count && s.reg_hs[s.count - 1] < e - 2) return 0;
      foreach (engine_q[i]) begin
        bench_cmd r;
        r = engine_q[i];
        if (r == s) break;
        if (!r.restore || r.bad) continue;
        if (r.plan == null) return 0;
        if (r.plan.match && (r.wb_seen < 2 * r.count || r.wb_hs[2 * r.count - 1] >= e)) return 0;
      end
      return 1;
    endfunction

    function void check_ready_rules(longint e);
      bit     taking;
      longint unsigned in_ring;

      if (rr_ready === 1'b1) begin
        taking = 0;
        foreach (engine_q[i]) if (save_taking(engine_q[i], e)) taking = 1;
        if (!taking) fail("rr_ready high while no save is taking registers");
      end

      if (rs_ready === 1'b1) begin
        foreach (engine_q[i]) begin
          if (engine_q[i].restore && !engine_q[i].bad) begin
            if (older_save_of_warp(engine_q[i]))
              fail($sformatf("rs_ready high while restore %0d waits for a save of warp %0d", engine_q[i].id,
                             engine_q[i].warp));
            break;
          end
        end
      end


      in_ring = 0;
      foreach (engine_q[i])
        if (!engine_q[i].restore && !engine_q[i].bad && engine_q[i].words_taken > 16 * engine_q[i].payload_seen)
          in_ring += engine_q[i].words_taken - 16 * engine_q[i].payload_seen;
      if (in_ring > RING_SLOTS + 160)
        fail($sformatf("%0d words taken and not sent, more than the staging ring holds", in_ring));
      if (rr_ready !== 1'b1 && in_ring > 1800) rr_stall_seen = 1;
    endfunction

    // STAGING RING FILL
    // W(t) counts the words of the registers whose second beat was taken at edge t-6 or earlier, less 16
    // for each payload beat sent at edge t+1 or earlier, so cycle t is judged one edge late. Only one way
    // of the rule can be decided at the ports: rr_ready must be low whenever W(t) > 1920. With W(t) at or
    // below 1920, rr_ready may still be low for reasons outside the ring (no save taking registers, the
    // start after the handshake, a restore ahead, the rate of the intake), and the ports cannot tell
    // those from the ring, so a low rr_ready there passes.
    function void check_ring_fill(longint e);
      longint t;
      t = e - 1;
      if (reset_settling_at(t) || reset_settling_at(e)) return;
      foreach (engine_q[i]) begin
        bench_cmd c;
        longint   fill;
        c = engine_q[i];
        if (c.restore || c.bad || c.taken_edge < 0 || c.image == null) continue;
        while (c.fill_regs < c.reg_hs.size() && c.reg_hs[c.fill_regs] <= t - 6) begin
          c.fill_words += c.image.codes[c.fill_regs].word_count();
          c.fill_regs++;
        end
        fill = c.fill_words - 16 * longint'(c.payload_seen);
        if (fill > fill_worst) fill_worst = fill;
        if (fill <= FILL_LIMIT) continue;
        fill_over_cycles++;
        if (rr_ready_before === 1'b1)
          fail($sformatf("rr_ready high at edge %0d with the ring fill of save %0d at %0d words, above %0d", t, c.id,
                         fill, FILL_LIMIT));
      end
    endfunction

    // STATUS DURING COMMANDS
    // The specification does not say which cycle a STATUS read shows. A read is judged against every cycle
    // from two before its request to its acknowledge: BUSY and the command count must each be a value the
    // engine had in one of them, which is exact when the count is steady over that stretch.
    function void record_engine_count(longint e, bench_cmd done_now);
      int n;
      n = (done_now != null) ? 1 : 0;
      foreach (engine_q[i]) if (engine_q[i].taken_edge < e) n++;
      engine_count_ring[e % 8] = n;
      if (status_pending != null) begin
        judge_status(status_pending);
        status_pending = null;
      end
    endfunction

    function void judge_status(csr_op op);
      bit count_seen[4];
      bit busy_seen[2];
      int first_count;
      bit steady;
      logic [31:0] v;
      v = op.rdata;
      if (op.start_edge < 8) return;
      foreach (count_seen[n]) count_seen[n] = 0;
      busy_seen = '{0, 0};
      steady = 1;
      first_count = engine_count_ring[(op.start_edge - 2) % 8];
      for (longint e = op.start_edge - 2; e <= op.ack_edge; e++) begin
        int n;
        if (reset_settling_at(e)) return;
        n = engine_count_ring[e % 8];
        count_seen[n] = 1;
        busy_seen[n > 0] = 1;
        if (n != first_count) steady = 0;
      end
      status_reads++;
      if (steady) status_steady[first_count]++;
      if (!count_seen[v[2:1]])
        fail($sformatf("STATUS[2:1] reads %0d commands at edge %0d, the engine held %s from its request to its acknowledge",
                       v[2:1], op.ack_edge, steady ? $sformatf("%0d", first_count) : "another number"));
      if (!busy_seen[v[0]])
        fail($sformatf("STATUS.BUSY reads %0d at edge %0d with %0d commands in the engine", v[0], op.ack_edge, first_count));
    endfunction

    function void status_poll_report(string where);
      $display("cse_tb: %0d STATUS reads during commands, steady at 0, 1 and 2 commands: %0d %0d %0d", status_reads,
               status_steady[0], status_steady[1], status_steady[2]);
      for (int n = 1; n <= 2; n++)
        if (status_steady[n] == 0) fail($sformatf("bench: %s never read STATUS with %0d commands steady in the engine", where, n));
    endfunction

    // DRIVERS
    function void drive_edge();
      longint e;
      bit     resetting;
      e = edge_now;
      resetting = reset_low_at(e + 1);
      rst_n = !resetting;

      // command port
      if (reset_cmd != null) begin
        cmd_valid = (e + 1 == rst_first || e == rst_first) && reset_cmd.taken_edge < 0;
        cmd_restore = reset_cmd.restore;
        cmd_warp = 6'(reset_cmd.warp);
        cmd_count = 9'(reset_cmd.count);
      end else if (resetting) begin
        cmd_valid = 1'b0;
      end else begin
        if (cmd_cur == null && cmd_q.size() > 0 && e >= cmd_gap_until) cmd_cur = cmd_q.pop_front();
        if (cmd_cur != null) begin
          cmd_valid = 1'b1;
          cmd_restore = cmd_cur.restore;
          cmd_warp = 6'(cmd_cur.warp);
          cmd_count = 9'(cmd_cur.count);
        end else cmd_valid = 1'b0;
      end

      // register file
      if (resetting || e < rf_hold_until) begin
        rr_valid = 1'b0;
      end else if (rr_valid && rr_ready !== 1'b1) begin
        rr_valid = 1'b1;
      end else if (rf_q.size() > 0 && !chance(rr_bubble_pct)) begin
        bench_cmd c;
        c = rf_q[0];
        rr_valid = 1'b1;
        rr_data = c.rf_data[c.rf_pos];
        rr_index = 8'(c.rf_index[c.rf_pos]);
      end else rr_valid = 1'b0;

      // restore stream source
      if (resetting) begin
        rs_valid = 1'b0;
      end else if (rs_valid && rs_ready !== 1'b1) begin
        rs_valid = 1'b1;
      end else begin
        bench_cmd c;
        c = src_q.size() > 0 ? src_q[0] : null;
        if (c != null && !c.source_started && (c.taken_edge >= 0 || c.early) && !older_save_of_warp(c))
          start_source(c);
        if (c != null && c.source_started && e >= rs_hold_until && e >= c.rs_from && !chance(rs_bubble_pct)) begin
          rs_valid = 1'b1;
          rs_data = c.rs_beats[c.rs_pos];
        end else rs_valid = 1'b0;
      end

      // write-back sink
      wb_ready = (e + 1 >= wb_hold_until) && chance(wb_ready_pct);
      foreach (engine_q[i]) begin
        bench_cmd r;
        longint   stall;
        r = engine_q[i];
        if (!r.restore || r.stall_offset < 0 || r.first_payload_edge < 0) continue;
        stall = r.first_payload_edge + r.stall_offset;
        if (e + 1 >= stall && e + 1 < stall + r.stall_length) wb_ready = 1'b0;
      end

      // save stream receiver
      if (resetting) begin
        sv_credit = 1'b0;
      end else begin
        bit holding;
        holding = e < rx_hold_until;
        if (!holding && rx_buffer > 0 && chance(rx_drain_pct)) begin
          rx_buffer--;
          rx_owed++;
        end
        if (!holding && rx_owed > 0 && chance(rx_credit_pct)) begin
          sv_credit = 1'b1;
          rx_owed--;
        end else sv_credit = 1'b0;
      end
      foreach (credit_force[i]) if (credit_force[i] == e + 1) sv_credit = 1'b1;

      // register port
      if (reset_read != null) begin
        csr_req = !reset_read.done && e + 1 >= reset_read.start_edge;
        csr_write = 1'b0;
        csr_addr = 12'(reset_read.addr);
      end else if (resetting) begin
        csr_req = 1'b0;
      end else begin
        if (status_poll && csr_cur == null && csr_q.size() == 0 && (engine_q.size() > 0 || cmd_cur != null)) begin
          csr_op op;
          op = new;
          op.addr = CSR_STATUS;
          op.status_check = 1;
          csr_q.push_back(op);
        end
        if (csr_cur == null && csr_q.size() > 0 && csr_q[0].not_before <= e + 1) begin
          csr_cur = csr_q.pop_front();
          csr_cur.start_edge = e + 1;
        end
        if (csr_cur != null) begin
          csr_req = 1'b1;
          csr_write = csr_cur.write;
          csr_addr = 12'(csr_cur.addr);
          csr_wdata = csr_cur.wdata;
        end else csr_req = 1'b0;
      end
    endfunction

    // EVERY RISING EDGE
    function void step();
      sample_edge();
      drive_edge();
      if (edge_now > max_edges) begin
        fail("watchdog: run too long");
        $display("BENCH FAIL");
        $finish;
      end
      if ((engine_q.size() > 0 || cmd_cur != null || csr_cur != null) && edge_now > last_progress + 4000 &&
          !reset_settling_at(edge_now)) begin
        fail($sformatf("watchdog: no progress for 4000 cycles, %0d commands waiting, engine %s", cmd_q.size() +
                       (cmd_cur != null ? 1 : 0), describe_engine()));
        $display("BENCH FAIL");
        $finish;
      end
    endfunction

    // RUN
    task run();
      int power_reset;
      void'($value$plusargs("test=%s", test_name));
      void'($value$plusargs("seed=%d", seed));
      void'($value$plusargs("period_ns=%f", period_ns));
      void'($value$plusargs("cmd_rule=%d", cmd_rule_on));
      void'($urandom(seed));
      power_reset = 6;
      if (test_name == "reset") power_reset = 4;
      if (test_name == "stalls") set_receiver(4, 50, 70);
      rst_first = 0;
      rst_length = power_reset;
      figures_on = (test_name == "workload" || test_name == "classes" || test_name == "ring" ||
                    test_name == "b2b_free" || test_name == "order");
      cse_trace_pkg::recording = 1;
      $display("cse_tb: test %s seed %0d period %0.3f ns", test_name, seed, period_ns);
      tick(1);
      if (figures_on && (cse_trace_pkg::bank_instances != 16 || cse_trace_pkg::unnamed_banks != 0))
        fail($sformatf("staging banks: %0d instances, %0d without a gen_bank index in their path",
                       cse_trace_pkg::bank_instances, cse_trace_pkg::unnamed_banks));
      run_test();
      finish_run();
    endtask

    // SEQUENCER TASKS
    task tick(int n = 1);
      repeat (n) @(tick_ev);
    endtask

    task csr_access(bit write, int addr, logic [31:0] wdata, output logic [31:0] rdata, output bit lost);
      csr_op op;
      op = new;
      op.write = write;
      op.addr = addr;
      op.wdata = wdata;
      csr_q.push_back(op);
      while (!op.done) tick();
      rdata = op.rdata;
      lost = op.lost;
    endtask

    function void queue_csr_write(int addr, logic [31:0] wdata);
      csr_op op;
      op = new;
      op.write = 1;
      op.addr = addr;
      op.wdata = wdata;
      csr_q.push_back(op);
    endfunction

    task csr_wr(int addr, logic [31:0] wdata);
      logic [31:0] rdata;
      bit lost;
      csr_access(1, addr, wdata, rdata, lost);
      if (lost) fail($sformatf("register write to 0x%03h not completed", addr));
    endtask

    task csr_rd(int addr, output logic [31:0] rdata);
      bit lost;
      csr_access(0, addr, '0, rdata, lost);
      if (lost) fail($sformatf("register read of 0x%03h not completed", addr));
    endtask

    task csr_expect(int addr, logic [31:0] value, string what);
      logic [31:0] rdata;
      csr_rd(addr, rdata);
      if (rdata !== value) fail($sformatf("%s (0x%03h) reads 0x%08h, expected 0x%08h", what, addr, rdata, value));
    endtask

    task set_base(longint unsigned base);
      csr_wr(CSR_BASE_LO, 32'(base));
      csr_wr(CSR_BASE_HI, 32'(base >> 32));
    endtask

    task enable(bit raw = 0);
      csr_wr(CSR_CTRL, {30'h0, raw, 1'b1});
    endtask

    task wait_done(bench_cmd c);
      while (c.done_edge < 0) tick();
    endtask

    task wait_taken(bench_cmd c);
      while (c.taken_edge < 0) tick();
    endtask

    task wait_idle();
      while (cmd_q.size() > 0 || cmd_cur != null || engine_q.size() > 0 || csr_q.size() > 0 || csr_cur != null)
        tick();
      while (edge_now < rx_hold_until || rx_buffer > 0 || rx_owed > 0) tick();
      tick(4);
    endtask

    task check_counters(string where);
      logic [31:0] v;
      csr_rd(CSR_SAVES, v);
      if (v != 32'(exp_saves) && v != 32'(exp_saves + bad_saves_done))
        fail($sformatf("%s: SAVES reads %0d, expected %0d", where, v, exp_saves));
      csr_rd(CSR_RESTORES, v);
      if (v != 32'(exp_restores) && v != 32'(exp_restores + bad_restores_done))
        fail($sformatf("%s: RESTORES reads %0d, expected %0d", where, v, exp_restores));
      csr_expect(CSR_REGS_SAVED, 32'(exp_regs_saved), {where, ": REGISTERS_SAVED"});
      csr_expect(CSR_REGS_REST, 32'(exp_regs_restored), {where, ": REGISTERS_RESTORED"});
      csr_expect(CSR_WORDS, 32'(exp_words_saved), {where, ": WORDS_SAVED"});
      csr_expect(CSR_STRAYS, 32'(exp_strays), {where, ": STRAY_BEATS"});
      csr_expect(CSR_ERROR, {27'h0, err_expect}, {where, ": ERROR"});
      csr_rd(CSR_INFO, v);
    endtask

    task check_idle_status(string where);
      while (rx_owed > 0 || rx_buffer > 0) tick();
      tick(4);
      csr_expect(CSR_STATUS, 32'(rx_depth) << 8, {where, ": STATUS"});
    endtask

    task request_reset(int length);
      rst_first = edge_now + 2;
      rst_length = length;
      while (edge_now < rst_first) tick();
    endtask

    task wait_reset_end();
      while (edge_now <= rst_first + rst_length + 1) tick();
    endtask

    task reset_engine(int length);
      request_reset(length);
      wait_reset_end();
    endtask

    task set_receiver(int depth, int drain_pct, int credit_pct);
      rx_depth = depth;
      rx_drain_pct = drain_pct;
      rx_credit_pct = credit_pct;
    endtask

    // TESTS
    function logic [31:0] lane_mask(int lanes);
      logic [31:0] m;
      int placed;
      m = '0;
      placed = 0;
      while (placed < lanes) begin
        int l;
        l = $urandom_range(31, 0);
        if (!m[l]) begin
          m[l] = 1'b1;
          placed++;
        end
      end
      return m;
    endfunction

    function vreg_t reg_halves(int low, int high);
      logic [31:0] lanes;
      int placed;
      lanes = '0;
      placed = 0;
      while (placed < low + high) begin
        int l;
        l = (placed < low) ? $urandom_range(15, 0) : $urandom_range(31, 16);
        if (!lanes[l]) begin
          lanes[l] = 1'b1;
          placed++;
        end
      end
      return reg_lanes(lanes);
    endfunction

    function vreg_q_t regs_mix(int count, int mix);
      vreg_q_t q;
      for (int i = 0; i < count; i++) begin
        case (mix)
          1: q.push_back(reg_of_kind(chance(50) ? KIND_ZERO : chance(60) ? KIND_UNIFORM : KIND_SPARSE));
          2: q.push_back(reg_of_kind(chance(70) ? KIND_DENSE : KIND_ALMOST));
          default: q.push_back(reg_random());
        endcase
      end
      return q;
    endfunction

    function beat_q_t image_beats(save_image img);
      beat_q_t q;
      q.push_back(img.header);
      foreach (img.table_beats_q[j]) q.push_back(img.table_beats_q[j]);
      foreach (img.payload[k]) q.push_back(img.payload[k]);
      return q;
    endfunction

    function beat_t random_beat();
      beat_t b;
      for (int w = 0; w < 16; w++) b[32 * w +: 32] = $urandom();
      return b;
    endfunction

    function longint unsigned random_base();
      return {8'($urandom()), 32'($urandom())} & ~longint'(63);
    endfunction

    task start_run();
      wait_reset_end();
      enable();
      while (rx_owed > 0) tick();
    endtask

    task pair(int warp, vreg_q_t regs);
      bench_cmd s, r;
      s = save_cmd(warp, regs);
      r = restore_cmd(warp, regs.size());
      issue(s);
      issue(r);
    endtask

    // MODEL SELF-CHECK
    task model_self_check();
      vreg_q_t   regs;
      save_image img;
      if (!granule_accepted(32) || !granule_accepted(64) || granule_accepted(16) || granule_fits(16))
        fail("model: accepted granules differ from 32 and 64");
      if (descriptor_bits(32) != 34 || descriptors_per_beat(32) != 15 || header_table_beats_max(32) != 19 ||
          descriptor_bits(64) != 18 || descriptors_per_beat(64) != 28 || header_table_beats_max(64) != 11)
        fail("model: descriptor geometry");
      if (area_address(40'hFF_FFFF_F000, 1) != 64'h0000_7800 || payload_address(0, 2, 3) != 2 * 34816 + 2048 + 192 ||
          table_address(64'h40, 0, 18) != 64'h40 + 64 + 18 * 64)
        fail("model: address map");
      regs.push_back(reg_uniform(32'h0000_0005));
      regs.push_back('0);
      regs.push_back(lane_set('0, 3, 32'hA5A5_0001));
      img = build_image(regs, 9, 0, 32, 0);
      if (img.header != make_header(32, 9, 3, 2, 1) || img.header[63:0] != 64'h0001_0002_0003_0920 ||
          img.table_beats_q.size() != 1 || img.table_beats_q[0][101:0] != {2'b10, 32'h8, 2'b00, 32'h0, 2'b01, 32'hFFFF_FFFF} ||
          img.payload.size() != 1 || img.payload[0][63:0] != 64'hA5A5_0001_0000_0005)
        fail("model: image of three registers");
      img = build_image(regs, 9, 1, 32, 0);
      if (img.payload_words() != 96 || img.payload.size() != 6 || img.codes[1].cls != CLASS_PACKED)
        fail("model: RAW image");
      img = build_image(regs, 9, 0, 64, 0);
      if (img.header[7:0] != 64 || img.table_beats_q[0][17:16] != CLASS_UNIFORM || img.payload_words() != 2 ||
          img.payload[0][127:0] != {64'hA5A5_0001_0000_0000, 64'h0000_0005_0000_0005})
        fail("model: image at granule 64");
    endtask

    // WORKLOAD
    task test_workload();
      int      warps[$];
      int      counts[$];
      start_run();
      set_base(random_base());
      while (warps.size() < 12) begin
        int  w;
        bit  used;
        w = $urandom_range(63, 0);
        used = 0;
        foreach (warps[i]) if (warps[i] == w) used = 1;
        if (!used) warps.push_back(w);
      end
      for (int i = 0; i < 12; i++) begin
        bench_cmd s;
        int count;
        count = (i % 4 == 0) ? 256 : $urandom_range(200, 1);
        counts.push_back(count);
        s = save_cmd(warps[i], regs_mix(count, i % 3));
        issue(s);
        if (i > 0) issue(restore_cmd(warps[i - 1], counts[i - 1]));
        if (i % 3 == 2) issue(restore_cmd(warps[i], count));
        while (cmd_q.size() > 2) tick();
      end
      issue(restore_cmd(warps[11], counts[11]));
      wait_idle();
      check_counters("workload");
      check_idle_status("workload");
    endtask

    // CLASS CORNERS
    task test_classes();
      vreg_q_t regs;
      start_run();
      model_self_check();
      set_base(random_base());
      pair(1, regs_of_kind(256, KIND_ZERO));
      pair(2, regs_of_kind(256, KIND_UNIFORM));
      pair(3, regs_of_kind(256, KIND_DENSE));
      regs.delete();
      for (int i = 0; i < 64; i++) regs.push_back(reg_lanes(32'h1 << (i % 32)));
      pair(4, regs);
      regs.delete();
      for (int i = 0; i < 4; i++) begin
        regs.push_back(reg_lanes(32'h0000_0001));
        regs.push_back(reg_lanes(32'h8000_0000));
        regs.push_back(reg_of_kind(KIND_LANE0ZERO));
        regs.push_back(reg_of_kind(KIND_ALMOST));
        regs.push_back(reg_lanes(32'h0000_FFFF));
        regs.push_back(reg_lanes(32'hFFFF_0000));
        regs.push_back(reg_uniform(32'h0000_0001));
        regs.push_back(reg_uniform(32'hFFFF_FFFF));
        regs.push_back('0);
        regs.push_back(reg_of_kind(KIND_DENSE));
      end
      pair(5, regs);
      pair(7, regs_of_kind(1, KIND_ZERO));
      pair(8, regs_of_kind(1, KIND_UNIFORM));
      pair(9, regs_of_kind(1, KIND_DENSE));
      pair(10, regs_random(15));
      pair(11, regs_random(16));
      pair(12, regs_random(255));
      wait_idle();

      enable(1);
      regs = regs_random(100);
      regs[0] = '0;
      regs[99] = '0;
      pair(6, regs);
      pair(13, regs_of_kind(20, KIND_ZERO));
      wait_idle();
      enable(0);
      pair(14, regs_random(30));
      wait_idle();
      check_counters("classes");
      check_idle_status("classes");
    endtask

    // RING WRAP AND START SLOTS
    task test_ring();
      vreg_q_t regs;
      start_run();
      set_base(random_base());
      for (int i = 0; i < 128; i++) begin
        regs.push_back(reg_of_kind(KIND_UNIFORM));
        regs.push_back(reg_of_kind(KIND_DENSE));
      end
      pair(20, regs);
      regs.delete();
      for (int i = 0; i < 256; i++) begin
        int lanes[7] = '{1, 8, 15, 16, 17, 31, 32};
        regs.push_back(reg_lanes(lane_mask(lanes[$urandom_range(6, 0)])));
      end
      pair(21, regs);
      regs.delete();
      for (int i = 0; i < 100; i++) begin
        regs.push_back(reg_lanes(lane_mask(31)));
        regs.push_back(reg_of_kind(KIND_UNIFORM));
      end
      pair(22, regs);
      regs.delete();
      for (int i = 0; i < 96; i++) regs.push_back(reg_lanes(i % 3 == 0 ? 32'hFFFF_FFFF : lane_mask(i % 3 == 1 ? 16 : 15)));
      pair(23, regs);
      wait_idle();
      check_counters("ring");
      check_idle_status("ring");
    endtask

    // STALLS
    task test_stalls();
      bench_cmd s0, s1, r0, r1;
      bench_cmd stalled[$];
      int       held_restores;
      vreg_q_t  regs;
      start_run();
      set_base(random_base());
      rr_bubble_pct = 20;
      rs_bubble_pct = 30;
      wb_ready_pct = 60;
      cmd_gap_max = 40;

      s0 = save_cmd(30, regs_of_kind(256, KIND_DENSE));
      s1 = save_cmd(31, regs_mix(256, 2));
      rx_hold_until = edge_now + 800;
      issue(s0);
      issue(s1);
      wait_done(s1);
      if (!rr_stall_seen) fail("bench: the staging ring never filled while credits were held");
      if (fill_over_cycles == 0) fail($sformatf("bench: the ring fill never passed %0d words, at most %0d", FILL_LIMIT, fill_worst));

      wb_hold_until = edge_now + 700;
      r0 = restore_cmd(30, 256);
      r1 = restore_cmd(31, 256);
      issue(r0);
      issue(r1);
      wait_done(r1);

      for (int i = 0; i < 10; i++) begin
        int w, count;
        w = 32 + i;
        count = $urandom_range(256, 1);
        pair(w, regs_random(count));
        if (i == 4) begin
          rs_hold_until = edge_now + 300;
          rx_hold_until = edge_now + 250;
        end
        if (i == 7) wb_hold_until = edge_now + 200;
        while (cmd_q.size() > 2) tick();
      end
      wait_idle();
      check_counters("stalls");

      // uneven halves behind a slow restore source
      // The images are presented directly, because a save just before its restore leaves the same words in
      // the staging ring and would hide a half read before the refill has written it.
      rs_bubble_pct = 0;
      rs_gap_min = 5;
      rs_gap_max = 9;
      wb_ready_pct = 100;
      for (int k = 0; k < 6; k++) begin
        save_image img;
        regs.delete();
        for (int i = 0; i < 48; i++) begin
          int pick;
          pick = (k < 5) ? k : $urandom_range(5, 0);
          case (pick)
            0: regs.push_back(reg_halves(16, 1));
            1: regs.push_back(reg_halves(1, 16));
            2: regs.push_back(i % 2 ? reg_halves(0, $urandom_range(16, 1)) : reg_of_kind(KIND_UNIFORM));
            3: regs.push_back(reg_of_kind(i % 3 ? KIND_DENSE : KIND_UNIFORM));
            4: regs.push_back(reg_halves(i % 2 ? 16 : 0, i % 2 ? 0 : 16));
            default: regs.push_back(reg_halves($urandom_range(16, 0), $urandom_range(16, 0)));
          endcase
        end
        img = build_image(regs, 48 + k, 0, GRANULE, 0);
        restore_crafted(48 + k, regs.size(), image_beats(img), regs);
        while (cmd_q.size() > 1) tick();
      end
      wait_idle();
      rs_gap_max = 0;
      check_counters("slow restore source");

      // write-back stalls of 1 to 8 cycles in a full-rate restore, from 20 consecutive start edges each
      // The start edges run from the first payload beat, before the first write-back beat, into the steady
      // state, so the stall meets every fill level of the expansion pipeline.
      rs_gap_min = 0;
      stalled.delete();
      for (int length = 1; length <= 8; length++) begin
        for (int offset = 0; offset < 20; offset++) begin
          save_image img;
          bench_cmd  r;
          regs = regs_mix(24, (length + offset) % 3);
          img = build_image(regs, length, 0, GRANULE, 0);
          r = restore_image_cmd(length, regs.size(), image_beats(img));
          r.expect_regs = regs;
          r.stall_offset = offset;
          r.stall_length = length;
          stalled.push_back(r);
          issue(r);
          while (cmd_q.size() > 1) tick();
        end
      end
      wait_idle();
      held_restores = 0;
      foreach (stalled[i]) if (stalled[i].held > 0) held_restores++;
      if (held_restores < 8 * 12)
        fail($sformatf("bench: the stall held a write-back beat in %0d of %0d restores", held_restores, stalled.size()));
      check_counters("write-back stalls");
      check_idle_status("stalls");
    endtask

    // BACK-TO-BACK COMMANDS
    task hold_credits_at_take(bench_cmd c, bit held);
      if (!held) return;
      wait_taken(c);
      rx_hold_until = edge_now + 600;
    endtask

    task test_back_to_back(bit held);
      bench_cmd s0, r0, s1, sa, sb;
      start_run();
      status_poll = 1;
      set_base(random_base());
      sa = save_cmd(40, regs_of_kind(1, KIND_DENSE));
      sb = save_cmd(41, regs_random(64));
      issue(sa);
      issue(sb);
      wait_idle();
      for (int round = 0; round < 2; round++) begin
        s0 = save_cmd(42 + 2 * round, regs_of_kind(256, KIND_DENSE));
        r0 = restore_cmd(round == 0 ? 40 : 41, round == 0 ? 1 : 64);
        s1 = save_cmd(43 + 2 * round, regs_of_kind(256, KIND_DENSE));
        s1.rate_limit = !held;
        issue(s0);
        issue(r0);
        issue(s1);
        hold_credits_at_take(s0, held);
        wait_idle();
      end
      s0 = save_cmd(46, regs_of_kind(256, KIND_DENSE));
      s1 = save_cmd(47, regs_of_kind(256, KIND_DENSE));
      s1.rate_limit = !held;
      issue(s0);
      issue(s1);
      hold_credits_at_take(s0, held);
      issue(restore_cmd(46, 256));
      issue(restore_cmd(47, 256));
      wait_idle();
      status_poll = 0;
      status_poll_report("back-to-back");
      check_counters("back-to-back");
      check_idle_status("back-to-back");
    endtask

    // REGISTER PORT
    task test_csr();
      int              unmapped[$] = '{12'h01C, 12'h038, 12'h03C, 12'h040, 12'h100, 12'h7FC, 12'h800, 12'hFFC};
      int              counters[6] = '{CSR_SAVES, CSR_RESTORES, CSR_REGS_SAVED, CSR_REGS_REST, CSR_WORDS, CSR_STRAYS};
      longint unsigned base1, base2;
      logic [31:0]     v;
      bench_cmd        s, r, s2, bad;
      vreg_q_t         regs;

      wait_reset_end();
      while (rx_owed > 0) tick();
      csr_expect(CSR_ID, 32'h4353_0020, "ID");
      csr_expect(12'h001, 32'h4353_0020, "ID at byte 1");
      csr_expect(12'h003, 32'h4353_0020, "ID at byte 3");
      csr_expect(CSR_CTRL, 0, "CTRL after reset");
      csr_expect(CSR_BASE_LO, 0, "SAVE_BASE_LO after reset");
      csr_expect(CSR_BASE_HI, 0, "SAVE_BASE_HI after reset");
      check_idle_status("after reset");
      check_counters("after reset");

      foreach (unmapped[i]) csr_wr(unmapped[i], 32'hFFFF_FFFF);
      foreach (unmapped[i]) csr_expect(unmapped[i], 0, "unmapped address");
      csr_wr(CSR_ID, 0);
      csr_wr(CSR_STATUS, 32'hFFFF_FFFF);
      csr_expect(CSR_ID, 32'h4353_0020, "ID after a write");
      csr_expect(CSR_CTRL, 0, "CTRL after writes elsewhere");
      check_idle_status("STATUS after a write");

      csr_wr(CSR_CTRL, 32'hFFFF_FFFC);
      csr_expect(CSR_CTRL, 0, "CTRL with only unused bits written");
      csr_wr(CSR_CTRL, 32'hFFFF_FFFF);
      csr_expect(CSR_CTRL, 3, "CTRL");
      csr_wr(CSR_CTRL, 32'h0000_0002);
      csr_expect(CSR_CTRL, 2, "CTRL.RAW alone");
      csr_wr(CSR_BASE_LO, 32'hFFFF_FFFF);
      csr_expect(CSR_BASE_LO, 32'hFFFF_FFC0, "SAVE_BASE_LO");
      csr_wr(CSR_BASE_HI, 32'hFFFF_FFFF);
      csr_expect(CSR_BASE_HI, 32'h0000_00FF, "SAVE_BASE_HI");
      csr_wr(CSR_BASE_LO + 2, 32'h1234_5678);
      csr_expect(CSR_BASE_LO, 32'h1234_5640, "SAVE_BASE_LO through byte address 0x00A");
      csr_wr(CSR_BASE_HI, 32'h0000_01A5);
      csr_expect(CSR_BASE_HI, 32'h0000_00A5, "SAVE_BASE_HI");

      // commands with the base moved mid-command
      enable();
      base1 = random_base();
      base2 = random_base();
      set_base(base1);
      s = save_cmd(4, regs_of_kind(256, KIND_DENSE));
      issue(s);
      while (s.reg_hs.size() < 30) tick();
      csr_rd(CSR_STATUS, v);
      if ((v & 32'h1F) != 32'h0B) fail($sformatf("STATUS 0x%08h during a save, expected busy, one command, save owning the ring", v));
      set_base(base2);
      csr_expect(CSR_BASE_LO, 32'(base2) & 32'hFFFF_FFC0, "SAVE_BASE_LO mid-command");
      s2 = save_cmd(5, regs_random(50));
      issue(s2);
      r = restore_at(4, 256, base1);
      issue(r);
      while (engine_q.size() < 2) tick();
      csr_rd(CSR_STATUS, v);
      if (v[2:0] != 3'b101) fail($sformatf("STATUS 0x%08h with two commands, expected busy and two", v));
      while (r.wb_seen < 40) tick();
      csr_rd(CSR_STATUS, v);
      if (v[4:3] != 2'b10 || v[0] != 1'b1) fail($sformatf("STATUS 0x%08h during a restore's write-back", v));
      wait_idle();
      if (s.base != base1 || s2.base != base2) fail("bench: bases of the two saves");
      issue(restore_cmd(5, 50));

      // RAW changed mid-command
      s = save_cmd(6, regs_random(120));
      issue(s);
      while (s.reg_hs.size() < 20) tick();
      enable(1);
      s2 = save_cmd(7, regs_random(40));
      issue(s2);
      wait_idle();
      if (s.raw || !s2.raw) fail("bench: RAW sampling of the two saves");
      enable(0);
      issue(restore_cmd(6, 120));
      issue(restore_cmd(7, 40));

      // ENABLE cleared mid-command stops new commands only
      s = save_cmd(8, regs_random(150));
      issue(s);
      while (s.reg_hs.size() < 10) tick();
      csr_wr(CSR_CTRL, 0);
      s2 = save_cmd(9, regs_random(10));
      issue(s2);
      wait_done(s);
      tick(60);
      if (s2.taken_edge >= 0) fail("a command was taken with CTRL.ENABLE clear");
      enable();
      wait_done(s2);
      wait_idle();
      check_counters("commands");

      // W1C
      regs = regs_random(12);
      s = save_cmd(10, regs);
      insert_stray(s, 6, 11, random_beat());
      issue(s);
      bad = bad_cmd(0, 10, 0);
      issue(bad);
      wait_idle();
      csr_expect(CSR_ERROR, {27'h0, ERR_STRAY | ERR_BAD}, "ERROR after a stray beat and a bad command");
      csr_wr(CSR_ERROR, 0);
      csr_expect(CSR_ERROR, {27'h0, ERR_STRAY | ERR_BAD}, "ERROR after writing 0");
      csr_wr(CSR_ERROR, {27'h0, ERR_STRAY});
      csr_expect(CSR_ERROR, {27'h0, ERR_BAD}, "ERROR after clearing STRAY_BEAT");
      csr_wr(CSR_ERROR, 32'hFFFF_FFFF);
      csr_expect(CSR_ERROR, 0, "ERROR after clearing all");
      held_clear_rounds();
      sample_rounds();

      // counters clear on write
      check_counters("counters");
      foreach (counters[i]) begin
        csr_wr(counters[i], $urandom());
        check_counters($sformatf("after clearing 0x%03h", counters[i]));
      end

      // again from the last counter, while the counters below it are nonzero
      pair(12, regs_random(20));
      wait_idle();
      for (int i = 5; i >= 0; i--) begin
        csr_wr(counters[i], $urandom());
        check_counters($sformatf("after clearing 0x%03h with the lower counters set", counters[i]));
      end

      // save area across the top of the address space
      set_base(64'hFF_FFFF_F000);
      pair(0, regs_of_kind(200, KIND_DENSE));
      pair(63, regs_random(100));
      wait_idle();
      check_counters("address wrap");
      check_idle_status("end");
    endtask

    // CTRL and SAVE_BASE written around a handshake
    // The write is acknowledged from two cycles before the save's handshake cycle to two after, for a save on
    // each entry of the queue. A value that reaches a command after its handshake shows in the save's image
    // (RAW) or in its address (SAVE_BASE).
    task sample_rounds();
      longint unsigned base;
      bench_cmd        s;
      csr_op           write;
      int              after [4] = '{0, 0, 0, 0};
      for (int offset = -3; offset <= 1; offset++) begin
        for (int round = 0; round < 4; round++) begin
          bit          raw;
          int          addr;
          logic [31:0] wdata;
          wait_idle();
          raw = 1'((offset + round / 2) & 1);
          base = random_base();
          enable(raw);
          set_base(base);
          addr = round[0] ? CSR_BASE_LO : CSR_CTRL;
          wdata = round[0] ? 32'(base) ^ 32'h0001_0040 : {30'h0, !raw, 1'b1};
          s = save_cmd(30 + round, regs_random(24));
          write = new;
          write.write = 1;
          write.addr = addr;
          write.wdata = wdata;
          if (offset < 0) begin
            csr_q.push_back(write);
            tick(-offset);
          end
          issue(s);
          if (offset >= 0) begin
            tick(offset);
            csr_q.push_back(write);
          end
          wait_done(s);
          while (!write.done) tick();
          if (write.ack_edge == s.taken_edge + 1) after[round]++;
          if (round == 1) issue(save_cmd(34, regs_random(4)));
        end
      end
      wait_idle();
      enable();
      foreach (after[round])
        if (after[round] == 0) fail($sformatf("bench: no write of round %0d acknowledged in the cycle after the handshake", round));
      check_counters("writes around a handshake");
    endtask

    // A held write of 1 to STRAY_BEAT meets a stray beat taken from four cycles before its acknowledge to
    // three after. The beat's index reaches the compare only through its input register, so the flag is set
    // no earlier than the edge after the beat is taken. A beat taken two cycles before the acknowledge
    // cycle or later therefore sets the flag in the acknowledge cycle or later, and the write must leave it
    // set. Earlier beats are not judged, because the specification gives no latency from a beat to its flag.
    int held_judged = 0;

    task held_clear_rounds();
      for (int k = -4; k <= 3; k++) begin
        bench_cmd    s;
        csr_op       op;
        logic [31:0] v;
        s = save_cmd(12, regs_random(3));
        insert_stray(s, 0, 200, random_beat());
        rf_hold_until = edge_now + 100000;
        issue(s);
        wait_taken(s);
        while (rr_ready !== 1'b1) tick();
        tick(2);
        op = new;
        op.write = 1;
        op.addr = CSR_ERROR;
        op.wdata = {27'h0, ERR_STRAY};
        csr_q.push_back(op);
        rf_hold_until = edge_now + 3 + k;
        while (!op.done) tick();
        wait_done(s);
        csr_rd(CSR_ERROR, v);
        if (!op.lost && last_stray_edge >= op.ack_edge - 2) begin
          held_judged++;
          if (!v[0])
            fail($sformatf("ERROR 0x%08h: a held write of 1 acknowledged at edge %0d cleared the STRAY_BEAT of a beat taken at edge %0d",
                           v, op.ack_edge, last_stray_edge));
        end
        csr_wr(CSR_ERROR, 32'h1F);
        issue(restore_cmd(12, 3));
        wait_idle();
      end
      if (held_judged < 4)
        fail($sformatf("bench: only %0d stray beats met a held ERROR write late enough to be judged", held_judged));
    endtask

    // ERROR CASES
    task restore_crafted(int warp, int count, beat_q_t beats, vreg_q_t expected);
      bench_cmd r;
      r = restore_image_cmd(warp, count, beats);
      r.expect_regs = expected;
      issue(r);
    endtask

    task test_errors();
      vreg_q_t   regs, regs40, none;
      save_image img, other;
      beat_q_t   beats, good;
      bench_cmd  s;
      int        pos;
      start_run();
      set_base(random_base());

      // stray, repeated and out-of-order beats
      regs = regs_random(20);
      s = save_cmd(50, regs);
      insert_stray(s, 13, 7, random_beat());
      insert_stray(s, 12, 9, regs[9][1023:512]);
      insert_stray(s, 12, 9, regs[9][511:0]);
      insert_stray(s, 12, 5, regs[5][1023:512]);
      insert_stray(s, 12, 5, regs[5][511:0]);
      insert_stray(s, 0, 3, regs[3][511:0]);
      issue(s);
      issue(restore_cmd(50, 20));
      wait_idle();
      if (exp_strays != 6) fail($sformatf("bench: %0d stray beats taken, 6 presented", exp_strays));
      check_counters("stray beats");
      csr_wr(CSR_ERROR, 32'h1F);

      // header mismatches, each image dropped whole and followed by a good one
      img = build_image(regs, 51, 0, GRANULE, 0);
      good = image_beats(img);
      other = build_image(regs, 52, 0, GRANULE, 0);
      restore_crafted(51, 20, image_beats(other), none);
      restore_crafted(51, 20, good, regs);
      regs40 = regs_random(40);
      other = build_image(regs40, 51, 0, GRANULE, 0);
      restore_crafted(51, 20, image_beats(other), none);
      restore_crafted(51, 20, good, regs);
      beats = good;
      beats[0][7:0] = 8'd64;
      restore_crafted(51, 20, beats, none);
      beats.delete();
      beats.push_back(make_header(GRANULE, 51, 20, 8193, 513));
      for (int i = 0; i < 2 + 513; i++) beats.push_back(random_beat());
      restore_crafted(51, 20, beats, none);
      restore_crafted(51, 20, good, regs);
      beats.delete();
      beats.push_back(make_header(GRANULE, 51, 20, 100, 6));
      for (int i = 0; i < 2 + 6; i++) beats.push_back(random_beat());
      restore_crafted(51, 20, beats, none);
      beats.delete();
      beats.push_back(make_header(GRANULE, 51, 0, 0, 0));
      restore_crafted(51, 20, beats, none);
      restore_crafted(51, 20, good, regs);
      wait_idle();
      check_counters("header mismatches");
      csr_wr(CSR_ERROR, 32'h1F);

      // fields outside the header's layout are not checked
      beats = good;
      beats[0][15:14] = 2'b11;
      beats[0][31:25] = 7'h55;
      beats[0][47:46] = 2'b10;
      beats[0][511:58] = random_beat();
      restore_crafted(51, 20, beats, regs);
      wait_idle();
      check_counters("header with other bits set");

      // reserved class
      regs[3] = '0;
      img = build_image(regs, 51, 0, GRANULE, 0);
      beats = image_beats(img);
      beats[1][34 * 3 + 33 -: 2] = CLASS_RESERVED;
      restore_crafted(51, 20, beats, regs);
      wait_idle();
      check_counters("reserved class");
      csr_wr(CSR_ERROR, 32'h1F);

      // payload shorter and longer than the table
      regs = regs_of_kind(20, KIND_DENSE);
      img = build_image(regs, 51, 0, GRANULE, 0);
      beats = image_beats(img);
      beats[0] = make_header(GRANULE, 51, 20, 620, 39);
      void'(beats.pop_back());
      restore_crafted(51, 20, beats, regs);
      beats = image_beats(img);
      beats[0] = make_header(GRANULE, 51, 20, 680, 43);
      for (int i = 0; i < 3; i++) beats.push_back(random_beat());
      restore_crafted(51, 20, beats, regs);
      wait_idle();
      check_counters("payload length");
      csr_wr(CSR_ERROR, 32'h1F);

      // bad counts complete in order and move nothing
      issue(save_cmd(53, regs_random(10)));
      issue(bad_cmd(0, 53, 0));
      issue(restore_cmd(53, 10));
      issue(bad_cmd(1, 53, 0));
      issue(bad_cmd(0, 54, 257));
      issue(bad_cmd(0, 54, 511));
      issue(bad_cmd(1, 54, 300));
      issue(save_cmd(54, regs_random(5)));
      issue(restore_cmd(54, 5));
      wait_idle();
      check_counters("bad commands");
      csr_wr(CSR_ERROR, 32'h1F);

      // consistent headers against tables that sum below, to and above their payload words
      regs = regs_random(40);
      img = build_image(regs, 55, 0, GRANULE, 0);
      length_round(55, regs, img.payload_words() + 37);
      length_round(55, regs, img.payload_words());
      length_round(55, regs, img.payload_words() > 50 ? img.payload_words() - 50 : 1);
      length_round(55, regs, 8192);
      regs = regs_of_kind(200, KIND_DENSE);
      length_round(56, regs, 8192);

      // tables far from their headers, where a refill that waits for the whole header stalls
      regs.delete();
      for (int i = 0; i < 256; i++) regs.push_back(i % 16 == 5 ? reg_of_kind(KIND_SPARSE) : '0);
      length_round(57, regs, 8192);
      length_round(57, regs, 8192, 40);
      regs.delete();
      for (int i = 0; i < 256; i++) regs.push_back(i % 4 == 1 ? reg_lanes(lane_mask(20)) : reg_of_kind(KIND_UNIFORM));
      length_round(58, regs, 8192);
      length_round(58, regs, 8192, 41);
      regs = regs_of_kind(100, KIND_DENSE);
      length_round(59, regs, 1000);
      length_round(59, regs, 1000, 42);
      regs = regs_mix(96, 2);
      length_round(60, regs, 1000);
      regs.delete();
      for (int i = 0; i < 120; i++) regs.push_back(i % 3 == 0 ? reg_lanes(lane_mask(15)) : reg_of_kind(i % 3 == 1 ? KIND_UNIFORM : KIND_ZERO));
      length_round(61, regs, 1500);
      length_round(61, regs, 1500, 43);
      check_counters("table against header");
      csr_wr(CSR_ERROR, 32'h1F);
      check_counters("end");
      check_idle_status("end");
    endtask

    // The header keeps its words and beats consistent, the table is the registers' own, and the payload has
    // exactly the header's beats. A normal image of the same registers follows to show the stream aligned.
    localparam int LENGTH_SLACK = 16;

    task length_round(int warp, vreg_q_t regs, int words, int save_warp = -1);
      save_image   img;
      beat_q_t     beats;
      bench_cmd    r, next;
      logic [31:0] v;
      int          beats_in_header;
      img = build_image(regs, warp, 0, GRANULE, 0);
      beats_in_header = payload_beats(GRANULE, words);
      beats.push_back(make_header(GRANULE, warp, regs.size(), words, beats_in_header));
      foreach (img.table_beats_q[j]) beats.push_back(img.table_beats_q[j]);
      for (int k = 0; k < beats_in_header; k++) beats.push_back(k < img.payload.size() ? img.payload[k] : random_beat());
      r = restore_image_cmd(warp, regs.size(), beats);
      r.expect_regs = regs;
      issue(r);
      if (save_warp >= 0) issue(save_cmd(save_warp, regs_random(40)));
      next = restore_image_cmd(warp, regs.size(), image_beats(img));
      next.expect_regs = regs;
      issue(next);
      while (r.done_edge < 0) begin
        tick();
        if (r.first_payload_edge >= 0 && edge_now > r.first_payload_edge + 2 * regs.size() + beats_in_header + LENGTH_SLACK) begin
          fail($sformatf("restore %0d of %0d table words under a header of %0d: no cmd_done %0d cycles after its first payload beat, engine %s",
                         r.id, img.payload_words(), words, edge_now - r.first_payload_edge, describe_engine()));
          $display("BENCH FAIL");
          $finish;
        end
      end
      csr_rd(CSR_ERROR, v);
      if (v !== ((words != img.payload_words()) ? {27'h0, ERR_LENGTH} : 32'h0))
        fail($sformatf("ERROR 0x%08h after a restore of %0d table words under a header of %0d, PAYLOAD_LENGTH expected %0d",
                       v, img.payload_words(), words, words != img.payload_words()));
      // At full rate the write-back takes 2 cycles a register and the stream one cycle a payload beat, and
      // each can wait on the other at most for the length of the other, so their sum bounds the restore.
      if (r.first_payload_edge >= 0 && r.done_edge - r.first_payload_edge > 2 * regs.size() + beats_in_header + LENGTH_SLACK)
        fail($sformatf("restore %0d of %0d registers and %0d payload beats completed %0d cycles after its first payload beat, bound %0d",
                       r.id, regs.size(), beats_in_header, r.done_edge - r.first_payload_edge,
                       2 * regs.size() + beats_in_header + LENGTH_SLACK));
      wait_done(next);
      csr_wr(CSR_ERROR, 32'h1F);
      wait_idle();
    endtask

    // RESETS
    task test_reset();
      bench_cmd  a, b, c, d, r;
      longint    release_edge;

      // power-up reset of 4 edges with every port busy in the first cycle after it
      queue_csr_write(CSR_CTRL, 1);
      a = save_cmd(60, regs_random(20));
      a.early = 1;
      issue(a);
      wait_reset_end();
      if (first_cycle_inputs[4:2] != 3'b111 || !first_cycle_inputs[0])
        fail($sformatf("bench: first cycle after power-up reset drove %b", first_cycle_inputs));
      wait_idle();
      check_idle_status("after power-up");
      check_counters("after power-up");

      // reset from idle, then a restore, a save and a register write presented in the first cycle
      set_receiver(48, 100, 100);
      request_reset(5);
      queue_csr_write(CSR_CTRL, 1);
      r = restore_cmd(60, 20);
      r.early = 1;
      issue(r);
      b = save_cmd(61, regs_random(30));
      b.early = 1;
      issue(b);
      wait_reset_end();
      if (first_cycle_inputs != 5'b11111)
        fail($sformatf("bench: first cycle after reset drove %b", first_cycle_inputs));
      wait_idle();
      check_idle_status("after reset from idle");
      check_counters("after reset from idle");

      // mid-save with no credit left
      issue(restore_cmd(61, 30));
      wait_idle();
      rx_hold_until = edge_now + 100000;
      c = save_cmd(62, regs_of_kind(256, KIND_DENSE));
      issue(c);
      while (!(beats_seen == credits_granted && c.reg_hs.size() > 60 && rr_ready !== 1'b1)) tick();
      tick(20);
      set_receiver(64, 100, 100);
      rx_hold_until = -1;
      reset_engine(6);
      enable();
      d = save_cmd(63, regs_of_kind(256, KIND_DENSE));
      d.rate_limit = 1;
      issue(d);
      issue(restore_cmd(63, 256));
      wait_idle();
      check_idle_status("after reset with no credit");

      // mid-save with credits in hand, then a reset while the receiver returns its depth
      set_receiver(16, 100, 100);
      reset_engine(4);
      enable();
      c = save_cmd(1, regs_of_kind(200, KIND_DENSE));
      issue(c);
      while (c.reg_hs.size() < 100) tick();
      set_receiver(64, 100, 100);
      reset_engine(7);
      tick(10);
      reset_engine(5);
      check_idle_status("after a reset during the credit return");
      enable();
      pair(2, regs_random(100));
      wait_idle();

      // between the two beats of register 9
      c = save_cmd(3, regs_random(40));
      rf_reset_register = 9;
      rf_reset_length = 4;
      issue(c);
      while (rf_reset_register >= 0) tick();
      wait_reset_end();
      if (c.reg_hs.size() != 9) fail($sformatf("bench: reset after %0d registers, expected 9", c.reg_hs.size()));
      enable();
      pair(3, regs_random(40));
      wait_idle();
      check_counters("after reset between two beats");

      // mid-restore, in its payload and in its table
      pair(4, regs_of_kind(256, KIND_DENSE));
      wait_idle();
      r = restore_cmd(4, 256);
      issue(r);
      while (r.wb_seen < 100) tick();
      reset_engine(5);
      enable();
      r = restore_cmd(4, 256);
      issue(r);
      while (r.rs_pos < 3) tick();
      reset_engine(4);
      enable();
      issue(restore_cmd(4, 256));
      wait_idle();
      check_counters("after resets mid-restore");

      // two commands in the engine and a third waiting
      set_base(random_base());
      issue(save_cmd(5, regs_random(100)));
      issue(restore_at(4, 256, 0));
      issue(save_cmd(6, regs_random(50)));
      while (!(engine_q.size() == 2 && cmd_cur != null)) tick();
      tick(30);
      reset_engine(6);
      csr_expect(CSR_BASE_LO, 0, "SAVE_BASE_LO after reset");
      check_counters("after reset with a full queue");

      // random traffic, then a reset at a random point
      set_base(random_base());
      enable();
      for (int i = 0; i < 6; i++) begin
        pair(7 + i, regs_random($urandom_range(120, 1)));
        while (cmd_q.size() > 2) tick();
      end
      tick($urandom_range(400, 50));
      reset_engine($urandom_range(8, 4));
      csr_expect(CSR_CTRL, 0, "CTRL after reset");
      csr_expect(CSR_BASE_LO, 0, "SAVE_BASE_LO after reset");
      csr_expect(CSR_BASE_HI, 0, "SAVE_BASE_HI after reset");
      while (rx_owed > 0) tick();
      check_idle_status("after reset in traffic");
      check_counters("after reset in traffic");
      enable();
      pair(20, regs_of_kind(256, KIND_DENSE));
      wait_idle();
      check_counters("end of traffic");
      check_idle_status("end of traffic");

      credit_reset_round(-3, -1, 0);
      credit_reset_round(-2, 0, 1);
      credit_reset_round(-1, 2, 3);
      credit_reset_round(1, 1, 1);

      minimum_reset(0);
      minimum_reset(1);
      check_counters("end");
      check_idle_status("end");
    endtask

    // CREDITS AT THE END OF A RESET
    // The receiver is held, and sv_credit is forced high at the edges from E(first) to E(last), where E0 is
    // the last edge that samples rst_n low. Only the ones sampled at E1 or later count, so STATUS shows
    // them alone. A real receiver returns no credit while rst_n is low, and the forced ones break that on
    // purpose.
    task credit_reset_round(int first, int last, int counted);
      longint      e1;
      logic [31:0] v;
      wait_idle();
      rx_hold_until = edge_now + 100000;
      rst_first = edge_now + 2;
      rst_length = 5;
      e1 = rst_first + rst_length;
      for (int k = first; k <= last; k++) credit_force.push_back(e1 + k);
      wait_reset_end();
      while (edge_now < e1 + last + 2) tick();
      csr_rd(CSR_STATUS, v);
      if (v[15:8] != 8'(counted))
        fail($sformatf("STATUS 0x%08h: credit count %0d after credits sampled at E%0d to E%0d, expected %0d", v, v[15:8],
                       first, last, counted));
      credit_force.delete();
      credits_granted = counted;
      rx_owed = rx_depth - counted;
      rx_buffer = 0;
      rx_hold_until = -1;
      enable();
      pair(24, regs_random(30));
      wait_idle();
      check_idle_status("after credits around a reset");
    endtask

    // MINIMUM RESET
    // Edges are counted from E1, the first rising edge that samples rst_n high, and a cycle is named by the
    // edge that starts it. A register request presented before E2 is acknowledged in the cycle that starts at
    // edge E(RESET_ACK_CYCLE), as if it had been presented in the cycle that starts at E2.
    localparam int RESET_ACK_CYCLE = 4;

    function longint reset_cycle_sample(int n);
      return rst_first + rst_length + longint'(n);
    endfunction

    task minimum_reset(bit late);
      csr_op    read, write;
      bench_cmd s;
      longint   expect_ack, rr_first;
      wait_idle();
      rst_first = edge_now + 2;
      rst_length = 4;
      while (edge_now < rst_first + 2) tick();
      read = new;
      read.addr = CSR_ID;
      write = new;
      write.write = 1;
      write.addr = CSR_CTRL;
      write.wdata = 32'h1;
      if (late) while (edge_now < rst_first + rst_length - 1) tick();
      csr_q.push_back(read);
      csr_q.push_back(write);
      s = save_cmd(21 + late, regs_random(12));
      s.early = 1;
      issue(s);
      rr_first = -1;
      while (s.taken_edge < 0 && edge_now < rst_first + 60) begin
        tick();
        if (rr_ready === 1'b1 && rr_first < 0) rr_first = edge_now;
      end
      if (read.start_edge != rst_first + rst_length + late)
        fail($sformatf("bench: register read first presented at edge %0d, reset released at edge %0d", read.start_edge,
                       rst_first + rst_length));
      expect_ack = reset_cycle_sample(RESET_ACK_CYCLE);
      if (read.ack_edge != expect_ack)
        fail($sformatf("register read presented before E2 acknowledged in the cycle of edge E%0d, expected E%0d",
                       read.ack_edge - (rst_first + rst_length), RESET_ACK_CYCLE));
      if (read.rdata !== 32'h4353_0020) fail($sformatf("ID reads 0x%08h in the first read after reset", read.rdata));
      if (write.start_edge != read.ack_edge + 1 || write.ack_edge != write.start_edge + 2)
        fail($sformatf("CTRL write after reset presented at edge %0d and acknowledged at %0d", write.start_edge,
                       write.ack_edge));
      // ENABLE is set in the write's acknowledge cycle, and cmd_ready follows one cycle later for the held save
      if (s.taken_edge != write.ack_edge + 1)
        fail($sformatf("save held since reset taken in the cycle of edge E%0d, expected E%0d after the CTRL write",
                       s.taken_edge - (rst_first + rst_length), write.ack_edge + 1 - (rst_first + rst_length)));
      if (rr_first >= 0 && rr_first <= s.taken_edge)
        fail($sformatf("rr_ready high at edge %0d, before the save was taken at %0d", rr_first, s.taken_edge));
      wait_idle();
      issue(restore_cmd(21 + late, 12));
      wait_idle();
    endtask

    // ORDERING BETWEEN COMMANDS
    task test_order();
      bench_cmd s, r, s0, r0, s1, r1;
      vreg_q_t  regs;
      start_run();
      status_poll = 1;
      set_base(random_base());

      // a save taken while a restore runs waits for the restore's last write-back
      issue(save_cmd(10, regs_random(200)));
      wait_idle();
      r = restore_cmd(10, 200);
      s = save_cmd(11, regs_random(50));
      issue(r);
      issue(s);
      wait_done(s);
      if (r.wb_hs.size() == 0 || s.taken_edge > r.wb_hs[r.wb_hs.size() - 1]) fail("bench: the save was not taken while the restore ran");

      // save of a warp, then its restore straight away
      issue(save_cmd(12, regs_random(64)));
      wait_idle();
      s = save_cmd(12, regs_random(64));
      r = restore_cmd(12, 64);
      issue(s);
      issue(r);
      wait_done(r);
      if (r.taken_edge > s.done_edge) fail("bench: the restore was not taken behind its save");

      // ring pointers restart for every command
      s0 = save_cmd(13, regs_of_kind(30, KIND_UNIFORM));
      r0 = restore_cmd(13, 30);
      s1 = save_cmd(14, regs_random(40));
      r1 = restore_cmd(14, 40);
      issue(s0);
      issue(r0);
      issue(s1);
      issue(r1);

      // payloads of whole beats followed by zero registers
      regs.delete();
      regs.push_back(reg_lanes(32'h0000_FFFF));
      for (int i = 1; i < 64; i++) regs.push_back('0);
      pair(15, regs);
      regs = regs_of_kind(10, KIND_DENSE);
      for (int i = 0; i < 100; i++) regs.push_back('0);
      pair(16, regs);
      regs = regs_of_kind(16, KIND_UNIFORM);
      for (int i = 0; i < 10; i++) regs.push_back('0);
      pair(17, regs);
      regs.delete();
      regs.push_back(reg_lanes(32'hFFFF_0000));
      pair(18, regs);

      // two saves and two restores in a row, then a save behind a restore of its warp
      issue(save_cmd(19, regs_random(100)));
      issue(save_cmd(20, regs_random(100)));
      issue(restore_cmd(19, 100));
      issue(restore_cmd(20, 100));
      issue(save_cmd(20, regs_random(60)));
      issue(restore_cmd(20, 60));
      wait_idle();
      check_counters("order");

      // a save presented right behind a restore of its warp
      // The save must wait on the port until the restore has completed, because the register file presents
      // what it holds at the save's handshake.
      file_round(24, 1, 0);
      file_round(25, 20, 0);
      file_round(26, 256, 0);
      file_round(27, 60, 1);
      wait_idle();

      // a short save behind a long one
      // The short save's payload leaves the ring while the long save's table still drains, so its own table
      // starts some cycles after its ring phase, with the payload words counted there.
      for (int i = 0; i < 3; i++) begin
        issue(save_cmd(40, regs_of_kind(256, KIND_DENSE)));
        issue(save_cmd(41, regs_random(1 + 3 * i)));
        wait_idle();
        issue(restore_cmd(40, 256));
        issue(restore_cmd(41, 1 + 3 * i));
        wait_idle();
      end
      status_poll = 0;
      status_poll_report("order");
      check_counters("save behind a restore of its warp");
      check_idle_status("order");
    endtask

    task file_round(int warp, int count, bit other_first);
      vreg_q_t   regs;
      save_image img;
      bench_cmd  r, s;
      for (int i = 0; i < count; i++) reg_file[256 * warp + i] = reg_of_kind(KIND_DENSE);
      regs = regs_random(count);
      img = build_image(regs, warp, 0, GRANULE, 0);
      if (other_first) issue(save_cmd(warp + 8, regs_random(count)));
      r = restore_image_cmd(warp, count, image_beats(img));
      r.expect_regs = regs;
      issue(r);
      s = save_cmd(warp, regs);
      s.from_file = 1;
      s.restored = regs;
      s.behind = r;
      issue(s);
      issue(restore_cmd(warp, count));
      wait_idle();
    endtask

    // FIRST ERROR
    function logic [31:0] info_of(bit restore, int warp, logic [4:0] flags);
      return first_error(flags, restore, warp, '0, 0, 0, 0);
    endfunction

    // a header of count 0, which no command of 1 to 256 registers matches, dropped after its one beat
    function beat_q_t header_only(int warp);
      beat_q_t q;
      q.push_back(make_header(GRANULE, warp, 0, 0, 0));
      return q;
    endfunction

    function void mark_reserved(ref beat_q_t beats, input int index);
      int per_beat, bits;
      per_beat = descriptors_per_beat(GRANULE);
      bits = descriptor_bits(GRANULE);
      beats[1 + index / per_beat][bits * (index % per_beat) + bits - 1 -: 2] = CLASS_RESERVED;
    endfunction

    // zero registers under a header of 0 words, so the restore hands the stream on after its table
    function beat_q_t zero_image(int warp, int count, int reserved);
      vreg_q_t regs;
      beat_q_t beats;
      for (int i = 0; i < count; i++) regs.push_back('0);
      beats = image_beats(build_image(regs, warp, 0, GRANULE, 0));
      if (reserved >= 0) mark_reserved(beats, reserved);
      return beats;
    endfunction

    // registers of their own under a header of the given words, the payload filled up with noise
    function beat_q_t length_image(int warp, vreg_q_t regs, int words);
      save_image img;
      beat_q_t   beats;
      img = build_image(regs, warp, 0, GRANULE, 0);
      beats.push_back(make_header(GRANULE, warp, regs.size(), words, payload_beats(GRANULE, words)));
      foreach (img.table_beats_q[j]) beats.push_back(img.table_beats_q[j]);
      for (int k = 0; k < payload_beats(GRANULE, words); k++) beats.push_back(k < img.payload.size() ? img.payload[k] : random_beat());
      return beats;
    endfunction

    function bench_cmd reserved_restore(int warp, int count, int index);
      vreg_q_t  regs;
      beat_q_t  beats;
      bench_cmd r;
      regs = regs_random(count);
      regs[index] = '0;
      beats = image_beats(build_image(regs, warp, 0, GRANULE, 0));
      mark_reserved(beats, index);
      r = restore_image_cmd(warp, count, beats);
      r.expect_regs = regs;
      return r;
    endfunction

    function bench_cmd stray_save(int warp, int count, int position);
      bench_cmd s;
      s = save_cmd(warp, regs_random(count));
      insert_stray(s, position, 200, random_beat());
      return s;
    endfunction

    task info_clear();
      wait_idle();
      csr_wr(CSR_ERROR, 32'h1F);
      csr_wr(CSR_INFO, $urandom());
    endtask

    task info_expect(logic [31:0] info, logic [4:0] error, string what);
      wait_idle();
      csr_expect(CSR_INFO, info, {what, ": ERROR_INFO"});
      csr_expect(CSR_ERROR, {27'h0, error}, {what, ": ERROR"});
    endtask

    // Commands take the two queue entries in turn, so one more command moves the next case to the other one.
    task other_entry();
      wait_idle();
      issue(save_cmd(6'h3B, regs_random(1)));
      wait_idle();
    endtask

    task info_model_check();
      if (first_error(ERR_RESERVED, 1, 3, ERR_HEADER, 1, 9, 0) !== 32'h8001_0304 ||
          first_error(5'h0, 0, 45, ERR_HEADER, 1, 14, 1) !== 32'h8001_0E02 ||
          first_error(5'h0, 0, 45, 5'h0, 0, 7, 1) !== 32'h8002_0001 ||
          first_error(ERR_BAD | ERR_STRAY, 0, 63, 5'h0, 0, 0, 1) !== 32'h8000_3F10 ||
          first_error(5'h0, 0, 1, 5'h0, 1, 2, 0) !== 32'h0)
        fail("model: ERROR_INFO words");
    endtask

    // CAPTURE OF EACH FLAG
    task info_captures();
      bench_cmd s, r;
      vreg_q_t  regs;

      // bad counts, alone in both entries and behind a running command in both
      info_clear();
      issue(bad_cmd(0, 6'h2A, 0));
      info_expect(info_of(0, 6'h2A, ERR_BAD), ERR_BAD, "bad save");
      info_clear();
      issue(bad_cmd(1, 6'h15, 300));
      info_expect(info_of(1, 6'h15, ERR_BAD), ERR_BAD, "bad restore");
      info_clear();
      issue(bad_cmd(0, 6'h3F, 257));
      info_expect(info_of(0, 6'h3F, ERR_BAD), ERR_BAD, "bad save in the other entry");
      info_clear();
      s = save_cmd(6'h07, regs_random(60));
      issue(s);
      issue(bad_cmd(0, 6'h38, 0));
      info_expect(info_of(0, 6'h38, ERR_BAD), ERR_BAD, "bad save behind a save");
      issue(save_cmd(6'h30, regs_random(40)));
      info_clear();
      r = restore_cmd(6'h30, 40);
      issue(r);
      issue(bad_cmd(1, 6'h0B, 0));
      info_expect(info_of(1, 6'h0B, ERR_BAD), ERR_BAD, "bad restore behind a restore");

      // header mismatch, alone and behind a running save
      info_clear();
      regs = regs_random(20);
      restore_crafted(63, 20, image_beats(build_image(regs, 62, 0, GRANULE, 0)), regs);
      info_expect(info_of(1, 63, ERR_HEADER), ERR_HEADER, "header of another warp");
      info_clear();
      issue(save_cmd(6'h11, regs_random(100)));
      restore_crafted(6'h2E, 20, header_only(6'h2E), regs);
      info_expect(info_of(1, 6'h2E, ERR_HEADER), ERR_HEADER, "header mismatch behind a save");

      // reserved class, alone and behind a restore
      info_clear();
      issue(reserved_restore(6'h21, 30, 12));
      info_expect(info_of(1, 6'h21, ERR_RESERVED), ERR_RESERVED, "reserved class");
      info_clear();
      regs = regs_random(40);
      restore_crafted(6'h0C, 40, image_beats(build_image(regs, 6'h0C, 0, GRANULE, 0)), regs);
      issue(reserved_restore(6'h33, 20, 19));
      info_expect(info_of(1, 6'h33, ERR_RESERVED), ERR_RESERVED, "reserved class behind a restore");

      // payload length, alone and behind a restore
      info_clear();
      regs = regs_of_kind(20, KIND_DENSE);
      restore_crafted(6'h12, 20, length_image(6'h12, regs, 620), regs);
      info_expect(info_of(1, 6'h12, ERR_LENGTH), ERR_LENGTH, "payload length");
      info_clear();
      regs = regs_random(40);
      restore_crafted(6'h2D, 40, image_beats(build_image(regs, 6'h2D, 0, GRANULE, 0)), regs);
      regs = regs_of_kind(10, KIND_DENSE);
      restore_crafted(6'h1B, 10, length_image(6'h1B, regs, 357), regs);
      info_expect(info_of(1, 6'h1B, ERR_LENGTH), ERR_LENGTH, "payload length behind a restore");

      // a stray beat alone belongs to no command
      info_clear();
      issue(stray_save(45, 10, 4));
      info_expect(32'h8002_0001, ERR_STRAY, "stray beat");
    endtask

    // HOLD AND CLEAR
    task info_hold_and_clear();
      logic [31:0] held, values[4];
      vreg_q_t     regs;

      // later flags leave a held value alone
      info_clear();
      regs = regs_random(20);
      restore_crafted(6'h27, 20, header_only(6'h27), regs);
      held = info_of(1, 6'h27, ERR_HEADER);
      info_expect(held, ERR_HEADER, "first of several flags");
      issue(bad_cmd(1, 6'h01, 0));
      issue(reserved_restore(6'h02, 16, 3));
      issue(stray_save(6'h04, 6, 0));
      regs = regs_of_kind(4, KIND_DENSE);
      restore_crafted(6'h05, 4, length_image(6'h05, regs, 100), regs);
      info_expect(held, 5'h1F, "held while later flags are raised");

      // writes to ERROR leave ERROR_INFO, and any write to ERROR_INFO clears it and leaves ERROR
      csr_wr(CSR_ERROR, 32'h1F);
      info_expect(held, 5'h0, "after clearing ERROR");
      values = '{32'h0, 32'hFFFF_FFFF, 32'h8000_0000, $urandom()};
      foreach (values[i]) begin
        csr_wr(CSR_INFO + (i == 3 ? 3 : 0), values[i]);
        info_expect(32'h0, i == 0 ? 5'h0 : ERR_BAD, $sformatf("after writing 0x%08h to ERROR_INFO", values[i]));
        csr_wr(CSR_ERROR, 32'h1F);
        if (i % 2 == 0) begin
          issue(bad_cmd(1, 6'h08 + i, 0));
          info_expect(info_of(1, 6'h08 + i, ERR_BAD), ERR_BAD, "capture after a clearing write");
        end else begin
          issue(stray_save(6'h08 + i, 4, 2));
          info_expect(32'h8002_0001, ERR_STRAY, "stray beat after a clearing write");
          csr_wr(CSR_ERROR, 32'h1F);
          issue(bad_cmd(0, 6'h0C + i, 0));
          info_expect(32'h8002_0001, ERR_BAD, "bad count behind a held stray beat");
        end
      end
      csr_wr(CSR_ERROR, 32'h1F);

      // a flag that ERROR already holds is captured again after ERROR_INFO alone is cleared
      info_clear();
      issue(reserved_restore(6'h21, 24, 5));
      info_expect(info_of(1, 6'h21, ERR_RESERVED), ERR_RESERVED, "reserved class");
      csr_wr(CSR_INFO, $urandom());
      info_expect(32'h0, ERR_RESERVED, "ERROR_INFO cleared, ERROR left set");
      issue(reserved_restore(6'h1E, 24, 23));
      info_expect(info_of(1, 6'h1E, ERR_RESERVED), ERR_RESERVED, "reserved class again with ERROR set");
      csr_wr(CSR_ERROR, 32'h1F);
    endtask

    // OWNERS OF THE RESTORE STREAM AND THE STAGING RING
    // Warp 3 takes no payload, so warp 9 takes the restore stream while warp 3 still writes back its registers.
    task info_owners();
      bench_cmd older, younger;
      vreg_q_t  regs;

      info_clear();
      older = restore_image_cmd(3, 256, zero_image(3, 256, 200));
      regs = regs_random(20);
      younger = restore_image_cmd(9, 20, image_beats(build_image(regs, 9, 0, GRANULE, 0)));
      younger.expect_regs = regs;
      issue(older);
      issue(younger);
      info_expect(info_of(1, 3, ERR_RESERVED), ERR_RESERVED, "reserved class of a restore that no longer owns the stream");
      if (younger.rs_hs.size() == 0 || older.wb_hs.size() < 512 || younger.rs_hs[0] >= older.wb_hs[400])
        fail("bench: warp 9 did not take its header before warp 3 wrote back register 200");

      other_entry();
      info_clear();
      older = restore_image_cmd(3, 256, zero_image(3, 256, -1));
      younger = restore_image_cmd(9, 20, header_only(9));
      issue(older);
      issue(younger);
      info_expect(info_of(1, 9, ERR_HEADER), ERR_HEADER, "header mismatch while another restore owns the ring");
      if (younger.rs_hs.size() == 0 || older.wb_hs.size() < 512 || younger.rs_hs[0] >= older.wb_hs[200])
        fail("bench: warp 9 did not take its header while warp 3 wrote back its registers");
    endtask

    // ONE-CYCLE COINCIDENCES
    // The specification gives no latency from an event to its flag, so a flag's cycle is found with a held
    // write of 1 to its ERROR bit, which leaves the bit set exactly when the flag is raised in the write's
    // acknowledge cycle or later. Every round starts from an idle engine and is timed from the handshake of
    // its first command, so rounds differ only in their knob and their probe. Two flags are proved to share a
    // cycle when both survive a write acknowledged at that offset and neither survives one a cycle later.
    localparam int PAIR_RESERVED_HEADER = 0;   // knob: the younger restore's header
    localparam int PAIR_LENGTH_HEADER   = 1;   // knob: the younger restore's header
    localparam int PAIR_RESERVED_BAD    = 2;   // knob: the bad command on the command port
    localparam int PAIR_STRAY_HEADER    = 3;   // knob: the stray beat on the register read port
    localparam int PAIR_HEADER_CLEAR    = 4;   // knob: the restore's header
    localparam int PROBE_FIRST          = 5;
    localparam longint NEVER            = 64'h7FFF_FFFF_FFFF;

    class round_result;
      logic [31:0] error;
      logic [31:0] info;
      int          span;
      string       timing;
    endclass

    int pair_rounds = 0;
    int pairs_proved = 0;

    task pair_round(int scenario, int knob, int probe_ack, int probe_addr, logic [31:0] probe_data, output round_result r);
      bench_cmd first, second;
      csr_op    probe;
      longint   t0;
      vreg_q_t  regs;
      r = new;
      probe = null;
      second = null;
      info_clear();
      pair_rounds++;
      case (scenario)
        PAIR_RESERVED_HEADER: begin
          first = restore_image_cmd(3, 48, zero_image(3, 48, 40));
          second = restore_image_cmd(9, 20, header_only(9));
        end
        PAIR_LENGTH_HEADER: begin
          regs = regs_of_kind(30, KIND_DENSE);
          first = restore_image_cmd(6'h2C, 30, length_image(6'h2C, regs, 0));
          second = restore_image_cmd(6'h13, 20, header_only(6'h13));
        end
        PAIR_RESERVED_BAD: begin
          first = restore_image_cmd(6'h1D, 48, zero_image(6'h1D, 48, 40));
          second = bad_cmd(0, 6'h22, 0);
        end
        PAIR_STRAY_HEADER: begin
          first = save_cmd(6'h31, regs_of_kind(8, KIND_DENSE));
          insert_stray(first, 0, 200, random_beat());
          second = restore_image_cmd(6'h0E, 20, header_only(6'h0E));
          rf_hold_until = NEVER;
        end
        default: begin
          issue(bad_cmd(0, 6'h15, 0));
          wait_idle();
          first = restore_image_cmd(6'h2A, 20, header_only(6'h2A));
        end
      endcase
      if (scenario == PAIR_HEADER_CLEAR) first.rs_from = NEVER;
      if (scenario == PAIR_RESERVED_HEADER || scenario == PAIR_LENGTH_HEADER) second.rs_from = NEVER;
      issue(first);
      if (second != null && scenario != PAIR_RESERVED_BAD) issue(second);
      wait_taken(first);
      t0 = first.taken_edge;
      case (scenario)
        PAIR_RESERVED_HEADER, PAIR_LENGTH_HEADER: second.rs_from = t0 + knob;
        PAIR_RESERVED_BAD: begin
          cmd_gap_until = t0 + knob;
          issue(second);
        end
        PAIR_STRAY_HEADER: rf_hold_until = t0 + knob;
        default: first.rs_from = t0 + knob;
      endcase
      if (probe_ack >= 0) begin
        probe = new;
        probe.write = 1;
        probe.addr = probe_addr;
        probe.wdata = probe_data;
        probe.not_before = t0 + probe_ack - 2;
        csr_q.push_back(probe);
      end
      wait_done(first);
      if (second != null) wait_done(second);
      wait_idle();
      if (probe != null && probe.ack_edge != t0 + probe_ack)
        fail($sformatf("bench: probe acknowledged at offset %0d, planned at %0d", probe.ack_edge - t0, probe_ack));
      csr_rd(CSR_ERROR, r.error);
      csr_rd(CSR_INFO, r.info);
      r.span = int'(first.done_edge - t0);
      r.timing = $sformatf("%0d", first.done_edge - t0);
      if (second != null) begin
        if (int'(second.done_edge - t0) > r.span) r.span = int'(second.done_edge - t0);
        r.timing = $sformatf("%s %0d %0d", r.timing, second.taken_edge - t0, second.done_edge - t0);
      end
    endtask

    task flag_survives(int scenario, int knob, int probe_ack, logic [4:0] flags, output bit survived, output round_result r);
      pair_round(scenario, knob, probe_ack, CSR_ERROR, {27'h0, flags}, r);
      survived = (r.error[4:0] & flags) != 0;
    endtask

    // the last acknowledge offset whose held write leaves the flag set, which is the flag's own cycle
    task find_flag_cycle(int scenario, int knob, logic [4:0] flag, int hi, output int raise);
      int          lo, mid;
      bit          survived;
      round_result r;
      raise = -1;
      lo = PROBE_FIRST;
      flag_survives(scenario, knob, lo, flag, survived, r);
      if (!survived) begin
        fail($sformatf("bench: flag 0x%02h of scenario %0d raised before offset %0d", flag, scenario, lo));
        return;
      end
      flag_survives(scenario, knob, hi, flag, survived, r);
      if (survived) begin
        fail($sformatf("bench: flag 0x%02h of scenario %0d still raised at offset %0d", flag, scenario, hi));
        return;
      end
      while (hi - lo > 1) begin
        mid = (lo + hi) / 2;
        flag_survives(scenario, knob, mid, flag, survived, r);
        if (survived) lo = mid;
        else hi = mid;
      end
      raise = lo;
    endtask

    // The knob moves one flag, the other stays. The knob is searched for the first setting at which the moving
    // flag is raised no earlier than the fixed one, and the case fails unless that lands on the same cycle.
    task make_coincide(int scenario, logic [4:0] fixed_flag, logic [4:0] moving_flag, int knob_lo, int knob_hi,
                       logic [31:0] both_info, logic [31:0] moving_first_info, string what);
      round_result r;
      int          raise, lo, hi, mid;
      bit          survived;
      string       timing;

      pair_round(scenario, knob_hi, -1, 0, 0, r);
      find_flag_cycle(scenario, knob_hi, fixed_flag, r.span + INFO_MARGIN, raise);
      if (raise < 0) return;

      lo = knob_lo;
      hi = knob_hi;
      flag_survives(scenario, lo, raise, moving_flag, survived, r);
      if (survived) begin
        fail($sformatf("bench: %s: the moving flag is not yet ahead of the fixed one at knob %0d", what, lo));
        return;
      end
      if (r.info !== moving_first_info)
        fail($sformatf("%s, moving flag first: ERROR_INFO 0x%08h, expected 0x%08h", what, r.info, moving_first_info));
      flag_survives(scenario, hi, raise, moving_flag, survived, r);
      if (!survived) begin
        fail($sformatf("bench: %s: the moving flag is still ahead of the fixed one at knob %0d", what, hi));
        return;
      end
      while (hi - lo > 1) begin
        mid = (lo + hi) / 2;
        flag_survives(scenario, mid, raise, moving_flag, survived, r);
        if (survived) hi = mid;
        else lo = mid;
      end

      // the same rounds from both queue entries
      for (int k = 0; k < 2; k++) begin
        if (k == 1) other_entry();
        pair_round(scenario, hi, raise + k, CSR_ERROR, {27'h0, fixed_flag | moving_flag}, r);
        if ((r.error[4:0] & (fixed_flag | moving_flag)) != (k == 0 ? (fixed_flag | moving_flag) : 5'h0)) begin
          fail($sformatf("%s: flags 0x%02h and 0x%02h not raised in one cycle (ERROR 0x%02h after a held write at offset %0d, knob %0d)",
                         what, fixed_flag, moving_flag, r.error[4:0], raise + k, hi));
          return;
        end
        if (r.info !== both_info)
          fail($sformatf("%s in one cycle: ERROR_INFO 0x%08h, expected 0x%08h", what, r.info, both_info));
        if (k == 0) timing = r.timing;
        else if (r.timing != timing) fail($sformatf("bench: %s: rounds timed %s and %s", what, timing, r.timing));
      end
      pairs_proved++;
      $display("cse_tb: %s in one cycle at offset %0d, knob %0d", what, raise, hi);
    endtask

    // A clearing write acknowledged in the cycle of a flag captures that flag, and one a cycle later clears it.
    task clear_meets_capture();
      round_result r;
      int          raise;
      logic [31:0] expected;
      pair_round(PAIR_HEADER_CLEAR, 10, -1, 0, 0, r);
      if (r.info !== info_of(0, 6'h15, ERR_BAD) || r.error[4:0] !== (ERR_BAD | ERR_HEADER))
        fail($sformatf("clear and capture, no write: ERROR_INFO 0x%08h, ERROR 0x%02h", r.info, r.error[4:0]));
      find_flag_cycle(PAIR_HEADER_CLEAR, 10, ERR_HEADER, r.span + INFO_MARGIN, raise);
      if (raise < 0) return;
      for (int k = -1; k <= 1; k++) begin
        pair_round(PAIR_HEADER_CLEAR, 10, raise + k, CSR_INFO, $urandom(), r);
        expected = (k <= 0) ? info_of(1, 6'h2A, ERR_HEADER) : 32'h0;
        if (r.info !== expected)
          fail($sformatf("ERROR_INFO 0x%08h after a clearing write %0d cycles from the header mismatch, expected 0x%08h", r.info, k,
                         expected));
        if (r.error[4:0] !== (ERR_BAD | ERR_HEADER))
          fail($sformatf("ERROR 0x%02h after a clearing write to ERROR_INFO", r.error[4:0]));
      end
      pairs_proved++;
      $display("cse_tb: clear and capture in one cycle at offset %0d", raise);
    endtask

    task info_coincidences();
      clear_meets_capture();
      make_coincide(PAIR_RESERVED_HEADER, ERR_RESERVED, ERR_HEADER, 5, 400,
                  first_error(ERR_RESERVED, 1, 3, ERR_HEADER, 1, 9, 0), info_of(1, 9, ERR_HEADER),
                  "older reserved class and younger header mismatch");
      make_coincide(PAIR_LENGTH_HEADER, ERR_LENGTH, ERR_HEADER, 5, 400,
                  first_error(ERR_LENGTH, 1, 6'h2C, ERR_HEADER, 1, 6'h13, 0), info_of(1, 6'h13, ERR_HEADER),
                  "older payload length and younger header mismatch");
      make_coincide(PAIR_RESERVED_BAD, ERR_RESERVED, ERR_BAD, 5, 400,
                  first_error(ERR_RESERVED, 1, 6'h1D, ERR_BAD, 0, 6'h22, 0), info_of(0, 6'h22, ERR_BAD),
                  "older reserved class and younger bad count");
      make_coincide(PAIR_STRAY_HEADER, ERR_HEADER, ERR_STRAY, 2, 200,
                  first_error(5'h0, 0, 6'h31, ERR_HEADER, 1, 6'h0E, 1), first_error(5'h0, 0, 0, 5'h0, 0, 0, 1),
                  "stray beat and header mismatch");
      rf_hold_until = -1;
      if (pairs_proved != 5) fail($sformatf("bench: %0d of 5 coincidences proved", pairs_proved));
      $display("cse_tb: %0d rounds for the coincidences", pair_rounds);
    endtask

    // RESETS
    // A read presented in cycle E0 and one presented in cycle E2 are both acknowledged in cycle E4. The value
    // held through the first reset is a command's and through the second a stray beat's.
    task info_resets();
      csr_op read, error_read;
      for (int late = 0; late < 2; late++) begin
        info_clear();
        if (late) begin
          issue(stray_save(6'h3D, 4, 1));
          info_expect(32'h8002_0001, ERR_STRAY, "stray beat before a reset");
        end else begin
          issue(bad_cmd(1, 6'h3C, 0));
          info_expect(info_of(1, 6'h3C, ERR_BAD), ERR_BAD, "bad restore before a reset");
        end
        rst_first = edge_now + 2;
        rst_length = 4 + late;
        while (edge_now < rst_first + 2) tick();
        read = new;
        read.addr = CSR_INFO;
        read.not_before = rst_first + rst_length + 2 * late;
        error_read = new;
        error_read.addr = CSR_ERROR;
        csr_q.push_back(read);
        csr_q.push_back(error_read);
        while (!error_read.done) tick();
        if (read.lost || read.start_edge != rst_first + rst_length + 2 * late || read.ack_edge != reset_cycle_sample(4))
          fail($sformatf("bench: ERROR_INFO read after reset presented at edge %0d, acknowledged at %0d", read.start_edge,
                         read.ack_edge));
        if (read.rdata !== 32'h0) fail($sformatf("ERROR_INFO reads 0x%08h in the first read after reset", read.rdata));
        if (error_read.rdata !== 32'h0) fail($sformatf("ERROR reads 0x%08h after reset", error_read.rdata));
        enable();
        issue(bad_cmd(0, 6'h19, 0));
        info_expect(info_of(0, 6'h19, ERR_BAD), ERR_BAD, "first flag after a reset");
      end
    endtask

    task test_error_info();
      start_run();
      set_base(random_base());
      info_model_check();
      info_captures();
      info_hold_and_clear();
      info_owners();
      info_coincidences();
      info_resets();
      info_clear();
      check_counters("error_info");
      check_idle_status("error_info");
      if (info_reads_judged == 0) fail("bench: no ERROR_INFO read was judged against its sources");
    endtask

    // ERROR PENDING
    // Reads are made with the engine idle, where the whole STATUS word is known, and each is paired with a
    // read of ERROR.
    int pending_reads = 0;

    task pending_expect(logic [4:0] error, string what);
      logic [31:0] v, expected;
      wait_idle();
      while (rx_owed > 0 || rx_buffer > 0) tick();
      tick(4);
      expected = {16'h0, status_word(0, 0, 0, 0, rx_depth, error)};
      csr_expect(CSR_ERROR, {27'h0, error}, {what, ": ERROR"});
      csr_rd(CSR_STATUS, v);
      pending_reads++;
      if (v !== expected) fail($sformatf("%s: STATUS reads 0x%08h, expected 0x%08h", what, v, expected));
    endtask

    // the STATUS read is the next request after the write
    task pending_write(int addr, logic [31:0] wdata, logic [4:0] error, string what);
      logic [31:0] v;
      csr_wr(addr, wdata);
      csr_rd(CSR_STATUS, v);
      if (v[5] !== error_pending(error))
        fail($sformatf("%s: STATUS 0x%08h in the read after the write to 0x%03h, ERROR_PENDING expected %0d", what, v, addr,
                       error_pending(error)));
      pending_expect(error, what);
    endtask

    // W1C writes, writes to STATUS and writes to ERROR_INFO
    task pending_writes();
      wait_idle();
      pending_expect(5'h0, "idle");
      pending_write(CSR_STATUS, 32'hFFFF_FFFF, 5'h0, "STATUS written with ones");
      issue(stray_save(14, 6, 3));
      issue(bad_cmd(0, 14, 0));
      pending_expect(ERR_STRAY | ERR_BAD, "stray beat and bad command");
      pending_write(CSR_STATUS, 32'h0, ERR_STRAY | ERR_BAD, "STATUS written with zeros");
      pending_write(CSR_ERROR, 32'h0, ERR_STRAY | ERR_BAD, "ERROR written with zeros");
      pending_write(CSR_ERROR, {27'h0, ERR_BAD}, ERR_STRAY, "BAD_COMMAND cleared, STRAY_BEAT left");
      pending_write(CSR_ERROR, {27'h0, ERR_STRAY}, 5'h0, "last flag cleared");

      csr_wr(CSR_INFO, 0);
      issue(stray_save(15, 4, 1));
      pending_expect(ERR_STRAY, "stray beat");
      pending_write(CSR_INFO, $urandom(), ERR_STRAY, "ERROR_INFO written with ERROR set");
      issue(stray_save(16, 4, 2));
      pending_expect(ERR_STRAY, "second stray beat");
      csr_expect(CSR_INFO, 32'h8002_0001, "ERROR_INFO after the second stray beat");
      pending_write(CSR_ERROR, 32'h1F, 5'h0, "ERROR cleared with ERROR_INFO valid");
      csr_expect(CSR_INFO, 32'h8002_0001, "ERROR_INFO after ERROR was cleared");
      pending_write(CSR_INFO, $urandom(), 5'h0, "ERROR_INFO written with ERROR clear");
    endtask

    // A held write of 1 to STRAY_BEAT meets a stray beat swept over the cycles around its acknowledge. ERROR
    // keeps a flag raised in the cycle of the write, and STATUS[5] must follow it in every round. The sweep
    // must reach a round that clears the flag and one that keeps it.
    task held_clear_round(int k, output int offset, output logic [31:0] status, output logic [31:0] error);
      bench_cmd s;
      csr_op    op;
      longint   ack;
      s = stray_save(17, 3, 0);
      rf_hold_until = NEVER;
      issue(s);
      wait_taken(s);
      while (rr_ready !== 1'b1) tick();
      ack = edge_now + 12;
      op = new;
      op.write = 1;
      op.addr = CSR_ERROR;
      op.wdata = {27'h0, ERR_STRAY};
      op.not_before = ack - 2;
      csr_q.push_back(op);
      rf_hold_until = ack + k - 1;
      while (!op.done) tick();
      wait_done(s);
      if (op.lost || op.ack_edge != ack)
        fail($sformatf("bench: held write acknowledged at edge %0d, planned at %0d", op.ack_edge, ack));
      csr_rd(CSR_STATUS, status);
      csr_rd(CSR_ERROR, error);
      offset = int'(last_stray_edge - op.ack_edge);
      csr_wr(CSR_ERROR, 32'h1F);
      wait_idle();
    endtask

    task pending_held_clear();
      int kept_first, cleared_last;
      bit kept_seen, cleared_seen;
      kept_first = 0;
      cleared_last = 0;
      kept_seen = 0;
      cleared_seen = 0;
      for (int k = -5; k <= 0; k++) begin
        int          offset;
        logic [31:0] status, error;
        held_clear_round(k, offset, status, error);
        if (status[5] !== error_pending(error[4:0]))
          fail($sformatf("STATUS 0x%08h and ERROR 0x%08h after a held write of 1 acknowledged %0d cycles after a stray beat",
                         status, error, -offset));
        if (offset >= -2 && !error[0])
          fail($sformatf("ERROR 0x%08h: a held write of 1 cleared the STRAY_BEAT of a beat taken %0d cycles before its acknowledge",
                         error, -offset));
        if (error[0] && (!kept_seen || offset < kept_first)) begin
          kept_first = offset;
          kept_seen = 1;
        end
        if (!error[0] && (!cleared_seen || offset > cleared_last)) begin
          cleared_last = offset;
          cleared_seen = 1;
        end
      end
      if (!kept_seen || !cleared_seen)
        fail($sformatf("bench: the held writes around a stray beat %s cleared it", kept_seen ? "never" : "always"));
      else if (cleared_last + 1 != kept_first)
        fail($sformatf("STRAY_BEAT cleared by a held write at offset %0d and kept at %0d", cleared_last, kept_first));
      else $display("cse_tb: a held write of 1 keeps STRAY_BEAT of a beat taken up to %0d cycles before its acknowledge",
                    -kept_first);
    endtask

    // The specification gives no latency from a stray beat to its flag, so the beat is swept over the cycles
    // around a read, and each round is made once with a read of STATUS and once with a read of ERROR. STATUS[5]
    // must equal the ERROR read of its offset in the read and in the next one. A beat taken in the presentation
    // cycle or later is flagged after it, so both reads show 0 there.
    task pending_round(int addr, int k, output int offset, output logic [31:0] value, output logic [31:0] next);
      bench_cmd s;
      csr_op    op;
      longint   start;
      s = stray_save(18, 3, 0);
      rf_hold_until = NEVER;
      issue(s);
      wait_taken(s);
      while (rr_ready !== 1'b1) tick();
      start = edge_now + 12;
      op = new;
      op.addr = addr;
      op.not_before = start;
      csr_q.push_back(op);
      rf_hold_until = start + k - 1;
      while (!op.done) tick();
      csr_rd(addr, next);
      wait_done(s);
      if (op.lost || op.start_edge != start)
        fail($sformatf("bench: read of 0x%03h presented at edge %0d, planned at %0d", addr, op.start_edge, start));
      offset = int'(last_stray_edge - op.start_edge);
      value = op.rdata;
      csr_wr(CSR_ERROR, 32'h1F);
      wait_idle();
    endtask

    task pending_sweep();
      int shown_last, hidden_first, differed;
      bit shown_seen, hidden_seen;
      shown_last = 0;
      hidden_first = 0;
      shown_seen = 0;
      hidden_seen = 0;
      differed = 0;
      for (int k = -5; k <= 1; k++) begin
        int          offset, status_offset;
        logic [31:0] error, error_next, status, status_next;
        pending_round(CSR_ERROR, k, offset, error, error_next);
        pending_round(CSR_STATUS, k, status_offset, status, status_next);
        if (status_offset != offset)
          fail($sformatf("bench: stray beat at offset %0d for the ERROR read and %0d for the STATUS read", offset, status_offset));
        if (status[5] !== error_pending(error[4:0]) || status_next[5] !== error_pending(error_next[4:0])) begin
          differed++;
          fail($sformatf("STATUS 0x%08h then 0x%08h, ERROR 0x%08h then 0x%08h, with a stray beat taken at offset %0d from the read",
                         status, status_next, error, error_next, offset));
        end
        if (offset >= 0 && (error[0] || status[5]))
          fail($sformatf("ERROR 0x%08h and STATUS 0x%08h show a stray beat taken %0d cycles after the read was presented", error,
                         status, offset));
        if (error[0] && (!shown_seen || offset > shown_last)) begin
          shown_last = offset;
          shown_seen = 1;
        end
        if (!error[0] && (!hidden_seen || offset < hidden_first)) begin
          hidden_first = offset;
          hidden_seen = 1;
        end
        if (!error[0] && shown_seen && offset == shown_last + 1 && !status_next[5])
          fail($sformatf("STATUS 0x%08h: the read after the first that misses the flag still misses it", status_next));
      end
      if (!shown_seen || !hidden_seen)
        fail($sformatf("bench: the ERROR reads around a stray beat %s showed it", shown_seen ? "always" : "never"));
      else if (shown_last + 1 != hidden_first)
        fail($sformatf("ERROR shows a stray beat at offset %0d and misses it at %0d", shown_last, hidden_first));
      else if (differed == 0)
        $display("cse_tb: ERROR and ERROR_PENDING show a stray beat taken up to %0d cycles before the read is presented",
                 -shown_last);
    endtask

    // each flag alone, kept by a write of the other bits and cleared by a write of its own
    task pending_flags();
      logic [4:0] flags[5] = '{ERR_STRAY, ERR_HEADER, ERR_RESERVED, ERR_LENGTH, ERR_BAD};
      vreg_q_t    regs;
      info_clear();
      foreach (flags[i]) begin
        string what;
        what = $sformatf("ERROR 0x%02h alone", flags[i]);
        case (i)
          0: issue(stray_save(6'h25, 4, 1));
          1: begin
            regs = regs_random(20);
            restore_crafted(6'h26, 20, header_only(6'h26), regs);
          end
          2: issue(reserved_restore(6'h27, 16, 5));
          3: begin
            regs = regs_of_kind(20, KIND_DENSE);
            restore_crafted(6'h28, 20, length_image(6'h28, regs, 620), regs);
          end
          default: issue(bad_cmd(1, 6'h29, 0));
        endcase
        pending_expect(flags[i], what);
        pending_write(CSR_ERROR, {27'h0, ~flags[i]}, flags[i], {what, ", other bits written"});
        pending_write(CSR_ERROR, {27'h0, flags[i]}, 5'h0, {what, ", cleared"});
      end
      csr_wr(CSR_INFO, 0);
      $display("cse_tb: %0d idle STATUS reads judged against ERROR", pending_reads);
    endtask

    // A flag set when the reset comes reads 0 from the first read after it, presented in cycle E0 or E2 and
    // acknowledged in cycle E4, and the next flag sets the bit again.
    task pending_resets();
      csr_op status_read, next_read, error_read;
      for (int late = 0; late < 2; late++) begin
        wait_idle();
        enable();
        if (late) issue(stray_save(6'h3D, 4, 1));
        else issue(bad_cmd(0, 6'h3C, 0));
        pending_expect(late ? ERR_STRAY : ERR_BAD, "before a reset");
        rst_first = edge_now + 2;
        rst_length = 4 + late;
        while (edge_now < rst_first + 2) tick();
        status_read = new;
        status_read.addr = CSR_STATUS;
        status_read.not_before = rst_first + rst_length + 2 * late;
        next_read = new;
        next_read.addr = CSR_STATUS;
        error_read = new;
        error_read.addr = CSR_ERROR;
        csr_q.push_back(status_read);
        csr_q.push_back(next_read);
        csr_q.push_back(error_read);
        while (!error_read.done) tick();
        if (status_read.lost || status_read.start_edge != rst_first + rst_length + 2 * late ||
            status_read.ack_edge != reset_cycle_sample(4))
          fail($sformatf("bench: STATUS read after reset presented at edge %0d, acknowledged at %0d", status_read.start_edge,
                         status_read.ack_edge));
        if (status_read.rdata[7:0] !== 8'h0)
          fail($sformatf("STATUS reads 0x%08h in the first read after reset", status_read.rdata));
        if (next_read.rdata[7:0] !== 8'h0)
          fail($sformatf("STATUS reads 0x%08h in the second read after reset", next_read.rdata));
        if (error_read.rdata !== 32'h0) fail($sformatf("ERROR reads 0x%08h after reset", error_read.rdata));
        pending_expect(5'h0, "after reset");
        enable();
        issue(bad_cmd(1, 6'h19, 0));
        pending_expect(ERR_BAD, "first flag after a reset");
        csr_wr(CSR_ERROR, 32'h1F);
      end
      pending_expect(5'h0, "end");
      pending_reset_reads();
      $display("cse_tb: %0d idle STATUS reads judged against ERROR", pending_reads);
    endtask

    // READS AROUND A RESET
    // The queue drops its requests at a reset, so these reads are driven and sampled on their own, in every
    // cycle of the reset. Bench edge rst_first is L1, and a request first presented in cycle L0 is first
    // sampled there.
    function void sample_reset_read(longint e);
      if (csr_ack !== 1'b1) return;
      if (reset_read.done || e <= reset_read.start_edge) begin
        fail($sformatf("csr_ack at edge %0d for a read presented at edge %0d", e, reset_read.start_edge));
        return;
      end
      reset_read.ack_edge = e;
      reset_read.rdata = csr_rdata;
      reset_read.done = 1;
      last_progress = e;
    endfunction

    task pending_reset_read(int addr, int cycle);
      csr_op       read;
      logic [31:0] expected;
      longint      expected_ack;
      string       what;
      wait_idle();
      enable();
      issue(bad_cmd(0, 6'h3E, 0));
      pending_expect(ERR_BAD, "before a reset");
      if (addr == CSR_STATUS) what = "STATUS read first presented in cycle L0";
      else what = "ERROR read first presented in cycle L0";
      if (cycle != 0) what = {what, $sformatf("%s%0d", cycle > 0 ? "+" : "", cycle)};
      rst_first = edge_now + 6;
      rst_length = 4;
      read = new;
      read.addr = addr;
      read.start_edge = rst_first + cycle;
      reset_read = read;
      while (!read.done && edge_now < reset_cycle_sample(RESET_ACK_CYCLE + 6)) tick();
      reset_read = null;
      wait_reset_end();

      // up to L0 the read is served before the reset, from L1 it waits for E4
      if (cycle <= 0) begin
        expected_ack = read.start_edge + 2;
        expected = addr == CSR_STATUS ? {16'h0, status_word(0, 0, 0, 0, rx_depth, ERR_BAD)} : {27'h0, ERR_BAD};
      end else begin
        expected_ack = reset_cycle_sample(RESET_ACK_CYCLE);
        expected = 32'h0;
      end
      if (!read.done) fail($sformatf("%s: no csr_ack", what));
      else begin
        if (read.ack_edge != expected_ack)
          fail($sformatf("%s: acknowledged at edge %0d, expected %0d (L1 is edge %0d)", what, read.ack_edge, expected_ack,
                         rst_first));
        if (addr == CSR_STATUS && cycle > 0) begin
          if (read.rdata[31:16] !== 16'h0 || read.rdata[7:0] !== 8'h0)
            fail($sformatf("%s: reads 0x%08h, expected 0 in bits 31:16 and 7:0", what, read.rdata));
        end else if (read.rdata !== expected)
          fail($sformatf("%s: reads 0x%08h, expected 0x%08h", what, read.rdata, expected));
      end
      pending_expect(5'h0, "after a reset");
    endtask

    task pending_reset_reads();
      int errors_before;
      errors_before = errors;
      for (int cycle = -2; cycle <= 2; cycle++) begin
        pending_reset_read(CSR_STATUS, cycle);
        pending_reset_read(CSR_ERROR, cycle);
      end
      if (errors == errors_before) $display("cse_tb: reads first presented up to cycle L0 show ERROR from before the reset, from L1 on they wait for E%0d",
               RESET_ACK_CYCLE);
    endtask

    task test_pending_csr();
      pending_writes();
      pending_held_clear();
      pending_sweep();
      $display("cse_tb: %0d idle STATUS reads judged against ERROR", pending_reads);
    endtask

    // IDLE MARKS AFTER A RESET
    // From edge L3 on, sampled one edge later, sv_first, sv_last and sv_addr stay 0 until the first save
    // stream beat and wb_index until the first write-back beat (Interface specification, section Reset).
    function void check_idle_marks(longint e);
      if (e == rst_first + 3) begin
        sv_marks_quiet = 1;
        wb_index_quiet = 1;
      end
      if (sv_valid === 1'b1) sv_marks_quiet = 0;
      if (wb_valid === 1'b1) wb_index_quiet = 0;
      // one report for each reset
      if (sv_marks_quiet && (sv_first !== 1'b0 || sv_last !== 1'b0 || sv_addr !== 40'h0)) begin
        fail($sformatf("sv_first %b, sv_last %b, sv_addr 0x%010h before the first save beat after a reset", sv_first,
                       sv_last, sv_addr));
        sv_marks_quiet = 0;
      end
      if (wb_index_quiet && wb_index !== 8'h0) begin
        fail($sformatf("wb_index 0x%02h before the first write-back beat after a reset", wb_index));
        wb_index_quiet = 0;
      end
    endfunction

    // LAST BEAT BEHIND A STRAY
    // A stray beat just before the last beat leaves no matching beat behind the port when the last one is
    // taken. No save takes registers after it, so rr_ready is low in the two cycles that follow (Interface
    // specification, section Save).
    task last_beat_rounds();
      int counts[3] = '{1, 3, 20};
      foreach (counts[i]) begin
        bench_cmd s;
        longint   last;
        wait_idle();
        rr_ready_at.delete();
        rr_watch = 1;
        s = stray_save(6'h31 + i, counts[i], 2 * counts[i] - 1);
        issue(s);
        wait_done(s);
        rr_watch = 0;
        last = s.reg_hs[counts[i] - 1];
        if (last_stray_edge < 0 || last_stray_edge >= last)
          fail($sformatf("bench: stray beat at edge %0d, last register of save %0d at edge %0d", last_stray_edge, s.id, last));
        for (longint e = last + 1; e <= last + 2; e++)
          if (!rr_ready_at.exists(e) || rr_ready_at[e])
            fail($sformatf("save %0d of %0d registers: rr_ready high at edge %0d, %0d after its last beat was taken behind a stray",
                           s.id, counts[i], e, e - last));
        csr_wr(CSR_ERROR, 32'h1F);
      end
      wait_idle();
      csr_wr(CSR_INFO, 0);
      $display("cse_tb: rr_ready judged after %0d last beats taken behind a stray", $size(counts));
    endtask

    // SURPLUS PAYLOAD WITH THE WRITE-BACK HELD
    // The table lists 256 words and the header 8,192, so the restore writes the first 16 payload beats into
    // the staging ring and discards the other 496 without waiting for room there. With wb_ready held low the
    // engine still takes every beat of the image (Interface specification, section Restore).
    task surplus_discard();
      vreg_q_t  regs;
      beat_q_t  beats;
      bench_cmd r;
      longint   limit;
      wait_idle();
      for (int i = 0; i < 256; i++) regs.push_back(reg_lanes(32'h1 << $urandom_range(31, 0)));
      beats = length_image(6'h35, regs, 8192);
      r = restore_image_cmd(6'h35, 256, beats);
      r.expect_regs = regs;
      wb_hold_until = NEVER;
      issue(r);
      wait_taken(r);
      limit = edge_now + 4 * beats.size();
      while (r.rs_pos < beats.size() && edge_now < limit) tick();
      if (r.rs_pos < beats.size())
        fail($sformatf("restore %0d: %0d of %0d image beats taken with wb_ready low, surplus payload not discarded",
                       r.id, r.rs_pos, beats.size()));
      wb_hold_until = -1;
      wait_done(r);
      csr_expect(CSR_ERROR, {27'h0, ERR_LENGTH}, "ERROR after the surplus payload");
      $display("cse_tb: %0d image beats taken in %0d cycles with wb_ready low", r.rs_hs.size(),
               r.rs_hs[r.rs_hs.size() - 1] - r.rs_hs[0]);
      csr_wr(CSR_ERROR, 32'h1F);
      wait_idle();
      csr_wr(CSR_INFO, 0);
    endtask

    // A STAGED PAYLOAD AS ONE BURST
    // Credits are held across a reset, so the engine starts with none and stages the whole payload before
    // the first credit. Each payload beat then finds the next one complete and no table or header waits, so
    // the payload leaves as one burst (Interface specification, section Save stream).
    task staged_burst();
      bench_cmd s;
      wait_idle();
      set_receiver(64, 100, 100);
      rx_hold_until = NEVER;
      reset_engine(4);
      enable();
      s = save_cmd(6'h36, regs_of_kind(20, KIND_DENSE));
      issue(s);
      while (s.reg_hs.size() < s.count) tick();
      tick(20);
      if (beats_seen != 0) fail($sformatf("bench: %0d save beats sent with credits held", beats_seen));
      rx_hold_until = -1;
      wait_done(s);
      if (s.payload_bursts != 1)
        fail($sformatf("save %0d: staged payload of %0d beats sent in %0d bursts, expected one", s.id,
                       s.image.payload.size(), s.payload_bursts));
      else $display("cse_tb: staged payload of %0d beats sent as one burst", s.image.payload.size());
      wait_idle();
      check_idle_status("after a staged payload");
    endtask

    // COUNTERS PAST BIT 7
    // Two hundred saves of one register each from cleared counters take SAVES and REGISTERS_SAVED past 127
    // (Interface specification, section Register port).
    task counter_carry();
      wait_idle();
      enable();
      csr_wr(CSR_SAVES, 0);
      csr_wr(CSR_REGS_SAVED, 0);
      for (int i = 0; i < 200; i++) issue(save_cmd(i % 64, regs_random(1)));
      wait_idle();
      csr_expect(CSR_SAVES, 32'd200, "SAVES after 200 saves");
      csr_expect(CSR_REGS_SAVED, 32'd200, "REGISTERS_SAVED after 200 saves");
      check_counters("after 200 saves");
      $display("cse_tb: counters read after 200 saves");
    endtask

    // A BAD COMMAND TAKEN IN CYCLE L1
    // A command with a count of 0 is presented in cycles L0 and L1 of a reset and taken in L1, once on each
    // queue entry. It is lost with the rest of the engine's state, so ERROR stays 0 after the reset and the
    // save and restore that follow run in full (Interface specification, section Reset).
    task reset_taken_rounds();
      for (int entry = 0; entry < 2; entry++) begin
        bench_cmd lost;
        reset_engine(4);
        enable();
        if (entry == 1) begin
          issue(save_cmd(6'h3A, regs_random(3)));
          wait_idle();
        end

        lost = bad_cmd(entry, 6'h3B, 0);
        lost.id = next_id++;
        rst_first = edge_now + 6;
        rst_length = 4;
        reset_cmd = lost;
        wait_reset_end();
        reset_cmd = null;
        if (lost.taken_edge != rst_first + 1)
          fail($sformatf("bench: command presented in cycles L0 and L1 taken at edge %0d, L1 ends at edge %0d", lost.taken_edge,
                         rst_first + 1));
        tick(10);
        csr_expect(CSR_ERROR, 32'h0, $sformatf("ERROR after a bad command taken in cycle L1 on entry %0d", entry));
        enable();
        pair(6'h3C, regs_random(10));
        wait_idle();
        check_counters($sformatf("after a bad command taken in cycle L1 on entry %0d", entry));
      end
      $display("cse_tb: bad commands taken in cycle L1 of a reset on both entries");
    endtask

    // RESET WITH A RESERVED DESCRIPTOR DECODED
    // The write-back is held while an image of reserved descriptors expands, so the reset finds one decoded and
    // not yet issued. ERROR returns to zero at the reset and stays zero, as no command runs after it
    // (Interface specification, section Reset).
    task reserved_reset();
      beat_q_t  beats;
      vreg_q_t  regs;
      bench_cmd r;
      wait_idle();
      enable();
      beats = zero_image(6'h39, 40, -1);
      for (int i = 0; i < 40; i++) begin
        mark_reserved(beats, i);
        regs.push_back('0);
      end
      r = restore_image_cmd(6'h39, 40, beats);
      r.expect_regs = regs;
      wb_hold_until = NEVER;
      issue(r);
      wait_taken(r);
      while (r.rs_pos < beats.size()) tick();
      tick(40);
      csr_expect(CSR_ERROR, {27'h0, ERR_RESERVED}, "ERROR with the write-back of reserved registers held");

      reset_engine(4);
      wb_hold_until = -1;
      tick(10);
      csr_expect(CSR_ERROR, 32'h0, "ERROR after a reset with a reserved descriptor decoded");
      csr_expect(CSR_INFO, 32'h0, "ERROR_INFO after a reset with a reserved descriptor decoded");
      wait_idle();
    endtask

    task run_test();
      case (test_name)
        "workload": test_workload();
        "classes":  test_classes();
        "ring":     test_ring();
        "stalls":   test_stalls();
        "b2b_free": test_back_to_back(0);
        "b2b_held": test_back_to_back(1);
        "csr": begin
          test_csr();
          test_pending_csr();
          counter_carry();
        end
        "errors": begin
          test_errors();
          reset_engine(5);
          test_error_info();
          pending_flags();
          last_beat_rounds();
          surplus_discard();
        end
        "reset": begin
          test_reset();
          staged_burst();
          reserved_reset();
          reset_taken_rounds();
          pending_resets();
        end
        "order":    test_order();
        "error_info": test_error_info();
        default:    fail($sformatf("unknown test %s", test_name));
      endcase
    endtask

    task finish_run();
      wait_idle();
      tick(8);
      if (cmd_rule_misses > 3)
        fail($sformatf("cmd_ready differed from the command port rule in %0d cycles, the first at edge %0d", cmd_rule_misses,
                       cmd_rule_first_miss));
      if (wb_late_misses > 5) fail($sformatf("%0d write-back beats later than the bound in all", wb_late_misses));
      if (wb_late_worst >= 0) $display("cse_tb: latest write-back %0d edges after its inputs", wb_late_worst);
      $display("cse_tb: ring fill at most %0d words, above %0d in %0d cycles", fill_worst, FILL_LIMIT, fill_over_cycles);
      if (latency_pending.size() > 0) settle_latencies();
      if (figures_on) begin
        if (worst_save_rate >= 0.0) $display("FIGURE save_cycles_per_register %0.3f", worst_save_rate);
        if (worst_restore_rate >= 0.0) $display("FIGURE restore_cycles_per_register %0.3f", worst_restore_rate);
        if (worst_save_latency >= 0) $display("FIGURE save_latency_cycles %0d", worst_save_latency);
        if (worst_restore_latency >= 0) $display("FIGURE restore_latency_cycles %0d", worst_restore_latency);
        if (worst_save_rate < 0.0 || worst_restore_rate < 0.0 || worst_save_latency < 0 || worst_restore_latency < 0)
          fail("a figure of this run could not be measured");
      end
      $display("cse_tb: %0d edges, %0d errors", edge_now, errors);
      if (errors == 0) $display("BENCH PASS");
      else $display("BENCH FAIL");
      $finish;
    endtask

  endclass

endpackage
