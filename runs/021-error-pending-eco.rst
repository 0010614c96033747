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

Proof of the delta
------------------

``make metal-delta-proof`` (the equivalence tool with the 2.0 synthesis hints, mode ``replace``, four
threads) proved the delta-applied netlist equal to the patched RTL in 2 minutes::

    Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace

With the first form of the RTL patch, which dropped ``status[5]`` from the read, the same job ended
``INCONCLUSIVE (exit 2)`` after 16 minutes on the next value of ``csr_rdata[5]`` (344 gates over 29
inputs and registers). From power-up that form and the netlist do differ, while ``status[5]`` still
holds a 1 and a ``STATUS`` read is in flight. Mode ``settled`` also ended without an answer, and a
run in mode ``reset`` was stopped after 37 minutes, once the second form had been proved. The second
form ORs the new bit into the whole snapshot, as the delta does at the gates.

The sign-off's own equivalence checks on the delta-applied netlist (``make metal-delta-signoff``: the
netlist written as an unplaced DEF, ``signoff run --only equiv,rtl``) passed with both forms of the
patch: ``equiv`` 6 of 6 against ``files.synth``, and ``rtl`` 7 of 7 against the patched RTL, with 119
of 43,429 (first form) and 43,432 (second) points left to random cycles (the formatter's ``descriptor_words``, as at 1.1 to 2.0), so
``csr_rdata[5]`` was proved.

The order was not the one that the plan asked for. The first route session ran before the delta's
proof had ended; the proof of the first form was still searching, and the layout did not change when
the RTL patch took its second form, since the delta's source and mapping stayed the same.

Bench
-----

The new cases are in ``eco/tb.patch`` and ``eco/model.patch`` and run at the end of the ``csr``,
``errors`` and ``reset`` runs, so every 2.0 case keeps its stimulus; the run list is the 2.0 one.
``csr`` checks the idle bit, ignored ``STATUS`` writes, two flags and one cleared, the last cleared,
``ERROR_INFO`` writes, a held W1C write swept over the flag's cycle, and the H1 sweep of a stray beat
from five cycles before the ``STATUS`` request to one after it, each offset run once with a ``STATUS``
read and once with an ``ERROR`` read at the same timing. ``errors`` sets each bit alone, and ``reset``
resets with a flag set and presents reads in each cycle from L0-2 to L0+2. The function sign-off of the
final patches (``signoff run --only lock,design,bench,coverage,mutants``, build/cse_metal/signoff_function2)
passed: 12 of 12 runs, save and restore 2.0 cycles a register, latencies 6 and 3, 5.7 s for all runs,
lines 1,080 of 1,080 and branches 420 of 420, mutants 30 of 30 and 20 of 20.

The new cases were run on broken copies (build/cse_metal/neg and neg2):

.. list-table::
   :header-rows: 1

   * - copy
     - result
   * - 2.0 RTL with the patched bench and model
     - fails every read that expects 1: ``csr`` 23 errors, ``errors`` 15, each ``reset`` run 4
   * - the bit as a registered copy of ``|error``
     - ``csr`` fails the swept case where the flag is raised in the presentation cycle
   * - the bit taken one cycle early (the plan's first text)
     - ``csr`` fails at the next offset
   * - ``csr_rdata`` or ``csr_ack`` left out of the port's reset
     - both ``reset`` runs fail (2 and 4 errors)
   * - the port's reset a cycle early
     - both ``reset`` runs fail (11 errors)

Mutants: the sign-off draw puts one or none on the two new statements, so we drew again with
``--seed`` (``runs/021-mutant-draws.csv``). On the second form of the patch, the assign of
``error_pending`` got a mutant in seeds 8 (``error[2]`` stuck at 1) and 1 (``error[4]`` stuck at 1), both
caught by the ``ring`` run. The changed ``STATUS`` case item got none in seeds 1 to 17 and the default
draw. A hand-made copy with bit 5 of that read value forced to 0 fails both ``reset`` runs (17 errors),
but that is no draw of the sign-off command. Every draw passed its bars; their survivors are all on
2.0 lines.

ECO stage
---------

``make metal-layout`` (``eco/metal.tcl``, ``eco/metal_route.tcl``, ``scripts/metal_splice.py``,
``eco/metal_final.tcl``, ``eco/metal_report.tcl``) ran in 2 minutes 16 seconds at four threads::

    METAL ECO PATCHED: 6 spares, 6 new nets, 4 changed, 6 tapped
    METAL ECO ROUTED: 16 nets, 0 router violations, 0 tapped shapes lost, 0 new shapes above M4
    metal_route_overflow 0 (max H 0, max V 0)

The splice added these paths to the patched DEF, every one on M1 to M4 with VIA12, VIA23 and VIA34:
the new nets 7, 7, 7, 7, 3 and 21, ``_016451_`` 32, the tie nets 39, 35 and 36, and the tapped nets
21, 20, 22, 23, 15 and 17. The router also put one M2 patch on ``_016378_`` at 114.2, 10.1 um, away from
its branch; it adds metal and takes none away. The final DEF differs from the 2.0 DEF only in these 16
nets' statements and the net count.

Timing of the paths through the used spares, by the ECO stage's own extraction (``make metal-paths``):

.. list-table::
   :header-rows: 1

   * - grade
     - setup at SS
     - hold at SS
     - setup at FF
     - hold at FF
   * - 833 ps (``cse_metal_1200mhz``)
     - +62.1 ps
     - +153.4 ps
     - +437.0 ps
     - +64.4 ps
   * - 943 ps (``cse_metal``)
     - +172.1 ps
     - +153.4 ps
     - +547.0 ps
     - +64.4 ps

The worst new path starts at the port's address registers, runs through the 2.0 decode and the OR3 of
bit 5 to the NOR2 in c03 and back through the INVx1 on a 47 um wire to ``csr_rdata[5]``: at 833 ps its
setup fell from +168.6 ps at 2.0 to +62.1 ps. The paths from the ``ERROR`` flops through the five
gates keep more. The whole block keeps its 2.0 figures in the same extraction: setup +38.2 ps at SS,
hold +9.9 ps at FF.

Loads of the tapped nets (H2), setup and hold at each load in every scene before and after, from the
stage's own tables (``scripts/metal_timing.py`` on ``build/cse_metal/start_timing`` and
``build/cse_metal/final``, ``touched_nets.txt``): every one of the 31 loads of the six tapped nets is
still there. The branches add wire to the ``ERROR`` outputs, so their clock-to-output rises: at
``func_SS`` setup at their 2.0 loads fell by 33 to 41 ps (to +428 ps or more) and hold rose by 24 to 30
ps; at ``func_FF`` setup fell by 13 to 17 ps and hold rose by 11 to 13 ps. The decode inverter's other 14
loads lost 10 to 14 ps of setup at ``func_SS`` (to +162 ps or more) and gained 7 to 11 ps of hold, but
for the read term of bit 5 itself, whose path now runs on to the new gates (the worst new path above).
No hold at any load of a tapped net got worse.

Pictures: ``runs/021-eco-layout.png`` (the whole block, memories outlined, the used spares in red and
the 16 routed nets in green, whole, so the tapped nets show their 2.0 wire too) and
``runs/021-eco-zoom.png`` (cluster c03 and its wires), drawn by ``make metal-picture``.

.. image:: 021-eco-zoom.png
   :width: 50%

Sign-off
--------

Both ECO configurations were run in full with ``--record`` on the release layout (``make
metal.signoff-run-NAME RECORD=1``; ``cse_metal_1200mhz`` at six jobs in 77 minutes beside other runs,
``cse_metal`` at twelve jobs in 59 minutes, run again alone after its first run was killed for want of memory):

.. code-block:: text

   PASS  frozen       17 of 17 items passed, 834 s
   PASS  goals        13 of 13 items passed, 0 s
   SIGNOFF PASS cse_metal_1200mhz: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cse_metal: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table:: Plan against outcome
   :header-rows: 1

   * - figure
     - plan or 2.0
     - outcome
   * - cells added, removed, moved, resized
     - 0, 0, 0, 0
     - 0, 0, 0, 0 (sign-off ``frozen``, both configurations)
   * - nets rerouted
     - 16, goal at most 20
     - 16
   * - held layers V4 to V8, M5 to M9; ports, pins, pin order, outline, placement, base layers, clock tree
     - unchanged
     - ``frozen`` 17 of 17 items
   * - setup at SS, 833 ps (2% of the period is 16.7 ps)
     - 2.0: +40.5 ps
     - +41.0 ps
   * - hold at FF, 833 ps
     - 2.0: +9.6 ps
     - +9.6 ps
   * - setup at SS, 943 ps (2% is 18.9 ps)
     - 2.0 (``cse`` at 943 ps): +150.5 ps
     - +151.0 ps
   * - hold at FF, 943 ps
     - 2.0: +9.6 ps
     - +9.6 ps
   * - power, static drop (833 ps)
     - 2.0: 100.2 mW, 0.626%
     - 100.2 mW, 0.626% (4.38 mV), goal 1.0%
   * - power, static drop (943 ps)
     - 2.0: 88.7 mW, 0.554%
     - 88.7 mW, 0.554% (3.88 mV), goal 1.0%
   * - DRC, LVS, router violations
     - 0, pass, 0
     - 0 (85,398 stock markers not judged, as at 2.0), pass, 0
   * - synthesized cells
     - 50,218 at 2.0 and 6 spares
     - 50,224 (``files.synth`` with the delta), 72,464 placed as at 2.0
   * - bench, coverage, mutants
     - as at 2.0
     - 2.0 and 2.0 cycles a register, latencies 6 and 3; lines and branches 100%; 30 of 30 and 20 of 20

The views of the ECO'd database (``make metal.views``) were read back by their consumers, and the LEF
equals that of 2.0 byte for byte. The first build of the views gave the two supply pins' statements
first, since the ECO'd database is read back from its DEF, which lists them first; the final session
now makes the supply pins again after reading, so that they come last as in the 2.0 database.

The own checks on the ECO'd layout (``make metal.final-checks``) passed: scan shift through all 16
chains (830 to 831 flops, as at 2.0), the four-state reset run on the RTL and the netlist, SLVT 3.2%,
the floorplan and scan check, pin order with its broken case, the figures, the view read-back tests, and
the spare check with the used spares as mapped and its broken case (a used input left on its tie net).

What failed or went unchecked
-----------------------------

- The changed ``STATUS`` case item had no mutant of the sign-off command's draws in the default draw
  and seeds 1 to 17; the assign of ``error_pending`` had two, both caught.
- The delta's proof ran after the first route session, not before any layout work (section Proof of
  the delta), and its first form ended without an answer.
- A second run of ``cse_metal`` with ``--record`` was killed by the kernel for want of memory, beside the
  first configuration's run, a CI run and two mutant draws; it was run again alone.
- The slack of the new paths was not estimated before the route.
- The router added one M2 patch to the decode net away from its branch. The splice and ``frozen``
  allow it, as it is on M2, but it is metal that the change did not need.
- The picture highlights whole nets, so the tapped nets' 2.0 wires are drawn with their branches.
