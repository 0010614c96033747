rtl/cse_clock_gate.sv
rtl/cse_reset_pipe.sv
rtl/cse_sram_2p_64x64.sv
rtl/cse_sram_1p_256x34.sv
rtl/cse_stage_bank.sv
rtl/cse_desc_store.sv
rtl/cse_intake.sv
rtl/cse_pack_xbar.sv
rtl/cse_formatter.sv
rtl/cse_expand_xbar.sv
rtl/cse_sequencer.sv
rtl/cse_error_info.sv
rtl/cse_regs.sv
rtl/cse.sv
