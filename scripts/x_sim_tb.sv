`timescale 1ns/1ps

module x_sim_tb;

  localparam real PERIOD = 0.833;
  localparam int RESET_CYCLES = 4;  // the minimum of the Reset section
  localparam int IDLE_CYCLES = 20;
  localparam int FIRST_CHECKED = 3;  // outputs are defined from the third edge of reset on
  localparam int LAST_EDGE = RESET_CYCLES + IDLE_CYCLES;

  // Edge k starts cycle Lk while rst_n is low. The release follows edge RESET_CYCLES, so edge
  // RESET_CYCLES + 1 is E1 and edge RESET_CYCLES + 2 is E2.
  localparam int EDGE_L2 = 2;
  localparam int EDGE_L3 = 3;
  localparam int EDGE_E2 = RESET_CYCLES + 2;

  logic core_clk = 1'b0;
  logic rst_n = 1'b0;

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

  // DESIGN
  // Every input other than the reset is held at 0 from time 0, scan_en included.
  cse dut (
    .core_clk    (core_clk),
    .rst_n       (rst_n),
    .rr_valid    (1'b0),
    .rr_ready    (rr_ready),
    .rr_data     ('0),
    .rr_index    ('0),
    .wb_valid    (wb_valid),
    .wb_ready    (1'b0),
    .wb_data     (wb_data),
    .wb_index    (wb_index),
    .sv_valid    (sv_valid),
    .sv_data     (sv_data),
    .sv_addr     (sv_addr),
    .sv_first    (sv_first),
    .sv_last     (sv_last),
    .sv_credit   (1'b0),
    .rs_valid    (1'b0),
    .rs_ready    (rs_ready),
    .rs_data     ('0),
    .cmd_valid   (1'b0),
    .cmd_ready   (cmd_ready),
    .cmd_restore (1'b0),
    .cmd_warp    ('0),
    .cmd_count   ('0),
    .cmd_done    (cmd_done),
    .csr_req     (1'b0),
    .csr_write   (1'b0),
    .csr_addr    ('0),
    .csr_wdata   ('0),
    .csr_ack     (csr_ack),
    .csr_rdata   (csr_rdata),
    .scan_en     (1'b0),
    .scan_in     ('0),
    .scan_out    (scan_out)
  );

  always #(PERIOD / 2) core_clk = ~core_clk;

  // OUTPUTS
  // Control outputs must be known. Data outputs are only reported.
  localparam int OUTPUTS = 15;
  localparam string NAMES [OUTPUTS] = '{"rr_ready", "wb_valid", "sv_valid", "sv_first", "sv_last",
    "rs_ready", "cmd_ready", "cmd_done", "csr_ack", "wb_index", "sv_addr", "csr_rdata", "wb_data",
    "sv_data", "scan_out"};
  localparam bit CONTROL [OUTPUTS] = '{1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 0, 0, 0, 0};
  // Low through cycle E2, the ready outputs from cycle L2 and the others from cycle L3
  localparam bit LOW_IN_RESET [OUTPUTS] = '{1, 1, 1, 0, 0, 1, 1, 1, 1, 0, 0, 0, 0, 0, 0};
  localparam int LOW_FROM [OUTPUTS] = '{EDGE_L2, EDGE_L3, EDGE_L3, 0, 0, EDGE_L2, EDGE_L2, EDGE_L3, EDGE_L3,
    0, 0, 0, 0, 0, 0};

  function automatic logic [511:0] sample(int index);
    case (index)
      0: return {511'd0, rr_ready};
      1: return {511'd0, wb_valid};
      2: return {511'd0, sv_valid};
      3: return {511'd0, sv_first};
      4: return {511'd0, sv_last};
      5: return {511'd0, rs_ready};
      6: return {511'd0, cmd_ready};
      7: return {511'd0, cmd_done};
      8: return {511'd0, csr_ack};
      9: return {504'd0, wb_index};
      10: return {472'd0, sv_addr};
      11: return {480'd0, csr_rdata};
      12: return wb_data;
      13: return sv_data;
      default: return {496'd0, scan_out};
    endcase
  endfunction

  int unknown_samples [OUTPUTS];
  int first_unknown [OUTPUTS];
  int high_in_reset [OUTPUTS];
  logic [511:0] last_value [OUTPUTS];

  initial begin
    for (int index = 0; index < OUTPUTS; index++) first_unknown[index] = -1;

    // Values after each rising edge are read on the following falling edge.
    for (int edge_number = 1; edge_number <= LAST_EDGE; edge_number++) begin
      @(negedge core_clk);
      for (int index = 0; index < OUTPUTS; index++) begin
        logic [511:0] value;
        value = sample(index);
        last_value[index] = value;
        if (edge_number >= FIRST_CHECKED && $isunknown(value)) begin
          unknown_samples[index]++;
          if (first_unknown[index] < 0) first_unknown[index] = edge_number;
        end
        if (LOW_IN_RESET[index] && edge_number >= LOW_FROM[index] && edge_number <= EDGE_E2 &&
            value[0] !== 1'b0)
          high_in_reset[index]++;
      end
      if (edge_number == RESET_CYCLES) rst_n = 1'b1;
    end

    // RESULTS
    for (int index = 0; index < OUTPUTS; index++) begin
      bit pass;
      pass = unknown_samples[index] == 0 && high_in_reset[index] == 0;
      $display("X-SIM output %s %s samples %0d unknown %0d first_unknown %0d not_low_in_reset %0d end %s %s",
               NAMES[index], CONTROL[index] ? "control" : "data", LAST_EDGE - FIRST_CHECKED + 1,
               unknown_samples[index], first_unknown[index], high_in_reset[index],
               $isunknown(last_value[index]) ? "unknown" : (CONTROL[index] ? $sformatf("%0h", last_value[index]) : "known"),
               CONTROL[index] ? (pass ? "PASS" : "FAIL") : "INFO");
    end
    $display("X-SIM END");
    $finish;
  end

endmodule
