// The release 2.1 term of csr_rdata[5], between the 2.0 netlist's nets and the register's D pin.
module cse_error_pending_delta (
  input  logic [4:0] error_n,          // ERROR flags, from the flops' inverted outputs
  input  logic       status_read_n,    // low on a read of STATUS in the port register cycle
  input  logic       read_data,        // the 2.0 cone of csr_rdata[5]'s next value
  output logic       read_data_next
);

  logic error_pending;

  assign error_pending = |(~error_n);
  assign read_data_next = read_data | (!status_read_n && error_pending);

endmodule
