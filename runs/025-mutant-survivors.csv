# Written by scripts/mutant_survivors.py from the report and mutants.csv of each draw.
seed,bench,all,control,mutant,draw,place,change
default,2.1,"100 % (at least 85), 30 of 30 caught (2 others proved equivalent)","100 % (at least 70), 20 of 20 caught (0 others proved equivalent)",,,,none survived
1,2.1,"96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent)","95 % (at least 70), 19 of 20 caught (0 others proved equivalent, 2 set aside)",10,all,cse_desc_store.sv:45,"u_sequencer.ring_bank stuck at 0 in 'ring_bank == 1'(bank)', in the logic of u_desc_store.gen_sram[0].expand_read"
1,2.1,"96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent)","95 % (at least 70), 19 of 20 caught (0 others proved equivalent, 2 set aside)",93,control,cse_formatter.sv:729,"'restore_state == RESTORE_PAYLOAD' stuck at 1, in the logic of u_formatter.popped"
2,first-form,"100 % (at least 85), 30 of 30 caught (0 others proved equivalent, 1 set aside)","90 % (at least 70), 18 of 20 caught (0 others proved equivalent)",93,control,cse_sequencer.sv:252,"bit 0 of a constant inverted in 'end else if (entry_fresh[entry]) begin', in the logic of u_sequencer.entry_drop"
2,first-form,"100 % (at least 85), 30 of 30 caught (0 others proved equivalent, 1 set aside)","90 % (at least 70), 18 of 20 caught (0 others proved equivalent)",102,control,cse_formatter.sv:300,"'!beat_table[1]' stuck at 1 in 'beat_valid[1] && !beat_table[1]', in the logic of u_formatter.drain_condition"
3,first-form,"93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent)","95 % (at least 70), 19 of 20 caught (0 others proved equivalent)",11,all,cse_clock_gate.sv:9,gen_bank[0].u_bank.u_sram.u_read_gate.scan_en inverted at pin SE of gen_bank[11].u_bank.u_read_register_gate.u_icg
3,first-form,"93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent)","95 % (at least 70), 19 of 20 caught (0 others proved equivalent)",28,all,cse_sequencer.sv:214,u_sequencer.gen_entry[1].raw inverted
3,first-form,"93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent)","95 % (at least 70), 19 of 20 caught (0 others proved equivalent)",100,control,cse_formatter.sv:636,"'restore_state == RESTORE_WAIT' stuck at 1 in '(restore_state == RESTORE_WAIT) && ring_restore_start', in the logic of u_formatter.u_accept_gate.enable"
4,first-form,"96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent)","100 % (at least 70), 20 of 20 caught (0 others proved equivalent)",9,all,cse_clock_gate.sv:9,gen_bank[5].u_bank.write_pending stuck at 1 at pin ENA of gen_bank[5].u_bank.u_sram.u_write_gate.u_icg
5,first-form,"100 % (at least 85), 30 of 30 caught (3 others proved equivalent)","90 % (at least 70), 18 of 20 caught (1 others proved equivalent)",102,control,cse_pack_xbar.sv:186,"gen_bank[0].u_bank.reset_n stuck at 1 in 'if (!reset_n) begin', in the logic of u_pack_xbar.write_commit"
5,first-form,"100 % (at least 85), 30 of 30 caught (3 others proved equivalent)","90 % (at least 70), 18 of 20 caught (1 others proved equivalent)",104,control,cse_formatter.sv:611,"'occupancy == {1'b0, pop}' stuck at 1 in '(restore_state_next == RESTORE_HEADER) && (occupancy == {1'b0, pop})', in the logic of u_formatter.ready_idle"
6,first-form,"100 % (at least 85), 30 of 30 caught (0 others proved equivalent)","85 % (at least 70), 17 of 20 caught (0 others proved equivalent)",90,control,cse_sequencer.sv:246,"the value after 'entry_phase[entry] <= PHASE_WAITING;' stuck at 0 in 'if (!reset_n) begin', in the logic of u_sequencer.entry_drop"
6,first-form,"100 % (at least 85), 30 of 30 caught (0 others proved equivalent)","85 % (at least 70), 17 of 20 caught (0 others proved equivalent)",91,control,cse_sequencer.sv:173,"'entry_phase[head] != PHASE_RING' stuck at 0, in the logic of u_sequencer.head_blocks"
6,first-form,"100 % (at least 85), 30 of 30 caught (0 others proved equivalent)","85 % (at least 70), 17 of 20 caught (0 others proved equivalent)",95,control,cse_expand_xbar.sv:317,"'decode_empty[decode_half]' stuck at 0, in the logic of u_expand_xbar.data_ready"
7,2.1,"100 % (at least 85), 30 of 30 caught (1 others proved equivalent)","90 % (at least 70), 18 of 20 caught (1 others proved equivalent, 1 set aside)",93,control,cse_formatter.sv:167,"the value after 'end else if (ring_start) begin' stuck at 0 in 'if (!reset_n) begin', in the logic of u_formatter.ready_after"
7,2.1,"100 % (at least 85), 30 of 30 caught (1 others proved equivalent)","90 % (at least 70), 18 of 20 caught (1 others proved equivalent, 1 set aside)",98,control,cse_sequencer.sv:246,"gen_bank[0].u_bank.reset_n stuck at 1 in 'if (!reset_n) begin', in the logic of u_sequencer.entry_phase"
8,2.1,"90 % (at least 85), 27 of 30 caught (0 others proved equivalent)","100 % (at least 70), 20 of 20 caught (0 others proved equivalent)",1,all,cse_expand_xbar.sv:346,"u_expand_xbar.decode_last stuck at 0 in 'issue_high && decode_last', in the logic of u_expand_xbar.all_issued"
8,2.1,"90 % (at least 85), 27 of 30 caught (0 others proved equivalent)","100 % (at least 70), 20 of 20 caught (0 others proved equivalent)",10,all,cse_clock_gate.sv:9,gen_bank[8].u_bank.u_write_register_gate.enable stuck at 1 at pin ENA of gen_bank[8].u_bank.u_write_register_gate.u_icg
8,2.1,"90 % (at least 85), 27 of 30 caught (0 others proved equivalent)","100 % (at least 70), 20 of 20 caught (0 others proved equivalent)",21,all,cse_formatter.sv:179,"'ahead > 10'd2' stuck at 0 in 'end else if (issue_payload) begin', in the logic of u_formatter.ready_after"
9,2.1,"93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent, 1 set aside)","100 % (at least 70), 20 of 20 caught (0 others proved equivalent)",8,all,cse_desc_store.sv:45,"u_desc_store.expand_read_valid stuck at 1 in 'expand_read_valid && (ring_bank == 1'(bank))', in the logic of u_desc_store.gen_sram[0].expand_read"
9,2.1,"93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent, 1 set aside)","100 % (at least 70), 20 of 20 caught (0 others proved equivalent)",17,all,cse_formatter.sv:343,"'table_state == TABLE_FLIGHT' stuck at 1, in the logic of u_formatter.table_sent"
10,2.1,"96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent)","95 % (at least 70), 19 of 20 caught (0 others proved equivalent)",7,all,cse_clock_gate.sv:9,gen_bank[0].u_bank.u_sram.u_read_gate.scan_en inverted at pin SE of gen_bank[1].u_bank.u_write_register_gate.u_icg
10,2.1,"96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent)","95 % (at least 70), 19 of 20 caught (0 others proved equivalent)",103,control,cse_formatter.sv:551,"'!restore_drop' stuck at 1 in '(restore_state == RESTORE_PAYLOAD) && !restore_drop', in the logic of u_formatter.refill_valid"
11,2.1,"93.333 % (at least 85), 28 of 30 caught (3 others proved equivalent)","95 % (at least 70), 19 of 20 caught (0 others proved equivalent)",2,all,cse_intake.sv:150,"bit 0 of a constant inverted in 'remaining > 10'd1', in the logic of u_intake.ready_push"
11,2.1,"93.333 % (at least 85), 28 of 30 caught (3 others proved equivalent)","95 % (at least 70), 19 of 20 caught (0 others proved equivalent)",11,all,cse_clock_gate.sv:9,gen_bank[0].u_bank.u_sram.u_read_gate.scan_en stuck at 1 at pin SE of gen_bank[13].u_bank.u_write_register_gate.u_icg
11,2.1,"93.333 % (at least 85), 28 of 30 caught (3 others proved equivalent)","95 % (at least 70), 19 of 20 caught (0 others proved equivalent)",104,control,cse_stage_bank.sv:58,gen_bank[13].u_bank.read_fired stuck at 1
12,2.1,"100 % (at least 85), 30 of 30 caught (3 others proved equivalent)","90 % (at least 70), 18 of 20 caught (0 others proved equivalent)",95,control,cse_formatter.sv:300,"'beat_table[1]' stuck at 1, in the logic of u_formatter.drain_condition"
12,2.1,"100 % (at least 85), 30 of 30 caught (3 others proved equivalent)","90 % (at least 70), 18 of 20 caught (0 others proved equivalent)",98,control,cse_formatter.sv:475,"gen_bank[0].u_bank.reset_n stuck at 1 in 'if (!reset_n) begin', in the logic of u_formatter.spare_valid"
13,2.1,"96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent)","100 % (at least 70), 20 of 20 caught (0 others proved equivalent)",4,all,cse_intake.sv:114,"u_intake.remaining[8] stuck at 1 in 'remaining != 10'd0', in the logic of u_intake.head_match (Yosys's $reduce_bool, pin A, bit 8 of 10)"
14,2.1,"100 % (at least 85), 30 of 30 caught (1 others proved equivalent)","95 % (at least 70), 19 of 20 caught (0 others proved equivalent)",106,control,cse_sequencer.sv:251,"bit 0 of a constant inverted in 'entry_phase[entry] <= PHASE_WAITING;', in the logic of u_sequencer.entry_words"
15,2.1,"96.667 % (at least 85), 29 of 30 caught (2 others proved equivalent, 1 set aside)","95 % (at least 70), 19 of 20 caught (0 others proved equivalent)",32,all,cse_desc_store.sv:52,u_desc_store.gen_sram[1].select stuck at 1
15,2.1,"96.667 % (at least 85), 29 of 30 caught (2 others proved equivalent, 1 set aside)","95 % (at least 70), 19 of 20 caught (0 others proved equivalent)",105,control,cse_formatter.sv:274,"'beat_valid[2]' stuck at 1, in the logic of u_formatter.u_stream_gate.enable"
16,2.1,"90 % (at least 85), 27 of 30 caught (2 others proved equivalent)","90 % (at least 70), 18 of 20 caught (0 others proved equivalent)",10,all,cse_clock_gate.sv:9,gen_bank[0].u_bank.u_sram.u_read_gate.scan_en stuck at 1 at pin SE of gen_bank[10].u_bank.u_sram.u_write_gate.u_icg
16,2.1,"90 % (at least 85), 27 of 30 caught (2 others proved equivalent)","90 % (at least 70), 18 of 20 caught (0 others proved equivalent)",14,all,cse_formatter.sv:549,"u_formatter.entries_left[4] stuck at 1 in 'entries_left != 9'd0', in the logic of u_formatter.refill_desc_valid (Yosys's $reduce_bool, pin A, bit 4 of 9)"
16,2.1,"90 % (at least 85), 27 of 30 caught (2 others proved equivalent)","90 % (at least 70), 18 of 20 caught (0 others proved equivalent)",18,all,cse_formatter.sv:673,"bit 4 of 'mask_words + (COLUMN_BITS+1)'(refill_desc_data[unit])' inverted in 'mask_words + (COLUMN_BITS+1)'(refill_desc_data[unit])', in the logic of u_formatter.mask_words (Yosys's $add, pin A, bit 4 of 6)"
16,2.1,"90 % (at least 85), 27 of 30 caught (2 others proved equivalent)","90 % (at least 70), 18 of 20 caught (0 others proved equivalent)",94,control,cse_desc_store.sv:53,"u_desc_store.gen_sram[0].refill_write stuck at 1 in 'save_write || expand_read || table_read || refill_write', in the logic of u_desc_store.gen_sram[0].select"
16,2.1,"90 % (at least 85), 27 of 30 caught (2 others proved equivalent)","90 % (at least 70), 18 of 20 caught (0 others proved equivalent)",107,control,cse_regs.sv:201,"u_regs.saves[19] stuck at 0 (Yosys's $dff, pin Q, bit 19 of 32)"
17,2.1,"93.333 % (at least 85), 28 of 30 caught (3 others proved equivalent)","95 % (at least 70), 19 of 20 caught (2 others proved equivalent)",7,all,cse_regs.sv:169,"gen_bank[0].u_bank.reset_n stuck at 1 in 'if (!reset_n) begin', in the logic of u_regs.stray_event"
17,2.1,"93.333 % (at least 85), 28 of 30 caught (3 others proved equivalent)","95 % (at least 70), 19 of 20 caught (2 others proved equivalent)",12,all,cse_clock_gate.sv:9,gen_bank[9].u_bank.write_pending stuck at 1 at pin ENA of gen_bank[9].u_bank.u_sram.u_write_gate.u_icg
17,2.1,"93.333 % (at least 85), 28 of 30 caught (3 others proved equivalent)","95 % (at least 70), 19 of 20 caught (2 others proved equivalent)",103,control,cse_formatter.sv:173,"u_sequencer.ring_start stuck at 0 as the condition of 'end else if (ring_start) begin', in the logic of u_formatter.ready_after"
18,2.1,"93.333 % (at least 85), 28 of 30 caught (2 others proved equivalent)","90 % (at least 70), 18 of 20 caught (0 others proved equivalent, 1 set aside)",13,all,cse_sram_1p_256x34.sv:11,u_desc_store.gen_sram[0].select stuck at 1 at pin ce_in of u_desc_store.gen_sram[0].u_sram.u_macro
18,2.1,"93.333 % (at least 85), 28 of 30 caught (2 others proved equivalent)","90 % (at least 70), 18 of 20 caught (0 others proved equivalent, 1 set aside)",23,all,cse_sequencer.sv:164,"bit 0 of a constant inverted in 'entry_phase[entry]', in the logic of u_sequencer.past_ring"
18,2.1,"93.333 % (at least 85), 28 of 30 caught (2 others proved equivalent)","90 % (at least 70), 18 of 20 caught (0 others proved equivalent, 1 set aside)",94,control,cse_sequencer.sv:251,"bit 0 of a constant inverted in 'entry_phase[entry] <= PHASE_WAITING;', in the logic of u_sequencer.entry_drop"
18,2.1,"93.333 % (at least 85), 28 of 30 caught (2 others proved equivalent)","90 % (at least 70), 18 of 20 caught (0 others proved equivalent, 1 set aside)",109,control,cse_pack_xbar.sv:223,"gen_bank[0].u_bank.reset_n stuck at 1 in 'if (!reset_n) begin', in the logic of u_pack_xbar.all_committed"
19,2.1,"96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent)","95 % (at least 70), 19 of 20 caught (0 others proved equivalent)",18,all,cse_sequencer.sv:164,"bit 0 of a constant inverted in 'entry_phase[entry]', in the logic of u_sequencer.past_ring"
19,2.1,"96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent)","95 % (at least 70), 19 of 20 caught (0 others proved equivalent)",107,control,cse_regs.sv:210,"bit 7 of 'saves + {31'd0, saves_event}' stuck at 0 in '(write && (port_address == ADDRESS_SAVES)) ? 32'd0 : saves + {31'd0, saves_event}', in the logic of u_regs.saves (Yosys's $mux, pin A, bit 7 of 32)"
20,2.1,"100 % (at least 85), 30 of 30 caught (2 others proved equivalent, 1 set aside)","85 % (at least 70), 17 of 20 caught (0 others proved equivalent)",94,control,cse_sequencer.sv:236,"u_reset_pipe.unit_reset_n[0] stuck at 1 in 'entry_fresh[entry] <= 1'b0', in the logic of u_sequencer.entry_fresh"
20,2.1,"100 % (at least 85), 30 of 30 caught (2 others proved equivalent, 1 set aside)","85 % (at least 70), 17 of 20 caught (0 others proved equivalent)",99,control,cse_formatter.sv:343,"'beat_valid[2]' stuck at 1 in '(table_state == TABLE_FLIGHT) && beat_valid[2]', in the logic of u_formatter.table_sent"
20,2.1,"100 % (at least 85), 30 of 30 caught (2 others proved equivalent, 1 set aside)","85 % (at least 70), 17 of 20 caught (0 others proved equivalent)",100,control,cse_sequencer.sv:236,"u_reset_pipe.unit_reset_n[0] inverted in 'entry_fresh[entry] <= 1'b0', in the logic of u_sequencer.entry_fresh"
21,2.1,"96.667 % (at least 85), 29 of 30 caught (2 others proved equivalent)","95 % (at least 70), 19 of 20 caught (1 others proved equivalent, 1 set aside)",8,all,cse_sequencer.sv:173,"bit 1 of 'entry_phase[head]' stuck at 1, in the logic of u_sequencer.head_blocks (Yosys's $memrd_v2, pin DATA, bit 1 of 3)"
21,2.1,"96.667 % (at least 85), 29 of 30 caught (2 others proved equivalent)","95 % (at least 70), 19 of 20 caught (1 others proved equivalent, 1 set aside)",105,control,cse_desc_store.sv:53,"u_desc_store.gen_sram[0].save_write stuck at 1 in 'save_write || expand_read', in the logic of u_desc_store.gen_sram[0].select"
22,2.1,"96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent)","95 % (at least 70), 19 of 20 caught (0 others proved equivalent)",9,all,cse.sv:340,"'drain_read_half == 1'(bank / 8)' stuck at 1, in the logic of bank_read_valid"
22,2.1,"96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent)","95 % (at least 70), 19 of 20 caught (0 others proved equivalent)",103,control,cse_formatter.sv:408,"'table_state == TABLE_ASSEMBLE' stuck at 1, in the logic of u_formatter.table_slot"
23,2.1,"93.333 % (at least 85), 28 of 30 caught (2 others proved equivalent, 1 set aside)","100 % (at least 70), 20 of 20 caught (0 others proved equivalent)",6,all,cse_clock_gate.sv:9,gen_bank[0].u_bank.u_sram.u_read_gate.clock inverted at pin CLK of gen_bank[8].u_bank.u_sram.u_write_gate.u_icg
23,2.1,"93.333 % (at least 85), 28 of 30 caught (2 others proved equivalent, 1 set aside)","100 % (at least 70), 20 of 20 caught (0 others proved equivalent)",30,all,cse_pack_xbar.sv:211,"u_pack_xbar.crossbar_enable[16] stuck at 1 in '|crossbar_enable[bank*BANK_WORDS +: BANK_WORDS]', in the logic of u_pack_xbar.bank_write_valid (Yosys's $reduce_or, pin A, bit 0 of 2)"
24,2.1,"96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent)","90 % (at least 70), 18 of 20 caught (1 others proved equivalent)",25,all,cse_expand_xbar.sv:102,"'arrive && (raw_keep || raw_valid[1])' stuck at 1, in the logic of u_expand_xbar.raw_desc"
24,2.1,"96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent)","90 % (at least 70), 18 of 20 caught (1 others proved equivalent)",102,control,cse_expand_xbar.sv:192,"gen_bank[0].u_bank.reset_n stuck at 1 in 'if (!reset_n) begin', in the logic of u_expand_xbar.pre_valid"
24,2.1,"96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent)","90 % (at least 70), 18 of 20 caught (1 others proved equivalent)",110,control,cse_sequencer.sv:164,"'entry_phase[entry] == PHASE_HELD' stuck at 0, in the logic of u_sequencer.past_ring"
25,2.1,"93.333 % (at least 85), 28 of 30 caught (4 others proved equivalent)","95 % (at least 70), 19 of 20 caught (0 others proved equivalent)",4,all,cse_pack_xbar.sv:139,"bit 1 of a constant inverted in 'COLUMN_BITS'(column) < COLUMN_BITS'(half_count)', in the logic of u_pack_xbar.rotate_enable (Yosys's $lt, pin A, bit 1 of 5)"
25,2.1,"93.333 % (at least 85), 28 of 30 caught (4 others proved equivalent)","95 % (at least 70), 19 of 20 caught (0 others proved equivalent)",29,all,cse_formatter.sv:285,"gen_bank[0].u_bank.reset_n stuck at 1 in 'if (!reset_n) begin', in the logic of u_formatter.sv_last"
25,2.1,"93.333 % (at least 85), 28 of 30 caught (4 others proved equivalent)","95 % (at least 70), 19 of 20 caught (0 others proved equivalent)",105,control,cse_sequencer.sv:165,"'entry_valid[entry]' stuck at 1, in the logic of u_sequencer.needs_table"
26,2.1,"86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent)","85 % (at least 70), 17 of 20 caught (0 others proved equivalent)",6,all,cse_sram_2p_64x64.sv:33,gen_bank[4].u_bank.write_pending stuck at 1 at pin wen_in of gen_bank[4].u_bank.u_sram.u_macro
26,2.1,"86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent)","85 % (at least 70), 17 of 20 caught (0 others proved equivalent)",12,all,cse_clock_gate.sv:9,gen_bank[0].u_bank.u_sram.u_read_gate.scan_en stuck at 1 at pin SE of gen_bank[10].u_bank.u_sram.u_read_gate.u_icg
26,2.1,"86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent)","85 % (at least 70), 17 of 20 caught (0 others proved equivalent)",14,all,no line given,"bit 0 of a constant inverted in 'memwr_v2', in the logic of u_sequencer.entry_fresh"
26,2.1,"86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent)","85 % (at least 70), 17 of 20 caught (0 others proved equivalent)",23,all,cse_formatter.sv:595,"the case match for 'if (ring_restore_start) begin' stuck at 1 as the condition of 'if (ring_restore_start) begin', in the logic of u_formatter.to_accept_next"
26,2.1,"86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent)","85 % (at least 70), 17 of 20 caught (0 others proved equivalent)",91,control,cse_sequencer.sv:178,"u_sequencer.needs_table[0] stuck at 0 in 'needs_table[!head]', in the logic of u_sequencer.table_grant"
26,2.1,"86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent)","85 % (at least 70), 17 of 20 caught (0 others proved equivalent)",94,control,cse_formatter.sv:738,"'restore_state == RESTORE_PAYLOAD' stuck at 1, in the logic of u_formatter.refill_done"
26,2.1,"86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent)","85 % (at least 70), 17 of 20 caught (0 others proved equivalent)",98,control,cse_sequencer.sv:173,"'entry_phase[head] != PHASE_FINISHED' inverted, in the logic of u_sequencer.head_blocks"
default,new-cases,"100 % (at least 85), 30 of 30 caught (2 others proved equivalent)","100 % (at least 70), 20 of 20 caught (0 others proved equivalent)",,,,none survived
default-943ps,new-cases,"100 % (at least 85), 30 of 30 caught (2 others proved equivalent)","100 % (at least 70), 20 of 20 caught (0 others proved equivalent)",,,,none survived
7,new-cases,"100 % (at least 85), 30 of 30 caught (1 others proved equivalent)","95 % (at least 70), 19 of 20 caught (1 others proved equivalent, 1 set aside)",98,control,cse_sequencer.sv:246,"gen_bank[0].u_bank.reset_n stuck at 1 in 'if (!reset_n) begin', in the logic of u_sequencer.entry_phase"
8,new-cases,"93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent)","100 % (at least 70), 20 of 20 caught (0 others proved equivalent)",1,all,cse_expand_xbar.sv:346,"u_expand_xbar.decode_last stuck at 0 in 'issue_high && decode_last', in the logic of u_expand_xbar.all_issued"
8,new-cases,"93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent)","100 % (at least 70), 20 of 20 caught (0 others proved equivalent)",10,all,cse_clock_gate.sv:9,gen_bank[8].u_bank.u_write_register_gate.enable stuck at 1 at pin ENA of gen_bank[8].u_bank.u_write_register_gate.u_icg
11,new-cases,"96.667 % (at least 85), 29 of 30 caught (3 others proved equivalent)","95 % (at least 70), 19 of 20 caught (0 others proved equivalent)",11,all,cse_clock_gate.sv:9,gen_bank[0].u_bank.u_sram.u_read_gate.scan_en stuck at 1 at pin SE of gen_bank[13].u_bank.u_write_register_gate.u_icg
11,new-cases,"96.667 % (at least 85), 29 of 30 caught (3 others proved equivalent)","95 % (at least 70), 19 of 20 caught (0 others proved equivalent)",104,control,cse_stage_bank.sv:58,gen_bank[13].u_bank.read_fired stuck at 1
15,new-cases,"96.667 % (at least 85), 29 of 30 caught (2 others proved equivalent, 1 set aside)","100 % (at least 70), 20 of 20 caught (0 others proved equivalent)",32,all,cse_desc_store.sv:52,u_desc_store.gen_sram[1].select stuck at 1
16,new-cases,"93.333 % (at least 85), 28 of 30 caught (2 others proved equivalent)","90 % (at least 70), 18 of 20 caught (0 others proved equivalent)",10,all,cse_clock_gate.sv:9,gen_bank[0].u_bank.u_sram.u_read_gate.scan_en stuck at 1 at pin SE of gen_bank[10].u_bank.u_sram.u_write_gate.u_icg
16,new-cases,"93.333 % (at least 85), 28 of 30 caught (2 others proved equivalent)","90 % (at least 70), 18 of 20 caught (0 others proved equivalent)",14,all,cse_formatter.sv:549,"u_formatter.entries_left[4] stuck at 1 in 'entries_left != 9'd0', in the logic of u_formatter.refill_desc_valid (Yosys's $reduce_bool, pin A, bit 4 of 9)"
16,new-cases,"93.333 % (at least 85), 28 of 30 caught (2 others proved equivalent)","90 % (at least 70), 18 of 20 caught (0 others proved equivalent)",94,control,cse_desc_store.sv:53,"u_desc_store.gen_sram[0].refill_write stuck at 1 in 'save_write || expand_read || table_read || refill_write', in the logic of u_desc_store.gen_sram[0].select"
16,new-cases,"93.333 % (at least 85), 28 of 30 caught (2 others proved equivalent)","90 % (at least 70), 18 of 20 caught (0 others proved equivalent)",107,control,cse_regs.sv:201,"u_regs.saves[19] stuck at 0 (Yosys's $dff, pin Q, bit 19 of 32)"
25,new-cases,"96.667 % (at least 85), 29 of 30 caught (4 others proved equivalent)","95 % (at least 70), 19 of 20 caught (0 others proved equivalent)",4,all,cse_pack_xbar.sv:139,"bit 1 of a constant inverted in 'COLUMN_BITS'(column) < COLUMN_BITS'(half_count)', in the logic of u_pack_xbar.rotate_enable (Yosys's $lt, pin A, bit 1 of 5)"
25,new-cases,"96.667 % (at least 85), 29 of 30 caught (4 others proved equivalent)","95 % (at least 70), 19 of 20 caught (0 others proved equivalent)",105,control,cse_sequencer.sv:165,"'entry_valid[entry]' stuck at 1, in the logic of u_sequencer.needs_table"
26,new-cases,"86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent)","85 % (at least 70), 17 of 20 caught (0 others proved equivalent)",6,all,cse_sram_2p_64x64.sv:33,gen_bank[4].u_bank.write_pending stuck at 1 at pin wen_in of gen_bank[4].u_bank.u_sram.u_macro
26,new-cases,"86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent)","85 % (at least 70), 17 of 20 caught (0 others proved equivalent)",12,all,cse_clock_gate.sv:9,gen_bank[0].u_bank.u_sram.u_read_gate.scan_en stuck at 1 at pin SE of gen_bank[10].u_bank.u_sram.u_read_gate.u_icg
26,new-cases,"86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent)","85 % (at least 70), 17 of 20 caught (0 others proved equivalent)",14,all,no line given,"bit 0 of a constant inverted in 'memwr_v2', in the logic of u_sequencer.entry_fresh"
26,new-cases,"86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent)","85 % (at least 70), 17 of 20 caught (0 others proved equivalent)",23,all,cse_formatter.sv:595,"the case match for 'if (ring_restore_start) begin' stuck at 1 as the condition of 'if (ring_restore_start) begin', in the logic of u_formatter.to_accept_next"
26,new-cases,"86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent)","85 % (at least 70), 17 of 20 caught (0 others proved equivalent)",91,control,cse_sequencer.sv:178,"u_sequencer.needs_table[0] stuck at 0 in 'needs_table[!head]', in the logic of u_sequencer.table_grant"
26,new-cases,"86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent)","85 % (at least 70), 17 of 20 caught (0 others proved equivalent)",94,control,cse_formatter.sv:738,"'restore_state == RESTORE_PAYLOAD' stuck at 1, in the logic of u_formatter.refill_done"
26,new-cases,"86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent)","85 % (at least 70), 17 of 20 caught (0 others proved equivalent)",98,control,cse_sequencer.sv:173,"'entry_phase[head] != PHASE_FINISHED' inverted, in the logic of u_sequencer.head_blocks"
default,second-round,"100 % (at least 85), 30 of 30 caught (2 others proved equivalent)","100 % (at least 70), 20 of 20 caught (0 others proved equivalent)",,,,none survived
default-943ps,second-round,"100 % (at least 85), 30 of 30 caught (2 others proved equivalent)","100 % (at least 70), 20 of 20 caught (0 others proved equivalent)",,,,none survived
19,second-round,"96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent)","100 % (at least 70), 20 of 20 caught (0 others proved equivalent)",18,all,cse_sequencer.sv:164,"bit 0 of a constant inverted in 'entry_phase[entry]', in the logic of u_sequencer.past_ring"
20,second-round,"100 % (at least 85), 30 of 30 caught (2 others proved equivalent, 1 set aside)","95 % (at least 70), 19 of 20 caught (0 others proved equivalent)",99,control,cse_formatter.sv:343,"'beat_valid[2]' stuck at 1 in '(table_state == TABLE_FLIGHT) && beat_valid[2]', in the logic of u_formatter.table_sent"
24,second-round,"96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent)","90 % (at least 70), 18 of 20 caught (1 others proved equivalent)",25,all,cse_expand_xbar.sv:102,"'arrive && (raw_keep || raw_valid[1])' stuck at 1, in the logic of u_expand_xbar.raw_desc"
24,second-round,"96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent)","90 % (at least 70), 18 of 20 caught (1 others proved equivalent)",102,control,cse_expand_xbar.sv:192,"gen_bank[0].u_bank.reset_n stuck at 1 in 'if (!reset_n) begin', in the logic of u_expand_xbar.pre_valid"
24,second-round,"96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent)","90 % (at least 70), 18 of 20 caught (1 others proved equivalent)",110,control,cse_sequencer.sv:164,"'entry_phase[entry] == PHASE_HELD' stuck at 0, in the logic of u_sequencer.past_ring"
26,second-round,"90 % (at least 85), 27 of 30 caught (1 others proved equivalent)","85 % (at least 70), 17 of 20 caught (0 others proved equivalent)",6,all,cse_sram_2p_64x64.sv:33,gen_bank[4].u_bank.write_pending stuck at 1 at pin wen_in of gen_bank[4].u_bank.u_sram.u_macro
26,second-round,"90 % (at least 85), 27 of 30 caught (1 others proved equivalent)","85 % (at least 70), 17 of 20 caught (0 others proved equivalent)",12,all,cse_clock_gate.sv:9,gen_bank[0].u_bank.u_sram.u_read_gate.scan_en stuck at 1 at pin SE of gen_bank[10].u_bank.u_sram.u_read_gate.u_icg
26,second-round,"90 % (at least 85), 27 of 30 caught (1 others proved equivalent)","85 % (at least 70), 17 of 20 caught (0 others proved equivalent)",23,all,cse_formatter.sv:595,"the case match for 'if (ring_restore_start) begin' stuck at 1 as the condition of 'if (ring_restore_start) begin', in the logic of u_formatter.to_accept_next"
26,second-round,"90 % (at least 85), 27 of 30 caught (1 others proved equivalent)","85 % (at least 70), 17 of 20 caught (0 others proved equivalent)",91,control,cse_sequencer.sv:178,"u_sequencer.needs_table[0] stuck at 0 in 'needs_table[!head]', in the logic of u_sequencer.table_grant"
26,second-round,"90 % (at least 85), 27 of 30 caught (1 others proved equivalent)","85 % (at least 70), 17 of 20 caught (0 others proved equivalent)",94,control,cse_formatter.sv:738,"'restore_state == RESTORE_PAYLOAD' stuck at 1, in the logic of u_formatter.refill_done"
26,second-round,"90 % (at least 85), 27 of 30 caught (1 others proved equivalent)","85 % (at least 70), 17 of 20 caught (0 others proved equivalent)",98,control,cse_sequencer.sv:173,"'entry_phase[head] != PHASE_FINISHED' inverted, in the logic of u_sequencer.head_blocks"
27,second-round,"96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent)","100 % (at least 70), 20 of 20 caught (1 others proved equivalent)",4,all,cse_intake.sv:242,"bit 1 of the value after 'compact[half][slot] = compact[half][slot] | LANE_BITS'(unit);' stuck at 1, in the logic of u_intake.compact (Yosys's $mux, pin Y, bit 1 of 2)"
28,second-round,"93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent, 1 set aside)","95 % (at least 70), 19 of 20 caught (0 others proved equivalent)",5,all,cse.sv:340,"u_formatter.next_beat[0] stuck at 0 in 'drain_read_half == 1'(bank / 8)', in the logic of bank_read_valid"
28,second-round,"93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent, 1 set aside)","95 % (at least 70), 19 of 20 caught (0 others proved equivalent)",7,all,cse_clock_gate.sv:9,gen_bank[0].u_bank.u_sram.u_read_gate.scan_en inverted at pin SE of gen_bank[13].u_bank.u_write_register_gate.u_icg
28,second-round,"93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent, 1 set aside)","95 % (at least 70), 19 of 20 caught (0 others proved equivalent)",107,control,cse_sequencer.sv:300,"u_sequencer.restore_ring_finish inverted in 'save_ring_finish || restore_ring_finish', in the logic of u_sequencer.ring_busy"
29,second-round,"93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent, 1 set aside)","95 % (at least 70), 19 of 20 caught (1 others proved equivalent)",6,all,cse_sequencer.sv:246,"gen_bank[0].u_bank.reset_n stuck at 1 in 'if (!reset_n) begin', in the logic of u_sequencer.entry_phase"
29,second-round,"93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent, 1 set aside)","95 % (at least 70), 19 of 20 caught (1 others proved equivalent)",11,all,cse_sram_2p_64x64.sv:33,gen_bank[3].u_bank.write_pending stuck at 1 at pin wen_in of gen_bank[3].u_bank.u_sram.u_macro
29,second-round,"93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent, 1 set aside)","95 % (at least 70), 19 of 20 caught (1 others proved equivalent)",92,control,cse_intake.sv:212,"u_reset_pipe.unit_reset_n[0] stuck at 1 in 'high_valid <= 1'b0;', in the logic of u_intake.high_valid"
