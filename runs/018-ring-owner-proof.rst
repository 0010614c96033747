Ring owner at the ring flags of ERROR_INFO
==========================================

Two mutants of the owner choice in ``cse_error_info`` survive the bench: leaving out
``ring_bank == owner`` in the RESERVED_CLASS or the PAYLOAD_LENGTH bit of ``owner_flags``. A mutant
differs from the design only in a capture where that flag is raised and ``ring_bank`` is not the
captured command. RESERVED_CLASS and PAYLOAD_LENGTH always flag the entry ``ring_bank`` names, so the
captured command can differ from it only when both entries flag and the older one (``head``) raises
HEADER_MISMATCH or BAD_COMMAND while the younger one is named by ``ring_bank``. We tried to show that
no input sequence from reset reaches such a cycle.

Invariant
---------

We check one property on the whole block, at every cycle after the reset::

    (raised[RESERVED_CLASS] || raised[PAYLOAD_LENGTH]) -> (ring_bank == owner)

with the signals of ``u_regs.u_error_info``. Where it holds, ``raised[X] && (ring_bank == owner)``
equals ``raised[X]`` for both bits, so neither mutant can change ``ERROR_INFO`` or any other output.
The property is stronger than the mutants need, since it ignores whether the cycle captures.

The harness (``tests/formal/cse_flags_harness.sv``) puts ``cse`` under these rules:

- ``rst_n`` is low for the first three edges, which resets every unit through the reset pipe. After
  that every input is free, ``rst_n`` included.
- ``scan_en`` is low, as the Interface specification, section Scan, requires in functional operation.
- The read data of the descriptor memories and staging register files is free at every cycle. This
  admits more than the design can do, so a proof holds for the real memories too, but a
  counterexample would have to be checked against them.
- The kit clock gate is a box. ``tests/formal/flags_model.py`` moves every register behind a gate to
  ``core_clk`` with the gate's ``ENA | SE`` as its enable, which is what the gate's latch passes at
  the rising edge. After the cone of the property is taken, 18 gates and 48 registers are moved.

The elaboration assertion of ``cse`` is dropped from the model, since the proof engine otherwise
splits its effort between two properties.

Broken case
-----------

``tests/cases/flags/cse_expand_xbar.sv`` raises PAYLOAD_LENGTH two cycles late, when the restore
that raised it may already have left the queue. The same harness and property give a counterexample
on it. Its trace was not written (see below). The sequence we expect is a younger restore that is
the head by then and takes its header with a mismatch in that cycle, so both entries flag and the
head is captured while ``ring_bank`` still names the entry that the older restore left.

We first broke the ring's grant order instead (the younger command takes the ring whenever it needs
it, without waiting for the older one to pass the ring). That copy was not rejected within 12 minutes
of the proof engine, and a bounded search found nothing to 42 cycles. By reading this is expected.
The older command can raise HEADER_MISMATCH only while it holds the restore stream, and the restore
stream's own order (``head_blocks``) keeps a younger restore out of it until the older restore is
on the ring. So the invariant does not rest on the ring's grant order alone. That copy is not kept.

Runs
----

``make flags-proof`` builds both models, then runs the proof (PDR) on the design and a bounded search
to 60 cycles on the broken case side by side. It fails unless the proof ends in PASS and the broken
case gives a counterexample. ``FLAGS_PROOF_LIMIT`` bounds each run in seconds (3600 by default).
All runs below used 4 threads or fewer on the same machine.

.. list-table::
   :header-rows: 1

   * - run
     - model
     - result
     - time
   * - sequential equivalence of the RTL against the RESERVED_CLASS mutant, from reset
     - whole block, word level against a synthesis
     - no answer (Tools, section Notes)
     - 23 min
   * - ``make flags-proof``, broken case
     - delayed PAYLOAD_LENGTH
     - counterexample at frame 35 (``Output 0 ... was asserted in frame 35``)
     - 21 s
   * - ``make flags-proof`` with ``FLAGS_PROOF_LIMIT=600``, proof
     - design
     - no answer, stopped by the limit (``proof: NONE (exit 124) in 600 s``), target failed
     - 600 s
   * - PDR on the design, run by hand from the same model
     - design
     - no answer, stopped by us at frame 19 of PDR
     - 17 min
   * - bounded search on the design (ABC ``bmc3``, by hand from the same model)
     - design
     - no counterexample in 48 cycles (``No output asserted in 48 frames``), stopped by its limit
     - 15 min

Failed or unchecked
-------------------

- The proof did not finish. The property is not proved, and the two mutants stay open. The bounded
  search shows only that no input sequence of 48 cycles from power-up (the first three in reset)
  breaks the property. The broken case shows that a hand-over of the ring and the restore stream
  fits in 35 cycles, but restores of up to 256 registers, whose ring phase alone lasts longer than
  the bound, are not covered.
- No cover was run on the design to show that both entries flag in one cycle there. The bench's
  ``errors`` cases (review E2) reach that cycle.
- The counterexample of the broken case is read from the engine's summary only. The witness
  converter of the installed SymbiYosys stops on the model's free inputs (``assert isinstance(key,
  WitnessSig)``), so no VCD is written and the task's status reads ERROR.
- The equivalence tool's job was not retried with ``unset_registers: chosen_after_reset``, which
  its verdict suggests, nor on the PAYLOAD_LENGTH mutant.
