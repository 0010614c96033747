// Register read intake that pairs the two beats of a register and classes it.
module cse_intake #(
  parameter  int GRANULE     = 32,
  localparam int UNITS       = 1024 / GRANULE,
  localparam int HALF_UNITS  = UNITS / 2,
  localparam int COLUMN_BITS = (UNITS > 32) ? 6 : ((UNITS > 16) ? 5 : 4),
  localparam int LANE_BITS   = COLUMN_BITS - 1
) (
  input  logic                 clock,
  input  logic                 reset_n,
  input  logic                 boundary_reset_n,
  input  logic                 scan_en,
  // REGISTER READ PORT
  input  logic                 rr_valid,
  output logic                 rr_ready,
  input  logic [511:0]         rr_data,
  input  logic [7:0]           rr_index,
  // RING
  input  logic                 ring_start,
  input  logic                 ring_save,
  input  logic [8:0]           ring_count,
  input  logic                 ring_raw,
  input  logic                 ring_space,
  // CLASSED REGISTER
  output logic                 class_valid,
  output logic [511:0]         class_low_data,
  output logic [511:0]         class_high_data,
  output logic [1:0]           class_code,
  output logic [UNITS-1:0]     class_mask,
  output logic [LANE_BITS-1:0] class_low_compact [HALF_UNITS],
  output logic [LANE_BITS-1:0] class_high_compact [HALF_UNITS],
  output logic [LANE_BITS:0]   class_words_low,
  output logic [LANE_BITS:0]   class_words_high,
  output logic [LANE_BITS+1:0] class_words,
  output logic [7:0]           class_index,
  output logic                 class_last,
  // EVENTS
  output logic                 stray_beat
);

  localparam logic [1:0] CLASS_ZERO    = 2'b00;
  localparam logic [1:0] CLASS_UNIFORM = 2'b01;
  localparam logic [1:0] CLASS_PACKED  = 2'b10;

  logic                  push;
  logic                  head_valid;
  logic                  head_clock;
  logic [511:0]          head_data;
  logic [7:0]            head_index;
  logic                  head_match;
  logic                  accept_low;
  logic                  accept_high;
  logic [7:0]            expected;
  logic [7:0]            expected_next;
  logic                  second_half;
  logic [9:0]            remaining;
  logic [9:0]            remaining_less;
  logic                  ready_idle;
  logic                  ready_push;
  logic [GRANULE-1:0]    reference;
  logic [HALF_UNITS-1:0] nonzero;
  logic [HALF_UNITS-1:0] equal;
  logic [2:0]            head_groups [HALF_UNITS/4];
  logic                  low_clock;
  logic [511:0]          low_data;
  logic [HALF_UNITS-1:0] low_nonzero;
  logic [HALF_UNITS-1:0] low_equal;
  logic [2:0]            low_groups [HALF_UNITS/4];
  logic                  high_valid;
  logic                  high_clock;
  logic [511:0]          high_data;
  logic [HALF_UNITS-1:0] high_nonzero;
  logic [HALF_UNITS-1:0] high_equal;
  logic [2:0]            high_groups [HALF_UNITS/4];
  logic [7:0]            high_index;
  logic                  high_last;
  logic                  raw;
  logic [HALF_UNITS-1:0] stored [2];
  logic [2:0]            group_count [2][HALF_UNITS/4];
  logic [LANE_BITS:0]    group_base [2][HALF_UNITS/4+1];
  logic [LANE_BITS-1:0]  prefix [2][HALF_UNITS];
  logic [LANE_BITS-1:0]  compact [2][HALF_UNITS];
  logic [LANE_BITS-1:0]  low_compact [HALF_UNITS];
  logic [LANE_BITS:0]    low_count;
  logic                  is_zero;
  logic                  is_uniform;
  logic [1:0]            code;
  logic                  class_clock;

  // HEAD REGISTER
  // Every beat taken is checked in the next cycle, so one register is enough behind the port.
  assign push = rr_valid && rr_ready;

  cse_clock_gate u_head_gate (
    .clock       (clock),
    .enable      (push),
    .scan_en     (scan_en),
    .gated_clock (head_clock)
  );

  always_ff @(posedge head_clock) begin
    head_data <= rr_data;
    head_index <= rr_index;
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      head_valid <= 1'b0;
    end else begin
      head_valid <= push;
    end
  end

  // INDEX CHECK
  assign head_match = (head_index == expected) && (remaining != 10'd0);
  assign accept_low = head_valid && head_match && !second_half;
  assign accept_high = head_valid && head_match && second_half;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      expected <= 8'd0;
      expected_next <= 8'd1;
      second_half <= 1'b0;
      remaining <= 10'd0;
      remaining_less <= 10'd0;
      stray_beat <= 1'b0;
    end else if (ring_start) begin
      expected <= 8'd0;
      expected_next <= 8'd1;
      second_half <= 1'b0;
      remaining <= {ring_count, 1'b0};
      remaining_less <= {ring_count, 1'b0} - 10'd1;
      stray_beat <= 1'b0;
    end else begin
      if (accept_high) begin
        expected <= expected_next;
        expected_next <= expected_next + 8'd1;
      end
      if (accept_low || accept_high) begin
        remaining <= remaining_less;
        remaining_less <= remaining_less - 10'd1;
      end
      second_half <= second_half ^ (accept_low | accept_high);
      stray_beat <= head_valid && !head_match;
    end
  end

  // READY
  // Both outcomes of the handshake in flight are prepared from registered state.
  assign ready_idle = (head_valid && head_match) ? (remaining > 10'd1) : (remaining > 10'd0);
  assign ready_push = (head_valid && head_match) ? (remaining > 10'd2) : (remaining > 10'd1);

  // Ready falls with the boundary reset register, a cycle ahead of the unit reset, so that no beat is
  // taken in the first cycle in which the engine is in reset.
  always_ff @(posedge clock) begin
    if (!reset_n || !boundary_reset_n) begin
      rr_ready <= 1'b0;
    end else begin
      rr_ready <= ring_save && !ring_start && ring_space && (push ? ready_push : ready_idle);
    end
  end

  // LANE TESTS
  assign reference = second_half ? low_data[GRANULE-1:0] : head_data[GRANULE-1:0];

  always_comb begin
    for (int unit = 0; unit < HALF_UNITS; unit++) begin
      nonzero[unit] = |head_data[unit*GRANULE +: GRANULE];
      equal[unit] = (head_data[unit*GRANULE +: GRANULE] == reference);
    end
    // stored lanes counted in groups of four
    for (int group = 0; group < HALF_UNITS / 4; group++) begin
      head_groups[group] = '0;
      for (int unit = 4 * group; unit < 4 * group + 4; unit++) begin
        head_groups[group] = head_groups[group] + 3'(nonzero[unit] || ring_raw);
      end
    end
  end

  // FIRST HALF
  cse_clock_gate u_low_gate (
    .clock       (clock),
    .enable      (accept_low),
    .scan_en     (scan_en),
    .gated_clock (low_clock)
  );

  always_ff @(posedge low_clock) begin
    low_data <= head_data;
    low_nonzero <= nonzero;
    low_equal <= equal;
    low_groups <= head_groups;
  end

  // SECOND HALF
  cse_clock_gate u_high_gate (
    .clock       (clock),
    .enable      (accept_high),
    .scan_en     (scan_en),
    .gated_clock (high_clock)
  );

  always_ff @(posedge high_clock) begin
    high_data <= head_data;
    high_nonzero <= nonzero;
    high_equal <= equal;
    high_groups <= head_groups;
    high_index <= expected;
    high_last <= (remaining == 10'd1);
    raw <= ring_raw;
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      high_valid <= 1'b0;
    end else begin
      high_valid <= accept_high;
    end
  end

  // COMPACTION
  // A uniform register stores lane 0, which is also its first nonzero lane, so the slot order of the
  // stored lanes serves every class. The first half is placed while the second one is tested.
  always_comb begin
    stored[0] = low_nonzero | {HALF_UNITS{ring_raw}};
    stored[1] = high_nonzero | {HALF_UNITS{raw}};
    for (int half = 0; half < 2; half++) begin
      group_count[half] = (half == 0) ? low_groups : high_groups;
      for (int group = 0; group <= HALF_UNITS / 4; group++) begin
        group_base[half][group] = '0;
        for (int earlier = 0; earlier < group; earlier++) begin
          group_base[half][group] = group_base[half][group] + (LANE_BITS+1)'(group_count[half][earlier]);
        end
      end
      for (int unit = 0; unit < HALF_UNITS; unit++) begin
        prefix[half][unit] = LANE_BITS'(group_base[half][unit/4]);
        for (int lane = 4 * (unit / 4); lane < unit; lane++) begin
          prefix[half][unit] = prefix[half][unit] + LANE_BITS'(stored[half][lane]);
        end
      end
      for (int slot = 0; slot < HALF_UNITS; slot++) begin
        compact[half][slot] = '0;
        for (int unit = 0; unit < HALF_UNITS; unit++) begin
          if (stored[half][unit] && (prefix[half][unit] == LANE_BITS'(slot))) begin
            compact[half][slot] = compact[half][slot] | LANE_BITS'(unit);
          end
        end
      end
    end
  end

  always_ff @(posedge high_clock) begin
    low_compact <= compact[0];
    low_count <= group_base[0][HALF_UNITS/4];
  end

  // CLASS
  assign is_zero = !(|low_nonzero) && !(|high_nonzero);
  assign is_uniform = (&low_equal) && (&high_equal) && low_nonzero[0];

  always_comb begin
    if (raw || !(is_zero || is_uniform)) begin
      code = CLASS_PACKED;
    end else if (is_uniform) begin
      code = CLASS_UNIFORM;
    end else begin
      code = CLASS_ZERO;
    end
  end

  cse_clock_gate u_class_gate (
    .clock       (clock),
    .enable      (high_valid),
    .scan_en     (scan_en),
    .gated_clock (class_clock)
  );

  always_ff @(posedge class_clock) begin
    class_low_data <= low_data;
    class_high_data <= high_data;
    class_code <= code;
    class_index <= high_index;
    class_last <= high_last;
    class_low_compact <= low_compact;
    class_high_compact <= compact[1];
    if (raw || is_uniform) begin
      class_mask <= '1;
    end else begin
      class_mask <= {high_nonzero, low_nonzero};
    end
    if (code == CLASS_PACKED) begin
      class_words_low <= low_count;
      class_words_high <= group_base[1][HALF_UNITS/4];
      class_words <= {1'b0, low_count} + {1'b0, group_base[1][HALF_UNITS/4]};
    end else begin
      class_words_low <= {{LANE_BITS{1'b0}}, code == CLASS_UNIFORM};
      class_words_high <= '0;
      class_words <= {{(LANE_BITS+1){1'b0}}, code == CLASS_UNIFORM};
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      class_valid <= 1'b0;
    end else begin
      class_valid <= high_valid;
    end
  end

endmodule
