// Formal harness that proves the staging ring's owner at a ring flag, with the invariants it rests on.
module cse_flags_harness (
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic         rr_valid,
  input  logic [511:0] rr_data,
  input  logic [7:0]   rr_index,
  input  logic         wb_ready,
  input  logic         sv_credit,
  input  logic         rs_valid,
  input  logic [511:0] rs_data,
  input  logic         cmd_valid,
  input  logic         cmd_restore,
  input  logic [5:0]   cmd_warp,
  input  logic [8:0]   cmd_count,
  input  logic         csr_req,
  input  logic         csr_write,
  input  logic [11:0]  csr_addr,
  input  logic [31:0]  csr_wdata,
  input  logic         scan_en,
  input  logic [15:0]  scan_in
);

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
  logic [15:0]  scan_out;

  cse u_cse (.*);

  // START FROM RESET
  // The reset pipe takes two edges, so the units are reset at the third edge with rst_n low.
  logic [1:0] edges = 2'd0;

  always_ff @(posedge core_clk) begin
    if (edges != 2'd3) edges <= edges + 2'd1;
  end

  always_comb begin
    if (edges != 2'd3) assume (!rst_n);
    assume (!scan_en);
  end

  // The reset pipe is tied to the edge count, so an induction that starts within the first three edges
  // starts from reset too.
  logic checked;

  assign checked = (edges == 2'd3);

  always_comb begin
    reset_boundary: assert ((edges == 2'd0) || (edges == 2'd3) || !u_cse.boundary_reset_n);
    reset_pipe: assert ((edges != 2'd2) || (u_cse.unit_reset_n == 7'd0));
    if (checked) reset_units: assert ((u_cse.unit_reset_n == 7'd0) || (u_cse.unit_reset_n == 7'h7f));
  end

  // PHASES AND STATES
  localparam logic [2:0] WAITING = 3'd0;
  localparam logic [2:0] RING = 3'd1;
  localparam logic [2:0] HELD = 3'd2;
  localparam logic [2:0] TABLE = 3'd3;
  localparam logic [2:0] FINISHED = 3'd4;

  localparam logic [2:0] RESTORE_IDLE = 3'd0;
  localparam logic [2:0] RESTORE_HEADER = 3'd1;
  localparam logic [2:0] RESTORE_TABLE = 3'd2;
  localparam logic [2:0] RESTORE_WAIT = 3'd3;
  localparam logic [2:0] RESTORE_PAYLOAD = 3'd4;
  localparam logic [1:0] TABLE_IDLE = 2'd0;

  // QUEUE AND STREAM OWNERS
  logic       head;
  logic [1:0] valid;
  logic [1:0] restore;
  logic [1:0] fresh;
  logic [1:0] counted;
  logic [1:0] drop;
  logic [2:0] phase [2];
  logic       ring_busy;
  logic       ring_start;
  logic       ring_save;
  logic       ring_restore;
  logic       ring_bank;
  logic [8:0] ring_count;
  logic       restore_busy;
  logic       restore_start;
  logic       restore_bank;
  logic       restore_table_done;
  logic [2:0] restore_state;
  logic       header_mismatch;
  logic       table_busy;
  logic       table_start;
  logic       table_bank;
  logic       table_done;
  logic [1:0] table_state;

  assign head = u_cse.u_sequencer.head;
  for (genvar entry = 0; entry < 2; entry++) begin : gen_entry
    assign valid[entry] = u_cse.u_sequencer.entry_valid[entry];
    assign restore[entry] = u_cse.u_sequencer.entry_restore[entry];
    assign fresh[entry] = u_cse.u_sequencer.entry_fresh[entry];
    assign counted[entry] = u_cse.u_sequencer.counted[entry];
    assign drop[entry] = u_cse.u_sequencer.entry_drop[entry];
    assign phase[entry] = u_cse.u_sequencer.entry_phase[entry];
  end
  assign ring_busy = u_cse.u_sequencer.ring_busy;
  assign ring_start = u_cse.u_sequencer.ring_start;
  assign ring_save = u_cse.u_sequencer.ring_save;
  assign ring_restore = u_cse.u_sequencer.ring_restore;
  assign ring_bank = u_cse.u_sequencer.ring_bank;
  assign ring_count = u_cse.u_sequencer.ring_count;
  assign restore_busy = u_cse.u_sequencer.restore_busy;
  assign restore_start = u_cse.u_sequencer.restore_start;
  assign restore_bank = u_cse.u_sequencer.restore_bank;
  assign restore_table_done = u_cse.u_formatter.restore_table_done;
  assign restore_state = u_cse.u_formatter.restore_state;
  assign header_mismatch = u_cse.u_formatter.header_mismatch;
  assign table_busy = u_cse.u_sequencer.table_busy;
  assign table_start = u_cse.u_sequencer.table_start;
  assign table_bank = u_cse.u_sequencer.table_bank;
  assign table_done = u_cse.u_formatter.table_done;
  assign table_state = u_cse.u_formatter.table_state;

  // QUEUE
  // The head is the older command, and a command is taken only into a free entry.
  always_comb begin
    if (checked) begin
      queue_order: assert (!valid[!head] || valid[head]);
      queue_ready: assert (!cmd_ready || !(valid[0] && valid[1]));
    end
  end

  // RESTORE STREAM
  // The stream holds one restore from its grant to the end of its table. Its order keeps a younger restore
  // out of the stream, and so off the ring, until the older restore is on the ring or finished.
  always_comb begin
    if (checked) begin
      restore_owner: assert (!restore_busy
                             || (valid[restore_bank] && restore[restore_bank] && (phase[restore_bank] == TABLE)));
      restore_range: assert (restore_state <= RESTORE_PAYLOAD);
      restore_granted: assert (!restore_start || (restore_busy && (restore_state == RESTORE_IDLE)));
      restore_header: assert (!((restore_state == RESTORE_HEADER) || (restore_state == RESTORE_TABLE))
                              || (restore_busy && !restore_start));
      restore_table_end: assert (!restore_table_done || (restore_busy && (restore_state == RESTORE_WAIT)));
      restore_mismatch: assert (!header_mismatch || (restore_busy && (restore_state == RESTORE_TABLE)));
      stream_order: assert (!(valid[!head] && restore[!head]
                              && ((phase[!head] == TABLE) || (phase[!head] == HELD) || (phase[!head] == RING)))
                            || !restore[head] || (phase[head] == RING) || (phase[head] == FINISHED));
    end
  end

  // SAVE TABLE
  always_comb begin
    if (checked) begin
      table_owner: assert (!table_busy
                           || (valid[table_bank] && !restore[table_bank] && (phase[table_bank] == TABLE)));
      table_granted: assert (!table_start || (table_busy && (table_state == TABLE_IDLE)));
      table_active: assert ((table_state == TABLE_IDLE) || (table_busy && !table_start));
      table_end: assert (!table_done || (table_busy && (table_state == TABLE_IDLE) && !table_start));
    end
  end

  // RING
  // While the ring is held, ring_bank names the one entry in the ring phase, and ring_save or ring_restore
  // follows that entry's direction from the cycle after ring_start.
  always_comb begin
    if (checked) begin
      ring_holder: assert (!ring_busy || (valid[ring_bank] && (phase[ring_bank] == RING)));
      ring_free: assert (ring_busy || !(ring_start || ring_save || ring_restore));
      ring_first: assert (!ring_start || !(ring_save || ring_restore));
      ring_kind: assert (!ring_busy || ring_start
                         || ((ring_save == !restore[ring_bank]) && (ring_restore == restore[ring_bank])));
    end
  end

  // ENTRIES
  // An entry is in a table or ring phase only while it owns that stream.
  for (genvar entry = 0; entry < 2; entry++) begin : gen_check
    always_comb begin
      if (checked) begin
        queue_counted: assert (!valid[entry] || counted[entry]);
        queue_free: assert (valid[entry] || ((phase[entry] == WAITING) && !fresh[entry]));
        queue_fresh: assert (!fresh[entry] || (phase[entry] == WAITING));
        queue_phase: assert (phase[entry] <= FINISHED);
        restore_only: assert (!(valid[entry] && restore[entry] && (phase[entry] == TABLE))
                              || (restore_busy && (restore_bank == 1'(entry))));
        table_only: assert (!(valid[entry] && !restore[entry] && (phase[entry] == TABLE))
                            || (table_busy && (table_bank == 1'(entry))));
        ring_only: assert (!(valid[entry] && (phase[entry] == RING)) || (ring_busy && (ring_bank == 1'(entry))));
      end
    end
  end

  // EXPANSION
  // Every descriptor and half register in the crossbar belongs to the restore on the ring, and nothing
  // follows the high half of its last register.
  logic       expand_active;
  logic [8:0] next_desc;
  logic [1:0] outstanding;
  logic [1:0] fetch_pending;
  logic [1:0] raw_valid;
  logic       pre_valid;
  logic [7:0] held_index;
  logic       decode_valid;
  logic       decode_last;
  logic [1:0] stage_valid;
  logic [1:0] stage_end;
  logic       bank_valid;
  logic       bank_end;
  logic       lane_valid;
  logic       lane_end;
  logic [1:0] skid_count;
  logic [1:0] skid_read;
  logic [1:0] skid_write;
  logic [2:0] skid_end;
  logic [1:0] skid_newest;
  logic       wb_end;
  logic       expand_done;
  logic       expand_run;
  logic       front_empty;

  assign next_desc = u_cse.u_expand_xbar.next_desc;
  assign outstanding = u_cse.u_expand_xbar.outstanding;
  assign fetch_pending = u_cse.u_expand_xbar.fetch_pending;
  assign raw_valid = u_cse.u_expand_xbar.raw_valid;
  assign pre_valid = u_cse.u_expand_xbar.pre_valid;
  assign held_index = u_cse.u_expand_xbar.held_index;
  assign decode_valid = u_cse.u_expand_xbar.decode_valid;
  assign decode_last = u_cse.u_expand_xbar.decode_last;
  for (genvar stage = 0; stage < 2; stage++) begin : gen_stage
    assign stage_valid[stage] = u_cse.u_expand_xbar.stage_valid[stage];
    assign stage_end[stage] = u_cse.u_expand_xbar.stage_last[stage] && u_cse.u_expand_xbar.stage_half[stage];
  end
  assign bank_valid = u_cse.u_expand_xbar.bank_valid;
  assign bank_end = u_cse.u_expand_xbar.bank_last && u_cse.u_expand_xbar.bank_half;
  assign lane_valid = u_cse.u_expand_xbar.lane_valid;
  assign lane_end = u_cse.u_expand_xbar.lane_last && u_cse.u_expand_xbar.lane_half;
  assign skid_count = u_cse.u_expand_xbar.skid_count;
  assign skid_read = u_cse.u_expand_xbar.skid_read;
  assign skid_write = u_cse.u_expand_xbar.skid_write;
  for (genvar entry = 0; entry < 3; entry++) begin : gen_skid
    assign skid_end[entry] = u_cse.u_expand_xbar.skid_last[entry] && u_cse.u_expand_xbar.skid_half[entry];
  end
  assign skid_newest = (skid_write == 2'd0) ? 2'd2 : skid_write - 2'd1;
  assign wb_end = u_cse.u_expand_xbar.output_last && u_cse.u_expand_xbar.output_half;
  assign expand_done = u_cse.u_expand_xbar.done;
  assign expand_run = u_cse.u_expand_xbar.run;

  assign expand_active = (fetch_pending != 2'd0) || (raw_valid != 2'd0) || pre_valid || decode_valid
                         || (stage_valid != 2'd0) || bank_valid || lane_valid || (skid_count != 2'd0) || wb_valid;
  assign front_empty = (outstanding == 2'd0) && !pre_valid && !decode_valid && (next_desc == ring_count);

  function automatic logic skid_holds(input logic [1:0] entry);
    logic [1:0] offset;
    offset = (entry >= skid_read) ? entry - skid_read : entry + 2'd3 - skid_read;
    return offset < skid_count;
  endfunction

  always_comb begin
    if (checked) begin
      expand_owner: assert (!expand_active || (ring_restore && !drop[ring_bank] && !expand_done));
      expand_credits: assert (3'(outstanding) == 3'(fetch_pending[0]) + 3'(fetch_pending[1]) + 3'(raw_valid[0])
                                                  + 3'(raw_valid[1]) + 3'(pre_valid));
      expand_raw: assert (!raw_valid[1] || raw_valid[0]);
      expand_fetched: assert (!ring_restore || (next_desc <= ring_count));
      expand_index: assert ((next_desc >= 9'(outstanding)) && ((next_desc[7:0] - 8'(outstanding)) == held_index));
      expand_decode_end: assert (!(decode_valid && decode_last)
                                 || ((outstanding == 2'd0) && !pre_valid && (next_desc == ring_count)));
      expand_stage0_end: assert (!(stage_valid[0] && stage_end[0]) || front_empty);
      expand_stage1_end: assert (!(stage_valid[1] && stage_end[1]) || (front_empty && !stage_valid[0]));
      expand_bank_end: assert (!(bank_valid && bank_end) || (front_empty && (stage_valid == 2'd0)));
      expand_lane_end: assert (!(lane_valid && lane_end) || (front_empty && (stage_valid == 2'd0) && !bank_valid));
      expand_output_end: assert (!(wb_valid && wb_end)
                                 || (front_empty && (stage_valid == 2'd0) && !bank_valid && !lane_valid
                                     && (skid_count == 2'd0)));
      expand_skid: assert ((skid_read <= 2'd2) && (skid_write <= 2'd2)
                           && (3'(skid_write) == ((3'(skid_read) + 3'(skid_count)) % 3'd3)));
      expand_finished: assert (!expand_done || !expand_active);
      expand_finished_count: assert (!(expand_done && (ring_restore || expand_run)) || (next_desc == ring_count));
    end
  end

  for (genvar entry = 0; entry < 3; entry++) begin : gen_skid_check
    always_comb begin
      if (checked) begin
        expand_skid_end: assert (!(skid_holds(2'(entry)) && skid_end[entry])
                                 || (front_empty && (stage_valid == 2'd0) && !bank_valid && !lane_valid
                                     && (skid_newest == 2'(entry))));
      end
    end
  end

  // RING OWNER AT A FLAG
  logic [4:0] raised;
  logic       owner;

  assign raised = u_cse.u_regs.u_error_info.raised;
  assign owner = u_cse.u_regs.u_error_info.owner;

  always_comb begin
    if (checked) begin
      ring_flags: assert (!(raised[2] || raised[3]) || ring_restore);
      ring_owner: assert (!(raised[2] || raised[3]) || (ring_bank == owner));
    end
  end

  // REACHED STATES
  // Each cover must be reached from reset, or the proof above could hold for want of these states.
  always_comb begin
    if (checked) begin
      reached_class: cover (raised[2]);
      reached_length: cover (raised[3]);
      reached_younger: cover (ring_restore && (ring_bank != head));
      reached_both: cover ((raised[2] || raised[3]) && (raised[1] || raised[4]) && valid[0] && valid[1]);
    end
  end

endmodule
