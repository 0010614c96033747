# Each port of the ECO's logic and the start cell's pin whose net it takes. Registers are named as synthesis
# names them, up to the '$'. A read_data_new bit moves the D pin of the same register off its net.
clock              u_regs.port_request                   CLK
regs_reset         u_reset_pipe.unit_reset_n[6]          QN
stray_beat_n       u_intake.stray_beat                   QN
header_mismatch_n  u_formatter.header_mismatch           QN
reserved_class_n   u_expand_xbar.reserved_class          QN
payload_length_n   u_expand_xbar.payload_length          QN
bad_command_n      u_sequencer.bad_command               QN
port_request_n     u_regs.port_request                   QN
csr_ack_n          u_regs.csr_ack                        QN
ack_delayed_n      u_regs.ack_delayed                    QN
port_write_n       u_regs.port_write                     QN
port_address_n[0]  u_regs.port_address[0]                QN
port_address_n[1]  u_regs.port_address[1]                QN
port_address_n[2]  u_regs.port_address[2]                QN
port_address_n[3]  u_regs.port_address[3]                QN
port_address_n[4]  u_regs.port_address[4]                QN
port_address_n[5]  u_regs.port_address[5]                QN
port_address_n[6]  u_regs.port_address[6]                QN
port_address_n[7]  u_regs.port_address[7]                QN
port_address_n[8]  u_regs.port_address[8]                QN
port_address_n[9]  u_regs.port_address[9]                QN
head_n             u_sequencer.head                      QN
entry_valid_n[0]   u_sequencer.entry_valid[0]            QN
entry_valid_n[1]   u_sequencer.entry_valid[1]            QN
entry_restore_n[0] u_sequencer.gen_entry[0].restore      QN
entry_restore_n[1] u_sequencer.gen_entry[1].restore      QN
entry_warp_0_n[0]  u_sequencer.gen_entry[0].warp[0]      QN
entry_warp_0_n[1]  u_sequencer.gen_entry[0].warp[1]      QN
entry_warp_0_n[2]  u_sequencer.gen_entry[0].warp[2]      QN
entry_warp_0_n[3]  u_sequencer.gen_entry[0].warp[3]      QN
entry_warp_0_n[4]  u_sequencer.gen_entry[0].warp[4]      QN
entry_warp_0_n[5]  u_sequencer.gen_entry[0].warp[5]      QN
entry_warp_1_n[0]  u_sequencer.gen_entry[1].warp[0]      QN
entry_warp_1_n[1]  u_sequencer.gen_entry[1].warp[1]      QN
entry_warp_1_n[2]  u_sequencer.gen_entry[1].warp[2]      QN
entry_warp_1_n[3]  u_sequencer.gen_entry[1].warp[3]      QN
entry_warp_1_n[4]  u_sequencer.gen_entry[1].warp[4]      QN
entry_warp_1_n[5]  u_sequencer.gen_entry[1].warp[5]      QN
restore_bank_n     u_sequencer.restore_bank              QN
ring_bank_n        u_sequencer.ring_bank                 QN
read_data_old[0]   u_regs.csr_rdata[0]                   D
read_data_old[1]   u_regs.csr_rdata[1]                   D
read_data_old[2]   u_regs.csr_rdata[2]                   D
read_data_old[3]   u_regs.csr_rdata[3]                   D
read_data_old[4]   u_regs.csr_rdata[4]                   D
read_data_old[5]   u_regs.csr_rdata[8]                   D
read_data_old[6]   u_regs.csr_rdata[9]                   D
read_data_old[7]   u_regs.csr_rdata[10]                  D
read_data_old[8]   u_regs.csr_rdata[11]                  D
read_data_old[9]   u_regs.csr_rdata[12]                  D
read_data_old[10]  u_regs.csr_rdata[13]                  D
read_data_old[11]  u_regs.csr_rdata[16]                  D
read_data_old[12]  u_regs.csr_rdata[17]                  D
read_data_old[13]  u_regs.csr_rdata[31]                  D
read_data_new[0]   u_regs.csr_rdata[0]                   D
read_data_new[1]   u_regs.csr_rdata[1]                   D
read_data_new[2]   u_regs.csr_rdata[2]                   D
read_data_new[3]   u_regs.csr_rdata[3]                   D
read_data_new[4]   u_regs.csr_rdata[4]                   D
read_data_new[5]   u_regs.csr_rdata[8]                   D
read_data_new[6]   u_regs.csr_rdata[9]                   D
read_data_new[7]   u_regs.csr_rdata[10]                  D
read_data_new[8]   u_regs.csr_rdata[11]                  D
read_data_new[9]   u_regs.csr_rdata[12]                  D
read_data_new[10]  u_regs.csr_rdata[13]                  D
read_data_new[11]  u_regs.csr_rdata[16]                  D
read_data_new[12]  u_regs.csr_rdata[17]                  D
read_data_new[13]  u_regs.csr_rdata[31]                  D

# SCAN
# The new flops enter the chain right after this register.
scan_after         u_regs.port_request
