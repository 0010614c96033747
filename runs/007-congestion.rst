Congestion at the frozen outline
================================

Runs: global route of trial layouts in scratch build folders, four threads, each from the same stage
scripts as the flow with one setting changed at a time. The first ten use the frozen netlist of
0a3ccab, the last six the netlist with the review's fixes (50,609 cells). The last row is the flow
of commit 0fe4537 in ``build/cse``, whose record is "Review fixes, full sign-off run".

Global route of 0a3ccab had left 351 tracks over the adjusted capacity on 341 gcell edges (229 after
the repairs), and detailed routing had started anyway. The router's report placed all of it in
horizontal edges, grouped by x at the pin edges of the banks:

.. code-block:: text

   global route: 341 gcell edges over the adjusted capacity by 351 tracks, each with free real tracks
   x = 86.07 um  113 tracks   (bank 4 and 12 pin edge at 86.87, descriptor 1 pin edge at 86.62)
   x = 48.45 to 49.59 um  89  (bank 2 and 10 pin edge at 50.31)
   x = 106.02 to 107.73 um  70  (bank 5 and 13 pin edge at 106.70)
   by level: band 136, south row 97, north row 77, descriptor strip 36, above the north row 5

The gcells over a memory have M6 as their only horizontal layer, and a pin edge carries 210 pins,
one on every second M4 track. The horizontal wires that cross the busiest cut of the band were
counted in the global routes (about 1,800 to 1,970 in the band at x = 40, 88 and 120 um, with M4
at 83% of its adjusted tracks) and in the placed netlist (about 2,200 nets with pins in the band
across x = 120 um). The band was sized for 1,024 bits.

.. list-table::
   :header-rows: 1

   * - trial
     - overflow, first route
     - after repairs
     - setup SS
     - hold FF
     - die above DR fill
   * - 0a3ccab as built
     - 351
     - 229
     - +50.7
     - +5.1
     - 5.1%
   * - north row against the core's top edge (band 58 to 74 um)
     - 204
     - 161
     - +88.0
     - +8.1
     - 4.8%
   * - and a 35% density limit in the channels
     - 297
     - 196
     - +65.1
     - +0.9
     - 7.5%
   * - north row up, M5 to M7 hold back 5% (from 15%)
     - 37
     - 41
     - +87.4
     - +8.2
     - 8.0%
   * - and M2 25%, M4 15%
     - 20
     - 20
     - +90.2
     - +8.4
     - 8.8%
   * - and 2 um halo at the pin edges, channel limit
     - 16
     - 12
     - +56.4
     - +8.0
     - 11.4%
   * - and descriptors at the channels' middle
     - 20
     - 26
     - +27.3
     - +8.0
     - 11.1%
   * - halo and limit, 100 congestion passes
     - 16
     - 12
     - +56.4
     - +8.0
     - 11.4%
   * - halo and limit, M2 20%, M4 10%
     - 4
     - 3
     - +30.2
     - +8.5
     - 12.2%
   * - review netlist: north row up, 2 um halo at the pin edges, M2 20%, M4 10%, M5 to M7 5%
     - 3
     - 2
     - +55.4
     - +12.0
     - 9.8%
   * - the same, routed again as a whole after the repairs
     - 3
     - 3
     - +57.2
     - +9.9
     - 9.8%
   * - the same, M2 15%, M4 5%
     - 2
     - 1
     - +62.1
     - +12.0
     - 9.7%
   * - the same, M5 to M7 0%
     - 2
     - 2
     - +80.0
     - +12.0
     - 10.4%
   * - the same, placement density 0.50 (from 0.55)
     - 5
     - 7
     - +28.6
     - +12.2
     - 9.4%
   * - 2 um halo on every side, M2 15%, M4 5%, M5 to M7 0%
     - 0
     - 0
     - +66.7
     - +12.1
     - 9.6%

Overflow is in tracks over the adjusted capacity; "die above DR fill" is the router's estimate of
the share of the die where global routes exceed what detailed routing can fill, which does not
depend on the held-back shares. The hold margin of the flow was 5 ps in the first ten rows and
12 ps after.

Diagnosis: the overflow sat at the memories' pin edges and the channel mouths, where the pins take
half of the M4 tracks and the gcells over a memory have only M6. Moving the north row up took the
strip above it into the band and cut the overflow by 40%. The rest were single tracks at the same
edges, which the halo and the lower held-back shares cleared. A density limit in the channels pushed
their logic into the south strip and made it worse, and so did moving the descriptors; neither is
kept. Cutting the held-back shares spends the margin that detailed routing had: the router's own
estimate of the die above what detailed routing can fill rose from 4.8% to 9.6%, so the detailed
route of the final run decides whether the cut can stand.

Fix: the north row against the core's top edge, a 2 um halo on every side of the memories, held-back
shares of 15% on M2, 25% on M3, 5% on M4 and none on M5 to M7, and a gate at the end of the global
route stage (``scripts/route_overflow.py``) that fails the flow while any gcell edge is over its
adjusted capacity. The congestion map of 0a3ccab is ``007-congestion-before.png``; the map of the
final run is ``007-congestion-after.png``.
