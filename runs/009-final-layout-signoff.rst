Final layout, sign-off run
==========================

Run: ``make signoff RECORD=1`` on the build of commit 2b3f7c0 in ``build/cse`` (the review's design
fixes, the floorplan and routing changes of the congestion record, the overflow gate), four threads.
The flow ran from synthesis to GDS, then the views, the full ``signoff run --record`` and the own
checks. A second flow of the same commit in a clean clone gave a byte-identical final DEF.

Sign-off lines (SIGNOFF FAIL, 28 passed):

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
           drop/VSS | 1.9714 % (at most 2), 13.8 mV at gen_bank[2].u_bank.u_sram.u_macro (46.128, 167.04)
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
           all | 100 % (at least 85), 30 of 30 caught (2 others proved equivalent)
   FAIL  record       0 of 1 items passed
           fail pending/*: nothing fails under the pending row cse:record: remove the row
           note: 17 figures were written to runs/signoff.csv, not compared

The one failure was the pending row of the earlier record, which this run made void; the row and the
``cells_limit`` row were removed afterwards (commit 9a07139). The own checks after the sign-off run
passed: scan shift through all 16 chains and the four-state reset run on the final netlist, SLVT 2.0%,
the floorplan and scan check, the pin order and the README figures. The integration figures failed
on a format change of the views' README, fixed in the same commit, and the view read-back tests were
stopped unfinished, because a stamp of the build had gone stale and they began to rebuild the flow.

.. list-table::
   :header-rows: 1

   * - figure
     - 0a3ccab (frozen outline)
     - 2b3f7c0 (this run)
   * - cells after synthesis (sign-off count), placed cells
     - 49,989, 69,485
     - 50,591, 70,754
   * - global route overflow, die above DR fill
     - 351 tracks, 5.1%
     - 0, 9.6%
   * - setup slack SS (sign-off)
     - +62.8 ps
     - +85.5 ps
   * - hold slack FF, TT, SS (sign-off)
     - +1.8, not timed, +18 ps
     - +9.3, +19.4, +30.2 ps
   * - clock latency, skew, port skew (sign-off clocks, SS)
     - 236, 43, 31 ps
     - 228, 49, 40 ps (port skew 9 ps in func, 40 ps in shift)
   * - static drop, power (TT, test=workload)
     - 1.41%, 85.9 mW
     - 1.97%, 88.4 mW
   * - DRC, LVS, router violations
     - 0, pass, 0
     - 0, pass, 0
   * - SLVT share, utilization
     - 1.2%, 60%
     - 2.0%, 60.7%

Worst paths (own figures, ``make figures`` on the same layout, the flow's extraction, one corner a
session; sign-off's own worst paths in brackets):

.. code-block:: text

   setup SS +81.3 ps  u_formatter.head_data[196] to u_formatter.descriptor_words[4]/D, 19 steps,
                      the table word count's adder (sign-off +85.5 ps, the same path)
   setup TT +200.4 ps rs_valid to u_formatter.u_head_gate.u_icg/ENA (sign-off +205.3, the same path)
   setup FF +240.4 ps cmd_warp[4] to u_sequencer.cmd_ready/D (sign-off +246.6, the same path)
   hold  SS +27.0 ps  rr_index[5] to u_intake.head_index[5]/D (sign-off +30.2, the same path)
   hold  TT +21.0 ps  u_intake.high_equal[7] to u_expand_xbar.lane_data[288]/SI
                      (sign-off +19.4, u_formatter.assembly[67] to u_sequencer.table_words[7]/SI)
   hold  FF +9.8 ps   u_intake.class_high_data[247] to gen_bank[8].u_bank.write_data_q[10]/SI
                      (sign-off +9.3, u_formatter.assembly[133] to u_sequencer.table_words[0]/SI)
   one-cycle path SS +134.8 ps gen_bank[6].u_bank.read_data[48] to u_expand_xbar.lane_data[304]/D

The FF hold margin: the worst FF hold paths are scan-input paths between neighbouring flops, a
clock-to-output and a wire. At 0a3ccab the worst one was a memory write path with 5 ps of flow margin,
where the flow's extraction read 7 ps better than sign-off's, which left +1.8 ps. The hold margin of
the flow is now 12 ps; after detailed routing the flow reads +9.8 ps and sign-off +9.3 ps, so the two
extractions now agree within 0.5 ps on the binding path.

What failed or went unchecked:

- The static drop is 1.97% against the 2% limit, from 1.41% at 0a3ccab, at the north row's memories,
  which now stand against the core's top edge (the worst VDD point is a clock buffer near the south
  row). The core owner shares the 2% between the two levels, so this leaves the core almost nothing.
  The cause has not been analysed beyond these locations.
- Cutting the global route's held-back shares removed the overflow, but the router's own estimate of
  the die above what detailed routing can fill rose from 5.1% to 9.6%. Detailed routing ended with no
  violation.
- The SRAM macros have typical views only, so slack and power that touch them are estimates.
