Release 2.0
===========

Release 2.0 is the build of commit 57d8c28: the flow at four threads to GDS (13 minutes for the whole
flow, synthesis included), the views, and a full sign-off run of each configuration with ``--record``
on its final layout, both side by side at eight and six jobs (about 55 minutes each). The run of
``cse_1200mhz`` started first, so the two runs' memory peaks overlapped less.

.. code-block:: text

   PASS  goals        8 of 8 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS cse_1200mhz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   PASS  goals        8 of 8 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS cse: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - ``cse_1200mhz``
     - ``cse``
   * - setup at SS, TT, FF (ps)
     - +40.5, +115.6, +151.7
     - the same (both read the 833 ps constraints)
   * - hold at SS, TT, FF (ps)
     - +26.3, +19.1, +9.6
     - the same
   * - power on ``test=workload`` (mW)
     - 100.2
     - 95.6
   * - static drop, VDD and VSS
     - 0.544%, 0.626%
     - 0.508%, 0.585%
   * - clock latency, skew, port registers' spread at SS (ps)
     - 229, 37, 17
     - the same
   * - cells after synthesis, placed
     - 50,218, 72,464
     - the same
   * - DRC, LVS, router
     - 0, passed, 0
     - the same

The two configurations time the layout with the same constraints, so only the period they allow and
the memory power of the drop differ. The power differs because sign-off adds each configuration's
memory power to the power that the macros' Liberty gives.

Own checks on the same build, each run by its make target: scan shift through all 16 chains and the
four-state reset run on the final netlist, SLVT share (3.2%), floorplan and scan check, pin order
against the delivered one and its broken case, spare cells as planned (25 clusters, 525 cells, 75
ties, every input tied, every output open, all fixed), the README figures, the view read-back tests and
the integration figures with their broken case. All passed. The LEF equals that of release 1.2 byte
for byte. ``make test-eco-overflow`` on this build stopped the ECO stage on 300 crowded gates
(overflow 21) and passed 12 gates (overflow 0 on both routes), in 6 minutes.

The first full run of ``cse_1200mhz``, on the layout before the final stage filled the pin-corner
boxes, failed only ``lvs``: 32 n-wells reached no tap in the unfilled rows (record "Closure of the 1.2
GHz grade"). A first run of ``cse`` beside it and CI was ended by our own memory guard when free memory
fell under 2.5 GB, and was run again alone beside the other.

CI (``.ci/run``) on a clean clone of 7fe6374 with an empty HOME passed 15 of 15 steps in 23.5 minutes
in its two lanes, with two sign-off runs on the same machine. The commits after 7fe6374 change only
documents and records.

Release run
-----------

``make signoff`` from a clean clone of 57d8c28, with an empty HOME and only the installed tools, took
85 minutes (flow 17, views 4, the two sign-off runs side by side 53, own checks 6). Its final DEF
equals that of the record runs byte for byte, and both runs matched the recorded figures:

.. code-block:: text

   PASS gds (1007 s)
   PASS signoff-views (229 s)
   PASS signoff-runs (3166 s)
   PASS final-scan-sim (11 s)
   PASS final-x-sim (8 s)
   PASS final-vt-share (1 s)
   PASS final-check-placement (210 s)
   PASS final-pin-order (2 s)
   PASS final-figures (52 s)
   PASS final-integration-figures (77 s)
   PASS test-view-read-back (41 s)
   PASS test-integration-figures (1 s)
   PASS test-final-pin-order (4 s)
   PASS final-spare-cells (8 s)
   14 passed, 0 failed or open
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS cse_1200mhz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS cse: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
