Cell growth with the review fixes
=================================

Runs: ``make synth BUILD=DIR`` at four threads in a worktree of commit 0a3ccab (RTL freeze) and of
commit 9a07139 (release 1.0), and ``scripts/cell_owners.py`` on the two netlists. Then the trace
script of ``tools/`` (its command line is in ``tools/README.rst``), run from the root of each
worktree: seven orders of the gates (``TRACE_SEED`` 0 to 6) flat, and four (0 to 3) with every module
kept (``TRACE_HIERARCHY=1``). Order 0 is the flow's own netlist, and both commits reproduced their
counts byte for byte. Last, seven copies of the RTL were synthesized flat and with the modules kept,
at order 0: 0a3ccab with only the sequencer fix and with only the formatter fix, and 9a07139 without
the mask count, without the word sum, without ``writes_left`` and ``discard``, with ``refill_all``
from ``refill_done``, and with the frozen end test of ``payload_finished`` (+9 cells in the
formatter, left out of the table below since it keeps ``write_beats``). The copies are not in the
repository.

Synthesis counts 50,007 cells at 0a3ccab and 50,609 at 9a07139, so the growth is 602 cells, of which
45 are registers. The "about 620" of the record "Review of the architecture changes, bench and design
fixes" compares the sign-off count of the frozen design (49,989, without the 18 memories) with the
synthesis count after the fixes (50,609, with them). For synthesis the two commits differ only in the
RTL: the settings that changed between them are layout settings, and the RTL of 0a3ccab synthesized
with the flow of 9a07139 gives the same 50,007.

Flat netlists, order 0, by ``scripts/cell_owners.py``. The flat netlist names only registers, clock
gates and memories, so each other cell is given to the module that its output cone reaches (or the
one of several that also drives it).

.. list-table::
   :header-rows: 1

   * - owner
     - cells 0a3ccab
     - cells 9a07139
     - change
     - registers 0a3ccab
     - registers 9a07139
   * - ``u_expand_xbar``
     - 16,608
     - 16,631
     - +23
     - 4,124
     - 4,124
   * - ``gen_bank[*]`` (16 banks)
     - 13,788
     - 13,964
     - +176
     - 2,320
     - 2,320
   * - ``u_formatter``
     - 6,287
     - 6,881
     - +594
     - 2,400
     - 2,443
   * - ``u_intake``
     - 6,654
     - 6,728
     - +74
     - 2,964
     - 2,964
   * - ``u_pack_xbar``
     - 2,790
     - 2,759
     - -31
     - 776
     - 776
   * - ``u_regs``
     - 1,218
     - 1,199
     - -19
     - 338
     - 338
   * - output ports
     - 1,124
     - 1,124
     - 0
     - 0
     - 0
   * - ``u_sequencer``
     - 882
     - 892
     - +10
     - 215
     - 217
   * - ``u_desc_store``
     - 642
     - 416
     - -226
     - 88
     - 88
   * - ``u_reset_pipe``, shared
     - 14
     - 15
     - +1
     - 8
     - 8
   * - total
     - 50,007
     - 50,609
     - +602
     - 13,233
     - 13,278

With the modules kept (order 0, 53,063 and 53,452 cells) the formatter grows by 313 cells, the
sequencer by -6, and the modules whose RTL did not change move by -58 (expansion crossbar) to +44
(descriptor store). Over the four orders the formatter grows by 311 to 330 cells and the sequencer
by -6 to +19, while the whole design grows by 380 to 538.

Cause
-----

Nearly all of the RTL's growth is the refill fix in the formatter: the table's words are summed and
the refill writes at most the smaller of that sum and the header's count. The parts were measured by
taking each one alone out of 9a07139 with the modules kept, order 0. The last part is the total less
the others.

.. list-table::
   :header-rows: 1

   * - part of the formatter fix
     - cells
     - registers
   * - word sum: ``descriptor_counted``, ``descriptor_words``, ``listed_words``, rounding to beats,
       minimum with ``header_beats``
     - 228
     - 21
   * - of which the count of the 32 mask bits (``mask_words``)
     - 85
     - 0
   * - ``writes_left`` and ``discard``, with the gating of ``refill_valid`` and ``pop``
     - 63
     - 11
   * - ``refill_all`` of the expansion from ``refill_complete`` in place of ``refill_done``
     - 3
     - 0
   * - ``write_beats``, ``refill_complete`` and the new end test of ``payload_finished``
     - 19
     - 11
   * - formatter fix, total
     - 313
     - 43

The sequencer fix adds the two ``counted`` flags and two 6-bit warp compares for ``save_waits``, and
removes the count ``commands_left`` with its compares. It is nearly even: -6 to +19 cells with the
modules kept, and +12 when it alone is applied to 0a3ccab.

In the flat table the formatter shows 594 cells and the descriptor store -226. The 15-to-1 select of
the refill descriptor (34 bits, by ``entry_slot``) fed only the store's write register before the
fix and now feeds the mask count as well, so the attribution moves it from the store to the
formatter. The two together grow by 368 at order 0 and by 279 to 368 over the seven orders, which
agrees with the 313 to 330 of the formatter kept apart.

The other 234 cells of the release netlist lie in logic whose RTL did not change. Most of them (+176)
are given to the banks, mainly the packing crossbar's column select into the banks' write registers.
It is mapped differently (-685 AO332 cells, +427 OA332 cells), and the banks' share changes by -300
to +176 over the seven orders. Synthesis takes the gates in an order that any change of the RTL can draw anew, and
the flat growth from 0a3ccab to 9a07139 was +602, +645, +1,406, +345, +487, +202 and +95 cells at
orders 0 to 6. The release netlist's 602 lies within that spread, whose median is +487. The same draw shows in
the copies: taking out the 85 cells of the mask count moved the flat total by -431, and taking out
``writes_left`` and ``discard`` moved it by +486.

The intake is the exception that was not explained. Its RTL did not change, yet it grew in every
order, by 8 to 154 cells flat and by 43 to 148 with the modules kept. It grew (+109) with the
formatter fix alone and not (-55) with the sequencer fix alone.

Function
--------

Every one of the 45 registers is read and kept by synthesis. The 8 registers that synthesis removes
as unused are the same at both commits (``consumed`` and ``decode_end`` bits of the expansion
crossbar). Each new part serves a rule of the interface specification: the word sum, the writes of
the first ``M`` words and the beats discarded without waiting for room (Restore), and the decision of
``cmd_ready`` on the command presented the cycle before (Commands). We found no logic whose removal
leaves the behaviour as it is, and made no RTL change. For that reason the bench and the mutant
run were not run again.

One part is redundant without being idle. While the refill writes, ``popped`` counts the same beats
that ``writes_left`` counts down, so ``discard`` could be taken from ``popped`` and ``write_beats``
and the 10-bit count dropped, for about 40 cells. We left it in place. The two agree only if
``write_beats`` is settled a cycle before the ring is granted, which the RTL's comment states and we
did not prove, and the saving is well inside the spread between orders.

Not done: the intake's growth was not traced to a cause. No order other than the flow's own was
taken into the flow, and nothing was placed or timed after synthesis. The copies with parts taken
out were only synthesized, never simulated.
