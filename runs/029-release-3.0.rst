Release 3.0
===========

Release 3.0 implements the 2.1 function again in the shader core's slot of 27,000 um2. The RTL is that
of 2.1 with ``STATUS[5]`` ERROR_PENDING folded in, the bench and model are the locked ones of 2.1, and the
outline, floorplan, pin positions, supply grid extents and flow settings are new (record "Outline of
release 3.0"). Two layouts were built and signed off: the first at the new outline, and the release
layout with the hold cells cut at their cause (record "Hold cells at their cause").

First layout
------------

The flow of commit 70f28bd: the 3.0 outline (die 150.12 x 179.82 um, 26,994.6 um2), the south pins in
the delivered sequence, the hold margin at 10 ps and the 2.0 flow otherwise.

Its first global route stopped at the overflow gate with one gcell edge a track over at the mouth of
the channel between banks 10 and 11. The router's log said that the routes after the repairs had no
congestion and that the report after them held the first route's marker; our congestion map of the
final routes found no gcell over its adjusted tracks. The global route stage now takes the first
route's markers off before the repairs (70f28bd), and the rerun ended with a total of 0. Detailed
routing ended with no violation.

A full sign-off run of ``cse_1200mhz`` with ``--record`` on that layout (at 3159266's sources with the
first layout's build) passed::

   PASS  routing      6 of 6 items passed, 1971 s
   PASS  drc          3 of 3 items passed, 2169 s
   PASS  power        3 of 3 items passed, 2285 s
   PASS  clocks       10 of 10 items passed, 3583 s
   PASS  goals        9 of 9 items passed, 0 s
   SIGNOFF PASS cse_1200mhz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures are in the table below. The hold loss from the last hold repair to sign-off was 2.1 ps at FF
(+10.4 ps at global route, +8.9 ps after detailed routing, +8.3 ps at sign-off), against 2.6 ps at 2.0,
so the 10 ps margin stands. Power was 99.99 mW against the limit of 100.75 mW, with 10,727 hold cells
(1.15 mW by the sign-off's power per instance).

Release layout
--------------

The flow of commit 3159266 added the hold change: chains walked along the clock tree's leaves and the
memory clocks hung higher through clock buffers of their own (record "Hold cells at their cause"). A
full sign-off run of ``cse_1200mhz`` on that layout failed ``equiv`` on 15 registers, whose loads the
first reorder had moved with two shared buffers at the chains' ends. That run was stopped after
``equiv`` and the fix (efba4a9) rebuilt the layout from the clock tree stage. ``signoff run --only
equiv,rtl`` on the rebuilt layout passed (equiv 6 of 6, rtl 7 of 7).

The release run is ``make signoff RECORD=1`` in a clean clone of 48e812f, with an empty HOME, the
installed tools only and the flow at four threads. Its final DEF is byte-equal to that of our build of
the same flow. Global route ended with no overflow at the first route and after the repairs, and
detailed routing with no violation. The flow read +34.4 ps of setup at SS and +11.5 ps of hold at FF at
global route, and +22.9 and +9.3 ps after detailed routing; the ECO stage found nothing to repair.

.. code-block:: text

   PASS gds (744 s)
   PASS signoff-views (148 s)
   PASS signoff-runs (4718 s)
   PASS final-scan-sim (8 s)
   PASS final-x-sim (7 s)
   PASS final-vt-share (1 s)
   PASS final-check-placement (139 s)
   PASS final-pin-order (1 s)
   PASS final-figures (32 s)
   PASS final-integration-figures (43 s)
   PASS test-view-read-back (27 s)
   PASS test-integration-figures (14 s)
   PASS test-final-pin-order (2 s)
   PASS final-spare-cells (6 s)
   14 passed, 0 failed or open

   SIGNOFF PASS cse_1200mhz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cse: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The hold loss from the last hold repair to sign-off was 2.6 ps at FF (+11.5 ps at global route, +9.3
ps after detailed routing, +8.9 ps at sign-off), so the 10 ps margin left 2.9 ps above the floor. The
worst static drop, 5.24 mV on VDD at 833 ps, sits at the memory clock buffers ``memory_clock_tap_0``
and ``_1`` at (56, 83) um: the memory clock step places each buffer at its tree driver, and several
stand at one trunk buffer there. On the first layout the worst point was 4.06 mV.

.. image:: 029-release-3.0-layout.png
   :width: 600

Before and after
----------------

Figures at 833 ps (``cse_1200mhz``) unless a row names 943 ps. 2.0 is the release 2.0 layout (its
record runs and final DEF); "first" is the first 3.0 layout above.

.. list-table::
   :header-rows: 1

   * - figure
     - 2.0
     - 3.0 first
     - 3.0 release
   * - die (um2)
     - 29,338
     - 26,994.6
     - 26,994.6
   * - design area, utilization of the core
     - 15,735 um2, 61%
     - 15,529 um2, 66%
     - 15,074 um2, 64%
   * - setup at SS (ps)
     - +40.5
     - +25.7
     - +19.8
   * - hold at FF (ps)
     - +9.6
     - +8.3
     - +8.9
   * - power (mW)
     - 100.2
     - 99.99
     - 99.73
   * - power at 943 ps (mW)
     - 88.7
     - not run
     - 88.28
   * - static drop
     - 0.626%
     - 0.579%
     - 0.749%
   * - hold cells (um2)
     - 12,059 (980.9)
     - 10,727 (881.4)
     - 5,381 (467.0)
   * - repair cells (um2)
     - 6,485 (801.4)
     - 8,703 (714.4)
     - 7,928 (673.9)
   * - placed cells
     - 72,464
     - 73,613
     - 67,361
   * - global route wire (um)
     - 896,826
     - 871,522
     - 868,039
   * - clock latency, skew at SS (ps)
     - 229, 37
     - 232.7, 35.0
     - 244.5, 22.6
   * - DRC, router violations
     - 0, 0
     - 0, 0
     - 0, 0

Not checked
-----------

- The plan record and its independent reading came after the first 3.0 layout had been routed.
- The drop's rise at the memory clock buffers was not mended; the buffers were not spread.
- Setup lost 11.5 ps from global to detailed route on the release layout, and the repair cells' count
  rose against 2.0 while their area fell; neither was traced.
- The run of 3159266 was stopped after ``equiv`` failed, so its other checks are not read here.
- A clean-clone ``make signoff`` of a616831, against the committed ``runs/signoff.csv``, gave SIGNOFF
  PASS for ``cse_1200mhz`` with record 19 of 19; its ``cse`` run and own checks had not ended when this
  record was written.
