Outline of release 3.0
======================

Release 3.0 implements the 2.1 function again in the shader core's smaller slot, at most 27,000 um2.
The outline is a derivative's. The 1.0 outline was set at RTL freeze from a starting utilization of
48%, while this one is set from the measured figures of the 2.0 layout and starts at 52.8% of the core
(7,939.5 um2 of synthesized cells and 4,495.4 um2 of macros, floorplan stage of cb193fd).

Sources. "2.0 layout" is the build of release 2.1's ``make signoff-base`` (the 2.0 flow of 8814656),
final DEF and netlist and the stages beside them, with the power per instance of its two sign-off
runs. "3.0 floorplan", "3.0 placement" and "3.0 global route" are the stages of the flow of cb193fd in
``build/cse``. Nothing has been routed in detail at 3.0.

Outline
-------

With the rules of 2.0 the outline does not fit the slot:

- Width. Eight banks of 8.37 um (8.36 um on the site grid) and four channels at the tap rule's 18 um
  need 138.96 um. The floorplan rounds the core to 139.32 um and each channel down to a whole site less
  one, 18.036 um, so a channel's rows stay at 14 um or more and take taps.
- Height. The south strip (43 um), its halo, two bank rows of 28 um and the band with its halos. With
  2,930 nets across the band at 65% track use, the band needs 70.17 um, so the core is 172.26 um high
  and the die 149.76 x 183.06 um, 27,415 um2.

One rule gives way, and it is the count of crossing nets. The 2,930 of the 2.0 plan was counted at 1.0
in a placed netlist and cannot be reproduced on the 2.0 layout. ``scripts/band_crossings.py`` counts
every net, clocks and supply left out, whose box over its instance origins and port positions crosses a
vertical cut and overlaps the band's rows. On the 2.0 layout it gives:

.. list-table::
   :header-rows: 1

   * - 2.0 stage
     - points
     - busiest cut (um)
     - nets
     - at x = 60 um
   * - final
     - instance origins
     - 53
     - 2,758
     - 2,754
   * - final, clock nets counted
     - instance origins
     - 88
     - 2,793
     - 2,774
   * - final
     - instance centres
     - 60
     - 2,695
     - 2,695
   * - placement after repair
     - instance origins
     - 88
     - 2,786
     - 
   * - placement after repair
     - instance centres
     - 60
     - 2,643
     - 

Cuts every 1 um from x = 6 to 151 um, band 77.4 to 153.17 um. The floorplan checks the band against
2,760, the count at x = 60 um with the gated clocks' nets still in it. The other ways of counting give
2,643 to 2,793, and the band holds 2,798 at 65% (below).

The 65% track-use rule stands. M2, M4 and M6 give 64.24 horizontal tracks per um, so 2,760 nets need
66.10 um, and the band is 67.02 um (51.42 um under bank 7, the one bank below the keep-out). The banks land on
the placement grid 0.07 um and 0.05 um inward, so the band as placed is 66.90 um between the halos.

.. list-table::
   :header-rows: 1

   * - dimension
     - 2.0
     - 3.0
     - given up
   * - die (um)
     - 157.248 x 186.57, 29,338 um2, 1.19:1
     - 150.12 x 179.82, 26,994.6 um2, 1.198:1
     - 8.0% of the area
   * - core (um)
     - 146.448 x 175.77
     - 139.32 x 169.02
     - 
   * - channel (um)
     - 19.82
     - 18.036
     - registers take 27% of a channel's rows between the halos, against 24%
   * - band (um)
     - 73.77 (58.17 under bank 7)
     - 67.02 (51.42)
     - track use 64.1% for 2,760 nets (68.1% if 2,930 were right), against 58.2%
   * - cells in the band
     - 5,946 um2 in 10,789 um2, 55.1% (final)
     - 5,358 um2 in 9,321 um2, 57.5% (global route)
     - 2.4 points of density
   * - utilization at synthesis
     - 48.3%
     - 52.8%
     - 

Cells in the band are counted by their centres between the rows' halos, fillers and taps left out.

Pins
----

Every edge keeps the 2.0 sequence of names and layers. West and east pins take the open stretches
beside the band and the south strip, and the south pins span the core less 1 um at each end.

.. list-table::
   :header-rows: 1

   * - edge, layer
     - pins
     - open (um), 2.0 / 3.0
     - pins per um, 2.0 / 3.0
     - tracks per pin, 2.0 / 3.0
   * - west, M4
     - 522
     - 115.72 / 108.95
     - 4.51 / 4.79
     - 4.6 / 4.3
   * - west, M6
     - 522
     - 115.72 / 108.95
     - 4.51 / 4.79
     - 3.5 / 3.3
   * - east, M4
     - 535
     - 100.07 / 93.30
     - 5.35 / 5.73
     - 3.9 / 3.6
   * - east, M6
     - 535
     - 100.07 / 93.30
     - 5.35 / 5.73
     - 2.9 / 2.7
   * - south, M5
     - 67
     - 144.45 / 137.32
     - 0.46 / 0.49
     - 45 / 43
   * - south, M7
     - 66
     - 144.45 / 137.32
     - 0.46 / 0.48
     - 34 / 32

The least spacing between two pins of one layer and edge is unchanged (0.192 um on the west edge,
0.144 um on M4 and 0.128 um on M6 on the east edge, from ``doc/pin_order.csv`` at 57d8c28 and at
cb193fd). At 2.0 the south pins of each scan chain were placed below their chain's share of the core.
Below a core width of about 145.3 um that rule moves ``scan_in[4]``, ``scan_out[4]``, ``scan_in[11]``
and ``scan_out[11]`` past register port pins and onto the other layer, so the floorplan now places the
south pins in the delivered sequence (``south_scan_after`` in the settings). ``make test-pin-order``
compares edge, sequence, name and layer with the 2.0 order and ignores positions. Its swapped-pins case
must fail. ``scripts/pin_sequence.py check`` on the 3.0 order passed (east 1,070, south 133, west
1,044).

Crossbar path
-------------

The restore's one-cycle path runs from a bank's read data register through the AND-OR word select to the
lane register, and any lane can take a word from any bank. The lane registers sit towards the west edge and
the write-back pins, so the farthest bank is bank 7 below the keep-out. Manhattan distance from each lane
register bit to its farthest source, over cell origins:

.. list-table::
   :header-rows: 1

   * - layout
     - farthest (um)
     - median over the 512 lane bits (um)
   * - 2.0 final
     - 211.5 (bank 7 to ``lane_data[438]``)
     - 172.5
   * - 3.0 global route
     - 221.0 (bank 7 to ``lane_data[486]``)
     - 171.7

The plan's 90 um was the wire of a bank next to the band, not of the farthest one. The outline takes
about 7 um off the width and height, but the 3.0 placement put one lane register 9.5 um farther from
bank 7 than 2.0 did. The restore latency is fixed by the pipeline at 3 cycles against the bound of 6,
so the outline can only move this path's setup slack. OpenROAD at SS with the ``func`` constraints at
833 ps, propagated clocks and parasitics estimated from placement gives +104.8 ps on the 2.0 final
layout and +110.3 ps at 3.0 global route for the worst path into ``lane_data``, both from a bank next
to the west end of the band (``gen_bank[0]`` and ``gen_bank[2]``). It must be read again with the
flow's extraction after the first route.

Hold buffers
------------

Counted on the 2.0 final netlist (the same at its global route). Every hold buffer is traced back
through the other hold buffers to its driver and forward to its loads.

.. list-table::
   :header-rows: 1

   * - class
     - 2.0
     - cause
     - change at 3.0
     - expected (estimate)
   * - flop ``QN`` to a scan ``SI``
     - 4,060 on 3,861 hops
     - chains stitched by place, so a hop often joins two leaves of the clock tree with a late capture
     - chains reordered along the tree's leaves after the tree. A hop within one leaf keeps about
       +22 ps at FF without a buffer
     - about 550: 16 chains across 529 leaves give about 545 hops between leaves
   * - flop ``QN`` to an inverter tree
     - 3,654 in 1,026 chains
     - short paths from a flop's inverted output to near flops
     - margin 10 ps
     - about 3,600
   * - port buffer to a port register's ``D`` or ``SI``
     - 1,719
     - input minimum delay against a register placed within a few um of its pin
     - none
     - about 1,700
   * - input port to its port buffer
     - 1,286 behind 510 ports
     - as above, fixed in front of the port buffer
     - none
     - about 1,290
   * - before macro inputs
     - 689
     - the memories' clock runs 20 ps ahead at FF
     - none
     - about 690
   * - other (inverters and logic to ``D``, repair buffers)
     - 651
     - 
     - none
     - about 650
   * - all
     - 12,059 (981 um2, 1.2 mW)
     - 
     - 
     - about 8,500 (about 0.85 mW)

The hold margin goes from 12 to 10 ps: the 6 ps floor that the block keeps for integration, plus the
2.6 ps lost at 2.0 from the last hold repair to sign-off (+12.2 ps at global route, +9.9 ps after the
route, +9.6 ps at sign-off), rounded up. The loss must be measured again on the first 3.0 route. The
classes other than the scan hops stay unless a report shows their cause. The expected scan count
assumes about one buffer per hop between leaves, as at 2.0, and will be replaced by the measurement
of the reordered chains.

Static drop
-----------

The M9 straps keep their pitch and positions, since the core's grid lands on them: 1.6 um wide every
21.6 um, left edges at 11.8, 33.4, 55.0, 76.6, 98.2, 119.8 and 141.4 um (VDD) and 8.6, 30.2, 51.8, 73.4,
95.0, 116.6 and 138.2 um (VSS), as at 2.0. At 3.0 the straps run to y = 179.22 um and the two
easternmost ones end below the keep-out at 158.82 um. The rings stand at 0.6 and 147.92 um (VDD) and 3.2
and 145.32 um (VSS). The easternmost strap of VDD now lies 1.7 um inside the core's east edge (8.8 um at
2.0). M8 keeps its pitch of 7.2 um, with three or four straps of each rail across every staging memory.

The drop map (``scripts/ir_map.tcl`` and ``scripts/ir_map.py``, the method of the record "Supply grid for
a static drop of 1%") was solved on the 3.0 placement with the 2.0 sign-off power applied by instance
name. Cells that carry another name at 3.0 are left out: 8.82 mW at 833 ps and 7.79 mW at 943 ps, none of
them a memory. The same map reproduces the sign-off's figures on the 2.0 final layout.

.. list-table::
   :header-rows: 1

   * - layout, power
     - VDD (mV)
     - VSS (mV)
     - worst point
   * - 2.0 final, 833 ps, all instances
     - 3.81 (0.54%)
     - 4.38 (0.63%)
     - ``gen_bank[2]`` (north row), as sign-off
   * - 2.0 placement, 833 ps, 5.75 mW left out
     - 3.79 (0.54%)
     - 4.36 (0.62%)
     - ``gen_bank[2]``
   * - 3.0 placement, 833 ps, 8.82 mW left out
     - 3.77 (0.54%)
     - 4.03 (0.58%)
     - ``gen_bank[5]`` (VDD), ``gen_bank[13]`` (VSS)
   * - 3.0 placement, 943 ps, 7.79 mW left out
     - 3.34 (0.48%)
     - 3.57 (0.51%)
     - 

The worst points are memories, whose current and grid are unchanged, so the higher density of the cells
moves the drop little. On the 2.0 layout the cells left out at placement add 0.02 mV. We expect about
0.60% at 833 ps and 0.53% at 943 ps, against the goal of 1.0%.

Power
-----

Power by class at 833 ps of 2.1 (sign-off power of ``cse_metal_1200mhz`` on the 2.0 final DEF) and the
expected 3.0 figures. The 3.0 RTL is the 2.1 function, so only the hold buffers and the wires change.

.. list-table::
   :header-rows: 1

   * - class
     - cells, 2.1
     - um2, 2.1
     - mW, 2.1
     - mW, 3.0 (estimate)
   * - flip-flops
     - 13,292
     - 4,845
     - 9.4
     - 9.4
   * - SRAM macros, Liberty and specification
     - 18
     - 4,495
     - 35.2 + 39.0
     - 35.2 + 39.0
   * - logic
     - 36,982
     - 4,071
     - 4.1
     - 4.0
   * - hold buffers
     - 12,059
     - 981
     - 1.2
     - 0.85
   * - repair buffers
     - 6,485
     - 801
     - 6.1
     - 6.0
   * - port buffers
     - 2,243
     - 167
     - 0.6
     - 0.6
   * - clock buffers and gates
     - 678
     - 192
     - 4.6
     - 4.5
   * - taps, spares, ties
     - 5,020
     - 181
     - 0
     - 0
   * - total
     - 
     - 
     - 100.2
     - about 99.6

Logic, repair and clock power are taken to fall by about 2%, since their wires shorten with the root
of the area (4%) and carry about half of their switching. The locked limits are 100.75 mW at 833 ps and
89.24 mW at 943 ps (2.1 measured 100.25 and 88.74 mW), so we expect about 1.1 mW and 1.0 mW of
headroom.

Checked at global placement and global route
--------------------------------------------

To be filled from the runs.

.. list-table::
   :header-rows: 1

   * - figure
     - run
     - value
   * - global route overflow
     - 
     - 
   * - band track use by layer (M2, M4, M6), from the congestion map
     - 
     - 
   * - setup and hold at global route, per scene
     - 
     - 
   * - hold buffers by class
     - 
     - 

``scripts/band_crossings.py`` on the 3.0 placement after repair, band 77.45 to 146.35 um: busiest cut at
x = 51 um with 2,664 nets, 62.0% of the band as placed (1,966 at x = 60 um).

Not checked
-----------

- No detailed route, sign-off run or ``ir`` check at 3.0. The drop figures are drop maps on a placed
  layout with another layout's power by name.
- The scan and power estimates rest on the stated assumptions. The reordered chains are not built yet.
- The crossbar path's slack is from placement parasitics, not from the flow's extraction.
- Where the 2,930 of the 2.0 plan came from was not traced beyond the 1.0 records.
