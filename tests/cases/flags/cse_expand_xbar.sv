// Expansion crossbar that reads each half register from the banks and writes it back with zero fill.
module cse_expand_xbar #(
  parameter  int GRANULE     = 32,
  localparam int UNITS       = 1024 / GRANULE,
  localparam int HALF_UNITS  = UNITS / 2,
  localparam int BANK_WORDS  = 64 / GRANULE,
  localparam int COLUMN_BITS = (UNITS > 32) ? 6 : ((UNITS > 16) ? 5 : 4),
  localparam int WORD_BITS   = COLUMN_BITS + 9,
  localparam int DESC_WIDTH  = 2 + UNITS
) (
  input  logic                  clock,
  input  logic                  reset_n,
  input  logic                  scan_en,
  // RING
  input  logic                  ring_start,
  input  logic                  run,
  input  logic [8:0]            ring_count,
  input  logic [WORD_BITS-1:0]  header_words,
  // DESCRIPTOR READ
  output logic                  desc_read_valid,
  output logic [7:0]            desc_read_index,
  input  logic [DESC_WIDTH-1:0] desc_read_data,
  // REFILL PROGRESS
  input  logic [WORD_BITS-1:0]  refilled,
  input  logic                  refill_all,
  output logic [WORD_BITS-1:0]  consumed,
  output logic                  all_issued,
  // BANK READS
  output logic [15:0]           bank_read_valid,
  output logic [15:0][5:0]      bank_read_row,
  input  logic [15:0][63:0]     bank_read_data,
  // WRITE-BACK PORT
  output logic                  wb_valid,
  input  logic                  wb_ready,
  output logic [511:0]          wb_data,
  output logic [7:0]            wb_index,
  // EVENTS
  output logic                  done,
  output logic                  register_restored,
  output logic                  reserved_class,
  output logic                  payload_length
);

  localparam logic [1:0] CLASS_UNIFORM  = 2'b01;
  localparam logic [1:0] CLASS_PACKED   = 2'b10;
  localparam logic [1:0] CLASS_RESERVED = 2'b11;
  localparam int SKID_ENTRIES = 3;
  localparam logic [2:0] OUTPUT_ENTRIES = 3'd4;
  localparam logic [2:0] CAPACITY = 3'd6;  // bank read, lane and output registers

  // DESCRIPTOR FETCH
  // A descriptor reaches the raw queue three cycles after its request. Three requests may be out, one for
  // each place in the raw queue and the predecode register, which sustains one register every 2 cycles.
  localparam logic [1:0] FETCH_CREDITS = 2'd3;

  logic [8:0]                 next_desc;
  logic [1:0]                 outstanding;
  logic [1:0]                 fetch_pending;
  logic                       arrive;
  logic [1:0]                 raw_valid;
  logic [DESC_WIDTH-1:0]      raw_desc [2];
  logic                       raw_keep;
  logic                       pre_load;
  logic                       decode_load;

  assign desc_read_valid = run && (next_desc < ring_count) && (outstanding != FETCH_CREDITS);
  assign desc_read_index = next_desc[7:0];
  assign arrive = fetch_pending[1];
  assign raw_keep = raw_valid[0] && !pre_load;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      next_desc <= 9'd0;
      outstanding <= 2'd0;
      fetch_pending <= 2'd0;
      raw_valid <= 2'd0;
    end else if (ring_start) begin
      next_desc <= 9'd0;
      outstanding <= 2'd0;
      fetch_pending <= 2'd0;
      raw_valid <= 2'd0;
    end else begin
      if (desc_read_valid) begin
        next_desc <= next_desc + 9'd1;
      end
      outstanding <= outstanding + {1'b0, desc_read_valid} - {1'b0, decode_load};
      fetch_pending <= {fetch_pending[0], desc_read_valid};
      if (raw_keep) begin
        raw_valid[1] <= raw_valid[1] || arrive;
      end else begin
        raw_valid[0] <= raw_valid[1] || arrive;
        raw_valid[1] <= raw_valid[1] && arrive;
      end
    end
  end

  // RAW QUEUE
  always_ff @(posedge clock) begin
    if (!raw_keep && (raw_valid[1] || arrive)) begin
      raw_desc[0] <= raw_valid[1] ? raw_desc[1] : desc_read_data;
    end
    if (arrive && (raw_keep || raw_valid[1])) begin
      raw_desc[1] <= desc_read_data;
    end
  end

  // PREDECODE
  logic [1:0]                 raw_code;
  logic [UNITS-1:0]           raw_mask;
  logic                       raw_packed;
  logic                       raw_uniform;
  logic [2:0]                 group_count [UNITS/4];
  logic [COLUMN_BITS-1:0]     group_base [2][HALF_UNITS/4+1];
  logic [COLUMN_BITS:0]       raw_count [2];
  logic [COLUMN_BITS-1:0]     raw_prefix [2][HALF_UNITS];
  logic [COLUMN_BITS:0]       raw_start [2];
  logic [UNITS-1:0]           raw_span [2];
  logic                       pre_valid;
  logic [1:0]                 pre_code;
  logic [UNITS-1:0]           pre_lane;
  logic [COLUMN_BITS-1:0]     pre_prefix [2][HALF_UNITS];
  logic [COLUMN_BITS:0]       pre_count [2];
  logic [COLUMN_BITS:0]       pre_start [2];
  logic [COLUMN_BITS+1:0]     pre_start_next [2];
  logic [UNITS-1:0]           pre_span [2];
  logic                       pre_empty [2];
  logic [7:0]                 held_index;
  logic                       pre_clock;

  assign raw_code = raw_desc[0][DESC_WIDTH-1:DESC_WIDTH-2];
  assign raw_mask = raw_desc[0][UNITS-1:0];
  assign raw_packed = (raw_code == CLASS_PACKED);
  assign raw_uniform = (raw_code == CLASS_UNIFORM);
  assign pre_load = raw_valid[0] && (!pre_valid || decode_load);

  always_comb begin
    for (int group = 0; group < UNITS / 4; group++) begin
      group_count[group] = 3'(raw_mask[4*group]) + 3'(raw_mask[4*group+1]) + 3'(raw_mask[4*group+2])
                           + 3'(raw_mask[4*group+3]);
    end
    for (int half = 0; half < 2; half++) begin
      for (int group = 0; group <= HALF_UNITS / 4; group++) begin
        group_base[half][group] = '0;
        for (int earlier = 0; earlier < group; earlier++) begin
          group_base[half][group] = group_base[half][group] + COLUMN_BITS'(group_count[half*HALF_UNITS/4 + earlier]);
        end
      end
      for (int lane = 0; lane < HALF_UNITS; lane++) begin
        raw_prefix[half][lane] = group_base[half][lane/4];
        for (int earlier = 4 * (lane / 4); earlier < lane; earlier++) begin
          raw_prefix[half][lane] = raw_prefix[half][lane] + COLUMN_BITS'(raw_mask[half*HALF_UNITS + earlier]);
        end
      end
      raw_count[half] = raw_packed ? (COLUMN_BITS+1)'(group_base[half][HALF_UNITS/4]) : (COLUMN_BITS+1)'(raw_uniform);
    end
    raw_start[0] = '0;
    raw_start[1] = raw_packed ? raw_count[0] : '0;
    // words of each half as a run of ones, turned to its first slot by the decode
    for (int half = 0; half < 2; half++) begin
      for (int column = 0; column < UNITS; column++) begin
        raw_span[half][column] = (COLUMN_BITS+1)'(column) < raw_count[half];
      end
    end
  end

  cse_clock_gate u_pre_gate (
    .clock       (clock),
    .enable      (pre_load),
    .scan_en     (scan_en),
    .gated_clock (pre_clock)
  );

  always_ff @(posedge pre_clock) begin
    pre_code <= raw_code;
    for (int unit = 0; unit < UNITS; unit++) begin
      pre_lane[unit] <= raw_packed ? raw_mask[unit] : raw_uniform;
    end
    for (int lane = 0; lane < HALF_UNITS; lane++) begin
      pre_prefix[0][lane] <= raw_packed ? raw_prefix[0][lane] : '0;
      pre_prefix[1][lane] <= raw_packed ? raw_prefix[1][lane] : '0;
    end
    for (int half = 0; half < 2; half++) begin
      pre_count[half] <= raw_count[half];
      pre_start[half] <= raw_start[half];
      pre_start_next[half] <= (COLUMN_BITS+2)'(raw_start[half]) + (COLUMN_BITS+2)'(UNITS);
      pre_span[half] <= raw_span[half];
      pre_empty[half] <= (raw_count[half] == '0);
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      pre_valid <= 1'b0;
      held_index <= 8'd0;
    end else if (ring_start) begin
      pre_valid <= 1'b0;
      held_index <= 8'd0;
    end else begin
      if (pre_load) begin
        pre_valid <= 1'b1;
      end else if (decode_load) begin
        pre_valid <= 1'b0;
      end
      if (decode_load) begin
        held_index <= held_index + 8'd1;
      end
    end
  end

  // DECODE
  logic [WORD_BITS-1:0]       pointer;
  logic [COLUMN_BITS-1:0]     half_column [2];
  logic [WORD_BITS-1:0]       half_start [2];
  logic [WORD_BITS-1:0]       half_start_next [2];
  logic [WORD_BITS-1:0]       register_end;
  logic [UNITS-1:0]           rotate [COLUMN_BITS+1][2];
  logic [15:0]                bank_enable [2];
  logic [15:0]                bank_wrap [2];

  always_comb begin
    register_end = pointer + WORD_BITS'(pre_start[1]) + WORD_BITS'(pre_count[1]);
    for (int half = 0; half < 2; half++) begin
      half_start[half] = pointer + WORD_BITS'(pre_start[half]);
      half_column[half] = pointer[COLUMN_BITS-1:0] + pre_start[half][COLUMN_BITS-1:0];
      half_start_next[half] = pointer + WORD_BITS'(pre_start_next[half]);
      rotate[0][half] = pre_span[half];
      for (int stage = 0; stage < COLUMN_BITS; stage++) begin
        for (int column = 0; column < UNITS; column++) begin
          rotate[stage+1][half][column] = half_column[half][stage] ? rotate[stage][half][(column + UNITS - (1 << stage)) % UNITS]
                                                                   : rotate[stage][half][column];
        end
      end
      for (int bank = 0; bank < 16; bank++) begin
        bank_enable[half][bank] = |rotate[COLUMN_BITS][half][bank*BANK_WORDS +: BANK_WORDS];
        bank_wrap[half][bank] = COLUMN_BITS'(bank * BANK_WORDS + BANK_WORDS - 1) < half_column[half];
      end
    end
  end

  // DECODED REGISTER
  logic                       decode_valid;
  logic                       decode_half;
  logic [7:0]                 decode_index;
  logic                       decode_last;
  logic [WORD_BITS-1:0]       decode_end;
  logic [COLUMN_BITS-1:0]     decode_column [2][HALF_UNITS];
  logic [HALF_UNITS-1:0]      decode_lane [2];
  logic [15:0]                decode_bank [2];
  logic [15:0]                decode_wrap [2];
  logic [5:0]                 decode_row [2];
  logic [5:0]                 decode_row_next [2];
  logic [WORD_BITS:0]         decode_need [2];
  logic                       decode_empty [2];
  logic                       decode_clock;
  logic                       issue;
  logic                       issue_high;

  assign decode_load = pre_valid && (!decode_valid || issue_high);

  cse_clock_gate u_decode_gate (
    .clock       (clock),
    .enable      (decode_load),
    .scan_en     (scan_en),
    .gated_clock (decode_clock)
  );

  always_ff @(posedge decode_clock) begin
    decode_index <= held_index;
    decode_last <= ({1'b0, held_index} + 9'd1 == ring_count);
    decode_end <= register_end;
    for (int half = 0; half < 2; half++) begin
      for (int lane = 0; lane < HALF_UNITS; lane++) begin
        decode_column[half][lane] <= half_column[half] + pre_prefix[half][lane];
      end
      decode_lane[half] <= pre_lane[half*HALF_UNITS +: HALF_UNITS];
      decode_bank[half] <= bank_enable[half];
      decode_wrap[half] <= bank_wrap[half];
      decode_row[half] <= half_start[half][COLUMN_BITS +: 6];
      decode_row_next[half] <= half_start_next[half][COLUMN_BITS +: 6];
      decode_need[half] <= (half == 0) ? {1'b0, pointer} + (WORD_BITS+1)'(pre_count[0]) : {1'b0, register_end};
      decode_empty[half] <= pre_empty[half];
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      pointer <= '0;
      decode_valid <= 1'b0;
      decode_half <= 1'b0;
      reserved_class <= 1'b0;
    end else if (ring_start) begin
      pointer <= '0;
      decode_valid <= 1'b0;
      decode_half <= 1'b0;
      reserved_class <= 1'b0;
    end else begin
      reserved_class <= decode_load && (pre_code == CLASS_RESERVED);
      if (decode_load) begin
        pointer <= register_end;
        decode_valid <= 1'b1;
        decode_half <= 1'b0;
      end else if (issue_high) begin
        decode_valid <= 1'b0;
      end else if (issue) begin
        decode_half <= 1'b1;
      end
    end
  end

  // ISSUE
  logic [2:0]                 inflight;
  logic                       data_ready;
  logic                       take;

  // A half is issued only while the stages behind the macros can hold every half in flight, because the
  // macro output is not held. The issue sees a take a cycle late, so full rate needs six places.
  assign data_ready = decode_empty[decode_half] || refill_all || ({1'b0, refilled} >= decode_need[decode_half]);
  assign issue = run && decode_valid && data_ready && (inflight < CAPACITY);
  assign issue_high = issue && decode_half;

  always_comb begin
    for (int bank = 0; bank < 16; bank++) begin
      bank_read_valid[bank] = issue && decode_bank[decode_half][bank];
      bank_read_row[bank] = decode_wrap[decode_half][bank] ? decode_row_next[decode_half] : decode_row[decode_half];
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      inflight <= 3'd0;
      consumed <= '0;
      all_issued <= 1'b0;
    end else if (ring_start) begin
      inflight <= 3'd0;
      consumed <= '0;
      all_issued <= 1'b0;
    end else begin
      if (issue && !take) begin
        inflight <= inflight + 3'd1;
      end else if (take && !issue) begin
        inflight <= inflight - 3'd1;
      end
      if (issue_high) begin
        consumed <= decode_end;
      end
      all_issued <= all_issued || (issue_high && decode_last);
    end
  end

  // READ PIPELINE
  logic                       stage_valid [2];
  logic [COLUMN_BITS-1:0]     stage_column [2][HALF_UNITS];
  logic [HALF_UNITS-1:0]      stage_lane [2];
  logic [7:0]                 stage_index [2];
  logic                       stage_half [2];
  logic                       stage_last [2];
  logic                       bank_valid;
  logic [UNITS-1:0]           bank_select [HALF_UNITS];
  logic [7:0]                 bank_index;
  logic                       bank_half;
  logic                       bank_last;
  logic                       bank_clock;
  logic                       bank_moves;
  logic                       lane_valid;
  logic                       lane_moves;
  logic [2:0]                 output_count;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      stage_valid[0] <= 1'b0;
      stage_valid[1] <= 1'b0;
      bank_valid <= 1'b0;
    end else begin
      stage_valid[0] <= issue;
      stage_valid[1] <= stage_valid[0];
      bank_valid <= stage_valid[1] || (bank_valid && !bank_moves);
    end
  end

  always_ff @(posedge clock) begin
    stage_column[0] <= decode_column[decode_half];
    stage_lane[0] <= decode_lane[decode_half];
    stage_index[0] <= decode_index;
    stage_half[0] <= decode_half;
    stage_last[0] <= decode_last;
    stage_column[1] <= stage_column[0];
    stage_lane[1] <= stage_lane[0];
    stage_index[1] <= stage_index[0];
    stage_half[1] <= stage_half[0];
    stage_last[1] <= stage_last[0];
  end

  // The bank read registers load exactly when this stage does. The word selects are held one-hot, with
  // the zero fill folded in, so the one-cycle path to the lane register is a plain AND-OR.
  cse_clock_gate u_bank_gate (
    .clock       (clock),
    .enable      (stage_valid[1]),
    .scan_en     (scan_en),
    .gated_clock (bank_clock)
  );

  always_ff @(posedge bank_clock) begin
    for (int lane = 0; lane < HALF_UNITS; lane++) begin
      for (int column = 0; column < UNITS; column++) begin
        bank_select[lane][column] <= stage_lane[1][lane] && (stage_column[1][lane] == COLUMN_BITS'(column));
      end
    end
    bank_index <= stage_index[1];
    bank_half <= stage_half[1];
    bank_last <= stage_last[1];
  end

  // LANE REGISTER
  logic [GRANULE-1:0]         column_word [UNITS];
  logic [511:0]               lane_word;
  logic                       lane_clock;
  logic [511:0]               lane_data;
  logic [7:0]                 lane_index;
  logic                       lane_half;
  logic                       lane_last;

  assign lane_moves = lane_valid && (output_count < OUTPUT_ENTRIES);
  assign bank_moves = bank_valid && (!lane_valid || lane_moves);

  always_comb begin
    for (int column = 0; column < UNITS; column++) begin
      column_word[column] = bank_read_data[column / BANK_WORDS][(column % BANK_WORDS)*GRANULE +: GRANULE];
    end
    for (int lane = 0; lane < HALF_UNITS; lane++) begin
      lane_word[lane*GRANULE +: GRANULE] = '0;
      for (int column = 0; column < UNITS; column++) begin
        lane_word[lane*GRANULE +: GRANULE] = lane_word[lane*GRANULE +: GRANULE]
                                             | (column_word[column] & {GRANULE{bank_select[lane][column]}});
      end
    end
  end

  cse_clock_gate u_lane_gate (
    .clock       (clock),
    .enable      (bank_moves),
    .scan_en     (scan_en),
    .gated_clock (lane_clock)
  );

  always_ff @(posedge lane_clock) begin
    lane_data <= lane_word;
    lane_index <= bank_index;
    lane_half <= bank_half;
    lane_last <= bank_last;
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      lane_valid <= 1'b0;
    end else begin
      lane_valid <= bank_moves || (lane_valid && !lane_moves);
    end
  end

  // OUTPUT BUFFER
  logic [1:0]                 skid_count;
  logic [1:0]                 skid_read;
  logic [1:0]                 skid_write;
  logic [511:0]               skid_data [SKID_ENTRIES];
  logic [7:0]                 skid_index [SKID_ENTRIES];
  logic                       skid_half [SKID_ENTRIES];
  logic                       skid_last [SKID_ENTRIES];
  logic                       output_load;
  logic                       from_skid;
  logic                       from_lane;
  logic                       skid_push;
  logic                       output_clock;
  logic [511:0]               skid_head_data;
  logic [7:0]                 skid_head_index;
  logic                       skid_head_half;
  logic                       skid_head_last;
  logic                       output_half;
  logic                       output_last;

  assign take = wb_valid && wb_ready;
  assign output_count = {2'd0, wb_valid} + {1'b0, skid_count};
  assign output_load = !wb_valid || take;
  assign from_skid = output_load && (skid_count != 2'd0);
  assign from_lane = output_load && (skid_count == 2'd0) && lane_moves;
  assign skid_push = lane_moves && !from_lane;

  for (genvar entry = 0; entry < SKID_ENTRIES; entry++) begin : gen_skid
    logic         entry_clock;
    logic [511:0] data;
    logic [7:0]   index;
    logic         half;
    logic         last;

    cse_clock_gate u_skid_gate (
      .clock       (clock),
      .enable      (skid_push && (skid_write == 2'(entry))),
      .scan_en     (scan_en),
      .gated_clock (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      data <= lane_data;
      index <= lane_index;
      half <= lane_half;
      last <= lane_last;
    end

    assign skid_data[entry] = data;
    assign skid_index[entry] = index;
    assign skid_half[entry] = half;
    assign skid_last[entry] = last;
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      skid_count <= 2'd0;
      skid_read <= 2'd0;
      skid_write <= 2'd0;
      wb_valid <= 1'b0;
    end else begin
      if (skid_push && !from_skid) begin
        skid_count <= skid_count + 2'd1;
      end else if (from_skid && !skid_push) begin
        skid_count <= skid_count - 2'd1;
      end
      if (from_skid) begin
        skid_read <= (skid_read == 2'(SKID_ENTRIES - 1)) ? 2'd0 : skid_read + 2'd1;
      end
      if (skid_push) begin
        skid_write <= (skid_write == 2'(SKID_ENTRIES - 1)) ? 2'd0 : skid_write + 2'd1;
      end
      if (output_load) begin
        wb_valid <= (skid_count != 2'd0) || lane_moves;
      end
    end
  end

  cse_clock_gate u_output_gate (
    .clock       (clock),
    .enable      (from_skid || from_lane || !reset_n),
    .scan_en     (scan_en),
    .gated_clock (output_clock)
  );

  always_comb begin
    skid_head_data = '0;
    skid_head_index = '0;
    skid_head_half = 1'b0;
    skid_head_last = 1'b0;
    for (int entry = 0; entry < SKID_ENTRIES; entry++) begin
      if (skid_read == 2'(entry)) begin
        skid_head_data = skid_data[entry];
        skid_head_index = skid_index[entry];
        skid_head_half = skid_half[entry];
        skid_head_last = skid_last[entry];
      end
    end
  end

  // The source of the next beat is known from registered state, so wb_ready only reaches the clock gate.
  always_ff @(posedge output_clock) begin
    if (skid_count != 2'd0) begin
      wb_data <= skid_head_data;
    end else begin
      wb_data <= lane_data;
    end
  end

  // The index is known from reset on, although only wb_valid qualifies it.
  always_ff @(posedge output_clock) begin
    if (!reset_n) begin
      wb_index <= '0;
      output_half <= 1'b0;
      output_last <= 1'b0;
    end else if (skid_count != 2'd0) begin
      wb_index <= skid_head_index;
      output_half <= skid_head_half;
      output_last <= skid_head_last;
    end else begin
      wb_index <= lane_index;
      output_half <= lane_half;
      output_last <= lane_last;
    end
  end

  // COMPLETION
  logic [WORD_BITS-1:0]       expected_words;

  always_ff @(posedge clock) begin
    if (ring_start) begin
      expected_words <= header_words;
    end
  end

  logic [2:0] length_late;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      done <= 1'b0;
      register_restored <= 1'b0;
      length_late <= 3'd0;
    end else begin
      length_late <= {length_late[1:0], take && output_half && output_last && (pointer != expected_words)};
      if (ring_start) begin
        done <= 1'b0;
        register_restored <= 1'b0;
      end else begin
        register_restored <= take && output_half;
        if (take && output_half && output_last) begin
          done <= 1'b1;
        end
      end
    end
  end

  assign payload_length = length_late[2];

endmodule
