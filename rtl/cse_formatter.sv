// Save stream formatter and restore stream parser.
module cse_formatter #(
  parameter  int GRANULE       = 32,
  localparam int UNITS         = 1024 / GRANULE,
  localparam int HALF_UNITS    = UNITS / 2,
  localparam int COLUMN_BITS   = (UNITS > 32) ? 6 : ((UNITS > 16) ? 5 : 4),
  localparam int LANE_BITS     = COLUMN_BITS - 1,
  localparam int WORD_BITS     = COLUMN_BITS + 9,
  localparam int DESC_WIDTH    = 2 + UNITS
) (
  input  logic                  clock,
  input  logic                  reset_n,
  input  logic                  boundary_reset_n,
  input  logic                  scan_en,
  // SAVE STREAM
  output logic                  sv_valid,
  output logic [511:0]          sv_data,
  output logic [39:0]           sv_addr,
  output logic                  sv_first,
  output logic                  sv_last,
  input  logic                  sv_credit,
  // RESTORE STREAM
  input  logic                  rs_valid,
  output logic                  rs_ready,
  input  logic [511:0]          rs_data,
  // RING
  input  logic                  ring_start,
  input  logic                  ring_restore_start,
  input  logic                  ring_save,
  input  logic [33:0]           ring_area,
  input  logic [WORD_BITS-1:0]  allocated,
  input  logic [WORD_BITS-1:0]  committed,
  input  logic                  all_committed,
  output logic                  ring_space,
  output logic                  drain_read_valid,
  output logic                  drain_read_half,
  output logic [5:0]            drain_read_row,
  input  logic [15:0][63:0]     bank_read_data,
  output logic                  save_drain_done,
  // SAVE TABLE
  input  logic                  table_start,
  input  logic [8:0]            table_count,
  input  logic [5:0]            table_warp,
  input  logic [WORD_BITS-1:0]  table_words,
  input  logic [33:0]           table_area,
  output logic                  table_read_valid,
  output logic [7:0]            table_read_index,
  input  logic [DESC_WIDTH-1:0] table_read_data,
  output logic                  table_done,
  // RESTORE TABLE
  input  logic                  restore_start,
  input  logic [5:0]            restore_warp,
  input  logic [8:0]            restore_count,
  output logic                  restore_table_done,
  output logic                  restore_drop,
  output logic                  restore_idle,
  output logic                  header_mismatch,
  output logic [WORD_BITS-1:0]  header_words,
  output logic                  refill_desc_valid,
  output logic [7:0]            refill_desc_index,
  output logic [DESC_WIDTH-1:0] refill_desc_data,
  // PAYLOAD REFILL
  output logic                  refill_valid,
  output logic [6:0]            refill_beat,
  output logic [511:0]          refill_data,
  input  logic                  refill_written,
  input  logic [WORD_BITS-1:0]  consumed,
  input  logic                  all_issued,
  output logic [WORD_BITS-1:0]  refilled,
  output logic                  refill_done,
  output logic                  refill_complete,
  // STATUS
  output logic [7:0]            credits
);

  localparam int TABLE_ENTRIES = 512 / DESC_WIDTH;
  localparam int TABLE_BITS = TABLE_ENTRIES * DESC_WIDTH;
  localparam int RING_WORDS = 64 * UNITS;
  localparam logic [WORD_BITS-1:0] FILL_LIMIT = WORD_BITS'(RING_WORDS - 4 * UNITS);  // four registers pass rr_ready
  localparam int MAX_WORDS = 256 * UNITS;
  localparam logic [9:0] PAYLOAD_OFFSET = 10'd32;

  typedef enum logic [1:0] {
    TABLE_IDLE,
    TABLE_ASSEMBLE,
    TABLE_READY,
    TABLE_FLIGHT
  } table_state_t;

  typedef enum logic [2:0] {
    RESTORE_IDLE,
    RESTORE_HEADER,
    RESTORE_TABLE,
    RESTORE_WAIT,
    RESTORE_PAYLOAD
  } restore_state_t;

  // CREDITS
  logic                   credit_in;
  logic                   can_send;
  logic                   spend;

  // The count leaves reset with the boundary register, a cycle ahead of the units, and its input register
  // has no reset, so a credit returned as soon as rst_n is high is counted.
  always_ff @(posedge clock) begin
    credit_in <= sv_credit;
  end

  always_ff @(posedge clock) begin
    if (!boundary_reset_n) begin
      credits <= 8'd0;
    end else begin
      credits <= credits + {7'd0, credit_in} - {7'd0, spend};
    end
  end

  assign can_send = (credits != 8'd0);

  // PAYLOAD DRAIN DECISION
  // The count of complete beats and its tests against the next beat are registered. The count only grows
  // during a ring phase, so a stale flag can hold a beat back but never lets one out early.
  logic [9:0]             next_beat;
  logic                   burst_open;
  logic                   drain_ended;
  logic [9:0]             available;
  logic                   available_final;  // counted after the last register was committed
  logic [9:0]             ahead;
  logic                   ready_now;
  logic                   ready_after;
  logic                   final_beat;
  logic [LANE_BITS:0]     tail_words;
  logic                   payload_ready;
  logic                   table_ready;
  logic                   issue_payload;
  logic                   issue_table;
  logic                   payload_last;
  logic [LANE_BITS:0]     beat_words;
  logic [9:0]             table_offset;

  assign ahead = available - next_beat;
  assign payload_ready = ring_save && !drain_ended && ready_now;
  assign issue_payload = can_send && payload_ready && (burst_open || !table_ready);
  assign issue_table = can_send && table_ready && !burst_open;
  assign spend = issue_payload || issue_table;
  assign payload_last = !ready_after || table_ready;
  assign tail_words = (committed[LANE_BITS-1:0] == '0) ? (LANE_BITS+1)'(HALF_UNITS) : (LANE_BITS+1)'(committed[LANE_BITS-1:0]);
  assign beat_words = final_beat ? tail_words : (LANE_BITS+1)'(HALF_UNITS);

  assign drain_read_valid = issue_payload;
  assign drain_read_half = next_beat[0];
  assign drain_read_row = next_beat[6:1];

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      available <= 10'd0;
      available_final <= 1'b0;
    end else if (ring_start) begin
      available <= 10'd0;
      available_final <= 1'b0;
    end else begin
      available <= 10'(committed >> LANE_BITS) + {9'd0, all_committed && (committed[LANE_BITS-1:0] != '0)};
      available_final <= all_committed;
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      next_beat <= 10'd0;
      burst_open <= 1'b0;
      ready_now <= 1'b0;
      ready_after <= 1'b0;
      final_beat <= 1'b0;
    end else if (ring_start) begin
      next_beat <= 10'd0;
      burst_open <= 1'b0;
      ready_now <= 1'b0;
      ready_after <= 1'b0;
      final_beat <= 1'b0;
    end else if (issue_payload) begin
      next_beat <= next_beat + 10'd1;
      burst_open <= !payload_last;
      ready_now <= (ahead > 10'd1);
      ready_after <= (ahead > 10'd2);
      final_beat <= available_final && (ahead == 10'd2);
    end else begin
      ready_now <= (ahead > 10'd0);
      ready_after <= (ahead > 10'd1);
      final_beat <= available_final && (ahead == 10'd1);
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      ring_space <= 1'b0;
    end else begin
      ring_space <= (allocated - (WORD_BITS'(next_beat) << LANE_BITS)) <= FILL_LIMIT;
    end
  end

  // BEAT PIPELINE
  logic                   beat_valid [3];
  logic                   beat_table [3];
  logic                   beat_first [3];
  logic                   beat_last [3];
  logic                   beat_half [3];
  logic [9:0]             beat_offset [2];
  logic [LANE_BITS:0]     beat_count [3];
  logic [33:0]            beat_address;
  logic [33:0]            ring_base;
  logic [33:0]            table_base;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      for (int stage = 0; stage < 3; stage++) begin
        beat_valid[stage] <= 1'b0;
      end
    end else begin
      beat_valid[0] <= spend;
      beat_valid[1] <= beat_valid[0];
      beat_valid[2] <= beat_valid[1];
    end
  end

  always_ff @(posedge clock) begin
    beat_table[0] <= issue_table;
    beat_first[0] <= issue_table || !burst_open;
    beat_last[0] <= issue_table || payload_last;
    beat_half[0] <= next_beat[0];
    beat_offset[0] <= issue_table ? table_offset : PAYLOAD_OFFSET + next_beat;
    beat_count[0] <= beat_words;
    beat_offset[1] <= beat_offset[0];
    beat_address <= (beat_table[1] ? table_base : ring_base) + 34'(beat_offset[1]);
    for (int stage = 1; stage < 3; stage++) begin
      beat_table[stage] <= beat_table[stage-1];
      beat_first[stage] <= beat_first[stage-1];
      beat_last[stage] <= beat_last[stage-1];
      beat_half[stage] <= beat_half[stage-1];
      beat_count[stage] <= beat_count[stage-1];
    end
  end

  // AREAS
  always_ff @(posedge clock) begin
    if (ring_start) begin
      ring_base <= ring_area;
    end
    if (table_start) begin
      table_base <= table_area;
    end
  end

  // SAVE STREAM REGISTER
  logic                   stream_clock;
  logic [511:0]           payload_data;
  logic [511:0]           table_data;
  logic [TABLE_BITS-1:0]  assembly;
  logic                   drain_condition;

  always_comb begin
    for (int word = 0; word < HALF_UNITS; word++) begin
      if ((LANE_BITS+1)'(word) < beat_count[2]) begin
        payload_data[word*GRANULE +: GRANULE] = beat_half[2] ? bank_read_data[8 + word*GRANULE/64][(word*GRANULE)%64 +: GRANULE]
                                                               : bank_read_data[word*GRANULE/64][(word*GRANULE)%64 +: GRANULE];
      end else begin
        payload_data[word*GRANULE +: GRANULE] = '0;
      end
    end
  end

  assign table_data = 512'(assembly);

  cse_clock_gate u_stream_gate (
    .clock       (clock),
    .enable      (beat_valid[2] || !reset_n),
    .scan_en     (scan_en),
    .gated_clock (stream_clock)
  );

  always_ff @(posedge stream_clock) begin
    sv_data <= beat_table[2] ? table_data : payload_data;
  end

  // Burst marks and address are known from reset on, although only sv_valid qualifies them.
  always_ff @(posedge stream_clock) begin
    if (!reset_n) begin
      sv_addr <= '0;
      sv_first <= 1'b0;
      sv_last <= 1'b0;
    end else begin
      sv_addr <= {beat_address, 6'd0};
      sv_first <= beat_first[2];
      sv_last <= beat_last[2];
    end
  end

  // The drain ends when the final count of beats has been issued and the last beat is in the final stage.
  // A payload that ends on a beat boundary ahead of zero registers sends its last beat before the count is
  // final, so the end cannot be marked on the beat.
  assign drain_condition = ring_save && available_final && (ahead == 10'd0)
                           && !(beat_valid[0] && !beat_table[0]) && !(beat_valid[1] && !beat_table[1]);

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      sv_valid <= 1'b0;
    end else begin
      sv_valid <= beat_valid[2];
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      save_drain_done <= 1'b0;
      drain_ended <= 1'b0;
    end else if (ring_start) begin
      save_drain_done <= 1'b0;
      drain_ended <= 1'b0;
    end else begin
      save_drain_done <= !drain_ended && drain_condition;
      drain_ended <= drain_ended || drain_condition;
    end
  end

  // TABLE ASSEMBLY
  table_state_t           table_state;
  logic [5:0]             table_slot;
  logic [8:0]             table_left;
  logic [7:0]             table_index;
  logic [4:0]             table_beat;
  logic                   table_header;
  logic [1:0]             table_pending;
  logic                   table_shift;
  logic                   table_load_header;
  logic                   table_sent;
  logic                   assembly_clock;
  logic [TABLE_BITS-1:0]  header_value;
  logic [9:0]             header_beats_value;

  assign table_ready = (table_state == TABLE_READY);
  assign table_read_valid = (table_state == TABLE_ASSEMBLE) && (table_slot < 6'(TABLE_ENTRIES)) && (table_left != 9'd0);
  assign table_read_index = table_index;
  // A descriptor arrives two cycles after its read, so the assembly shifts from slot 2 on.
  assign table_shift = (table_state == TABLE_ASSEMBLE) && (table_slot >= 6'd2);
  assign table_sent = (table_state == TABLE_FLIGHT) && beat_valid[2] && beat_table[2];
  assign table_load_header = table_sent && !table_header && (table_left == 9'd0);
  assign table_offset = table_header ? 10'd0 : 10'd1 + 10'(table_beat);
  assign header_beats_value = 10'(({1'b0, table_words} + (WORD_BITS+1)'(HALF_UNITS - 1)) >> LANE_BITS);

  always_comb begin
    header_value = '0;
    header_value[7:0] = 8'(GRANULE);
    header_value[13:8] = table_warp;
    header_value[24:16] = table_count;
    header_value[32 +: WORD_BITS] = table_words;
    header_value[57:48] = header_beats_value;
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      table_state <= TABLE_IDLE;
      table_done <= 1'b0;
      table_pending <= 2'd0;
    end else begin
      table_done <= table_sent && table_header;
      table_pending <= {table_pending[0], table_read_valid};
      case (table_state)
        TABLE_IDLE: begin
          if (table_start) begin
            table_state <= TABLE_ASSEMBLE;
          end
        end
        TABLE_ASSEMBLE: begin
          if (table_slot == 6'(TABLE_ENTRIES + 1)) begin
            table_state <= TABLE_READY;
          end
        end
        TABLE_READY: begin
          if (issue_table) begin
            table_state <= TABLE_FLIGHT;
          end
        end
        default: begin
          if (table_sent) begin
            if (table_header) begin
              table_state <= TABLE_IDLE;
            end else if (table_left == 9'd0) begin
              table_state <= TABLE_READY;
            end else begin
              table_state <= TABLE_ASSEMBLE;
            end
          end
        end
      endcase
    end
  end

  always_ff @(posedge clock) begin
    if (table_start) begin
      table_left <= table_count;
      table_index <= 8'd0;
      table_beat <= 5'd0;
      table_header <= 1'b0;
      table_slot <= 6'd0;
    end else begin
      if (table_read_valid) begin
        table_left <= table_left - 9'd1;
        table_index <= table_index + 8'd1;
      end
      if (table_state == TABLE_ASSEMBLE) begin
        table_slot <= table_slot + 6'd1;
      end else begin
        table_slot <= 6'd0;
      end
      if (table_sent) begin
        table_beat <= table_beat + 5'd1;
      end
      if (table_load_header) begin
        table_header <= 1'b1;
      end
    end
  end

  cse_clock_gate u_assembly_gate (
    .clock       (clock),
    .enable      (table_shift || table_load_header),
    .scan_en     (scan_en),
    .gated_clock (assembly_clock)
  );

  always_ff @(posedge assembly_clock) begin
    if (table_load_header) begin
      assembly <= header_value;
    end else begin
      assembly <= {table_pending[1] ? table_read_data : {DESC_WIDTH{1'b0}}, assembly[TABLE_BITS-1:DESC_WIDTH]};
    end
  end

  // RESTORE SKID BUFFER
  // The head is a fixed register that refills from the spare entry.
  logic                   push;
  logic                   pop;
  logic                   head_valid;
  logic                   spare_valid;
  logic                   head_open;
  logic                   head_clock;
  logic                   spare_clock;
  logic [511:0]           head_data;
  logic [511:0]           spare_data;

  assign push = rs_valid && rs_ready;
  assign head_open = !head_valid || pop;

  cse_clock_gate u_head_gate (
    .clock       (clock),
    .enable      (head_open && (spare_valid || push)),
    .scan_en     (scan_en),
    .gated_clock (head_clock)
  );

  cse_clock_gate u_spare_gate (
    .clock       (clock),
    .enable      (push && (spare_valid || !head_open)),
    .scan_en     (scan_en),
    .gated_clock (spare_clock)
  );

  always_ff @(posedge head_clock) begin
    head_data <= spare_valid ? spare_data : rs_data;
  end

  always_ff @(posedge spare_clock) begin
    spare_data <= rs_data;
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      head_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else if (head_open) begin
      head_valid <= spare_valid || push;
      spare_valid <= spare_valid && push;
    end else begin
      spare_valid <= spare_valid || push;
    end
  end

  // HEADER CHECK
  logic [13:0]            field_words;
  logic [9:0]             field_beats;
  logic [14:0]            expected_beats;
  logic                   header_match;

  assign field_words = head_data[45:32];
  assign field_beats = head_data[57:48];
  assign expected_beats = ({1'b0, field_words} + 15'(HALF_UNITS - 1)) >> LANE_BITS;
  assign header_match = (head_data[7:0] == 8'(GRANULE))
                        && (head_data[13:8] == restore_warp)
                        && (head_data[24:16] == restore_count)
                        && ({1'b0, field_words} <= 15'(MAX_WORDS))
                        && ({5'd0, field_beats} == expected_beats);

  // RESTORE CONTROL
  restore_state_t         restore_state;
  restore_state_t         restore_state_next;
  logic [8:0]             entries_left;
  logic [8:0]             entries_left_next;
  logic                   entries_remain;
  logic [8:0]             beat_entries;
  logic [7:0]             entry_index;
  logic [5:0]             entry_slot;
  logic                   last_slot;
  logic [9:0]             header_beats;
  logic [9:0]             to_accept;
  logic [9:0]             to_accept_next;
  logic                   accept_clock;
  logic [9:0]             popped;
  logic [9:0]             written;
  logic [COLUMN_BITS:0]   mask_words;
  logic [COLUMN_BITS:0]   descriptor_words;
  logic                   descriptor_counted;
  logic [WORD_BITS-1:0]   listed_words;
  logic [WORD_BITS-LANE_BITS-1:0] listed_beats;
  logic [9:0]             write_beats;
  logic [9:0]             writes_left;
  logic                   discard;
  logic [WORD_BITS+1:0]   refill_end [2];
  logic                   room [2];
  logic                   room_ok;
  logic                   space_ok;
  logic                   payload_finished;
  logic [1:0]             occupancy;
  logic                   ready_idle;
  logic                   ready_push;

  assign beat_entries = (entries_left > 9'(TABLE_ENTRIES)) ? 9'(TABLE_ENTRIES) : entries_left;
  assign last_slot = (entry_slot == 6'(TABLE_ENTRIES - 1)) || ({3'd0, entry_slot} + 9'd1 == entries_left);
  assign space_ok = all_issued || room_ok;
  assign occupancy = {1'b0, head_valid} + {1'b0, spare_valid};

  // The expansion only frees room, so a flag a cycle old is safe.
  always_comb begin
    for (int step = 0; step < 2; step++) begin
      refill_end[step] = ((WORD_BITS+2)'(popped) + (WORD_BITS+2)'(step + 1)) << LANE_BITS;
      room[step] = (refill_end[step] <= (WORD_BITS+2)'(consumed) + (WORD_BITS+2)'(RING_WORDS));
    end
  end
  assign payload_finished = (popped == header_beats) && (restore_drop || (written == write_beats));
  assign restore_idle = (restore_state == RESTORE_IDLE);

  assign refill_desc_valid = (restore_state == RESTORE_TABLE) && !restore_drop && head_valid && (entries_left != 9'd0);
  assign refill_desc_index = entry_index;
  assign refill_valid = (restore_state == RESTORE_PAYLOAD) && !restore_drop && !discard && head_valid && space_ok;
  assign refill_beat = popped[6:0];
  assign refill_data = head_data;
  assign refilled = WORD_BITS'(written) << LANE_BITS;

  always_comb begin
    refill_desc_data = '0;
    for (int entry = 0; entry < TABLE_ENTRIES; entry++) begin
      if (entry_slot == 6'(entry)) begin
        refill_desc_data = head_data[entry*DESC_WIDTH +: DESC_WIDTH];
      end
    end
  end

  always_comb begin
    restore_state_next = restore_state;
    entries_left_next = entries_left;
    entries_remain = (entries_left != 9'd0);
    to_accept_next = to_accept;
    pop = 1'b0;
    case (restore_state)
      RESTORE_IDLE: begin
        if (restore_start) begin
          restore_state_next = RESTORE_HEADER;
        end
      end
      RESTORE_HEADER: begin
        if (head_valid) begin
          pop = 1'b1;
          restore_state_next = RESTORE_TABLE;
          entries_left_next = header_match ? restore_count : head_data[24:16];
          entries_remain = header_match ? (restore_count != 9'd0) : (head_data[24:16] != 9'd0);
        end
      end
      RESTORE_TABLE: begin
        if (entries_left == 9'd0) begin
          restore_state_next = RESTORE_WAIT;
        end else if (head_valid && (restore_drop || last_slot)) begin
          pop = 1'b1;
          entries_left_next = entries_left - beat_entries;
          entries_remain = (entries_left > 9'(TABLE_ENTRIES));
        end
      end
      RESTORE_WAIT: begin
        if (ring_restore_start) begin
          restore_state_next = RESTORE_PAYLOAD;
          to_accept_next = header_beats;
        end
      end
      default: begin
        pop = head_valid && (restore_drop || discard || space_ok);
        if (payload_finished) begin
          restore_state_next = RESTORE_IDLE;
        end
      end
    endcase
  end

  // Both outcomes of the handshake in flight are prepared from registered state.
  always_comb begin
    ready_idle = ((restore_state_next == RESTORE_HEADER) && (occupancy == {1'b0, pop}))
                 || ((restore_state_next == RESTORE_TABLE) && entries_remain && (occupancy == {1'b0, pop}))
                 || ((restore_state_next == RESTORE_PAYLOAD) && (to_accept_next != 10'd0) && !((occupancy == 2'd2) && !pop));
    ready_push = (restore_state_next == RESTORE_PAYLOAD) && (to_accept_next != 10'd1) && (to_accept_next != 10'd0)
                 && (occupancy == {1'b0, pop});
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      restore_state <= RESTORE_IDLE;
      entries_left <= 9'd0;
      header_mismatch <= 1'b0;
      restore_table_done <= 1'b0;
    end else begin
      restore_state <= restore_state_next;
      entries_left <= entries_left_next;
      header_mismatch <= (restore_state == RESTORE_HEADER) && head_valid && !header_match;
      restore_table_done <= (restore_state == RESTORE_TABLE) && (entries_left == 9'd0);
    end
  end

  // Ready falls with the boundary reset register, a cycle ahead of the unit reset, so that no beat is
  // taken in the first cycle in which the engine is in reset.
  always_ff @(posedge clock) begin
    if (!reset_n || !boundary_reset_n) begin
      rs_ready <= 1'b0;
    end else begin
      rs_ready <= push ? ready_push : ready_idle;
    end
  end

  cse_clock_gate u_accept_gate (
    .clock       (clock),
    .enable      ((push && (restore_state == RESTORE_PAYLOAD)) || ((restore_state == RESTORE_WAIT) && ring_restore_start)),
    .scan_en     (scan_en),
    .gated_clock (accept_clock)
  );

  always_ff @(posedge accept_clock) begin
    to_accept <= (restore_state == RESTORE_WAIT) ? header_beats : to_accept - 10'd1;
  end

  always_ff @(posedge clock) begin
    if ((restore_state == RESTORE_HEADER) && head_valid) begin
      restore_drop <= !header_match;
      header_words <= WORD_BITS'(field_words);
      header_beats <= field_beats;
      entry_index <= 8'd0;
      entry_slot <= 6'd0;
    end else if (refill_desc_valid) begin
      entry_index <= entry_index + 8'd1;
      entry_slot <= last_slot ? 6'd0 : entry_slot + 6'd1;
    end
  end

  // TABLE WORDS
  // The words that the descriptors give are summed while the table is taken. The refill writes only the
  // beats that hold the smaller of this sum and the header's count and drops the rest of the payload, so a
  // table that disagrees with its header can neither stall the refill nor leave beats on the stream.
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      descriptor_counted <= 1'b0;
    end else begin
      descriptor_counted <= refill_desc_valid;
    end
  end

  always_comb begin
    mask_words = '0;
    for (int unit = 0; unit < UNITS; unit++) begin
      mask_words = mask_words + (COLUMN_BITS+1)'(refill_desc_data[unit]);
    end
  end

  always_ff @(posedge clock) begin
    if (refill_desc_valid) begin
      case (refill_desc_data[DESC_WIDTH-1:DESC_WIDTH-2])
        2'b01: descriptor_words <= (COLUMN_BITS+1)'(1);
        2'b10: descriptor_words <= mask_words;
        default: descriptor_words <= '0;
      endcase
    end
  end

  always_ff @(posedge clock) begin
    if (restore_state == RESTORE_HEADER) begin
      listed_words <= '0;
    end else if (descriptor_counted) begin
      listed_words <= listed_words + WORD_BITS'(descriptor_words);
    end
  end

  assign listed_beats = (WORD_BITS-LANE_BITS)'(({1'b0, listed_words} + (WORD_BITS+1)'(HALF_UNITS - 1)) >> LANE_BITS);

  // The sum is complete two cycles before the ring can be granted to the restore.
  always_ff @(posedge clock) begin
    if (restore_state == RESTORE_WAIT) begin
      write_beats <= (10'(listed_beats) < header_beats) ? 10'(listed_beats) : header_beats;
    end
  end

  always_ff @(posedge clock) begin
    if (restore_state == RESTORE_WAIT) begin
      writes_left <= write_beats;
      discard <= (write_beats == 10'd0);
    end else if (refill_valid) begin
      writes_left <= writes_left - 10'd1;
      discard <= (writes_left == 10'd1);
    end
  end

  // REFILL PROGRESS
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      popped <= 10'd0;
      written <= 10'd0;
      refill_done <= 1'b0;
      refill_complete <= 1'b0;
      room_ok <= 1'b0;
    end else if (ring_start) begin
      popped <= 10'd0;
      written <= 10'd0;
      refill_done <= 1'b0;
      refill_complete <= 1'b0;
      room_ok <= 1'b1;
    end else begin
      if ((restore_state == RESTORE_PAYLOAD) && pop) begin
        popped <= popped + 10'd1;
        room_ok <= room[1];
      end else begin
        room_ok <= room[0];
      end
      if (refill_written) begin
        written <= written + 10'd1;
      end
      if ((restore_state == RESTORE_PAYLOAD) && payload_finished) begin
        refill_done <= 1'b1;
      end
      if ((restore_state == RESTORE_PAYLOAD) && (written == write_beats)) begin
        refill_complete <= 1'b1;
      end
    end
  end

endmodule
