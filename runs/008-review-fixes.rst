Review of the architecture changes, bench and design fixes
==========================================================

Runs: ``signoff run --only lock,design,bench,coverage`` and ``--only design,bench,mutants``, four
threads, on the bench with the review's cases and on the design before (commit 993e09f) and after the
fixes (commit 5120aa4 and later); trial synthesis of each.

The review's cases C1 to C5 were first written as bench checks from the specification. On the frozen
design the command-port monitor failed every run, because ``cmd_ready`` rose without ``cmd_valid``
and stayed high after a handshake, and the register file model of ``order`` failed every round of the
restore-then-save case:

.. code-block:: text

   save 31 of warp 26 (256 registers) taken at edge 6240, its restore's cmd_done at edge 7048
   all 256 saved registers differ from the restored ones

With the monitor off, the other eleven runs passed: C1 (stalls at every phase of the in-flight
count), C3 (tables whose words disagree with the header) and C5 (the acknowledge after a minimum
reset, in cycle E4) held on the frozen design. The review's reading of C5 (cycle 7 or 8) was wrong.

Fix: ``cmd_ready`` is decided from the command presented in the cycle before, and a save of a warp
whose restore is in the engine waits on the port (C2). The refill sums the table's words and writes
at most the smaller of the table's and the header's counts into the ring (C3), a case that stalled the
frozen design in a private run of the design work, though not in the bench's cases. The Commands,
Restore, Reset, Register port and Save sections now state the cycles exactly, and the bench checks
them.

.. list-table::
   :header-rows: 1

   * - figure
     - frozen design (993e09f)
     - after the fixes
   * - bench runs passed
     - 0 of 12 with the monitor, 11 of 12 without
     - 12 of 12
   * - cells, registers (synthesis)
     - 49,989, 13,233
     - 50,609, 13,278
   * - mutants caught (sign-off, run ``mut1``)
     - 29 of 30 and 20 of 20 (survivor 17)
     - 30 of 30 and 20 of 20
   * - bench figures: save, restore cycles a register; save, restore latency
     - 2.0, 2.0, 6, 3
     - 2.0, 2.0, 6, 3

Mutant 17 (the predecode's per-half word count) is now caught: the bench times every half from the
stream beat that completes its words (at most 10 edges with ``wb_ready`` high, derived in the bench
from the specification's latency bounds), and the ``stalls`` runs start the memory models from random
contents. Its bound is one edge above the latest half seen on the design.

Not checked: a directed bench case that stalls the frozen design on a table/header mismatch was not
found; the checks in ``errors`` pass on both. The ring-fill rule is checked in the direction the ports
decide (``rr_ready`` low whenever the fill is above 1,920 words), not the other. The cell count grew
by 620 cells, more than the 45 registers and the word sum explain, and was not traced further.
