// Formal harness that checks the staging ring's owner whenever a flag of the ring is raised.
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

  // RING OWNER AT A FLAG
  logic [4:0] raised;
  logic       ring_bank;
  logic       owner;

  assign raised = u_cse.u_regs.u_error_info.raised;
  assign ring_bank = u_cse.u_regs.u_error_info.ring_bank;
  assign owner = u_cse.u_regs.u_error_info.owner;

  always_comb begin
    if (edges == 2'd3) assert (!(raised[2] || raised[3]) || (ring_bank == owner));
  end

endmodule
