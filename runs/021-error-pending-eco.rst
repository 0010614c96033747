STATUS.ERROR_PENDING as a metal-only ECO on the 2.0 database
===========================================================

Release 2.1 adds ``STATUS[5]`` ERROR_PENDING, set while any bit of ``ERROR`` is set (interface
specification, section Register port). Release 2.0 is the base layout meant for silicon, so its cells,
places, wells, taps, fill and every wire and via from V4 up stay as they are. The change takes spare
cells of the 2.0 layout and new wires on M1 to M4. The 2.0 sources, constraints and flow are unchanged,
so ``make gds`` still rebuilds the 2.0 database, which is the ECO's start.

Plan
----

The RTL change (``eco/rtl.patch``) ORs ``|error`` into bit 5 of the ``STATUS`` read value. The bit is
taken in the read path from the live ``ERROR`` flops, since the base layout has no spare flop. Bit 5 of
the ``status`` snapshot is a constant 0, but 2.0 keeps its flop (``u_regs.status[5]``, D tied low), and
its output still reaches bit 5 of the read data through the ``STATUS`` read term. In the 2.0 netlist the
D pin of ``u_regs.csr_rdata[5]`` is driven by an OR3 (``_053569_``, net ``_016451_``) whose cone holds
that term and every other read source of bit 5. The smallest change keeps that cone and ORs the new term
in front of the register::

    D = old | (status_read & (error[0] | error[1] | error[2] | error[3] | error[4]))

The patch writes the same in the RTL, the snapshot ORed with the new bit
(``{16'd0, status} | {26'd0, error_pending, 5'd0}``), so that the patched RTL and the delta-applied
netlist agree from any start state. Our first form replaced bit 5 of the snapshot by the new bit; the
netlist then still read ``status[5]``, which only reset and the first clock edge set to 0, and the
delta's proof from power-up ended without an answer (below).

``status_read`` already exists as net ``_016378_``, the inverted decode of a ``STATUS`` read in the
port register cycle (an INVx2 at 107.8, 8.9 um that drives the read terms of 15 ``STATUS`` bits; bit 0
takes the decode's AND5 directly). It includes the request, the write bit, both acknowledge terms and
the register port's reset. The
``ERROR`` flops give only their complements (QN). The logic is synthesized alone from
``eco/error_pending_delta.sv`` with every master barred but the spare clusters' ten
(``tools/synth_metal_delta.tcl``), which gave six gates and no tied input:

.. list-table:: The delta (build/cse_metal/delta, 6 cells, area 0.5 um2)
   :header-rows: 1

   * - gate
     - function
     - inputs
   * - NAND2x1
     - ``error[0] | error[1]``
     - ``error[0]`` and ``error[1]`` QN
   * - NAND2x1
     - ``error[2] | error[3]``
     - ``error[2]`` and ``error[3]`` QN
   * - NOR2x1
     - no flag among bits 0 to 3
     - the two NAND2s
   * - AOI21x1
     - ``status_read & any flag``
     - ``error[4]`` QN and the NOR2 (AND term), ``_016378_`` (OR term)
   * - NOR2x1
     - not (old or new)
     - ``_016451_`` and the AOI21
   * - INVx1
     - D of ``csr_rdata[5]``
     - the NOR2

Spares: ``scripts/metal_delta.py map`` takes the cluster nearest the mean of the tapped and moved pins
(114.2, 10.1 um) that still has every master free, and in it the nearest free spare of each master.
That is cluster c03 (centre 107.5, 22.5 um). Distances below are Manhattan, from the cluster's centre:
c03 is 12 to 14 um from the five ``ERROR`` flops (104.8 to 106.3, 10.5 to 12.7 um) and 14 um from
the decode inverter, and 47 um from ``csr_rdata[5]`` (139.4, 7.0 um). Cluster c04 (136.9, 22.6 um) is
18 um from the register but 41 to 44 um from the flops. c03 puts the six branches on the tapped nets at
about 13 um and only the one new net to the register at 47 um. The used spares are
``spare_c03_10`` and ``spare_c03_09`` (NAND2x1), ``spare_c03_12`` and ``spare_c03_11`` (NOR2x1),
``spare_c03_14`` (AOI21x1) and ``spare_c03_03`` (INVx1). Every input of them leaves its tie net, so
no input stays tied. The other 15 spares of c03 stay on their tie nets.

Nets, with their layers in the 2.0 layout:

.. list-table::
   :header-rows: 1

   * - net
     - kind
     - 2.0 layers
     - change
   * - ``eco_error_pending_1`` to ``_6``
     - new
     - none
     - routed on M2 to M4
   * - ``_016451_`` (old D of ``csr_rdata[5]``)
     - changed
     - M1 to M4
     - loses the D pin and gains the NOR2, so its wire goes and it is routed again whole
   * - ``spare_tie_net_c03_0``, ``_1``, ``_2``
     - changed (tie)
     - M1 to M3
     - lose the inputs of the used spares, routed again whole
   * - QN of ``u_regs.error[0]`` to ``[3]`` (``_000159_`` to ``_000162_``)
     - tapped
     - M1 to M3
     - keep their wire, gain a branch to a NAND2
   * - QN of ``u_regs.error[4]`` (``_000163_``)
     - tapped
     - M1 to M4
     - keeps its wire, gains a branch to the AOI21
   * - ``_016378_`` (``STATUS`` read decode)
     - tapped
     - M1 to M5
     - keeps its wire, gains a branch to the AOI21

The ``ERROR`` outputs are local nets of two or three loads each. The decode net is the only tapped net
with wire on a held layer (M5), which is why its wire must stay as it is. No reset branch is tapped:
the decode already carries the register port's reset.

Route: a scratch session of the layout tool reads the patched DEF, turns every other net (74,426) into
a special net with its wire as special shapes, so that the router can neither rip nor move it, and
routes the 16 nets with M2 to M4 as their layers (``set_net_routing``). The router loads the tapped
nets' wires as they are and adds the branches; its top layer is that of the highest tapped wire (M5),
since it routes anew a net with wire above its top layer. The stage stops on any overflow of the
global route, on any router violation, on a tapped net that lost a shape, or on a new shape above M4,
and the splice (``scripts/metal_splice.py``) refuses wiring of a routed net that drops a path of the
patched DEF or adds one outside M1 to M4 and V1 to V3.

Goals in ``signoff/cse_metal_1200mhz.toml`` and ``signoff/cse_metal.toml``, fixed before the first
route session: ``cells_added``, ``cells_removed``, ``cells_moved`` and ``cells_resized`` 0, and
``nets_rerouted`` at most 20, for the 16 nets above with room for 4 more tie or tap nets if the
mapping had taken a second cluster. With the held wiring no neighbour can move.

The expected slack of the new paths was not estimated ahead of the route; it is measured below.

Reference netlist
-----------------

``files.synth`` of both ECO configurations is the 2.0 synthesized netlist with the same mapping
applied (``scripts/metal_delta.py apply``), with the spares under their layout names. A full
resynthesis of the patched RTL would map unchanged logic anew, and ``equiv`` fails on any cone that it
cannot decide.
