Release 1.0
===========

Run: a clean clone of the repository with an empty HOME, ``make gds`` at commit 94e9732, then a
fast-forward to 9a07139 (which changed no input of the flow, so nothing was rebuilt) and ``make
signoff``, four threads. The flow took 12 minutes and ``make signoff`` 64 minutes. The final DEF is
byte-identical to the one of the record "Final layout, sign-off run".

.. code-block:: text

   PASS gds (3 s)
   PASS signoff-views (156 s)
   PASS signoff-run (3471 s)
   PASS final-scan-sim (8 s)
   PASS final-x-sim (7 s)
   PASS final-vt-share (1 s)
   PASS final-check-placement (129 s)
   PASS final-pin-order (1 s)
   PASS final-figures (29 s)
   PASS final-integration-figures (44 s)
   PASS test-view-read-back (7 s)
   PASS test-integration-figures (1 s)
   PASS test-final-pin-order (3 s)
   13 passed, 0 failed or open

   PASS  record       19 of 19 items passed
   SIGNOFF PASS cse: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The sign-off figures equal those in ``runs/signoff.csv``: setup +85.5 ps at SS, hold +9.3 ps at FF,
88.4 mW on ``test=workload`` at TT, static drop 1.97% (VSS), 50,591 cells by sign-off's count, die
29,338 um2 at 1.19:1. The figures of ``make figures`` and the integration notes' tables come from this
run's build. The routed layout is ``010-release-layout.png``.

Not applicable in the sign-off run, with its reasons: frozen (the configuration freezes nothing),
rebuilt (no rebuilt view is listed), antenna (the kit has no antenna rules), levels (no macro is a
hardened block) and faults (no planted fault is listed). The
limits on static drop and the estimates of the memories' typical views are listed in the README.
