Survivors of the mutant draws on the 2.1 bench
==============================================

The sign-off command's default draw of mutants kills all 50 on the patched design, but the extra draws
with ``--seed`` that we ran for the new statements of release 2.1 left survivors, every one on a line
unchanged since 2.0. Each draw passed its bars (85% of all, 70% of control), so no check failed. We went
through the distinct survivors of seeds 1 to 17, wrote bench cases for those with an effect at the
ports that the interface specification defines, and drew those seeds again.

Bench cases
-----------

The cases are in ``eco/tb.patch``, inside the existing ``errors`` and ``reset`` runs, and the check runs in
every run. The run list and every earlier case are unchanged.

.. list-table::
   :header-rows: 1

   * - case
     - run
     - what it judges (interface specification)
   * - idle marks after a reset
     - every run
     - from edge L3, ``sv_first``, ``sv_last`` and ``sv_addr`` are 0 until the first save beat and
       ``wb_index`` until the first write-back beat (section Reset)
   * - last beat behind a stray
     - ``errors``
     - saves of 1, 3 and 20 registers with a stray beat just before the last one; ``rr_ready`` is low in
       the two cycles after the last beat is taken (section Save)
   * - surplus payload with the write-back held
     - ``errors``
     - a table of 256 words under a header of 8,192; with ``wb_ready`` held low the engine still takes
       all 531 beats of the image and sets PAYLOAD_LENGTH (section Restore)
   * - staged payload as one burst
     - ``reset``
     - credits held across a reset, so that the whole payload of 20 dense registers is staged before
       the first credit; its 40 beats then leave as one burst (section Save stream)

Each survivor that a case targets was applied by hand to a copy of the RTL and run on the bench: the
unmutated design passed all 12 runs and each copy failed. A copy with ``wb_index`` reset to 1 fails the
idle-marks check, which shows that check failing once.

.. list-table::
   :header-rows: 1

   * - survivor (line of the patched RTL, seed and number)
     - hand copy on the new bench
     - draw again on the new bench
   * - ``cse_intake.sv:150``, constant of ``remaining > 10'd1`` (11, 2)
     - ``rr_ready high at edge 48573, 1 after its last beat``
     - caught by ``errors``
   * - ``cse_formatter.sv:179``, ``ahead > 10'd2`` stuck at 0 (8, 21)
     - ``40 beats sent in 39 bursts`` in both ``reset`` runs
     - caught by ``reset`` (seed 12)
   * - ``cse_formatter.sv:167``, value of ``ready_after`` stuck at 0 (7, 93)
     - ``40 bursts``
     - caught by ``reset`` (seed 9)
   * - ``cse_formatter.sv:274``, stream gate's ``beat_valid[2]`` stuck at 1 (15, 105)
     - ``sv_first 1, sv_last 1, sv_addr ... before the first save beat``
     - caught by ``ring``
   * - ``cse_formatter.sv:673``, bit 4 of the ``mask_words`` adder's input inverted (16, 18)
     - ``149 of 531 image beats taken``, on the adder's first stage; which stage the draw hits is not in
       its text, and stages 16 and 31 fail older cases
     - caught by ``errors``

The draws again of seeds 7, 8, 11, 15 and 16 on the new bench::

   seed 7    all 30 of 30 caught, control 19 of 20 (1 set aside)   left: control 98
   seed 8    all 28 of 30, control 20 of 20                        left: 1, 10
   seed 11   all 29 of 30, control 19 of 20                        left: 11, control 104
   seed 15   all 29 of 30 (1 set aside), control 20 of 20          left: 32
   seed 16   all 28 of 30, control 18 of 20                        left: 10, 14, control 94, 107

None of the five targeted survivors is left, and no new one appeared. Seeds 1 to 6, 9, 10, 12 to 14 and
17 were not drawn again.

The rest
--------

We found no case for these. Each reason comes from reading the RTL and the specification; none is
proved, and only those marked "hand copy" were run.

.. list-table::
   :header-rows: 1

   * - survivors (line, seeds)
     - reason
   * - ``cse_clock_gate.sv:9``, enable or test enable of a gate forced on, in write-register, read-register
       and staging-RAM write gates (3, 4, 8, 10, 11, 16, 17)
     - the extra edge loads registers that nothing reads in that cycle, and the RAM writes only with its
       write enable; hand copy with every bank's enable forced on passes
   * - ``cse_stage_bank.sv:58``, ``read_fired`` stuck at 1 (11)
     - as the read-register gate; hand copy passes
   * - ``cse_desc_store.sv:45``, ``:52``, ``:53``, extra descriptor reads or selects (1, 9, 15, 16)
     - each reader takes its data exactly two cycles after its own read, which has priority; hand copies
       pass
   * - ``cse_formatter.sv:173``, ``ring_start`` stuck at 0 in ``ready_after`` (17)
     - differs only in the cycle after ``ring_start``, when no beat can issue; hand copy passes
   * - ``cse_formatter.sv:300``, drain condition (2, 12)
     - moves the end of the drain, and so the ring's release, by one cycle, which the specification does
       not fix; hand copies pass
   * - ``cse_formatter.sv:343``, ``:636``, ``:729``, state terms stuck at 1 (1, 3, 9)
     - the state already holds whenever the other term can be 1, or the restore's own ``ring_start``
       clears the extra pops before they are read; hand copies pass
   * - ``cse_formatter.sv:611``, occupancy term stuck at 1 (5)
     - the skid buffer is always empty when a restore leaves its idle state; hand copy passes
   * - ``cse_formatter.sv:549``, ``entries_left[4]`` stuck at 1 (16)
     - ``head_valid`` is low in the one cycle that it changes; hand copy passes
   * - ``cse_formatter.sv:551``, ``!restore_drop`` stuck at 1 (10)
     - a dropped image lists no words, so its beats are discarded anyway; hand copy passes
   * - ``cse_expand_xbar.sv:317``, ``:346`` (6, 8)
     - delays an empty half where no latency is specified, or ``room_ok`` holds anyway; hand copies pass
   * - ``cse_intake.sv:114``, ``remaining[8]`` stuck at 1 (13)
     - no beat can be taken while ``remaining`` is 0; hand copy passes
   * - reset left out of ``write_commit`` (``cse_pack_xbar.sv:186``), ``spare_valid``
       (``cse_formatter.sv:475``) and ``stray_event`` (``cse_regs.sv:169``) (5, 12, 17)
     - each follows a register that is reset and is cleared by the second of the at least four reset
       edges; hand copies pass
   * - ``cse_regs.sv:201``, ``saves[19]`` stuck at 0 (16)
     - needs 524,288 saves, far beyond a run's 10 seconds; not run
   * - ``cse_sequencer.sv:173``, ``:214``, ``:246``, ``:251``, ``:252`` (2, 3, 6, 7, 14)
     - the term is redundant with ``restore_idle``, or the entry's state is written again at the next
       reset edge or before it is read; hand copies of 173 and 246 pass, the rest were not run

Seeds 18 to 26
--------------

Seeds 18 to 26 were drawn for the changed ``STATUS`` case item on the bench before these cases, and
none put a mutant on it. Seeds 25 and 26 were drawn again on the first round's bench: in seed 25 the
idle-marks check now catches the reset left out of ``sv_last`` (``cse_formatter.sv:285``), and seed 26
kept all seven of its survivors.

A second round went through the 27 survivors of these seeds. Where the text of a draw left the change
open, the draw's own mutated netlist was read. Three more cases went into ``eco/tb.patch``:

.. list-table::
   :header-rows: 1

   * - case
     - run
     - what it judges (interface specification)
   * - counters past bit 7
     - ``csr``
     - 200 saves of one register from cleared counters; ``SAVES`` and REGISTERS_SAVED read 200 and the
       other counters match the model (section Register port)
   * - a bad command taken in cycle L1
     - ``reset``
     - a command with a count of 0 presented in cycles L0 and L1 of a reset and taken in L1, on each
       queue entry; ``ERROR`` is 0 after the reset and a save and restore then run in full (section Reset)
   * - reset with a reserved descriptor decoded
     - ``reset``
     - a reset while an image of reserved descriptors waits on a held write-back; ``ERROR`` and
       ``ERROR_INFO`` are 0 after it (section Reset)

.. list-table::
   :header-rows: 1

   * - survivor (line, seed and number)
     - hand copy on the new bench
     - draw again on the new bench
   * - ``cse_regs.sv:210``, bit 7 of ``SAVES`` stuck at 0 (19, 107)
     - ``SAVES after 200 saves (0x020) reads 0x00000048, expected 0x000000c8``
     - caught by ``csr``
   * - ``cse_sequencer.sv:236``, reset of ``entry_fresh`` left out for entry 0 and for entry 1 (20, 94 and
       100)
     - ``ERROR after a bad command taken in cycle L1 on entry 0 (0x014) reads 0x00000010, expected
       0x00000000``, and the same on entry 1
     - both caught by ``reset`` (seed 12)
   * - ``entry_fresh`` written for the wrong entry at reset (26, 14)
     - as entry 0 above
     - caught by ``reset``

The case with a reserved descriptor was written for a reading of ``cse_expand_xbar.sv:192`` (24, 102)
that holds ``pre_valid`` through a reset, and fails on a copy that does so. The draw's netlist leaves
``pre_valid`` to empty by its normal path during reset, which the case does not see, so that survivor
stays; the case is kept, since its outcome is the specification's. A bench copy that presents the bad
command in L0 only is rejected by the case's own check that the command is taken in L1.

The draws again on this bench:

.. code-block:: text

   seed 19   all 29 of 30, control 20 of 20 (19 of 20 before)   left: 18
   seed 20   all 30 of 30, control 19 of 20 (17 of 20 before)   left: control 99
   seed 24   all 29 of 30, control 18 of 20                     left: 25, control 102, 110
   seed 26   all 27 of 30 (26 before), control 17 of 20         left: 6, 12, 23, control 91, 94, 98

No new survivor appeared. Seeds 18, 21, 22, 23 and 25 were not drawn again, since none of their
survivors got a case. The rest have no case; as above, each reason comes from reading, none is proved,
and a hand copy of each was run and passed, except for ``cse_sequencer.sv:251``:

.. list-table::
   :header-rows: 1

   * - survivors (line, seeds)
     - reason
   * - ``cse_sram_2p_64x64.sv:33``, a staging macro's write enable stuck at 1 (26)
     - the macro's write clock is gated by the same ``write_pending``, so with ``scan_en`` low it ticks
       only when the enable is 1 already; a watch on every macro in all 12 runs saw no write-clock edge
       with the enable not 1 after the first reset
   * - ``cse_expand_xbar.sv:192``, reset of ``pre_valid`` left out (24)
     - during reset ``decode_valid`` is 0, so the register empties by its normal load; the copy fails
       only from an unknown power-up state, which the two-state bench does not give
   * - ``cse_sequencer.sv:164``, ``:178``, the ring or table grant of the younger save (18, 19, 24, 26)
     - delays the next save's ring or table by one cycle; no start latency is specified
   * - ``cse_sequencer.sv:165``, ``entry_valid`` stuck at 1 (25)
     - an empty entry is always waiting
   * - ``cse_sequencer.sv:173``, ``:251``, ``cse_desc_store.sv:53`` (18, 21, 26)
     - lines of the first round's table, with the same reasons
   * - ``cse_formatter.sv:343``, ``:408``, ``:595``, ``:738`` (20, 22, 26)
     - a table credit always has its beat in flight; the table slot wraps and its beat is only later,
       with no latency specified; the flags are read only in states where they already hold
   * - ``cse.sv:340``, drain half compare stuck at 1 (22)
     - an unused second read of the drained row
   * - ``cse_pack_xbar.sv:139``, ``:211``, ``:223`` (18, 23, 25)
     - a compare equal for every reachable column, a write with an empty mask, and a flag cleared at the
       ring's start before it is read
   * - ``cse_expand_xbar.sv:102``, ``raw_desc[1]`` loaded every cycle (24)
     - the descriptor register holds the latest arrival, which is that value
   * - ``cse_sram_1p_256x34.sv:11``, a descriptor macro's enable stuck at 1 (18)
     - readers take their data two cycles after their own read, and the write enable is unchanged
   * - ``cse_clock_gate.sv:9``, a macro's write gate clock inverted, a read gate's test enable stuck at 1
       (23, 26)
     - the write lands half a cycle earlier with no read of that row in the cycle; the macro reads only
       with its read enable

``runs/025-mutant-survivors.csv`` lists every survivor of each draw, written by
``scripts/mutant_survivors.py`` from the draws' reports. Its bench column gives ``first-form`` for seeds 2
to 6 (the first form of the RTL patch, before the bench's reads around a reset), ``2.1`` for the
released bench, ``new-cases`` for the bench with the first round's cases and ``second-round`` for the
bench with both rounds' cases.

Function sign-off of the new bench
----------------------------------

``signoff run --only lock,design,bench,coverage,gatesim,mutants`` of both ECO configurations, on the
first round's bench (79059d1) and again on the bench with both rounds' cases, gave the same items:

.. code-block:: text

   cse_metal_1200mhz                               cse_metal
   PASS  lock         2 of 2 items passed          PASS  lock         2 of 2 items passed
   PASS  design       14 of 14 items passed        PASS  design       14 of 14 items passed
   PASS  coverage     3 of 3 items passed          PASS  coverage     3 of 3 items passed
   PASS  bench        15 of 15 items passed        PASS  bench        15 of 15 items passed
   PASS  gatesim      24 of 24 items passed        PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed          PASS  mutants      2 of 2 items passed

Lines 1,080 of 1,080 and branches 420 of 420, save and restore 2.0 cycles a register, latencies 6 and
3, and the default draw caught 30 of 30 and 20 of 20, in all four runs. The slowest run (``errors``)
took 1.5 s of the bench's 10 s on the second bench, timed on a loaded machine. The layout and its
sign-off are not affected by the bench.

Failed or unchecked
-------------------

- 34 distinct survivors of seeds 1 to 17 and 23 of seeds 18 to 26 have no case; their reasons are not
  proved.
- The case with a reserved descriptor targets no drawn mutant.
- Seeds 27 to 29 were drawn on the final bench for the changed ``STATUS`` case item, which none of them
  hit. They passed their bars with 7 survivors together, among them another staging macro's write
  enable and a reset of ``high_valid``, which were not analysed.
- On the final bench only the default draw and seeds 19, 20, 24, 26 and 27 to 29 were drawn. Seeds 7, 8, 11, 15,
  16 and 25 were drawn on the first round's bench, and the other seeds not again.
- The first version of the second round's bench failed in the sign-off's simulator on a null handle in
  one condition; the condition was split and the runs above are on the fixed bench.
