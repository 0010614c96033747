// First-error capture of the error flags, with the warp and direction of the command that raised them.
module cse_error_info (
  input  logic        clock,
  input  logic        reset_n,
  input  logic [4:0]  raised,               // in the bit order of ERROR
  input  logic        clear,
  input  logic        head,
  input  logic [1:0]  entry_valid,
  input  logic [1:0]  entry_restore,
  input  logic [5:0]  entry_warp [2],
  input  logic        restore_bank,
  input  logic        ring_bank,
  output logic [31:0] value
);

  localparam int STRAY_BEAT      = 0;
  localparam int HEADER_MISMATCH = 1;
  localparam int RESERVED_CLASS  = 2;
  localparam int PAYLOAD_LENGTH  = 3;
  localparam int BAD_COMMAND     = 4;

  logic       bad_entry;
  logic [1:0] flagged;
  logic       owner;
  logic       owned;
  logic [4:0] owner_flags;
  logic       valid;
  logic [4:0] flags;
  logic [5:0] warp;
  logic       restore;
  logic       no_command;

  // OWNERS
  // A bad count is flagged two cycles after its command was taken. No command can be taken in between, so the
  // flagged command is then the youngest in the queue.
  assign bad_entry = (entry_valid[0] && entry_valid[1]) ? !head : head;

  always_comb begin
    for (int entry = 0; entry < 2; entry++) begin
      flagged[entry] = (raised[HEADER_MISMATCH] && (restore_bank == 1'(entry)))
                       || ((raised[RESERVED_CLASS] || raised[PAYLOAD_LENGTH]) && (ring_bank == 1'(entry)))
                       || (raised[BAD_COMMAND] && (bad_entry == 1'(entry)));
    end
  end

  // The older command is captured when both entries flag in one cycle.
  assign owned = flagged[0] || flagged[1];
  assign owner = (flagged[0] && flagged[1]) ? head : flagged[1];
  assign owner_flags = {raised[BAD_COMMAND] && (bad_entry == owner),
                        raised[PAYLOAD_LENGTH] && (ring_bank == owner),
                        raised[RESERVED_CLASS] && (ring_bank == owner),
                        raised[HEADER_MISMATCH] && (restore_bank == owner),
                        raised[STRAY_BEAT] && !owned};

  // CAPTURE
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      valid <= 1'b0;
      flags <= 5'd0;
      warp <= 6'd0;
      restore <= 1'b0;
      no_command <= 1'b0;
    end else if ((raised != 5'd0) && (clear || !valid)) begin
      valid <= 1'b1;
      flags <= owner_flags;
      warp <= owned ? entry_warp[owner] : 6'd0;
      restore <= owned && entry_restore[owner];
      no_command <= !owned;
    end else if (clear) begin
      valid <= 1'b0;
      flags <= 5'd0;
      warp <= 6'd0;
      restore <= 1'b0;
      no_command <= 1'b0;
    end
  end

  assign value = {valid, 13'd0, no_command, restore, 2'd0, warp, 3'd0, flags};

endmodule
