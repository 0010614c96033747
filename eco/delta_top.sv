// Boundary of the ECO's logic against the start netlist, whose registers give only their complements.
module cse_eco_delta (
  input  logic        clock,
  input  logic        regs_reset,           // complement of the register port's reset_n
  input  logic        stray_beat_n,
  input  logic        header_mismatch_n,
  input  logic        reserved_class_n,
  input  logic        payload_length_n,
  input  logic        bad_command_n,
  input  logic        port_request_n,
  input  logic        csr_ack_n,
  input  logic        ack_delayed_n,
  input  logic        port_write_n,
  input  logic [9:0]  port_address_n,
  input  logic        head_n,
  input  logic [1:0]  entry_valid_n,
  input  logic [1:0]  entry_restore_n,
  input  logic [5:0]  entry_warp_0_n,
  input  logic [5:0]  entry_warp_1_n,
  input  logic        restore_bank_n,
  input  logic        ring_bank_n,
  input  logic [13:0] read_data_old,        // D of the csr_rdata bits that ERROR_INFO uses
  output logic [13:0] read_data_new
);

  localparam logic [9:0] ADDRESS_ERROR_INFO = 10'h006;

  logic        request;
  logic        write;
  logic        read_info;
  logic [5:0]  entry_warp [2];
  logic [31:0] error_info;

  // REGISTER PORT DECODE
  assign request = !port_request_n && csr_ack_n && ack_delayed_n;
  assign write = request && !port_write_n;
  // Reset clears csr_rdata ahead of the read data, so the widened bits are cleared with it.
  assign read_info = !regs_reset && request && port_write_n && (~port_address_n == ADDRESS_ERROR_INFO);
  assign entry_warp[0] = ~entry_warp_0_n;
  assign entry_warp[1] = ~entry_warp_1_n;

  cse_error_info u_error_info (
    .clock         (clock),
    .reset_n       (!regs_reset),
    .raised        (~{bad_command_n, payload_length_n, reserved_class_n, header_mismatch_n, stray_beat_n}),
    .clear         (write && (~port_address_n == ADDRESS_ERROR_INFO)),
    .head          (!head_n),
    .entry_valid   (~entry_valid_n),
    .entry_restore (~entry_restore_n),
    .entry_warp    (entry_warp),
    .restore_bank  (!restore_bank_n),
    .ring_bank     (!ring_bank_n),
    .value         (error_info)
  );

  // READ DATA
  // The start netlist reads 0 at this address, so only the bits that ERROR_INFO uses are widened, in the order
  // VALID, NO_COMMAND, RESTORE, WARP[5:0], FLAGS[4:0] (csr_rdata 31, 17, 16, 13 to 8, 4 to 0).
  assign read_data_new = read_data_old | ({14{read_info}} & {error_info[31], error_info[17:16], error_info[13:8],
                                                             error_info[4:0]});

endmodule
