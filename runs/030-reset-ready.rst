Ready outputs in the first cycle of a reset
===========================================

The Interface specification, section Reset, puts the engine in reset from cycle L2 through cycle E1,
and no port may take a transfer while the logic behind it is in reset. In the 3.0 RTL the three ready
registers (``rr_ready``, ``rs_ready``, ``cmd_ready``) were cleared by their units' reset, which reaches
the units from the second reset register. They were therefore low from L3 on, and in L2 they still
carried the decision made in L1. A command source does not share ``rst_n``, so it may hold a command
through a reset. A save presented from L1 was taken in L2 and cleared at edge L3, and the source never
got its ``cmd_done``. The locked bench does not judge outputs in cycles L0 to L2, so it passed.

Check
-----

``make reset-ready`` runs a directed bench (``scripts/reset_ready_tb.sv``) at granules 32 and 64 in
one simulation. It plays every peer, with the register file, the restore source and the save receiver
withdrawing while ``rst_n`` is low as the specification states. Each of its 83 resets per granule is
watched for the three ready outputs from L2 through E2:

- 26 held saves (warp 2, count 3), presented from L1 or from L0, with the engine idle, with a save or
  with a restore in it, and resets of 4 to 6 edges at several offsets. A save presented from L1 must be
  taken once after E2 and complete with one ``cmd_done``. A save presented from L0 is taken in L1, as
  the locked bench requires, is lost, and is presented again.
- 25 resets swept over a save's register intake, and 32 over a restore's stream.

A port that is never high in L1 over all trials fails the check, because the case would not have been
exercised. ``make reset-ready-selftest`` removes the new reset term from each ready register in turn,
and each broken copy must fail with its own line. Both targets are CI steps.

On the RTL of 36414f2 (the files of ``rtl/`` at that commit, listed in a file list passed as
``RESET_READY_RTL_LIST``), the bench failed at both granules::

   RESET-READY granule 32 FAIL cmd_ready high in cycle L2 (command trial 0, save presented from L1, no command in the engine, L0 2 cycles after the CTRL acknowledge, 4 edges low)
   RESET-READY granule 32 FAIL held save taken in cycle L2 (command trial 0, ...)
   RESET-READY granule 32 FAIL held save has no cmd_done within 400 cycles (command trial 0, ...)
   RESET-READY granule 32 cmd_ready trials 83 high_in_L1 13 high_in_L2_to_E2 13 held_saves 26 taken_after_E2 13 done_once 13 FAIL
   RESET-READY granule 32 rr_ready trials 83 high_in_L1 25 high_in_L2_to_E2 26 FAIL
   RESET-READY granule 32 rs_ready trials 83 high_in_L1 21 high_in_L2_to_E2 28 FAIL
   RESET-READY granule 64 rs_ready trials 83 high_in_L1 21 high_in_L2_to_E2 26 FAIL

Every save presented from L1 was lost. ``rr_ready`` and ``rs_ready`` were high in L2 in more trials than
in L1, because each can rise for the first time in L2 (``rr_ready`` five cycles after a save's
handshake, ``rs_ready`` after the pause between descriptor beats).

Fix
---

The three ready registers now clear from the first reset register as well as from their unit's, so they
fall at edge L2 and stay low through E2. Nothing else in the units changes. ``cmd_ready`` moved into a
process of its own for this. The specification's Reset section now gives L2 through E2 for the ready
outputs and L3 through E2 for ``csr_ack``, ``sv_valid``, ``wb_valid`` and ``cmd_done``, and says that a
command still presented in L2 is taken after the reset. Its Commands section excludes L2 from the
``cmd_ready`` rule.

Two behaviours stay as they were, because the locked bench requires them. A command presented in L0 is
taken in L1 and lost, since the engine sees ``rst_n`` first at edge L1. A register request presented in
L0 is acknowledged in L2 with the values from before the reset, because the register port sampled it at
edge L1.

Results
-------

.. list-table::
   :header-rows: 1

   * - check
     - 3.0 RTL (36414f2)
     - fixed RTL (b89e7dc)
   * - ``make reset-ready``, granules 32 and 64
     - fails on all three ready outputs, the 13 saves presented from L1 lost
     - passes, 26 of 26 held saves taken after E2, one ``cmd_done`` each
   * - ``make reset-ready-selftest``
     - 
     - three broken copies rejected, the unbroken RTL passes
   * - locked bench, coverage and mutants (``signoff run --only lock,design,bench,coverage,mutants``)
     - passed at release 3.0
     - passed: 15 of 15 bench runs, mutants 30 of 30 and 20 of 20
   * - paths from the first reset register to the ready registers, SS at 833 ps, flow extraction
     - 
     - slack +364.3 ps (``rr_ready``), +288.9 ps (``rs_ready``), +294.6 ps (``cmd_ready``)

Layout
------

``make signoff RECORD=1`` from a clean clone of 0793c5a (the fix and its check, on the 3.0 flow) with an
empty HOME passed 14 of 14 steps in 2 hours 5 minutes, beside other runs. Its final DEF is
byte-equal to that of our build of the same commit. Both configurations gave SIGNOFF PASS (28 passed;
frozen, antenna, rebuilt, levels and faults not applicable, and record not applicable because the run
wrote its figures).

.. list-table::
   :header-rows: 1

   * - figure
     - release 3.0 (48e812f)
     - reset fix (0793c5a)
   * - synthesized cells
     - 50,764
     - 50,798
   * - setup at SS, 833 ps and 943 ps
     - +19.8 ps, +129.8 ps
     - +29.6 ps, +139.6 ps
   * - hold at FF
     - +8.9 ps
     - +7.8 ps
   * - power, 833 ps and 943 ps
     - 99.73 mW, 88.28 mW
     - 99.70 mW, 88.26 mW
   * - static drop, 833 ps and 943 ps
     - 0.749%, 0.661%
     - 0.996%, 0.880%
   * - clock latency, skew, port registers from the mean
     - 244.5, 22.6, 14.2 ps
     - 245.7, 20.3, 12.6 ps
   * - SLVT share
     - 4.4%
     - 5.4%

The layout passed, but its drop at 833 ps stood 0.004 points under the block's 1.0% goal::

   drop/VDD  0.99629 % (at most 2), 6.97 mV at memory_clock_tap_21 (45.387, 42.39)
   drop/VSS  0.92971 % (at most 2), 6.51 mV at memory_clock_tap_1 (45.279, 42.12)

The worst points were the memory clock buffers that hang on the clock root, 26 of them within 2 um of it.
The record "Memory clock buffers set apart" follows that up.
