// Register port with control, status, error flags and event counters.
module cse_regs #(
  parameter  int GRANULE     = 32,
  localparam int UNITS       = 1024 / GRANULE,
  localparam int COLUMN_BITS = (UNITS > 32) ? 6 : ((UNITS > 16) ? 5 : 4),
  localparam int LANE_BITS   = COLUMN_BITS - 1
) (
  input  logic                 clock,
  input  logic                 reset_n,
  // REGISTER PORT
  input  logic                 csr_req,
  input  logic                 csr_write,
  input  logic [11:0]          csr_addr,
  input  logic [31:0]          csr_wdata,
  output logic                 csr_ack,
  output logic [31:0]          csr_rdata,
  // CONTROL
  output logic                 ctrl_enable,
  output logic                 ctrl_raw,
  output logic [39:6]          save_base,
  // STATUS
  input  logic                 busy,
  input  logic [1:0]           commands,
  input  logic                 ring_save,
  input  logic                 ring_restore,
  input  logic [7:0]           credits,
  // EVENTS
  input  logic                 stray_beat,
  input  logic                 header_mismatch,
  input  logic                 reserved_class,
  input  logic                 payload_length,
  input  logic                 bad_command,
  // COMMAND QUEUE
  input  logic                 queue_head,
  input  logic [1:0]           entry_valid,
  input  logic [1:0]           entry_restore,
  input  logic [5:0]           entry_warp [2],
  input  logic                 restore_bank,
  input  logic                 ring_bank,
  input  logic                 save_completed,
  input  logic                 restore_completed,
  input  logic                 register_saved,
  input  logic                 register_restored,
  input  logic                 words_valid,
  input  logic [LANE_BITS+1:0] words_stored
);

  localparam logic [9:0] ADDRESS_ID                 = 10'h000;
  localparam logic [9:0] ADDRESS_CTRL               = 10'h001;
  localparam logic [9:0] ADDRESS_SAVE_BASE_LO       = 10'h002;
  localparam logic [9:0] ADDRESS_SAVE_BASE_HI       = 10'h003;
  localparam logic [9:0] ADDRESS_STATUS             = 10'h004;
  localparam logic [9:0] ADDRESS_ERROR              = 10'h005;
  localparam logic [9:0] ADDRESS_ERROR_INFO         = 10'h006;
  localparam logic [9:0] ADDRESS_SAVES              = 10'h008;
  localparam logic [9:0] ADDRESS_RESTORES           = 10'h009;
  localparam logic [9:0] ADDRESS_REGISTERS_SAVED    = 10'h00A;
  localparam logic [9:0] ADDRESS_REGISTERS_RESTORED = 10'h00B;
  localparam logic [9:0] ADDRESS_WORDS_SAVED        = 10'h00C;
  localparam logic [9:0] ADDRESS_STRAY_BEATS        = 10'h00D;

  logic        port_request;
  logic        port_write;
  logic [9:0]  port_address;
  logic [31:0] port_wdata;
  logic        ack_delayed;
  logic        request;
  logic        write;
  logic [4:0]  error;
  logic [4:0]  error_set;
  logic        saves_event;
  logic        restores_event;
  logic        saved_event;
  logic        restored_event;
  logic        stray_event;
  logic [LANE_BITS+1:0] words_event;
  logic [31:0] saves;
  logic [31:0] restores;
  logic [31:0] registers_saved;
  logic [31:0] registers_restored;
  logic [31:0] words_saved;
  logic [31:0] stray_beats;
  logic [31:0] read_value;
  logic [15:0] status;
  logic        error_pending;
  logic [31:0] error_info;

  // PORT REGISTERS
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      port_request <= 1'b0;
    end else begin
      port_request <= csr_req;
    end
  end

  always_ff @(posedge clock) begin
    port_write <= csr_write;
    port_address <= csr_addr[11:2];
    port_wdata <= csr_wdata;
  end

  // HANDSHAKE
  // A request is held through the acknowledge cycle and reaches the port registers one cycle later,
  // so the two cycles after an acknowledge still show the old request and are skipped.
  assign request = port_request && !csr_ack && !ack_delayed;
  assign write = request && port_write;
  assign error_set = {bad_command, payload_length, reserved_class, header_mismatch, stray_beat};

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      csr_ack <= 1'b0;
      ack_delayed <= 1'b0;
      csr_rdata <= 32'd0;
    end else begin
      csr_ack <= request;
      ack_delayed <= csr_ack;
      csr_rdata <= (request && !port_write) ? read_value : 32'd0;
    end
  end

  // CONTROL REGISTERS
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      ctrl_enable <= 1'b0;
      ctrl_raw <= 1'b0;
      save_base <= '0;
    end else if (write) begin
      if (port_address == ADDRESS_CTRL) begin
        ctrl_enable <= port_wdata[0];
        ctrl_raw <= port_wdata[1];
      end
      if (port_address == ADDRESS_SAVE_BASE_LO) begin
        save_base[31:6] <= port_wdata[31:6];
      end
      if (port_address == ADDRESS_SAVE_BASE_HI) begin
        save_base[39:32] <= port_wdata[7:0];
      end
    end
  end

  // ERROR
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      error <= 5'd0;
    end else if (write && (port_address == ADDRESS_ERROR)) begin
      error <= (error & ~port_wdata[4:0]) | error_set;
    end else begin
      error <= error | error_set;
    end
  end

  cse_error_info u_error_info (
    .clock         (clock),
    .reset_n       (reset_n),
    .raised        (error_set),
    .clear         (write && (port_address == ADDRESS_ERROR_INFO)),
    .head          (queue_head),
    .entry_valid   (entry_valid),
    .entry_restore (entry_restore),
    .entry_warp    (entry_warp),
    .restore_bank  (restore_bank),
    .ring_bank     (ring_bank),
    .value         (error_info)
  );

  // EVENT REGISTERS
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      saves_event <= 1'b0;
      restores_event <= 1'b0;
      saved_event <= 1'b0;
      restored_event <= 1'b0;
      stray_event <= 1'b0;
      words_event <= '0;
    end else begin
      saves_event <= save_completed;
      restores_event <= restore_completed;
      saved_event <= register_saved;
      restored_event <= register_restored;
      stray_event <= stray_beat;
      words_event <= words_valid ? words_stored : '0;
    end
  end

  // STATUS
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      status <= 16'd0;
    end else begin
      status <= {credits, 3'd0, ring_restore, ring_save, commands, busy};
    end
  end

  // ERROR PENDING
  // Taken from the live ERROR register in the read path, so that a STATUS read shows the flags that an
  // ERROR read in the same request would. It is ORed into the STATUS read value, whose bit 5 is otherwise 0.
  assign error_pending = |error;

  // COUNTERS
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      saves <= 32'd0;
      restores <= 32'd0;
      registers_saved <= 32'd0;
      registers_restored <= 32'd0;
      words_saved <= 32'd0;
      stray_beats <= 32'd0;
    end else begin
      saves <= (write && (port_address == ADDRESS_SAVES)) ? 32'd0 : saves + {31'd0, saves_event};
      restores <= (write && (port_address == ADDRESS_RESTORES)) ? 32'd0 : restores + {31'd0, restores_event};
      registers_saved <= (write && (port_address == ADDRESS_REGISTERS_SAVED)) ? 32'd0
                         : registers_saved + {31'd0, saved_event};
      registers_restored <= (write && (port_address == ADDRESS_REGISTERS_RESTORED)) ? 32'd0
                            : registers_restored + {31'd0, restored_event};
      words_saved <= (write && (port_address == ADDRESS_WORDS_SAVED)) ? 32'd0 : words_saved + 32'(words_event);
      stray_beats <= (write && (port_address == ADDRESS_STRAY_BEATS)) ? 32'd0 : stray_beats + {31'd0, stray_event};
    end
  end

  // READ DATA
  always_comb begin
    case (port_address)
      ADDRESS_ID:                 read_value = {16'h4353, 8'd0, 8'(GRANULE)};
      ADDRESS_CTRL:               read_value = {30'd0, ctrl_raw, ctrl_enable};
      ADDRESS_SAVE_BASE_LO:       read_value = {save_base[31:6], 6'd0};
      ADDRESS_SAVE_BASE_HI:       read_value = {24'd0, save_base[39:32]};
      ADDRESS_STATUS:             read_value = {16'd0, status} | {26'd0, error_pending, 5'd0};
      ADDRESS_ERROR:              read_value = {27'd0, error};
      ADDRESS_ERROR_INFO:         read_value = error_info;
      ADDRESS_SAVES:              read_value = saves;
      ADDRESS_RESTORES:           read_value = restores;
      ADDRESS_REGISTERS_SAVED:    read_value = registers_saved;
      ADDRESS_REGISTERS_RESTORED: read_value = registers_restored;
      ADDRESS_WORDS_SAVED:        read_value = words_saved;
      ADDRESS_STRAY_BEATS:        read_value = stray_beats;
      default:                    read_value = 32'd0;
    endcase
  end

endmodule
