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
These are the parts of ``make signoff-base``, which was then run as one command on the release commit
(below).

The first run of ``cse_metal`` was killed by the kernel for want of memory, beside the run of
``cse_metal_1200mhz``, a CI run and two mutant draws, and was run again alone.

CI (``.ci/run``) on a clean clone of 6cec6e4 with an empty HOME passed 16 of 16 steps in 20 minutes
beside two sign-off runs. It passed 16 of 16 again at 58dccfa (20 minutes) and at 743fb73 (19
minutes), each beside a sign-off run.

Release run
-----------

The first clean clone, of b7a19bb, ran ``make signoff`` in 93 minutes with the two sign-off runs side by
side. Its 2.0 DEF, ECO'd DEF and LEF equalled those of the record runs byte for byte and
``cse_metal_1200mhz`` passed with record 19 of 19, but the kernel ended the run of ``cse_metal`` 21
minutes in for want of memory, while our own checks of the 2.0 build ran on the same machine. A second
clean clone, of 70c7f33, was run alone, and the kernel ended its ``cse_metal_1200mhz`` run 15 minutes
into the sign-off runs::

   Out of memory: Killed process 8706 (python3) total-vm:16403872kB, anon-rss:11279940kB

At that point the sign-off command itself held 11 GB in each run and each had eight timing jobs of
1.8 GB, so two runs side by side need about 50 GB of the machine's 47. Commit 8814656 runs them one
after the other, and is release 2.1. A clean clone of it, with an empty HOME and only the installed
tools, ran ``make signoff`` in 134 minutes, 22 of 22 steps passed:

.. code-block:: text

   PASS gds (827 s)
   PASS metal-src (0 s)
   PASS metal-delta (7 s)
   PASS metal-synth (4 s)
   PASS metal-delta-proof (91 s)
   PASS metal-layout (126 s)
   PASS metal-gds (170 s)
   PASS metal-picture (21 s)
   PASS metal-paths (74 s)
   PASS metal.signoff-views (204 s)
   PASS metal.signoff-runs (6160 s)
   PASS metal.final-scan-sim (9 s)
   PASS metal.final-x-sim (8 s)
   PASS metal.final-vt-share (1 s)
   PASS metal.final-check-placement (160 s)
   PASS metal.final-pin-order (1 s)
   PASS metal.final-figures (39 s)
   PASS metal.final-integration-figures (57 s)
   PASS metal.test-view-read-back (32 s)
   PASS metal.test-integration-figures (17 s)
   PASS metal.test-final-pin-order (4 s)
   PASS metal.final-spare-cells (19 s)
   22 passed, 0 failed or open

   SIGNOFF PASS cse_metal_1200mhz: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS cse_metal: 30 passed; not applicable: antenna, rebuilt, levels, faults

Both matched their records (19 of 19) and goals (13 of 13). Its 2.0 DEF, ECO'd DEF and LEF equal those
of the record runs byte for byte, and the LEF equals that of 2.0. A record-by-record comparison of the ECO'd GDS with the record
build's found only the dates of the library and its 276 structures different.

In the same clone, ``make signoff-base`` then signed off the 2.0 layout as one command in 119 minutes,
14 of 14 steps passed:

.. code-block:: text

   PASS gds (5 s)
   PASS signoff-views (239 s)
   PASS signoff-runs (6463 s)
   PASS final-scan-sim (10 s)
   PASS final-x-sim (11 s)
   PASS final-vt-share (1 s)
   PASS final-check-placement (201 s)
   PASS final-pin-order (2 s)
   PASS final-figures (51 s)
   PASS final-integration-figures (64 s)
   PASS test-view-read-back (40 s)
   PASS test-integration-figures (24 s)
   PASS test-final-pin-order (3 s)
   PASS final-spare-cells (7 s)
   14 passed, 0 failed or open

   SIGNOFF PASS cse_1200mhz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS cse: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Both matched their records (19 of 19) and goals (8 of 8): setup +40.5 ps at 833 ps and +150.5 ps at
943 ps, hold +9.6 ps at FF, 100.2 and 88.7 mW, drop 0.626% and 0.554%.
