# From the sign-off command's mutants/mutants.csv of each draw. The new statements are lines 198 (assign of error_pending) and 228 (STATUS case item) of the patched cse_regs.sv.
# The rows signoff_function and seeds 1 to 6 were drawn on the first form of the case item, where the two lines were 197 and 227, and with the bench before its reads around a reset. No draw hit that form of the case item. Seed 1 was drawn again on the present RTL and bench as mutants_seed1b.
run folder,seed,all,control,new statement,mutant,draw,verdict,run,change
signoff_function,default,"100 % (at least 85), 30 of 30 caught (2 others proved equivalent)","100 % (at least 70), 20 of 20 caught (0 others proved equivalent)",none,,,,,
mutants_seed1,1,"96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent)","95 % (at least 70), 19 of 20 caught (0 others proved equivalent, 2 set aside)",assign error_pending,27,all,caught,"test=ring,seed=3","cse_regs.sv:197: u_regs.error[4] stuck at 1 in '|error', in the logic of u_regs.error_pending (Yosys's $reduce_or, pin A, bit 4 of 5)"
mutants_seed2,2,"100 % (at least 85), 30 of 30 caught (0 others proved equivalent, 1 set aside)","90 % (at least 70), 18 of 20 caught (0 others proved equivalent)",none,,,,,
mutants_seed3,3,"93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent)","95 % (at least 70), 19 of 20 caught (0 others proved equivalent)",none,,,,,
mutants_seed4,4,"96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent)","100 % (at least 70), 20 of 20 caught (0 others proved equivalent)",none,,,,,
mutants_seed5,5,"100 % (at least 85), 30 of 30 caught (3 others proved equivalent)","90 % (at least 70), 18 of 20 caught (1 others proved equivalent)",none,,,,,
mutants_seed6,6,"100 % (at least 85), 30 of 30 caught (0 others proved equivalent)","85 % (at least 70), 17 of 20 caught (0 others proved equivalent)",none,,,,,
signoff_function2,default,"100 % (at least 85), 30 of 30 caught (2 others proved equivalent)","100 % (at least 70), 20 of 20 caught (0 others proved equivalent)",none,,,,,
mutants_seed7,7,"100 % (at least 85), 30 of 30 caught (1 others proved equivalent)","90 % (at least 70), 18 of 20 caught (1 others proved equivalent, 1 set aside)",none,,,,,
mutants_seed8,8,"90 % (at least 85), 27 of 30 caught (0 others proved equivalent)","100 % (at least 70), 20 of 20 caught (0 others proved equivalent)",assign error_pending,5,all,caught,"test=ring,seed=3","cse_regs.sv:198: u_regs.error[2] stuck at 1 in '|error', in the logic of u_regs.error_pending (Yosys's $reduce_or, pin A, bit 2 of 5)"
mutants_seed9,9,"93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent, 1 set aside)","100 % (at least 70), 20 of 20 caught (0 others proved equivalent)",none,,,,,
mutants_seed1b,1,"96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent)","95 % (at least 70), 19 of 20 caught (0 others proved equivalent, 2 set aside)",assign error_pending,27,all,caught,"test=ring,seed=3","cse_regs.sv:198: u_regs.error[4] stuck at 1 in '|error', in the logic of u_regs.error_pending (Yosys's $reduce_or, pin A, bit 4 of 5)"
mutants_seed10,10,"96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent)","95 % (at least 70), 19 of 20 caught (0 others proved equivalent)",none,,,,,
mutants_seed11,11,"93.333 % (at least 85), 28 of 30 caught (3 others proved equivalent)","95 % (at least 70), 19 of 20 caught (0 others proved equivalent)",none,,,,,
mutants_seed12,12,"100 % (at least 85), 30 of 30 caught (3 others proved equivalent)","90 % (at least 70), 18 of 20 caught (0 others proved equivalent)",none,,,,,
mutants_seed13,13,"96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent)","100 % (at least 70), 20 of 20 caught (0 others proved equivalent)",none,,,,,
mutants_seed14,14,"100 % (at least 85), 30 of 30 caught (1 others proved equivalent)","95 % (at least 70), 19 of 20 caught (0 others proved equivalent)",none,,,,,
mutants_seed15,15,"96.667 % (at least 85), 29 of 30 caught (2 others proved equivalent, 1 set aside)","95 % (at least 70), 19 of 20 caught (0 others proved equivalent)",none,,,,,
mutants_seed16,16,"90 % (at least 85), 27 of 30 caught (2 others proved equivalent)","90 % (at least 70), 18 of 20 caught (0 others proved equivalent)",none,,,,,
mutants_seed17,17,"93.333 % (at least 85), 28 of 30 caught (3 others proved equivalent)","95 % (at least 70), 19 of 20 caught (2 others proved equivalent)",none,,,,,
mutants_seed18,18,"93.333 % (at least 85), 28 of 30 caught (2 others proved equivalent)","90 % (at least 70), 18 of 20 caught (0 others proved equivalent, 1 set aside)",none,,,,,
mutants_seed19,19,"96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent)","95 % (at least 70), 19 of 20 caught (0 others proved equivalent)",none,,,,,
mutants_seed20,20,"100 % (at least 85), 30 of 30 caught (2 others proved equivalent, 1 set aside)","85 % (at least 70), 17 of 20 caught (0 others proved equivalent)",none,,,,,
mutants_seed21,21,"96.667 % (at least 85), 29 of 30 caught (2 others proved equivalent)","95 % (at least 70), 19 of 20 caught (1 others proved equivalent, 1 set aside)",none,,,,,
mutants_seed22,22,"96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent)","95 % (at least 70), 19 of 20 caught (0 others proved equivalent)",none,,,,,
mutants_seed23,23,"93.333 % (at least 85), 28 of 30 caught (2 others proved equivalent, 1 set aside)","100 % (at least 70), 20 of 20 caught (0 others proved equivalent)",none,,,,,
mutants_seed24,24,"96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent)","90 % (at least 70), 18 of 20 caught (1 others proved equivalent)",none,,,,,
mutants_seed25,25,"93.333 % (at least 85), 28 of 30 caught (4 others proved equivalent)","95 % (at least 70), 19 of 20 caught (0 others proved equivalent)",none,,,,,
mutants_seed26,26,"86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent)","85 % (at least 70), 17 of 20 caught (0 others proved equivalent)",none,,,,,
mutants_seed27,27,"96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent)","100 % (at least 70), 20 of 20 caught (1 others proved equivalent)",none,,,,,
mutants_seed28,28,"93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent, 1 set aside)","95 % (at least 70), 19 of 20 caught (0 others proved equivalent)",none,,,,,
mutants_seed29,29,"93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent, 1 set aside)","95 % (at least 70), 19 of 20 caught (1 others proved equivalent)",none,,,,,
