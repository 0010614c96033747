# Generated from the sign-off command's mutants/mutants.csv of each draw by scripts/mutant_draws.py
run folder,seed,draw,bench,all,control,new-line mutant,verdict,run,change
run2_cov_mut,default,plain,1: before the stray-capture reset and clear fix,"100 % (at least 85), 30 of 30 caught (2 others proved equivalent)","100 % (at least 70), 20 of 20 caught (0 others proved equivalent)",6,caught,"test=errors,seed=8","cse_error_info.sv:49: u_regs.u_error_info.owner stuck at 1 in 'bad_entry == owner', in the logic of u_regs.u_error_info.owner_flags"
mut_seed1,1,plain,1: before the stray-capture reset and clear fix,"93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent)","95 % (at least 70), 19 of 20 caught (0 others proved equivalent, 2 set aside)",9,caught,"test=errors,seed=8","cse_error_info.sv:56: u_regs.u_error_info.warp[5] stuck at 0 (Yosys's $dff, pin Q, bit 5 of 6)"
mut_seed2,2,plain,1: before the stray-capture reset and clear fix,"100 % (at least 85), 30 of 30 caught (0 others proved equivalent, 1 set aside)","90 % (at least 70), 18 of 20 caught (0 others proved equivalent)",10,caught,"test=csr,seed=7",cse_error_info.sv:47: u_regs.u_error_info.owned stuck at 0
mut_focus_seed3,3,keep: cse_reset_pipe cse_stage_bank cse_desc_store cse_formatter cse_expand_xbar,1: before the stray-capture reset and clear fix,"96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent)","90 % (at least 70), 18 of 20 caught (0 others proved equivalent)",4,caught,"test=csr,seed=7","cse_error_info.sv:56: u_regs.u_error_info.warp[3] stuck at 0 (Yosys's $dff, pin Q, bit 3 of 6)"
mut_focus_seed4,4,keep: cse_reset_pipe cse_stage_bank cse_desc_store cse_formatter cse_expand_xbar,1: before the stray-capture reset and clear fix,"93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent, 1 set aside)","100 % (at least 70), 20 of 20 caught (0 others proved equivalent)",4,caught,"test=errors,seed=8","cse_error_info.sv:36: 'entry_valid[0] && entry_valid[1]' stuck at 1, in the logic of u_regs.u_error_info.bad_entry"
mut_focus_seed5,5,keep: cse_reset_pipe cse_stage_bank cse_desc_store cse_formatter cse_expand_xbar,1: before the stray-capture reset and clear fix,"100 % (at least 85), 30 of 30 caught (1 others proved equivalent, 1 set aside)","85 % (at least 70), 17 of 20 caught (1 others proved equivalent)",4,caught,"test=csr,seed=7","cse_error_info.sv:42: u_regs.u_error_info.bad_entry inverted in 'bad_entry == 1'(entry)', in the logic of u_regs.u_error_info.flagged"
final_cov_mut,default,plain,2: with the stray-capture reset and clear fix,"100 % (at least 85), 30 of 30 caught (2 others proved equivalent)","100 % (at least 70), 20 of 20 caught (0 others proved equivalent)",6,caught,"test=errors,seed=8","cse_error_info.sv:49: u_regs.u_error_info.owner stuck at 1 in 'bad_entry == owner', in the logic of u_regs.u_error_info.owner_flags"
mut_focus_seed6,6,keep: cse_reset_pipe cse_stage_bank cse_desc_store cse_formatter cse_expand_xbar,2: with the stray-capture reset and clear fix,"100 % (at least 85), 30 of 30 caught (0 others proved equivalent)","85 % (at least 70), 17 of 20 caught (1 others proved equivalent)",5,caught,"test=csr,seed=7","cse_error_info.sv:49: u_regs.u_error_info.raised[4] inverted in 'raised[BAD_COMMAND] && (bad_entry == owner)', in the logic of u_regs.u_error_info.owner_flags"
mut_focus_seed6,6,keep: cse_reset_pipe cse_stage_bank cse_desc_store cse_formatter cse_expand_xbar,2: with the stray-capture reset and clear fix,"100 % (at least 85), 30 of 30 caught (0 others proved equivalent)","85 % (at least 70), 17 of 20 caught (1 others proved equivalent)",26,caught,"test=errors,seed=8","cse_error_info.sv:42: u_regs.u_error_info.bad_entry stuck at 1 in 'raised[BAD_COMMAND] && (bad_entry == 1'(entry))', in the logic of u_regs.u_error_info.flagged"
mut_focus_seed7,7,keep: cse_reset_pipe cse_stage_bank cse_desc_store cse_formatter cse_expand_xbar,2: with the stray-capture reset and clear fix,"90 % (at least 85), 27 of 30 caught (2 others proved equivalent)","85 % (at least 70), 17 of 20 caught (0 others proved equivalent)",4,caught,"test=csr,seed=7","cse_error_info.sv:69: the value after 'end else if (clear) begin' stuck at 0, in the logic of u_regs.u_error_info.valid"
mut_focus_seed8,8,keep: cse_reset_pipe cse_stage_bank cse_desc_store cse_formatter cse_expand_xbar,2: with the stray-capture reset and clear fix,"96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent)","95 % (at least 70), 19 of 20 caught (1 others proved equivalent)",4,caught,"test=csr,seed=7","cse_error_info.sv:57: bit 1 of the value after 'if (!reset_n) begin' stuck at 0, in the logic of u_regs.u_error_info.warp (Yosys's $mux, pin Y, bit 1 of 6)"
mut_focus_seed8,8,keep: cse_reset_pipe cse_stage_bank cse_desc_store cse_formatter cse_expand_xbar,2: with the stray-capture reset and clear fix,"96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent)","95 % (at least 70), 19 of 20 caught (1 others proved equivalent)",19,caught,"test=csr,seed=7","cse_error_info.sv:63: the value after 'end else if (clear) begin' stuck at 0 in 'end else if ((raised != 5'd0) && (clear || !valid)) begin', in the logic of u_regs.u_error_info.valid"
mut_focus_seed8,8,keep: cse_reset_pipe cse_stage_bank cse_desc_store cse_formatter cse_expand_xbar,2: with the stray-capture reset and clear fix,"96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent)","95 % (at least 70), 19 of 20 caught (1 others proved equivalent)",90,caught,"test=errors,seed=8","cse_error_info.sv:69: u_regs.u_error_info.clear stuck at 0 as the condition of 'end else if (clear) begin', in the logic of u_regs.u_error_info.flags"
fin_focus_seed3,3,keep: cse_reset_pipe cse_stage_bank cse_desc_store cse_formatter cse_expand_xbar,2: with the stray-capture reset and clear fix,"96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent)","90 % (at least 70), 18 of 20 caught (0 others proved equivalent)",4,caught,"test=csr,seed=7","cse_error_info.sv:56: u_regs.u_error_info.warp[3] stuck at 0 (Yosys's $dff, pin Q, bit 3 of 6)"
mut_focus_seed10,10,keep: cse_reset_pipe cse_stage_bank cse_desc_store cse_formatter cse_expand_xbar,2: with the stray-capture reset and clear fix,"93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent)","75 % (at least 70), 15 of 20 caught (0 others proved equivalent)",5,caught,"test=errors,seed=8","cse_error_info.sv:42: u_regs.u_error_info.bad_entry stuck at 1 in 'raised[BAD_COMMAND] && (bad_entry == 1'(entry))', in the logic of u_regs.u_error_info.flagged"
fin_focus_seed4,4,keep: cse_reset_pipe cse_stage_bank cse_desc_store cse_formatter cse_expand_xbar,2: with the stray-capture reset and clear fix,"93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent, 1 set aside)","100 % (at least 70), 20 of 20 caught (0 others proved equivalent)",4,caught,"test=errors,seed=8","cse_error_info.sv:36: 'entry_valid[0] && entry_valid[1]' stuck at 1, in the logic of u_regs.u_error_info.bad_entry"
fin_focus_seed5,5,keep: cse_reset_pipe cse_stage_bank cse_desc_store cse_formatter cse_expand_xbar,2: with the stray-capture reset and clear fix,"100 % (at least 85), 30 of 30 caught (1 others proved equivalent, 1 set aside)","85 % (at least 70), 17 of 20 caught (1 others proved equivalent)",4,caught,"test=csr,seed=7","cse_error_info.sv:42: u_regs.u_error_info.bad_entry inverted in 'bad_entry == 1'(entry)', in the logic of u_regs.u_error_info.flagged"
mut_focus_seed12,12,keep: cse_reset_pipe cse_stage_bank cse_desc_store cse_formatter cse_expand_xbar,2: with the stray-capture reset and clear fix,"86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent)","100 % (at least 70), 20 of 20 caught (0 others proved equivalent)",1,caught,"test=errors,seed=8","cse_error_info.sv:53: u_regs.u_error_info.raised[0] stuck at 0 in 'raised[STRAY_BEAT] && !owned', in the logic of u_regs.u_error_info.owner_flags"
mut_focus_seed12,12,keep: cse_reset_pipe cse_stage_bank cse_desc_store cse_formatter cse_expand_xbar,2: with the stray-capture reset and clear fix,"86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent)","100 % (at least 70), 20 of 20 caught (0 others proved equivalent)",11,caught,"test=errors,seed=8","cse_error_info.sv:57: bit 3 of the value after 'end else if ((raised != 5'd0) && (clear || !valid)) begin' stuck at 0 in 'if (!reset_n) begin', in the logic of u_regs.u_error_info.flags (Yosys's $mux, pin B, bit 3 of 5)"
mut_focus_seed12,12,keep: cse_reset_pipe cse_stage_bank cse_desc_store cse_formatter cse_expand_xbar,2: with the stray-capture reset and clear fix,"86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent)","100 % (at least 70), 20 of 20 caught (0 others proved equivalent)",13,caught,"test=errors,seed=8","cse_error_info.sv:40: 'raised[HEADER_MISMATCH] && (restore_bank == 1'(entry))' stuck at 1 in 'flagged[entry] = (raised[HEADER_MISMATCH] && (restore_bank == 1'(entry)))', in the logic of u_regs.u_error_info.flagged"
fin2_focus_seed3,3,keep: cse_reset_pipe cse_stage_bank cse_desc_store cse_formatter cse_expand_xbar,3: bench 2 with CTRL and SAVE_BASE writes around a handshake,"96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent)","95 % (at least 70), 19 of 20 caught (0 others proved equivalent)",4,caught,"test=csr,seed=7","cse_error_info.sv:56: u_regs.u_error_info.warp[3] stuck at 0 (Yosys's $dff, pin Q, bit 3 of 6)"
fin2_focus_seed10,10,keep: cse_reset_pipe cse_stage_bank cse_desc_store cse_formatter cse_expand_xbar,3: bench 2 with CTRL and SAVE_BASE writes around a handshake,"93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent)","80 % (at least 70), 16 of 20 caught (0 others proved equivalent)",5,caught,"test=errors,seed=8","cse_error_info.sv:42: u_regs.u_error_info.bad_entry stuck at 1 in 'raised[BAD_COMMAND] && (bad_entry == 1'(entry))', in the logic of u_regs.u_error_info.flagged"
fin_seed1,1,plain,4: bench 3 with a short save behind a long one,"93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent)","95 % (at least 70), 19 of 20 caught (0 others proved equivalent, 2 set aside)",9,caught,"test=errors,seed=8","cse_error_info.sv:56: u_regs.u_error_info.warp[5] stuck at 0 (Yosys's $dff, pin Q, bit 5 of 6)"
fin3_focus_seed10,10,keep: cse_reset_pipe cse_stage_bank cse_desc_store cse_formatter cse_expand_xbar,5: bench 4 with counters cleared from the last (eco/tb.patch),"93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent)","85 % (at least 70), 17 of 20 caught (0 others proved equivalent)",5,caught,"test=errors,seed=8","cse_error_info.sv:42: u_regs.u_error_info.bad_entry stuck at 1 in 'raised[BAD_COMMAND] && (bad_entry == 1'(entry))', in the logic of u_regs.u_error_info.flagged"
fin_seed2,2,plain,5: bench 4 with counters cleared from the last (eco/tb.patch),"100 % (at least 85), 30 of 30 caught (0 others proved equivalent, 1 set aside)","90 % (at least 70), 18 of 20 caught (0 others proved equivalent)",10,caught,"test=csr,seed=7",cse_error_info.sv:47: u_regs.u_error_info.owned stuck at 0
fin_focus_seed12,12,keep: cse_reset_pipe cse_stage_bank cse_desc_store cse_formatter cse_expand_xbar,5: bench 4 with counters cleared from the last (eco/tb.patch),"90 % (at least 85), 27 of 30 caught (1 others proved equivalent)","100 % (at least 70), 20 of 20 caught (0 others proved equivalent)",1,caught,"test=errors,seed=8","cse_error_info.sv:53: u_regs.u_error_info.raised[0] stuck at 0 in 'raised[STRAY_BEAT] && !owned', in the logic of u_regs.u_error_info.owner_flags"
fin_focus_seed12,12,keep: cse_reset_pipe cse_stage_bank cse_desc_store cse_formatter cse_expand_xbar,5: bench 4 with counters cleared from the last (eco/tb.patch),"90 % (at least 85), 27 of 30 caught (1 others proved equivalent)","100 % (at least 70), 20 of 20 caught (0 others proved equivalent)",11,caught,"test=errors,seed=8","cse_error_info.sv:57: bit 3 of the value after 'end else if ((raised != 5'd0) && (clear || !valid)) begin' stuck at 0 in 'if (!reset_n) begin', in the logic of u_regs.u_error_info.flags (Yosys's $mux, pin B, bit 3 of 5)"
fin_focus_seed12,12,keep: cse_reset_pipe cse_stage_bank cse_desc_store cse_formatter cse_expand_xbar,5: bench 4 with counters cleared from the last (eco/tb.patch),"90 % (at least 85), 27 of 30 caught (1 others proved equivalent)","100 % (at least 70), 20 of 20 caught (0 others proved equivalent)",13,caught,"test=errors,seed=8","cse_error_info.sv:40: 'raised[HEADER_MISMATCH] && (restore_bank == 1'(entry))' stuck at 1 in 'flagged[entry] = (raised[HEADER_MISMATCH] && (restore_bank == 1'(entry)))', in the logic of u_regs.u_error_info.flagged"
mut_focus_seed14,14,keep: cse_reset_pipe cse_stage_bank cse_desc_store cse_formatter cse_expand_xbar,5: bench 4 with counters cleared from the last (eco/tb.patch),"100 % (at least 85), 30 of 30 caught (0 others proved equivalent)","80 % (at least 70), 16 of 20 caught (0 others proved equivalent)",4,caught,"test=errors,seed=8","cse_error_info.sv:53: u_regs.u_error_info.raised[0] inverted in 'raised[STRAY_BEAT] && !owned', in the logic of u_regs.u_error_info.owner_flags"
mut_focus_seed14,14,keep: cse_reset_pipe cse_stage_bank cse_desc_store cse_formatter cse_expand_xbar,5: bench 4 with counters cleared from the last (eco/tb.patch),"100 % (at least 85), 30 of 30 caught (0 others proved equivalent)","80 % (at least 70), 16 of 20 caught (0 others proved equivalent)",7,caught,"test=csr,seed=7","cse_regs.sv:156: 'port_address == ADDRESS_ERROR_INFO' stuck at 1, in the logic of u_regs.u_error_info.clear"
mut_focus_seed14,14,keep: cse_reset_pipe cse_stage_bank cse_desc_store cse_formatter cse_expand_xbar,5: bench 4 with counters cleared from the last (eco/tb.patch),"100 % (at least 85), 30 of 30 caught (0 others proved equivalent)","80 % (at least 70), 16 of 20 caught (0 others proved equivalent)",15,caught,"test=csr,seed=7","cse_error_info.sv:49: u_regs.u_error_info.owner stuck at 0 in 'bad_entry == owner', in the logic of u_regs.u_error_info.owner_flags"
mut_focus_seed9,9,keep: cse_reset_pipe cse_stage_bank cse_desc_store cse_formatter cse_expand_xbar,5: bench 4 with counters cleared from the last (eco/tb.patch),"93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent, 1 set aside)","100 % (at least 70), 20 of 20 caught (0 others proved equivalent)",3,caught,"test=errors,seed=8","cse_error_info.sv:47: u_regs.u_error_info.flagged[0] inverted in 'flagged[0] || flagged[1]', in the logic of u_regs.u_error_info.owned"
mut_focus_seed9,9,keep: cse_reset_pipe cse_stage_bank cse_desc_store cse_formatter cse_expand_xbar,5: bench 4 with counters cleared from the last (eco/tb.patch),"93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent, 1 set aside)","100 % (at least 70), 20 of 20 caught (0 others proved equivalent)",107,caught,"test=csr,seed=7","cse_regs.sv:156: u_regs.write inverted in 'write && (port_address == ADDRESS_ERROR_INFO)', in the logic of u_regs.u_error_info.clear"
mut_focus_seed16,16,keep: cse_reset_pipe cse_stage_bank cse_desc_store cse_formatter cse_expand_xbar,5: bench 4 with counters cleared from the last (eco/tb.patch),"90 % (at least 85), 27 of 30 caught (1 others proved equivalent)","95 % (at least 70), 19 of 20 caught (0 others proved equivalent)",2,caught,"test=errors,seed=8",cse_error_info.sv:52: u_regs.u_error_info.owner_flags[1] stuck at 0
mut_focus_seed16,16,keep: cse_reset_pipe cse_stage_bank cse_desc_store cse_formatter cse_expand_xbar,5: bench 4 with counters cleared from the last (eco/tb.patch),"90 % (at least 85), 27 of 30 caught (1 others proved equivalent)","95 % (at least 70), 19 of 20 caught (0 others proved equivalent)",8,caught,"test=errors,seed=8","cse_error_info.sv:57: u_regs.u_error_info.reset_n inverted in 'if (!reset_n) begin', in the logic of u_regs.u_error_info.restore"
mut_focus_seed11,11,keep: cse_reset_pipe cse_stage_bank cse_desc_store cse_formatter cse_expand_xbar,5: bench 4 with counters cleared from the last (eco/tb.patch),"93.333 % (at least 85), 28 of 30 caught (2 others proved equivalent, 1 set aside)","95 % (at least 70), 19 of 20 caught (0 others proved equivalent)",5,caught,"test=ring,seed=3",cse_error_info.sv:56: u_regs.u_error_info.valid inverted
mut_focus_seed18,18,keep: cse_reset_pipe cse_stage_bank cse_desc_store cse_formatter cse_expand_xbar,5: bench 4 with counters cleared from the last (eco/tb.patch),"90 % (at least 85), 27 of 30 caught (2 others proved equivalent)","90 % (at least 70), 18 of 20 caught (0 others proved equivalent)",1,caught,"test=errors,seed=8","cse_error_info.sv:63: 'clear || !valid' stuck at 1 in '(raised != 5'd0) && (clear || !valid)', in the logic of u_regs.u_error_info.flags"
mut_focus_seed18,18,keep: cse_reset_pipe cse_stage_bank cse_desc_store cse_formatter cse_expand_xbar,5: bench 4 with counters cleared from the last (eco/tb.patch),"90 % (at least 85), 27 of 30 caught (2 others proved equivalent)","90 % (at least 70), 18 of 20 caught (0 others proved equivalent)",27,caught,"test=classes,seed=2","cse_error_info.sv:69: the value after 'end else if (clear) begin' inverted, in the logic of u_regs.u_error_info.no_command"
mut_focus_seed13,13,keep: cse_reset_pipe cse_stage_bank cse_desc_store cse_formatter cse_expand_xbar,5: bench 4 with counters cleared from the last (eco/tb.patch),"93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent)","90 % (at least 70), 18 of 20 caught (0 others proved equivalent)",3,caught,"test=errors,seed=8","cse_error_info.sv:53: '!owned' stuck at 0 in 'raised[STRAY_BEAT] && !owned', in the logic of u_regs.u_error_info.owner_flags"
mut_focus_seed13,13,keep: cse_reset_pipe cse_stage_bank cse_desc_store cse_formatter cse_expand_xbar,5: bench 4 with counters cleared from the last (eco/tb.patch),"93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent)","90 % (at least 70), 18 of 20 caught (0 others proved equivalent)",25,caught,"test=csr,seed=7",cse_error_info.sv:47: u_regs.u_error_info.owned inverted
mut_focus_seed15,15,keep: cse_reset_pipe cse_stage_bank cse_desc_store cse_formatter cse_expand_xbar,5: bench 4 with counters cleared from the last (eco/tb.patch),"90 % (at least 85), 27 of 30 caught (1 others proved equivalent)","95 % (at least 70), 19 of 20 caught (1 others proved equivalent)",4,caught,"test=errors,seed=8","cse_error_info.sv:41: u_regs.u_error_info.raised[3] stuck at 0 in 'raised[RESERVED_CLASS] || raised[PAYLOAD_LENGTH]', in the logic of u_regs.u_error_info.flagged"
mut_focus_seed17,17,keep: cse_reset_pipe cse_stage_bank cse_desc_store cse_formatter cse_expand_xbar,5: bench 4 with counters cleared from the last (eco/tb.patch),"93.333 % (at least 85), 28 of 30 caught (3 others proved equivalent, 1 set aside)","100 % (at least 70), 20 of 20 caught (1 others proved equivalent)",3,caught,"test=ring,seed=3",cse_error_info.sv:56: u_regs.u_error_info.no_command inverted
mut_focus_seed19,19,keep: cse_reset_pipe cse_stage_bank cse_desc_store cse_formatter cse_expand_xbar,5: bench 4 with counters cleared from the last (eco/tb.patch),"96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent)","90 % (at least 70), 18 of 20 caught (0 others proved equivalent)",5,caught,"test=csr,seed=7","cse_error_info.sv:66: bit 5 of 'entry_warp[owner]' inverted in 'owned ? entry_warp[owner] : 6'd0', in the logic of u_regs.u_error_info.warp (Yosys's $mux, pin B, bit 5 of 6)"
