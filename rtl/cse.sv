// Context save engine top level.
module cse #(
  parameter int GRANULE = 32
) (
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic         rr_valid,
  output logic         rr_ready,
  input  logic [511:0] rr_data,
  input  logic [7:0]   rr_index,
  output logic         wb_valid,
  input  logic         wb_ready,
  output logic [511:0] wb_data,
  output logic [7:0]   wb_index,
  output logic         sv_valid,
  output logic [511:0] sv_data,
  output logic [39:0]  sv_addr,
  output logic         sv_first,
  output logic         sv_last,
  input  logic         sv_credit,
  input  logic         rs_valid,
  output logic         rs_ready,
  input  logic [511:0] rs_data,
  input  logic         cmd_valid,
  output logic         cmd_ready,
  input  logic         cmd_restore,
  input  logic [5:0]   cmd_warp,
  input  logic [8:0]   cmd_count,
  output logic         cmd_done,
  input  logic         csr_req,
  input  logic         csr_write,
  input  logic [11:0]  csr_addr,
  input  logic [31:0]  csr_wdata,
  output logic         csr_ack,
  output logic [31:0]  csr_rdata,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  localparam int UNITS = 1024 / GRANULE;
  localparam int BANK_WORDS = 64 / GRANULE;
  localparam int COLUMN_BITS = (UNITS > 32) ? 6 : ((UNITS > 16) ? 5 : 4);
  localparam int LANE_BITS = COLUMN_BITS - 1;
  localparam int WORD_BITS = COLUMN_BITS + 9;
  localparam int DESC_WIDTH = 2 + UNITS;
  localparam int TABLE_ENTRIES = 512 / DESC_WIDTH;
  localparam int TABLE_BEATS = (256 + TABLE_ENTRIES - 1) / TABLE_ENTRIES;

  // ELABORATION CHECK
  initial begin
    assert (((1 + TABLE_BEATS) * 64 <= 2048) && (DESC_WIDTH <= 34));
  end

  // SCAN
  // Chains are stitched in the layout.
  assign scan_out = 16'd0;

  // RESET
  localparam int RESET_INTAKE = 0;
  localparam int RESET_PACK = 1;
  localparam int RESET_BANK = 2;
  localparam int RESET_FORMATTER = 3;
  localparam int RESET_EXPAND = 4;
  localparam int RESET_SEQUENCER = 5;
  localparam int RESET_REGS = 6;

  logic                        boundary_reset_n;
  logic [6:0]                  unit_reset_n;

  cse_reset_pipe #(
    .STAGES (7)
  ) u_reset_pipe (
    .clock            (core_clk),
    .rst_n            (rst_n),
    .boundary_reset_n (boundary_reset_n),
    .unit_reset_n     (unit_reset_n)
  );

  // INTERCONNECT
  logic                        ctrl_enable;
  logic                        ctrl_raw;
  logic [39:6]                 save_base;
  logic                        ring_start;
  logic                        ring_restore_start;
  logic                        ring_save;
  logic                        ring_restore;
  logic                        ring_bank;
  logic                        expand_run;
  logic [8:0]                  ring_count;
  logic                        ring_raw;
  logic [33:0]                 ring_area;
  logic                        table_start;
  logic                        table_bank;
  logic [8:0]                  table_count;
  logic [5:0]                  table_warp;
  logic [WORD_BITS-1:0]        table_words;
  logic [33:0]                 table_area;
  logic                        table_done;
  logic                        restore_start;
  logic                        restore_bank;
  logic [5:0]                  restore_warp;
  logic [8:0]                  restore_count;
  logic                        restore_table_done;
  logic                        restore_drop;
  logic                        restore_idle;
  logic                        busy;
  logic [1:0]                  commands;
  logic                        save_completed;
  logic                        restore_completed;
  logic                        bad_command;
  logic                        queue_head;
  logic [1:0]                  queue_valid;
  logic [1:0]                  queue_restore;
  logic [5:0]                  queue_warp [2];
  logic                        class_valid;
  logic [511:0]                class_low_data;
  logic [511:0]                class_high_data;
  logic [1:0]                  class_code;
  logic [UNITS-1:0]            class_mask;
  logic [LANE_BITS-1:0]        class_low_compact [UNITS/2];
  logic [LANE_BITS-1:0]        class_high_compact [UNITS/2];
  logic [LANE_BITS:0]          class_words_low;
  logic [LANE_BITS:0]          class_words_high;
  logic [LANE_BITS+1:0]        class_words;
  logic [7:0]                  class_index;
  logic                        class_last;
  logic                        stray_beat;
  logic                        desc_write_valid;
  logic [7:0]                  desc_write_index;
  logic [DESC_WIDTH-1:0]       desc_write_data;
  logic [15:0]                 bank_write_valid;
  logic [15:0][5:0]            bank_write_row;
  logic [15:0][BANK_WORDS-1:0] bank_write_mask;
  logic [15:0][63:0]           bank_write_data;
  logic [15:0]                 bank_read_valid;
  logic [15:0][5:0]            bank_read_row;
  logic [15:0][63:0]           bank_read_data;
  logic [WORD_BITS-1:0]        allocated;
  logic [WORD_BITS-1:0]        committed;
  logic                        all_committed;
  logic                        refill_written;
  logic [LANE_BITS+1:0]        stored_words;
  logic                        ring_space;
  logic                        drain_read_valid;
  logic                        drain_read_half;
  logic [5:0]                  drain_read_row;
  logic                        save_drain_done;
  logic                        table_read_valid;
  logic [7:0]                  table_read_index;
  logic [DESC_WIDTH-1:0]       table_read_data;
  logic                        header_mismatch;
  logic [WORD_BITS-1:0]        header_words;
  logic                        refill_desc_valid;
  logic [7:0]                  refill_desc_index;
  logic [DESC_WIDTH-1:0]       refill_desc_data;
  logic                        refill_valid;
  logic [6:0]                  refill_beat;
  logic [511:0]                refill_data;
  logic [WORD_BITS-1:0]        consumed;
  logic                        all_issued;
  logic [WORD_BITS-1:0]        refilled;
  logic                        refill_done;
  logic                        refill_complete;
  logic [7:0]                  credits;
  logic                        expand_read_valid;
  logic [7:0]                  expand_read_index;
  logic [DESC_WIDTH-1:0]       expand_read_data;
  logic [15:0]                 expand_bank_valid;
  logic [15:0][5:0]            expand_bank_row;
  logic                        expand_done;
  logic                        register_restored;
  logic                        reserved_class;
  logic                        payload_length;

  // REGISTER PORT
  cse_regs #(
    .GRANULE (GRANULE)
  ) u_regs (
    .clock             (core_clk),
    .reset_n           (unit_reset_n[RESET_REGS]),
    .csr_req           (csr_req),
    .csr_write         (csr_write),
    .csr_addr          (csr_addr),
    .csr_wdata         (csr_wdata),
    .csr_ack           (csr_ack),
    .csr_rdata         (csr_rdata),
    .ctrl_enable       (ctrl_enable),
    .ctrl_raw          (ctrl_raw),
    .save_base         (save_base),
    .busy              (busy),
    .commands          (commands),
    .ring_save         (ring_save),
    .ring_restore      (ring_restore),
    .credits           (credits),
    .stray_beat        (stray_beat),
    .header_mismatch   (header_mismatch),
    .reserved_class    (reserved_class),
    .payload_length    (payload_length),
    .bad_command       (bad_command),
    .queue_head        (queue_head),
    .entry_valid       (queue_valid),
    .entry_restore     (queue_restore),
    .entry_warp        (queue_warp),
    .restore_bank      (restore_bank),
    .ring_bank         (ring_bank),
    .save_completed    (save_completed),
    .restore_completed (restore_completed),
    .register_saved    (class_valid),
    .register_restored (register_restored),
    .words_valid       (desc_write_valid),
    .words_stored      (stored_words)
  );

  // SEQUENCER
  cse_sequencer #(
    .GRANULE (GRANULE)
  ) u_sequencer (
    .clock              (core_clk),
    .reset_n            (unit_reset_n[RESET_SEQUENCER]),
    .boundary_reset_n   (boundary_reset_n),
    .scan_en            (scan_en),
    .ctrl_enable        (ctrl_enable),
    .ctrl_raw           (ctrl_raw),
    .save_base          (save_base),
    .cmd_valid          (cmd_valid),
    .cmd_ready          (cmd_ready),
    .cmd_restore        (cmd_restore),
    .cmd_warp           (cmd_warp),
    .cmd_count          (cmd_count),
    .cmd_done           (cmd_done),
    .ring_start         (ring_start),
    .ring_restore_start (ring_restore_start),
    .ring_save          (ring_save),
    .ring_restore       (ring_restore),
    .ring_bank          (ring_bank),
    .expand_run         (expand_run),
    .ring_count         (ring_count),
    .ring_raw           (ring_raw),
    .ring_area          (ring_area),
    .save_drain_done    (save_drain_done),
    .allocated          (allocated),
    .refill_done        (refill_done),
    .expand_done        (expand_done),
    .table_start        (table_start),
    .table_bank         (table_bank),
    .table_count        (table_count),
    .table_warp         (table_warp),
    .table_words        (table_words),
    .table_area         (table_area),
    .table_done         (table_done),
    .restore_start      (restore_start),
    .restore_bank       (restore_bank),
    .restore_warp       (restore_warp),
    .restore_count      (restore_count),
    .restore_table_done (restore_table_done),
    .restore_drop       (restore_drop),
    .restore_idle       (restore_idle),
    .busy               (busy),
    .commands           (commands),
    .save_completed     (save_completed),
    .restore_completed  (restore_completed),
    .bad_command        (bad_command),
    .queue_head         (queue_head),
    .queue_valid        (queue_valid),
    .queue_restore      (queue_restore),
    .queue_warp         (queue_warp)
  );

  // INTAKE
  cse_intake #(
    .GRANULE (GRANULE)
  ) u_intake (
    .clock            (core_clk),
    .reset_n          (unit_reset_n[RESET_INTAKE]),
    .boundary_reset_n (boundary_reset_n),
    .scan_en          (scan_en),
    .rr_valid         (rr_valid),
    .rr_ready         (rr_ready),
    .rr_data          (rr_data),
    .rr_index         (rr_index),
    .ring_start       (ring_start),
    .ring_save        (ring_save),
    .ring_count       (ring_count),
    .ring_raw         (ring_raw),
    .ring_space       (ring_space),
    .class_valid      (class_valid),
    .class_low_data   (class_low_data),
    .class_high_data  (class_high_data),
    .class_code       (class_code),
    .class_mask       (class_mask),
    .class_low_compact (class_low_compact),
    .class_high_compact(class_high_compact),
    .class_words_low  (class_words_low),
    .class_words_high (class_words_high),
    .class_words      (class_words),
    .class_index      (class_index),
    .class_last       (class_last),
    .stray_beat       (stray_beat)
  );

  // PACKING CROSSBAR
  cse_pack_xbar #(
    .GRANULE (GRANULE)
  ) u_pack_xbar (
    .clock            (core_clk),
    .reset_n          (unit_reset_n[RESET_PACK]),
    .scan_en          (scan_en),
    .ring_start       (ring_start),
    .ring_restore     (ring_restore),
    .class_valid      (class_valid),
    .class_low_data   (class_low_data),
    .class_high_data  (class_high_data),
    .class_code       (class_code),
    .class_mask       (class_mask),
    .class_low_compact (class_low_compact),
    .class_high_compact(class_high_compact),
    .class_words_low  (class_words_low),
    .class_words_high (class_words_high),
    .class_words      (class_words),
    .class_index      (class_index),
    .class_last       (class_last),
    .refill_valid     (refill_valid),
    .refill_beat      (refill_beat),
    .refill_data      (refill_data),
    .desc_write_valid (desc_write_valid),
    .desc_write_index (desc_write_index),
    .desc_write_data  (desc_write_data),
    .bank_write_valid (bank_write_valid),
    .bank_write_row   (bank_write_row),
    .bank_write_mask  (bank_write_mask),
    .bank_write_data  (bank_write_data),
    .allocated        (allocated),
    .committed        (committed),
    .all_committed    (all_committed),
    .refill_written   (refill_written),
    .stored_words     (stored_words)
  );

  // STAGING BANKS
  for (genvar bank = 0; bank < 16; bank++) begin : gen_bank
    assign bank_read_valid[bank] = expand_bank_valid[bank] || (drain_read_valid && (drain_read_half == 1'(bank / 8)));
    assign bank_read_row[bank] = expand_bank_valid[bank] ? expand_bank_row[bank] : drain_read_row;

    cse_stage_bank #(
      .GRANULE (GRANULE)
    ) u_bank (
      .clock       (core_clk),
      .reset_n     (unit_reset_n[RESET_BANK]),
      .scan_en     (scan_en),
      .write_valid (bank_write_valid[bank]),
      .write_row   (bank_write_row[bank]),
      .write_mask  (bank_write_mask[bank]),
      .write_data  (bank_write_data[bank]),
      .read_valid  (bank_read_valid[bank]),
      .read_row    (bank_read_row[bank]),
      .read_data   (bank_read_data[bank])
    );
  end

  // DESCRIPTOR STORE
  cse_desc_store #(
    .GRANULE (GRANULE)
  ) u_desc_store (
    .clock              (core_clk),
    .ring_bank          (ring_bank),
    .table_bank         (table_bank),
    .restore_bank       (restore_bank),
    .save_write_valid   (desc_write_valid),
    .save_write_index   (desc_write_index),
    .save_write_data    (desc_write_data),
    .table_read_valid   (table_read_valid),
    .table_read_index   (table_read_index),
    .table_read_data    (table_read_data),
    .refill_write_valid (refill_desc_valid),
    .refill_write_index (refill_desc_index),
    .refill_write_data  (refill_desc_data),
    .expand_read_valid  (expand_read_valid),
    .expand_read_index  (expand_read_index),
    .expand_read_data   (expand_read_data)
  );

  // STREAM FORMATTER
  cse_formatter #(
    .GRANULE (GRANULE)
  ) u_formatter (
    .clock              (core_clk),
    .reset_n            (unit_reset_n[RESET_FORMATTER]),
    .boundary_reset_n   (boundary_reset_n),
    .scan_en            (scan_en),
    .sv_valid           (sv_valid),
    .sv_data            (sv_data),
    .sv_addr            (sv_addr),
    .sv_first           (sv_first),
    .sv_last            (sv_last),
    .sv_credit          (sv_credit),
    .rs_valid           (rs_valid),
    .rs_ready           (rs_ready),
    .rs_data            (rs_data),
    .ring_start         (ring_start),
    .ring_restore_start (ring_restore_start),
    .ring_save          (ring_save),
    .ring_area          (ring_area),
    .allocated          (allocated),
    .committed          (committed),
    .all_committed      (all_committed),
    .ring_space         (ring_space),
    .drain_read_valid   (drain_read_valid),
    .drain_read_half    (drain_read_half),
    .drain_read_row     (drain_read_row),
    .bank_read_data     (bank_read_data),
    .save_drain_done    (save_drain_done),
    .table_start        (table_start),
    .table_count        (table_count),
    .table_warp         (table_warp),
    .table_words        (table_words),
    .table_area         (table_area),
    .table_read_valid   (table_read_valid),
    .table_read_index   (table_read_index),
    .table_read_data    (table_read_data),
    .table_done         (table_done),
    .restore_start      (restore_start),
    .restore_warp       (restore_warp),
    .restore_count      (restore_count),
    .restore_table_done (restore_table_done),
    .restore_drop       (restore_drop),
    .restore_idle       (restore_idle),
    .header_mismatch    (header_mismatch),
    .header_words       (header_words),
    .refill_desc_valid  (refill_desc_valid),
    .refill_desc_index  (refill_desc_index),
    .refill_desc_data   (refill_desc_data),
    .refill_valid       (refill_valid),
    .refill_beat        (refill_beat),
    .refill_data        (refill_data),
    .refill_written     (refill_written),
    .consumed           (consumed),
    .all_issued         (all_issued),
    .refilled           (refilled),
    .refill_done        (refill_done),
    .refill_complete    (refill_complete),
    .credits            (credits)
  );

  // EXPANSION CROSSBAR
  cse_expand_xbar #(
    .GRANULE (GRANULE)
  ) u_expand_xbar (
    .clock             (core_clk),
    .reset_n           (unit_reset_n[RESET_EXPAND]),
    .scan_en           (scan_en),
    .ring_start        (ring_start),
    .run               (expand_run),
    .ring_count        (ring_count),
    .header_words      (header_words),
    .desc_read_valid   (expand_read_valid),
    .desc_read_index   (expand_read_index),
    .desc_read_data    (expand_read_data),
    .refilled          (refilled),
    .refill_all        (refill_complete),
    .consumed          (consumed),
    .all_issued        (all_issued),
    .bank_read_valid   (expand_bank_valid),
    .bank_read_row     (expand_bank_row),
    .bank_read_data    (bank_read_data),
    .wb_valid          (wb_valid),
    .wb_ready          (wb_ready),
    .wb_data           (wb_data),
    .wb_index          (wb_index),
    .done              (expand_done),
    .register_restored (register_restored),
    .reserved_class    (reserved_class),
    .payload_length    (payload_length)
  );

endmodule
