Release 2.1
===========

Release 2.1 is commit b7a19bb: the 2.0 flow, the metal-only ECO of ``STATUS[5]`` ERROR_PENDING on its
routed database (record "STATUS.ERROR_PENDING as a metal-only ECO on the 2.0 database"), the views of
the ECO'd layout, and a full sign-off run of each ECO configuration with ``--record`` on the ECO'd
layout.

.. code-block:: text

   PASS  frozen       17 of 17 items passed, 834 s
   PASS  goals        13 of 13 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS cse_metal_1200mhz: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

   PASS  frozen       17 of 17 items passed, 872 s
   PASS  goals        13 of 13 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS cse_metal: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - ``cse_metal_1200mhz`` (833 ps)
     - ``cse_metal`` (943 ps)
     - 2.0 at the same period
   * - setup at SS, TT, FF (ps)
     - +41.0, +115.7, +151.4
     - +151.0, +225.7, +261.4
     - +40.5 (833 ps), +150.5 (943 ps, ``cse``) at SS
   * - hold at SS, TT, FF (ps)
     - +26.8, +19.1, +9.6
     - the same
     - +26.3, +19.1, +9.6
   * - power on ``test=workload`` (mW)
     - 100.2
     - 88.7
     - 100.2, 88.7
   * - static drop, worst rail
     - 0.626% (4.38 mV)
     - 0.554% (3.88 mV)
     - the same
   * - cells added, removed, moved, resized; nets rerouted
     - 0, 0, 0, 0; 16
     - the same
     - 
   * - clock latency, skew, port registers' spread at SS (ps)
     - 229, 37, 26
     - the same
     - 229, 37, 17 (2.0 record); 26 in this session's ``cse`` run
   * - DRC, LVS, router
     - 0, passed, 0
     - the same
     - the same

Setup at SS and hold at FF stay within 2% of the period of 2.0's figures (16.7 ps at 833 ps, 18.9 ps
at 943 ps) in both grades. The ``cse`` configuration was recorded again on the 2.0 layout at 943 ps
(SIGNOFF PASS, 28 passed) before these runs, and ``cse_1200mhz``, whose configuration did not change,
was run again on the 2.0 layout in full: ``SIGNOFF PASS cse_1200mhz: 29 passed`` with record 19 of 19 and goals 8 of 8, and the base's own checks
(``make final-checks`` with the notes' tables written to a copy in its build folder) passed 11 of 11.
These are the parts of ``make signoff-base``; the target itself was not run again as one command on
the release commit.

The first run of ``cse_metal`` was killed by the kernel for want of memory, beside the run of
``cse_metal_1200mhz``, a CI run and two mutant draws, and was run again alone.

CI (``.ci/run``) on a clean clone of 6cec6e4 with an empty HOME passed 16 of 16 steps in 20 minutes
beside two sign-off runs; the later commits change the bench's reset cases, the specification and
records.

Release run
-----------

Release 2.1 is commit b7a19bb. A clean clone of it, with an empty HOME and only the installed tools,
ran ``make signoff`` in 93 minutes (the 2.0 flow 15, the ECO's steps 7, the views 3.5, the two sign-off
runs side by side 60, own checks 7). Its 2.0 DEF, ECO'd DEF and LEF equal those of the record runs byte
for byte:

.. code-block:: text

   PASS gds (884 s)
   PASS metal-src (0 s)
   PASS metal-delta (12 s)
   PASS metal-synth (4 s)
   PASS metal-delta-proof (98 s)
   PASS metal-layout (93 s)
   PASS metal-gds (144 s)
   PASS metal-picture (19 s)
   PASS metal-paths (62 s)
   PASS metal.signoff-views (207 s)
   FAIL metal.signoff-runs (3624 s), SIGNOFF PASS, log build/cse_metal/signoff_logs/metal.signoff-runs.log
   PASS metal.final-scan-sim (13 s)
   PASS metal.final-x-sim (12 s)
   PASS metal.final-vt-share (2 s)
   PASS metal.final-check-placement (196 s)
   PASS metal.final-pin-order (2 s)
   PASS metal.final-figures (43 s)
   PASS metal.final-integration-figures (66 s)
   PASS metal.test-view-read-back (41 s)
   PASS metal.test-integration-figures (22 s)
   PASS metal.test-final-pin-order (4 s)
   PASS metal.final-spare-cells (17 s)
   21 passed, 1 failed or open
   SIGNOFF PASS cse_metal_1200mhz: 30 passed; not applicable: antenna, rebuilt, levels, faults


``cse_metal_1200mhz`` matched its record (19 of 19) and goals (13 of 13). The run of ``cse_metal`` beside it
was killed by the kernel for want of memory 21 minutes in, while our own checks of the 2.0 build ran on
the same machine, so the clean-clone sign-off of ``cse_metal`` is still to be repeated; its record run
on the same layout passed (above).
