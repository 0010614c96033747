ERROR_INFO as a functional ECO on the 1.1 database
==================================================

Release 1.2 adds the first-error register ``ERROR_INFO`` (interface specification, sections Register
port and First error). The 1.1 sources, constraints and flow stay as they are, so ``make gds`` still
rebuilds the 1.1 routed database, and the change is made on that database by a scripted stage.

Plan
----

We wrote this plan before the first run of the ECO stage. The RTL change is in ``eco/rtl.patch``. A new
unit, ``cse_error_info``, sits in the register port and reads the five flag pulses that already feed
``ERROR``, the command queue's head, valid bits, warps and directions, and the two owner bits of the
sequencer (``restore_bank`` for the restore stream, ``ring_bank`` for the staging ring). A bad count
is flagged two cycles after its command was taken, and no command can be taken in between, so the
flagged command is then the youngest in the queue. No new register is needed to find it.

The logic is synthesized alone (``eco/delta_top.sv`` around the patched unit), between the start
netlist's register outputs, which give only their complements (QN), and the D pins of the 14
``csr_rdata`` bits that the register uses. At address 0x018 the 1.1 read data is 0, so each of those
D pins gets its old net ORed with the new bit, gated by the read decode and by the register port's
reset, which clears ``csr_rdata`` ahead of the read data. The first proof of the delta failed without
that gate: in the first cycle of a reset with a read in flight, ``csr_rdata`` took the new bit where
the RTL clears it.

.. list-table:: The delta as synthesized (build/cse_eco/delta, 99 cells, area 11.2 um2)
   :header-rows: 1

   * - part
     - cells
   * - registers VALID, FLAGS[4:0], WARP[5:0], RESTORE, NO_COMMAND (DFFHQNx1, scan flops in the layout)
     - 14
   * - inverters (register outputs and start-register complements)
     - 35
   * - capture enable, owner choice, field muxes with load enables and reset
     - 36
   * - read decode and the 14 widened read-data bits
     - 14

Placement, clock and scan:

- The new cells go into free sites near the register port on the south edge (x 100 to 140 um, y 5 to
  12 um), between the ``csr_rdata`` registers, the port's address registers and the reset pipe. The
  flags come from the formatter (113, 19 um), the expansion crossbar (76, 5 um), the intake (57, 5
  um) and the sequencer (80 to 101 um), so a few of the new inputs are long wires.
- The new registers are clocked from ``clknet_leaf_64_core_clk`` (BUFx12f at 105.4, 7.8 um, 29 pins
  at 1.1), the leaf of ``u_regs.port_request``, ``port_write`` and ``ack_delayed``. They load through
  enables, as the rest of the register port does, and get no clock gate, since a gate after a leaf
  would put them about 57 ps after it at SS, outside the tree's spread.
- The 14 new scan flops join the chain of ``u_regs.port_request`` right after it, ahead of
  ``u_regs.port_wdata[22]``, in the order of their places. Both neighbours are on the same leaf, so
  the new links add no skew to the shift paths.

Nets that change: the 14 old read-data nets lose their D pin and feed the new OR gates, 40 register
outputs (QN) get one more load, the clock leaf gets 14 sinks, the ``scan_en`` branch 14 loads, and the
scan link after ``port_request`` is cut. About 100 nets are new.

Estimate and goals (``signoff/cse_eco.toml``), fixed before the first ECO run:

.. list-table::
   :header-rows: 1

   * - figure
     - estimate
     - goal
   * - ``cells_added``
     - 99 of the delta and up to 30 hold and slew buffers (new scan links at FF, tapped nets)
     - at most 160 (25% margin)
   * - ``cells_removed``
     - 0 (fillers under the new cells are not counted)
     - 0
   * - ``cells_moved``
     - 0
     - 0
   * - ``nets_rerouted``
     - about 190 new and changed nets
     - at most 400, since the detailed router also rips up and reroutes neighbours to clear its
       violations

We checked how the frozen check counts fillers before fixing the goals: a copy of the 1.1 DEF with
two fillers taken out and an unconnected buffer put in their place gave ``cells_added=0
cells_removed=0 cells_moved=0 nets_rerouted=0``, with ``placement`` passing (``signoff run --only
frozen``, 273 s).

Reference netlist
-----------------

``files.synth`` of ``cse_eco`` is the 1.1 synthesized netlist with the delta applied by the same
script and the same delta file as the layout (``scripts/eco_delta.py``). Its proof against the patched
RTL (``make eco-delta-proof``, the equivalence tool with the 1.1 synthesis hints) ended EQUIVALENT in
about three minutes. We did not take a full resynthesis of the patched RTL, since it maps unchanged
logic anew (the intake moved by up to 154 cells between synthesis orders at 1.1) and ``equiv`` fails
on any cone that it cannot decide.
