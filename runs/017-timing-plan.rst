Timing plan of the 1.2 GHz grade
================================

Release 2.0 runs ``core_clk`` at 833 ps in mode ``func``, 110 ps less than the 943 ps of releases 1.0
to 1.2, at the frozen outline, pin order and pin positions. The port budgets stay as absolute times,
because they are the delays of the logic outside the block, so every port path loses the whole 110 ps
from its share of the cycle. The 1.2 function (``ERROR_INFO`` included) joins ``rtl/`` as it was
proved at release 1.2, and the layout is a new implementation from that RTL at 833 ps.

We first timed the released 1.1 layout at 833 ps, class by class, and then ran synthesis and the
unchanged flow at 833 ps to see which classes a new implementation closes by itself. The plan below
was fixed from those two runs, before any change of the RTL or the flow.

Runs
----

- 1.1 at 833 ps: the final database of a clean build of release 1.1 (the start of the 1.2 ECO),
  timed with the 833 ps constraints by ``scripts/timing_classes.tcl`` (``PARASITICS=extracted``, the
  flow's extraction, slow corner, one path per endpoint).
- First implementation at 833 ps: ``make gds`` at four threads on commit 1d1e9fb, where only the
  period, the folded RTL and the lock differ from 1.2. Synthesis and every stage through global route
  ran as in the flow; global route then stopped on 2 tracks over capacity (below). The stages after it
  ran by hand on the stopped database, outside the flow's gate, to see the routed figures, and
  ``scripts/timing_classes.tcl`` timed the global route (``PARASITICS=global_route``) and the final
  database (``PARASITICS=extracted``).

``scripts/timing_classes.tcl`` groups the paths by the classes of the 943 ps analysis of release 1.1.
A class whose start or end points match nothing stops the script.

Classes
-------

Worst setup slack at SS in ps, with the endpoints under 0 ps where there are any:

.. list-table::
   :header-rows: 1

   * - class
     - 1.1 layout at 833 ps
     - first implementation, global route
     - first implementation, routed and extracted
   * - every endpoint
     - -63.3 (187 failing)
     - +13.9
     - +24.5
   * - table-word sum, ``entry_slot`` to ``descriptor_words``
     - -63.3 (5)
     - +45.8
     - +51.0
   * - east outputs (``sv_data`` and the rest)
     - -35.7 (150)
     - +58.7
     - +53.9
   * - east inputs (``rs_valid`` into the formatter's clock gates)
     - -24.9 (3)
     - +13.9
     - +26.4
   * - west inputs (``wb_ready`` into the expansion crossbar's clock gates)
     - -37.9 (4)
     - +25.2
     - +35.7
   * - south inputs (``cmd_warp`` to ``cmd_ready``)
     - -37.7 (3)
     - +21.1
     - +35.2
   * - one-cycle path, bank read register to lane register
     - -6.2 (2)
     - +60.7
     - +65.5
   * - counters of the register port
     - -10.8 (4)
     - +24.4
     - +24.5
   * - ``scan_in`` to the first flop of each chain, in ``func``
     - +39.1
     - +58.8
     - +60.2
   * - west outputs, south outputs
     - +89.0, +32.1
     - +142.9, +67.3
     - +130.9, +68.7

Cause of each class at 833 ps
-----------------------------

Every class that fails on the 1.1 layout meets on the first implementation, so the 1.1 misses come
from an implementation sized for 943 ps, not from logic depth, port budgets or the floorplan.

- Synthesis at 833 ps maps the table-word sum, the counters and the handshake decodes for the shorter
  cycle (50,236 cells against 50,690 at 1.2, with the estimate met by 3 ps).
- Repair at 833 ps sizes and swaps Vt along the near-critical paths of every stage. SLVT stays at 3.3%
  of the cells on the routed database, against the specification's 25%.
- The east output registers already stand near their pins after placement at 833 ps: the worst
  ``sv_data`` path keeps +53.9 ps, against about 400 ps of register to pin on the 1.1 layout.
- The port enables (``rs_valid``, ``wb_ready``) and ``cmd_warp`` to ``cmd_ready`` are the closest
  classes. Each is a one-level decode from a pin into a clock gate's enable or the ready register,
  which the Interface specification (section Ports) allows. Timing repair placed their gates at the
  pins.

Plan
----

- No RTL change for timing. The table-word sum, the enable paths from the ports and the ``cmd_ready``
  decode keep their cycles, so every cycle rule of the Interface specification (the ring's fill
  offsets, ``cmd_ready`` and ``csr_ack`` cycles, the reset cycles, the restore loop's places and
  descriptor reads in flight) stands as at 1.2, and the locked testbench judges the design as
  delivered. The review of RTL changes that the grade's plan asks for therefore has nothing to read
  beyond the fold of the 1.2 patch, which is the RTL reviewed and proved at release 1.2.
- No useful skew and no clock tree change. The classes close with the balanced tree.
- The flow's settings stay as at 1.1, with two additions: spare cells before detailed placement, and
  whatever global route's overflow gate calls for (next record).
- Each candidate layout is judged at placement and at global route with this script, and by sign-off's
  ``slack`` and ``electrical`` on the routed database before a full run.
- Margins. The closest classes keep 24 to 35 ps in the flow's extraction. A class that falls under
  10 ps on a later layout gets its fix at its cause: ``cmd_ready``'s registered warps next to the
  south pins, and the enables of the port clock gates registered only where the specification's cycle
  rules allow.

Failed or unchecked
-------------------

- Global route of the first implementation ended with 2 tracks over the adjusted capacity at the
  lower corner of bank 4's pin edge, so the flow stopped there. The routed figures above come from
  stages run past that gate by hand, and are not a release layout.
- The classes were timed with the flow's extraction at the slow corner only. Sign-off's own figures
  follow in the closure record.
