// Command queue of two entries with phase control, ring ownership and in-order completion.
module cse_sequencer #(
  parameter  int GRANULE     = 32,
  localparam int UNITS       = 1024 / GRANULE,
  localparam int COLUMN_BITS = (UNITS > 32) ? 6 : ((UNITS > 16) ? 5 : 4),
  localparam int WORD_BITS   = COLUMN_BITS + 9
) (
  input  logic                 clock,
  input  logic                 reset_n,
  input  logic                 boundary_reset_n,
  input  logic                 scan_en,
  // CONTROL
  input  logic                 ctrl_enable,
  input  logic                 ctrl_raw,
  input  logic [39:6]          save_base,
  // COMMAND PORT
  input  logic                 cmd_valid,
  output logic                 cmd_ready,
  input  logic                 cmd_restore,
  input  logic [5:0]           cmd_warp,
  input  logic [8:0]           cmd_count,
  output logic                 cmd_done,
  // RING
  output logic                 ring_start,
  output logic                 ring_restore_start,
  output logic                 ring_save,
  output logic                 ring_restore,
  output logic                 ring_bank,
  output logic                 expand_run,
  output logic [8:0]           ring_count,
  output logic                 ring_raw,
  output logic [33:0]          ring_area,
  input  logic                 save_drain_done,
  input  logic [WORD_BITS-1:0] allocated,
  input  logic                 refill_done,
  input  logic                 expand_done,
  // SAVE TABLE
  output logic                 table_start,
  output logic                 table_bank,
  output logic [8:0]           table_count,
  output logic [5:0]           table_warp,
  output logic [WORD_BITS-1:0] table_words,
  output logic [33:0]          table_area,
  input  logic                 table_done,
  // RESTORE TABLE
  output logic                 restore_start,
  output logic                 restore_bank,
  output logic [5:0]           restore_warp,
  output logic [8:0]           restore_count,
  input  logic                 restore_table_done,
  input  logic                 restore_drop,
  input  logic                 restore_idle,
  // STATUS AND EVENTS
  output logic                 busy,
  output logic [1:0]           commands,
  output logic                 save_completed,
  output logic                 restore_completed,
  output logic                 bad_command,
  // QUEUE STATE
  output logic                 queue_head,
  output logic [1:0]           queue_valid,
  output logic [1:0]           queue_restore,
  output logic [5:0]           queue_warp [2]
);

  typedef enum logic [2:0] {
    PHASE_WAITING,
    PHASE_RING,
    PHASE_HELD,
    PHASE_TABLE,
    PHASE_FINISHED
  } phase_t;

  logic                 entry_valid [2];
  logic                 entry_restore [2];
  logic                 entry_raw [2];
  logic                 entry_drop [2];
  logic [5:0]           entry_warp [2];
  logic [8:0]           entry_count [2];
  logic [WORD_BITS-1:0] entry_words [2];
  logic [33:0]          entry_area [2];
  logic                 entry_fresh [2];
  phase_t               entry_phase [2];
  logic                 head;
  logic                 tail;
  logic                 take;
  logic                 finish;
  logic                 entry_bad [2];
  logic                 needs_ring [2];
  logic                 past_ring [2];
  logic                 needs_table [2];
  logic                 needs_restore [2];
  logic                 head_blocks;
  logic                 ring_busy;
  logic                 ring_grant;
  logic                 ring_entry;
  logic                 save_ring_finish;
  logic                 restore_ring_finish;
  logic                 table_busy;
  logic                 table_grant;
  logic                 table_entry;
  logic                 restore_busy;
  logic                 restore_grant;
  logic                 restore_entry;
  logic                 counted [2];
  logic                 save_waits;

  // COMMAND INTAKE
  assign take = cmd_valid && cmd_ready;
  assign tail = entry_valid[head] ? !head : head;
  assign finish = entry_valid[head] && (entry_phase[head] == PHASE_FINISHED);
  assign commands = {1'b0, entry_valid[0]} + {1'b0, entry_valid[1]};
  assign busy = entry_valid[0] || entry_valid[1];

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      head <= 1'b0;
      cmd_done <= 1'b0;
      save_completed <= 1'b0;
      restore_completed <= 1'b0;
      bad_command <= 1'b0;
    end else begin
      head <= head ^ finish;
      cmd_done <= finish;
      save_completed <= finish && !entry_restore[head];
      restore_completed <= finish && entry_restore[head];
      bad_command <= (entry_fresh[0] && entry_bad[0]) || (entry_fresh[1] && entry_bad[1]);
    end
  end

  // A command held from cycle L1 of a reset waits for the engine to leave it, so ready falls with the
  // boundary reset register, a cycle ahead of the unit reset.
  always_ff @(posedge clock) begin
    if (!reset_n || !boundary_reset_n) begin
      cmd_ready <= 1'b0;
    end else begin
      cmd_ready <= cmd_valid && !cmd_ready && ctrl_enable && !(counted[0] && counted[1]) && !save_waits;
    end
  end

  // COMMANDS COUNTED
  // A command counts from the cycle after its handshake through its cmd_done cycle, so the entry of a
  // command whose cmd_done is high still holds its restore flag and warp.
  always_ff @(posedge clock) begin
    for (int entry = 0; entry < 2; entry++) begin
      if (!reset_n) begin
        counted[entry] <= 1'b0;
      end else begin
        counted[entry] <= entry_valid[entry] || (take && (tail == 1'(entry)));
      end
    end
  end

  // A save of a warp waits on the port while a restore of that warp is counted, because the register
  // file holds the register that the save's handshake asked for and the restore may still write it.
  assign save_waits = !cmd_restore && ((counted[0] && entry_restore[0] && (entry_warp[0] == cmd_warp))
                                       || (counted[1] && entry_restore[1] && (entry_warp[1] == cmd_warp)));

  assign queue_head = head;
  assign queue_valid = {entry_valid[1], entry_valid[0]};
  assign queue_restore = {entry_restore[1], entry_restore[0]};
  assign queue_warp = entry_warp;

  // GRANTS
  // A command waits for one cycle after it is taken, while its count is checked and its area is formed.
  always_comb begin
    for (int entry = 0; entry < 2; entry++) begin
      entry_bad[entry] = (entry_count[entry] == 9'd0) || (entry_count[entry] > 9'd256);
      needs_ring[entry] = entry_valid[entry] && !entry_fresh[entry]
                          && (entry_restore[entry] ? (entry_phase[entry] == PHASE_HELD) : (entry_phase[entry] == PHASE_WAITING));
      past_ring[entry] = !entry_valid[entry]
                         || (entry_phase[entry] == PHASE_FINISHED)
                         || (!entry_restore[entry] && ((entry_phase[entry] == PHASE_HELD) || (entry_phase[entry] == PHASE_TABLE)));
      needs_table[entry] = entry_valid[entry] && !entry_restore[entry] && (entry_phase[entry] == PHASE_HELD);
      needs_restore[entry] = entry_valid[entry] && !entry_fresh[entry] && entry_restore[entry]
                             && (entry_phase[entry] == PHASE_WAITING);
    end
  end

  // A younger restore waits for an older restore still on the restore stream and for an older save of its warp.
  assign head_blocks = entry_valid[head]
                       && (entry_restore[head] ? (entry_phase[head] != PHASE_RING) && (entry_phase[head] != PHASE_FINISHED)
                                               : (entry_warp[head] == entry_warp[!head]));

  assign ring_grant = !ring_busy && (needs_ring[head] || (needs_ring[!head] && past_ring[head]));
  assign ring_entry = needs_ring[head] ? head : !head;
  assign table_grant = !table_busy && (needs_table[head] || needs_table[!head]);
  assign table_entry = needs_table[head] ? head : !head;
  assign restore_grant = !restore_busy && restore_idle && (needs_restore[head] || (needs_restore[!head] && !head_blocks));
  assign restore_entry = needs_restore[head] ? head : !head;
  assign save_ring_finish = ring_save && save_drain_done;
  assign restore_ring_finish = ring_restore && refill_done && (entry_drop[ring_bank] || expand_done);

  // ENTRIES
  always_ff @(posedge clock) begin
    for (int entry = 0; entry < 2; entry++) begin
      if (!reset_n) begin
        entry_valid[entry] <= 1'b0;
      end else if (take && (tail == 1'(entry))) begin
        entry_valid[entry] <= 1'b1;
      end else if (finish && (head == 1'(entry))) begin
        entry_valid[entry] <= 1'b0;
      end
    end
  end

  for (genvar entry = 0; entry < 2; entry++) begin : gen_entry
    logic        entry_clock;
    logic        restore;
    logic [5:0]  warp;
    logic [8:0]  count;
    logic        raw;
    logic [33:0] area;

    // The area starts as the save base and takes the warp offset in the next cycle.
    cse_clock_gate u_entry_gate (
      .clock       (clock),
      .enable      ((take && (tail == 1'(entry))) || entry_fresh[entry]),
      .scan_en     (scan_en),
      .gated_clock (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      if (entry_fresh[entry]) begin
        area <= area + {19'd0, warp, 9'd0} + {23'd0, warp, 5'd0};
      end else begin
        restore <= cmd_restore;
        warp <= cmd_warp;
        count <= cmd_count;
        raw <= ctrl_raw;
        area <= save_base;
      end
    end

    assign entry_restore[entry] = restore;
    assign entry_warp[entry] = warp;
    assign entry_count[entry] = count;
    assign entry_raw[entry] = raw;
    assign entry_area[entry] = area;
  end

  always_ff @(posedge clock) begin
    for (int entry = 0; entry < 2; entry++) begin
      if (!reset_n) begin
        entry_fresh[entry] <= 1'b0;
      end else begin
        entry_fresh[entry] <= take && (tail == 1'(entry));
      end
    end
  end

  // A phase returns to waiting when its command completes, so taking a command leaves it alone.
  always_ff @(posedge clock) begin
    for (int entry = 0; entry < 2; entry++) begin
      if (!reset_n) begin
        entry_phase[entry] <= PHASE_WAITING;
        entry_drop[entry] <= 1'b0;
        entry_words[entry] <= '0;
      end else if (finish && (head == 1'(entry))) begin
        entry_phase[entry] <= PHASE_WAITING;
      end else if (entry_fresh[entry]) begin
        entry_drop[entry] <= 1'b0;
        if (entry_bad[entry]) begin
          entry_phase[entry] <= PHASE_FINISHED;
        end
      end else begin
        if (ring_grant && (ring_entry == 1'(entry))) begin
          entry_phase[entry] <= PHASE_RING;
        end
        if (save_ring_finish && (ring_bank == 1'(entry))) begin
          entry_phase[entry] <= PHASE_HELD;
          entry_words[entry] <= allocated;
        end
        if (restore_ring_finish && (ring_bank == 1'(entry))) begin
          entry_phase[entry] <= PHASE_FINISHED;
        end
        if (table_grant && (table_entry == 1'(entry))) begin
          entry_phase[entry] <= PHASE_TABLE;
        end
        if (table_done && (table_bank == 1'(entry))) begin
          entry_phase[entry] <= PHASE_FINISHED;
        end
        if (restore_grant && (restore_entry == 1'(entry))) begin
          entry_phase[entry] <= PHASE_TABLE;
        end
        if (restore_table_done && (restore_bank == 1'(entry))) begin
          entry_phase[entry] <= PHASE_HELD;
          entry_drop[entry] <= restore_drop;
        end
      end
    end
  end

  // RING OWNER
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      ring_busy <= 1'b0;
      ring_start <= 1'b0;
      ring_restore_start <= 1'b0;
      ring_save <= 1'b0;
      ring_restore <= 1'b0;
      ring_bank <= 1'b0;
    end else begin
      ring_start <= ring_grant;
      ring_restore_start <= ring_grant && entry_restore[ring_entry];
      if (ring_grant) begin
        ring_busy <= 1'b1;
        ring_bank <= ring_entry;
      end else if (save_ring_finish || restore_ring_finish) begin
        ring_busy <= 1'b0;
      end
      if (ring_start) begin
        ring_save <= !entry_restore[ring_bank];
        ring_restore <= entry_restore[ring_bank];
      end else if (save_ring_finish || restore_ring_finish) begin
        ring_save <= 1'b0;
        ring_restore <= 1'b0;
      end
    end
  end

  assign ring_area = entry_area[ring_bank];

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      expand_run <= 1'b0;
    end else begin
      expand_run <= ring_restore && !entry_drop[ring_bank];
    end
  end

  // TABLE OWNERS
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      table_busy <= 1'b0;
      table_start <= 1'b0;
      table_bank <= 1'b0;
      restore_busy <= 1'b0;
      restore_start <= 1'b0;
      restore_bank <= 1'b0;
    end else begin
      table_start <= table_grant;
      if (table_grant) begin
        table_busy <= 1'b1;
        table_bank <= table_entry;
      end else if (table_done) begin
        table_busy <= 1'b0;
      end
      restore_start <= restore_grant;
      if (restore_grant) begin
        restore_busy <= 1'b1;
        restore_bank <= restore_entry;
      end else if (restore_table_done) begin
        restore_busy <= 1'b0;
      end
    end
  end

  assign table_area = entry_area[table_bank];

  // PHASE PARAMETERS
  always_ff @(posedge clock) begin
    if (ring_grant) begin
      ring_count <= entry_count[ring_entry];
      ring_raw <= entry_raw[ring_entry];
    end
    if (table_grant) begin
      table_count <= entry_count[table_entry];
      table_warp <= entry_warp[table_entry];
      table_words <= entry_words[table_entry];
    end
    if (restore_grant) begin
      restore_warp <= entry_warp[restore_entry];
      restore_count <= entry_count[restore_entry];
    end
  end

endmodule
