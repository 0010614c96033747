Release 1.2
===========

Release 1.2 is commit e0ab08a. A clean clone of it, with an empty HOME and only the installed tools,
ran ``make signoff`` at four threads in 83 minutes (the 1.1 flow 14, the ECO's delta, proof, stage,
GDS and picture 5, the views 3, the sign-off run 56, the own checks 5), beside a CI run of the same
commit:

.. code-block:: text

   PASS gds (847 s)
   PASS eco-src (0 s)
   PASS eco-delta (2 s)
   PASS eco-synth (13 s)
   PASS eco-delta-proof (73 s)
   PASS eco-layout (60 s)
   PASS eco-gds (146 s)
   PASS eco-picture (15 s)
   PASS eco.signoff-views (162 s)
   PASS eco.signoff-run (3384 s)
   PASS eco.final-scan-sim (8 s)
   PASS eco.final-x-sim (8 s)
   PASS eco.final-vt-share (1 s)
   PASS eco.final-check-placement (159 s)
   PASS eco.final-pin-order (1 s)
   PASS eco.final-figures (40 s)
   PASS eco.final-integration-figures (52 s)
   PASS eco.test-view-read-back (28 s)
   PASS eco.test-integration-figures (2 s)
   PASS eco.test-final-pin-order (3 s)
   20 passed, 0 failed or open
   PASS  goals        12 of 12 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS cse_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The 1.1 final DEF of the clone equals the one of the 1.1 release run, and its ECO'd DEF equals the one
of the sign-off run with ``--record`` (``runs/signoff.csv``), byte for byte, so the recorded figures
are those of this layout: setup +55.4 ps at SS, hold +10.2 ps at FF, 87.9 mW, static drop 0.574% on
both rails, ``frozen`` with 99 cells added, none removed or moved and 239 nets rerouted. The
integration notes, rebuilt by the clone's own checks, came out equal to the committed ones. The
own checks scanned all 16 chains of the ECO'd netlist (chain 10 with 844 flops) and ran the
four-state reset run on the patched RTL and on that netlist.

The 1.1 configuration's own run (``make signoff-base``) is not part of this run and was not repeated
for release 1.2; its last run is in the record "Release 1.1".

CI (``.ci/run``, ``make ci``) on a clean clone of the same commit with an empty HOME passed 15 of 15
steps in 24 minutes, its function checks being those of ``cse_eco``.
