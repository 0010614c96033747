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

The sign-off run on this netlist before any layout (``signoff run --only equiv,rtl`` with the
delta-applied netlist written as an unplaced DEF, ``eco/netlist_def.tcl``) passed both checks; ``rtl``
left 119 of 43,432 points to random cycles, the formatter's ``descriptor_words`` as at 1.1 (119 of
43,390), so none of them is in the ECO's logic.

ECO stage
---------

``eco/layout.tcl`` reads the 1.1 routed database and the delta, connects the new cells, creates each
flop as its scan twin under its own name, and places the new cells next to the pins that they connect
to with every start cell locked. Fillers are taken out, put back with their old names where no new
cell stands, and only the gaps are filled anew. The stage then routes only the new nets and the start
nets whose pins changed, with incremental global routing and the flow's detailed router, and repairs
only where a path misses setup or the 6 ps hold floor, holding every start cell and net with
``set_dont_touch``. On the real delta no path missed, so no repair round ran. The incremental global route wrote no
congestion report, which the layout tool writes only when a gcell edge is over capacity (the flow's
overflow gate reads it the same way), so the ECO's nets were routed globally without overflow; the
ECO stage itself has no gate that stops on one.

.. list-table:: Plan against outcome (ECO stage summary and the sign-off run with ``--record``)
   :header-rows: 1

   * - figure
     - plan
     - outcome
   * - cells added
     - 99 and up to 30 repair buffers, goal at most 160
     - 99: 14 SDFHx1, 35 inverters, 50 gates; no repair cell
   * - cells removed, moved, resized
     - 0, 0, 0
     - 0, 0, 0 (456 fillers removed under the new cells, 51 added in the gaps, not counted)
   * - nets rerouted
     - about 190, goal at most 400
     - 239: 99 new, 58 start nets whose pins changed (54 taps and moved pins, 4 ``scan_en`` branches),
       82 neighbours that the detailed router moved; router violations 0
   * - scan
     - after ``u_regs.port_request``
     - chain 10, from 830 to 844 flops: ``port_request``, the 14 new flops in the order of their
       places, ``port_wdata[22]``; their ``SE`` on the 4 nearest branches of the ``scan_en`` tree
   * - clock
     - ``clknet_leaf_64_core_clk``
     - that leaf, 28 to 42 sinks; new sinks at 229.6 to 232.7 ps at SS (leaf 229.4 to 231.2, tree
       222.3 to 269.8) and 142.4 to 145.3 ps at FF (tree 135.1 to 162.8)

Timing of the paths through the new cells, in the ECO stage's own extraction: setup +51.0 ps at SS and
+515.0 ps at FF, hold +73.2 ps at SS and +26.7 ps at FF. The sign-off run's worst paths are elsewhere.

.. list-table:: Sign-off, release 1.1 against the ECO'd layout (``runs/signoff.csv`` and the run with ``--record``)
   :header-rows: 1

   * - figure
     - 1.1
     - 1.2
   * - setup at SS, TT, FF (ps)
     - +55.4, +179.5, +234.9
     - +55.4, +177.1, +232.5
   * - hold at SS, TT, FF (ps)
     - +36.2, +22.1, +10.9
     - +30.3, +19.2, +10.2
   * - static drop, power
     - 0.574%, 87.9 mW
     - 0.574%, 87.9 mW
   * - cells after synthesis, placed
     - 50,591, 74,456
     - 50,690, 74,555
   * - DRC, LVS, router
     - 0, passed, 0
     - 0, passed, 0

Setup at SS and hold at FF moved by 0.0 and 0.7 ps, against 2% of the period (18.9 ps). The worst FF
hold path of the ECO stage's timing is ``u_regs.csr_ack`` to ``u_regs.ack_delayed`` (scan in), a
register on the leaf that took the new sinks: +10.6 ps there against +12.4 ps at 1.1, above the 6 ps
floor. The LEF abstract of the ECO'd layout equals that of 1.1, byte for byte.

The sign-off run with ``--record`` (``make eco.signoff-run RECORD=1``, eight threads, 58 minutes) ended
``SIGNOFF PASS cse_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record``, with
``frozen`` 5 of 5 (``cells_added=99 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=239``)
and goals 12 of 12. Its ``sdc`` check notes that the design's flow SDC list names
``constraints/cse_shift.sdc``, which the ``func`` mode does not list. That list is the flow's, which
constrains both modes in one session, and the ECO adds no constraint, so the note does not bear on it.

.. image:: 015-eco-layout.png

The new cells (brown) and their wires (green) lie along the south edge between the two descriptor
memories and east of them, where the register port sits. The zoom below covers the boxed area of
77 x 20 um. Both pictures were reduced to 64 colours for the repository.

.. image:: 015-eco-zoom.png

Mutants
-------

The sign-off's draw of 30 and 20 mutants put one mutant into the new logic (``owner`` stuck at 1 in
``owner_flags``), which the ``errors`` run caught. We ran 29 more draws with other seeds (1 to 19, some
again on later benches), most with the large data-path modules kept free of mutants by
``[[mutants.keep]]`` in a temporary configuration, to draw more often in the control logic. Modules
with unpacked-array ports cannot be kept, since the mutated build then fails, so no draw could be
aimed at the new unit alone. ``runs/015-mutant-draws.csv`` lists every mutant that fell on a new line
(43, all caught) with its draw and the bench it ran on.

- Of the 21 new statements on which a mutant can fall, 14 had one: in ``cse_error_info.sv`` the
  youngest-entry rule, the flag owners, ``owned``, the BAD_COMMAND and HEADER_MISMATCH terms of
  ``FLAGS``, the capture condition and every reset, load and clear assignment, and the clear decode of
  ``cse_regs.sv``.
- Seven had none: ``owner``, the RESERVED_CLASS and PAYLOAD_LENGTH terms of ``FLAGS`` (where the two
  hand-written mutants survive, see below), the capture of ``restore`` and ``no_command``, the
  ``ERROR_INFO`` read in ``cse_regs.sv`` and one assignment of the queue state in ``cse_sequencer.sv``.
  Our 43 hand-written mutants cover every new statement, and all but those two were caught.
- Wiring alone (the ``value`` word, three queue-state assignments and the top level's connections)
  carries no logic cell, so no mutant can fall there.
- The draws also left 63 distinct survivors on 1.1 lines. Three new bench rounds catch four of them,
  each shown by its seed again: a ``CTRL`` or ``SAVE_BASE`` write acknowledged within two cycles of a
  save's handshake on both queue entries (``csr``), the counters cleared from the last one down while
  the ones below are nonzero (``csr``), and short saves right behind a 256-register save (``order``).
  With those rounds the bench's expected values also count a ``CTRL`` or ``SAVE_BASE`` write in its
  acknowledge cycle for a command taken in that cycle, as the specification's register port says; the
  1.1 RTL is unchanged. Of the rest, about 20 look equivalent by reading, 5 are masked by the 4-edge
  minimum reset, 8 only delay a grant, which the specification does not bound, and 4 are high counter
  bits that no short run reaches. None of these dispositions is proved, and the survivors of seeds 13,
  15, 17, 18 and 19 were not analysed.
- The sign-off run with ``--record`` ran on the bench before those three rounds. On the final bench,
  ``signoff run --only bench,coverage,mutants,gatesim`` passed: 15 of 15 bench items, lines and
  branches 100%, gate simulation 24 of 24, mutants 30 of 30 and 20 of 20 with the default seed. The
  release run below repeats them all.

Failed or unchecked
-------------------

- The first proof of the delta failed (above), and the first ECO commit lacked the model and bench
  patches, so a clean checkout could not build the patched sources (review finding E8).
- The plan counted 40 register outputs that gain a load; there are 39, and ``payload_length`` lies at
  (57.2, 7.3) um, not beside the expansion crossbar's other flags.
- The repair round of the ECO stage ran only on a scratch delta (a weak inverter driving 29 far pins,
  mended with 6 buffers and no start cell moved), and its retry after a pin-access stop of the router
  has never run.
- Two hand-written mutants of the owner choice survive: leaving out ``ring_bank == owner`` for
  RESERVED_CLASS or PAYLOAD_LENGTH in ``FLAGS``. They would show only if both commands flagged in one
  cycle while the younger owned the staging ring, which the ring's grant order rules out by our
  reading; in the bench's runs every such cycle had the ring with the older command. That this can
  never happen is not proved.
- The bench finds a flag's cycle by search, since the specification gives no latencies, and does not
  exercise two flags of one command in one cycle or BAD_COMMAND with STRAY_BEAT in one cycle.
