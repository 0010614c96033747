# The delta's ports on the 2.0 netlist: a tap takes the net on a pin or a named net, and a moved pin leaves
# its net for the delta's output.
error_n[0]      tap   u_regs.error[0]$_DFF_P_ QN
error_n[1]      tap   u_regs.error[1]$_DFF_P_ QN
error_n[2]      tap   u_regs.error[2]$_DFF_P_ QN
error_n[3]      tap   u_regs.error[3]$_DFF_P_ QN
error_n[4]      tap   u_regs.error[4]$_DFF_P_ QN
# The read decode of STATUS, inverted, which the 2.0 read terms of STATUS bits 0 to 15 take
status_read_n   net   _016378_
read_data       tap   u_regs.csr_rdata[5]$_DFF_P_ D
read_data_next  move  u_regs.csr_rdata[5]$_DFF_P_ D
