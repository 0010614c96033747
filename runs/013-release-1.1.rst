Release 1.1
===========

Run: a clean clone of the repository at commit 506465e, with an empty HOME and only the installed
tools, ``make signoff`` at four threads. It took 92 minutes: the flow 14, the views 3, the sign-off
run 68 and the own checks 7. The final DEF is byte-identical to the one of the run with ``--record``
(record "Supply grid for a static drop of 1%"), and the integration notes that the run rewrote equal
the committed ones.

.. code-block:: text

   PASS gds (827 s)
   PASS signoff-views (182 s)
   PASS signoff-run (4105 s)
   PASS final-scan-sim (17 s)
   PASS final-x-sim (15 s)
   PASS final-vt-share (1 s)
   PASS final-check-placement (191 s)
   PASS final-pin-order (2 s)
   PASS final-figures (46 s)
   PASS final-integration-figures (81 s)
   PASS test-view-read-back (39 s)
   PASS test-integration-figures (2 s)
   PASS test-final-pin-order (3 s)
   13 passed, 0 failed or open

   PASS  ir           2 of 2 items passed
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS cse: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Static drop 4.02 mV (0.57%) on VDD and 4.01 mV (0.57%) on VSS at 87.9 mW, against the goal of 1.0%
and the specification's 2%. Setup +55.4 ps at SS, hold +10.9 ps at FF, 50,551 logic cells by
sign-off's count, die 29,338 um2 at 1.19:1, as in ``runs/signoff.csv``. The routed layout is
``013-release-layout.png``.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0 (9a07139)
     - 1.1 (506465e)
   * - static drop, worst rail
     - 1.97% (VSS)
     - 0.57% (VDD)
   * - left to the core grid of the 2%
     - 0.03%
     - 1.43%
   * - setup SS / hold FF
     - +85.5 / +9.3 ps
     - +55.4 / +10.9 ps
   * - power
     - 88.4 mW
     - 87.9 mW
   * - placed cells
     - 70,754
     - 74,456
   * - make signoff from a clean clone
     - 76 minutes (94 in a later run from cf65609)
     - 92 minutes

Not applicable, with its reasons: frozen (the configuration freezes nothing), rebuilt (no rebuilt view
is listed), antenna (the kit has no antenna rules), levels (no macro is a hardened block) and faults
(no planted fault is listed). Not checked: dynamic drop and current density, and timing at the core
level with the new ``shift`` models.
