Closure of the 1.2 GHz grade
============================

All runs are ``make gds`` at four threads in ``build/cse``, or a stage of it run by hand on a copy of
a stage's database where the table says so. Setup is the flow's figure at SS and hold its figure at FF,
in ps. Overflow is the global route's, after the repairs, in tracks over the adjusted capacity.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - setup
     - hold
     - overflow
     - outcome
   * - first implementation at 833 ps
     - 1d1e9fb
     - +24.4
     - +12.0
     - 2, at the lower corner of bank 4's pin edge
     - flow stopped at global route; stages past the gate run by hand
   * - the same, routed past the gate
     - 1d1e9fb
     - +24.5
     - +11.0
     - (2)
     - router 0 violations; sign-off ``slack``, ``electrical`` and ``clocks`` passed, setup +28.7 ps at
       SS and hold +8.6 ps at FF
   * - spare cells
     - 3a5fd72
     - not read
     - not read
     - 5, four at bank 4's corner
     - stopped at global route
   * - and cells kept off the pin corners
     - uncommitted, 38b7bb7's floorplan
     - +10.9
     - +12.1
     - 1, at the upper corner of bank 14's pin edge
     - stopped at global route; worst paths the register port's 32-bit counters
   * - and repair to a 20 ps setup margin, 100 rounds at global route
     - uncommitted
     - +31.2
     - +12.3
     - 1, 1.6 um east of bank 2's pin edge
     - stopped at global route
   * - held-back shares, global route alone on that clock tree
     - uncommitted
     - +31.5 to +35.8
     - +3.9 to +12.3
     - 0 to 3
     - M3 20% and M4 none: 0 tracks, +31.9 and +12.2
   * - release flow
     - 38b7bb7
     - +31.9 (global route), +38.2 (routed)
     - +12.2, +9.9
     - 0
     - router 0 violations; sign-off failed only ``lvs`` (below)
   * - the pin-corner boxes filled
     - 57d8c28
     - +38.2
     - +9.9
     - 0
     - sign-off +40.5 ps and +9.6 ps, SIGNOFF PASS for both configurations (record "Release 2.0")

Global route
------------

The first implementation stopped at the overflow gate with two gcell edges a track over at the lower
end of bank 4's pin edge, where the bank's read and write buses turn into the band. The router reported
two gcell edges over their adjusted capacity by two tracks in all, and free tracks on every one of
them.

With the spare cells the count rose to five, four of them at the same corner. The same corner of bank
10 had held a track over at 1.1, so the floorplan now keeps cells off a 3 x 6 um box across each bank's
pin edge where it meets the band (16 boxes, about 290 um2). Bank 4's corner then cleared, and single
tracks moved to bank 14's corner and to a spot 1.6 um east of bank 2's pin edge. Our own congestion
map of those routes found no gcell over its adjusted tracks (busiest 100%), so each flagged edge was
exactly at its adjusted capacity with free tracks on another layer.

Five settings of the held-back shares were then routed on the one clock tree database (global route
stage alone, about four minutes each):

.. list-table::
   :header-rows: 1

   * - M2, M3, M4 held back
     - overflow
     - setup
     - hold
   * - 15%, 20%, 5%
     - 3
     - 
     - 
   * - 10%, 20%, 5%
     - 1
     - 
     - 
   * - 10%, 15%, 5%
     - 2
     - +31.5
     - +12.3
   * - 15%, 20%, none
     - 0
     - +31.9
     - +12.2
   * - 10%, 20%, 5%, routed without timing priority
     - 2
     - +35.8
     - +3.9

The flow keeps 15%, 20% and none. M4 held back 5% for the memories' pins, which lie on the memories'
edges where no cell competes for the layer. This is a small sweep on one database, and the one that
reached zero is kept because the detailed route then decides: it ended with no violation on that
global route, run by hand first and then in the release flow.

Setup margin
------------

The spare cells and the corner boxes took the flow's setup at global route from +24.4 to +10.9 ps,
with the register port's 32-bit event counters (``u_regs.saves``, ``registers_saved``) worst. The
repair stages aimed at 0 ps, so they stopped as soon as a path met. They now aim at 20 ps, the spread
between those two layouts of one RTL. Global route then ends at +31.9 ps, and its repair adds 772
setup buffers and 2,447 hold buffers, against 2,318 hold buffers in the first implementation.

Wells
-----

The first full sign-off run of the release flow failed ``lvs`` alone::

    FAIL  lvs          6 of 7 items passed, 682 s
            fail wells: 32 n-wells reach no tap (fill every row): 41.931,150.39 um, ...

The fill left the pin-corner boxes empty, so the row pieces between two boxes lost their wells' joins
to the taps. The final stage now takes the boxes off before the fill, since they only steer the
placement, and ``signoff run --only lvs`` on that layout passed (0 n-wells without a tap).

Failed or unchecked
-------------------

- The five share settings were judged at global route alone. Only the kept one was routed in detail.
- The corner boxes were not tried without the spare cells.
