Supply grid for a static drop of 1%
===================================

Runs: ``make ir-map`` on the release 1.0 layout (commit 9a07139 built from a clean clone, with the
power table of its sign-off run), and on the layout of 0a3ccab with that same power table applied by
instance name (``IR_MAP_UNMATCHED=skip``: 226,721 instances with 4.72 mW of cell power have other
names there and are left out, the memories all match). Grid trials are ``make ir-map
IR_MAP_TRIAL=scripts/grid_trials/NAME.tcl`` on the 1.0 layout: the trial's grid replaces the
layout's own with the flow's grid commands, and the cells, their power and the signal wires stay as
they are. Global route of three grids at four threads, the flow of 575dabf and e82e286 in
``build/cse``, and ``signoff run --only ir``, ``--only slack,electrical`` and the full run with
``--record`` on them.

The drop map solves the static drop as the sign-off's ir check does it: the supply held ideal on the
M9 pins, the sign-off's power of each instance with the specification's 2.0 mW for a staging memory
and 1.2 mW for a descriptor memory added, and the platform's sheet and via resistance (M8 and M9 take
M7's sheet). On the 1.0 layout it gives the sign-off run's figures, 13.80 mV on VSS and 12.89 mV on
VDD. The split takes each layer's highest drop in 1 um bins over the memory's outline, or within
3 um of a cell, and charges the difference between two layers to the upper layer's vias and the lower
layer's straps. It is the split of the worst bins, not of one traced path, but its parts add up to
the worst point's drop by construction.

We tried ``signoff run --only ir`` on the DEF of a placed database first (``-D layout=`` the
detailed placement stage). It stopped with "extraction found no routed net", so the check needs a
routed layout, and the grids below were judged by the drop map on the routed 1.0 layout instead.

Where the drop went in release 1.0
----------------------------------

.. list-table::
   :header-rows: 1

   * - part of the drop (mV)
     - VSS, staging memory gen_bank[2], north row
     - VDD, clock buffer clkbuf_5_8__f_core_clk
   * - V8 and M8 straps
     - 1.79
     - 4.14 with V7 and M7 (no M8 strap within 3 um)
   * - V7 and M7 straps
     - 9.31
     -
   * - V6 and M6 straps
     - 1.51
     - 0.57
   * - V5 and M5 straps
     - 0.78
     - 1.26
   * - V4 and the memory's M4 bars
     - 0.41
     -
   * - V2 to V4 stack and M2 rails
     -
     - 6.86
   * - V1 and M1 rails
     -
     - 0.06
   * - worst point
     - 13.80 (1.97%)
     - 12.89 (1.84%)

VSS. Two thirds of the drop at the north row's memories lies in M7. The M8 straps of VSS cross the
die every 21.6 um, at y = 9.4, 31.0, 52.6, 74.2, 95.8, 117.4, 139.0 and 160.6 um, and the next one is
the ring at 182.6 um, outside the core, which the M7 straps (ending at 178.9 um) don't reach. At
0a3ccab the north row stood at y = 137.6 to 165.6 um and two M8 straps crossed each of its memories,
at 1.4 um and 23.0 um above its lower edge. Moved against the core's top edge (153.1 to 181.1 um),
each memory has one, 7.5 um above its lower edge, and the current of its upper 20 um runs down the
M7 straps (0.544 um wide, one of each rail every 10.8 um) to it. The same split at gen_bank[2] on the
0a3ccab layout:

.. code-block:: text

   0a3ccab VSS at gen_bank[2]: V8 and M8 straps 1.18, V7 and M7 straps 3.98, V6 and M6 straps 2.81,
                               V5 and M5 straps 1.17, V4 and the memory's M4 bars 0.62, sum 9.77 mV
   9a07139 VSS at gen_bank[2]: V8 and M8 straps 1.79, V7 and M7 straps 9.31, V6 and M6 straps 1.51,
                               V5 and M5 straps 0.78, V4 and the memory's M4 bars 0.41, sum 13.80 mV

So the 0.56 points that the move cost are the M7 part, which rose from 3.98 to 9.31 mV. Neither the
halo nor the ring cut a strap over the memories. The memories draw 65.7 of the 88.4 mW, 5.1 mA each
from a staging memory.

VDD. The worst point is a BUFx12f of the clock tree at the west end of a row stretch beside the
descriptor memory gen_sram[0] (x = 60.7 to 69.6 um). The M5 pair at x = 70.4 um falls in that
memory's 1 um grid halo over its whole length and is left out, so the rails from the row's start at
71.7 um are fed from the pair at 75.8 um alone. The M1 and M2 rails are 18 nm wide, and 3.8 um of
them with the via stack carry 6.9 mV. The memories' own worst point on VDD was 12.1 mV, again mostly
M7.

Trials
------

Each trial keeps the M9 straps (the core grid's landing points) and the M6 and core M7 straps, which
carry the band's horizontal buses and its crossings.

.. list-table::
   :header-rows: 1

   * - trial (``scripts/grid_trials``)
     - change from the line above
     - VSS mV
     - VDD mV
   * - ``release``
     - the 1.0 grid, rebuilt
     - 13.80 (1.97%)
     - 12.89 (1.84%)
   * - ``m8_10``
     - M8 every 10.8 um
     - 9.89 (1.41%)
     - 10.16 (1.45%)
   * - ``m8_10_m5_2``
     - core M5 pairs every 2.7 um
     - 8.86 (1.27%)
     - 7.53 (1.08%)
   * - ``macro_m5``
     - M8 2.0 um wide, the memories' M5 every 1.35 um
     - 6.75 (0.96%)
     - 6.56 (0.94%)
   * - ``macro_m7``
     - the memories' own M7 every 4.0 um, up to M8
     - 5.29 (0.76%)
     - 4.84 (0.69%)
   * - ``macro_m7_m5_5``
     - as ``macro_m7`` with M8 every 7.2 um, but core M5 back to 5.4 um
     - 9.29 (1.33%)
     - 9.73 (1.39%)
   * - ``release_1_1``
     - ``macro_m7`` with M8 every 7.2 um and the M5 offset moved to 0.672 um
     - 4.72 (0.67%)
     - 5.28 (0.75%)

The M8 straps carry no signal, so they went to the layer's largest width (2.0 um, the grid generator
refused 3.2) and the pitch that puts about four of each rail across a staging memory. The core M5 pairs
at 2.7 um halve the rails' runs everywhere, and ``macro_m7_m5_5`` shows that without them the clock
buffer's row end alone is still at 9.7 mV. The memories' M7 goes only over the memories, where no
signal of the band runs, rather than doubling M7 across the band (``m7_core_5``: M7 every 5.4 um on
``macro_m5``, 4.64 mV (0.66%) on VSS and 4.56 mV (0.65%) on VDD, for twice the band's M7 tracks).

Global route
------------

.. list-table::
   :header-rows: 1

   * - grid
     - overflow, first route
     - after repairs
     - setup SS at global route
     - die above DR fill
   * - release 1.0
     - 40
     - 0
     - +66.7
     - 9.6%
   * - 1.1 grid, M5 offset 0.3 um
     - 58
     - 1 (stopped)
     - not reached
     - 11.0%
   * - 1.1 grid, core M5 every 5.4 um
     - 80
     - 0
     - +59.2
     - 10.5%
   * - 1.1 grid, M5 offset 0.672 um (575dabf)
     - 0
     - 0
     - +47.2
     - 10.8%

With the offset of 0.3 um one M5 pair stood at x = 50.1 um, just inside bank 10's pin edge at
50.31 um, and the one edge left over was the gcell above that corner, (49.6, 80.4) um. The pin edges
lie at every residue of the 2.7 um pitch but one gap, so the offset of 0.672 um keeps every pair at
least 0.2 um from them, and the first route then had no overflow. The router's estimate of the die
above what detailed routing fills rises from 9.6% to 10.8% with the new grid (its tightest area is
over bank 10, where the memories' M5 and M7 now stand). Detailed routing of 575dabf ended with 0
violations.

Tracks that the grid takes in the band (``scripts/grid_tracks.py``, band y = 77.45 to 153.12 um
across the rows, each track blocked where a supply shape lies within the layer's spacing plus half
its width):

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - 1.0 (9a07139)
     - 1.1 (575dabf)
   * - M2
     - horizontal
     - 13.7%
     - 13.7%
   * - M3
     - vertical
     - 0.4%
     - 0.8%
   * - M4
     - horizontal
     - 0.6%
     - 1.3%
   * - M5
     - vertical
     - 6.8% (197 tracks)
     - 13.6% (398 tracks)
   * - M6
     - horizontal
     - 14.1% (168 tracks)
     - 14.0% (168 tracks)
   * - M7
     - vertical
     - 12.2% (280 tracks)
     - 12.4% (270 tracks)

The band's buses run on M2, M4 and M6, which lose 0.7 points of M4 to the added via stacks. The
cost falls on M5.

Result
------

Sign-off on the flow of 575dabf (``--only ir``): 0.57% on both rails (4.02 mV on VDD, 4.01 mV on VSS), at 87.8 mW.
Its timing (``--only slack,electrical``) passed with setup +55.6 ps at SS and hold +4.7 ps at FF,
against +85.5 and +9.3 at 1.0. The FF hold path was a descriptor memory's write data. The ECO stage now also repairs a routed
database whose hold is under 6 ps (e82e286), a margin that the block keeps for integration, since flat
timing at the core level can read hold inside a block a few ps worse than the block's own run (4 to 6
ps on another ASAP7 design; no core-level run of this block has measured it): it added 1,247 buffers, most on scan-in paths of the
shift mode at FF, and the flow's final FF hold went to +12.4 ps.

The full ``make signoff RECORD=1`` on the build of 3cee22a (the layout of e82e286; later commits
changed no input of the flow) ended in SIGNOFF PASS with 28 checks passed, the goal of 1.0% among
them, and 13 of 13 own steps:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 3376 s
   PASS  goals        8 of 8 items passed, 0 s
   figures: ir_drop_pct 0.574 (VDD 4.02 mV, VSS 4.01 mV), power 87.9 mW, setup +55.4 ps (SS),
            hold +10.9 ps (FF), 0 router violations
   SIGNOFF PASS cse: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0 (9a07139)
     - 1.1 (sign-off of 3cee22a)
   * - static drop VSS
     - 13.80 mV (1.97%)
     - 4.01 mV (0.57%)
   * - static drop VDD
     - 12.89 mV (1.84%)
     - 4.02 mV (0.57%)
   * - power
     - 88.4 mW
     - 87.9 mW
   * - setup SS
     - +85.5 ps
     - +55.4 ps
   * - hold FF
     - +9.3 ps
     - +10.9 ps
   * - router's die above DR fill
     - 9.6%
     - 10.8%

The worst setup path is now the formatter's table-word sum, from ``entry_slot[4]`` to
``descriptor_words[4]``, whose launching register's clock arrives 62 ps after the capturing one's.

The split on the final layout (``make ir-map``, power of this sign-off run). The memories are no
longer the worst points: the rails of clock buffers at row ends are, and gen_bank[2] of the north row
is shown for comparison with the table above.

.. list-table::
   :header-rows: 1

   * - part of the drop (mV)
     - VSS, gen_bank[2]
     - VSS, worst, clkbuf_leaf_9_core_clk
     - VDD, worst, rail at (72.1, 46.2) um
   * - V8 and M8 straps
     - 1.66
     - 0.07
     - 0.35
   * - V7 and M7 straps
     - 0.60
     - 1.96 with V6 and M6 (no M7 strap within 3 um)
     - 0.28
   * - V6 and M6 straps
     - 0.48
     -
     - 0.35
   * - V5 and M5 straps
     - 0.84
     - 0.29
     - 0.25
   * - V4 and the memory's M4 bars
     - 0.29
     -
     -
   * - V2 to V4 stack and M2 rails
     -
     - 1.66
     - 2.75
   * - V1 and M1 rails
     -
     - 0.03
     - 0.04
   * - sum
     - 3.87
     - 4.01
     - 4.02

Drop maps of both rails, before and after on one scale (blue 0 mV, red 14 mV, memories outlined):
``012-drop-VSS-1.0.png``, ``012-drop-VDD-1.0.png``, ``012-drop-VSS-1.1.png``,
``012-drop-VDD-1.1.png``. The 1.1 maps come from ``make ir-map`` on the final layout with the power
of this sign-off run.

What failed or went unchecked
-----------------------------

- The ir check can't judge a placed database, as above.
- The trials are solved on the 1.0 placement and routing. Only the last grid was laid out.
- The split is of the worst bins of each layer, not of a traced path.
- The 0a3ccab comparison uses the 1.0 power by instance name, so 4.72 mW of cell power is missing
  there. Its memories, which carry the north row's drop, are complete.
- Current density is not judged: the kit gives no limits. Dynamic drop is not analysed.
- Setup at SS fell by 30 ps with the new grid (+55.6 ps before the ECO, +55.4 after). The worst
  path's clock skew is named above; why the tree came out so was not traced.
