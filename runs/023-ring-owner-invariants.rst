Ring owner invariants at the ring flags of ERROR_INFO
=====================================================

``cse_error_info`` captures the older command when both queue entries flag in one cycle. Two
hand-written mutants of ``FLAGS`` leave ``ring_bank == owner`` out of the RESERVED_CLASS or the
PAYLOAD_LENGTH bit of ``owner_flags``, and they equal the design wherever this property holds::

    (raised[RESERVED_CLASS] || raised[PAYLOAD_LENGTH]) -> (ring_bank == owner)

The property is now proved on the whole block from reset, with ``cse`` at its default granule of 32.
It took three attempts:

- PDR on the property alone (record "Ring owner at the ring flags of ERROR_INFO"). No answer, stopped
  at frame 19 after 17 minutes.
- The sequential equivalence job against the RESERVED_CLASS mutant (Tools, section Notes). No answer
  after 23 minutes.
- k-induction on the property together with the invariants that the first attempt's argument rests
  on, each an assertion in ``tests/formal/cse_flags_harness.sv``. PASS, with the induction closing in
  two steps.

We chose k-induction (SymbiYosys with the smtbmc engine and Yices) over PDR. The first attempt's
record found that the property depends on the restore stream's order and not only on the ring's
grant order, and PDR had to find that strengthening by itself, which it did not do within 17 minutes.
Once the invariants are written out, their conjunction with the property is inductive, so a short
induction is enough. Plain k-induction without them cannot close at any depth, because a restore can
stall on the ring for any number of cycles. When an invariant is too weak, smtbmc names the failing
assertion and writes the trace, and that is what we worked from.

Argument
--------

A ring flag is raised only while a restore holds the ring, and ``ring_bank`` then names that restore,
the only entry in the ring phase. The property can fail only when the other entry also flags and is
the head. That entry cannot flag BAD_COMMAND, because with both entries valid ``bad_entry`` names the
younger one. It cannot flag HEADER_MISMATCH either. A mismatch comes from the restore that holds the
restore stream, and that restore is in its table phase. The stream's order (``head_blocks``) keeps a
younger restore out of the stream until the older restore is on the ring or finished. The ring's grant
order then keeps the younger off the ring until the older has finished. So an older restore is never
in its table phase while the younger holds the ring.

Invariants
----------

The harness holds 53 assertions, in these groups.

.. list-table::
   :header-rows: 1

   * - group
     - assertions
     - what holds
   * - reset
     - ``reset_boundary``, ``reset_pipe``, ``reset_units``
     - The reset pipe follows the edge count over the first three edges, and the seven unit resets
       are equal.
   * - queue
     - ``queue_order``, ``queue_ready``, ``queue_counted``, ``queue_free``, ``queue_fresh``,
       ``queue_phase``
     - The head is valid whenever the other entry is. ``cmd_ready`` is never high with both entries
       valid, so a command is taken only into a free entry. A free entry waits and is not fresh.
   * - restore stream
     - ``restore_owner``, ``restore_only``, ``restore_granted``, ``restore_header``,
       ``restore_table_end``, ``restore_mismatch``, ``restore_range``
     - While ``restore_busy`` is high, ``restore_bank`` names the only valid restore in the table
       phase. The formatter is in HEADER or TABLE only while the stream is held, and
       ``header_mismatch`` is raised only with the stream held and the formatter in TABLE.
   * - stream order
     - ``stream_order``
     - When the younger entry is a restore in the table, held or ring phase, the head is a save, or
       is on the ring, or has finished.
   * - save table
     - ``table_owner``, ``table_only``, ``table_granted``, ``table_active``, ``table_end``
     - The same holds for ``table_busy``, ``table_bank`` and the formatter's table state.
   * - ring
     - ``ring_holder``, ``ring_only``, ``ring_free``, ``ring_first``, ``ring_kind``
     - While ``ring_busy`` is high, ``ring_bank`` names the only valid entry in the ring phase, and
       from the cycle after ``ring_start``, ``ring_save`` and ``ring_restore`` follow that entry's
       direction. Both are low while the ring is free.
   * - expansion
     - ``expand_owner``, ``expand_credits``, ``expand_raw``, ``expand_fetched``, ``expand_index``,
       ``expand_decode_end``, the ``_end`` checks of the stage, bank, lane, skid and output
       registers, ``expand_skid``, ``expand_finished``, ``expand_finished_count``
     - Every descriptor and half register in the crossbar belongs to the restore on the ring, which
       is neither dropped nor done. The fetch credits count the descriptors in flight, and nothing
       follows the high half of the last register. ``done`` leaves the crossbar empty with every
       descriptor fetched.
   * - flags
     - ``ring_flags``, ``ring_owner``
     - A ring flag is raised only while a restore holds the ring. The owner property itself.

We also checked that the invariants carry the proof, using the same model by hand. The property alone
is not inductive (its induction fails at depth 2 and at depth 10). Without ``stream_order`` the
induction fails on ``ring_owner`` at depth 6, and without ``expand_owner`` it fails on a skid check.
``restore_mismatch`` follows from the others (the proof passes without it) and is kept as a statement
of the argument.

Four covers show that the proof is not empty. A RESERVED_CLASS flag, a PAYLOAD_LENGTH flag, a
younger restore on the ring behind an older save, and both entries flagging in one cycle are all
reached from reset. In that last trace the younger restore's HEADER_MISMATCH meets the older restore's
RESERVED_CLASS, and the head is captured.

Model
-----

The model script now maps arrays to registers before it moves the registers behind clock gates. It
used to leave the crossbar's gated arrays (the predecode and decode registers behind ``pre_clock`` and
``decode_clock``) on clock nets that had lost their driver, and the prover made those nets free inputs.
With the old script the broken case's status again reads ERROR with no trace. With the new one the
trace is written, and 18 gates and 56 registers are moved. The run now fails if the prepared model
has any net without a driver. The old script trips this check (proof and broken case), so the check
was seen to fail.

Broken case
-----------

``tests/cases/flags/cse_expand_xbar.sv`` raises PAYLOAD_LENGTH two cycles late. The bounded search
rejects it at step 35 on ``ring_flags`` (``failed assertion cse_flags_harness.ring_flags ... step
35``). With only ``ring_owner`` kept, it fails on that property at step 35 too. In the trace the
restore in entry 0 holds the ring when a save of 257 registers (a bad count) is taken into entry 1.
The restore leaves the ring and the queue, so entry 1 is the head. In the cycle in which entry 1
raises BAD_COMMAND the late PAYLOAD_LENGTH arrives. Both entries flag, and entry 1 is captured while
``ring_bank`` still names entry 0. The k-induction itself does not pass on this copy either (its
induction fails on ``ring_flags``).

Runs
----

``scripts/flags_proof.sh rtl/files.f build/checks/flags3`` is the command of ``make flags-proof``
with another build folder. It builds both models and runs three SymbiYosys tasks side by side, one
solver thread each. It fails unless the proof ends in PASS, the broken case ends in FAIL, every cover
is reached, and both prepared models have no net without a driver. ``FLAGS_PROOF_LIMIT`` still
bounds each task (3600 s by default). The last run, in the table below, took 102 s in all on a
shared machine (two earlier runs of the same harness took 81 s and 90 s), and its summary is in
``build/checks/flags3/flags_proof.out``.

.. list-table::
   :header-rows: 1

   * - task
     - model
     - engine
     - result
     - time
   * - proof
     - design
     - smtbmc Yices, k-induction, depth 4
     - PASS, induction successful at step 2 (``successful proof by k-induction``)
     - 4 s
   * - broken
     - late PAYLOAD_LENGTH
     - ABC ``bmc3`` to 60 cycles
     - FAIL, ``ring_flags`` at step 35
     - 32 s
   * - cover
     - design
     - smtbmc Yices to 45 cycles
     - all four reached, at steps 26, 26, 26 and 33
     - 83 s

Runs by hand on the same models took 3 s to 37 s each: the property alone (depth 2 and 10), the three
invariants left out one at a time (depth 6), the k-induction on the broken case, and its bounded
search with ``ring_owner`` alone.

Failed or unchecked
-------------------

- ``make flags-proof`` itself was not run. It runs the same script into ``build/checks/flags``.
- The proof holds for the harness's model. The read data of the descriptor memories and staging
  register files is free, the clock gate is modelled as an enabled register at ``ENA | SE``,
  ``scan_en`` is held low, and ``cse`` has a granule of 32. A granule of 64 was not proved.
- The mutants were not run through the proof. They differ from the design only in the two
  ``owner_flags`` terms that the property makes redundant.
