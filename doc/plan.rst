Implementation plan
===================

The context save engine (``cse``) sits beside the vector register file of one shader core, and the chip
carries 144 of them. On a preemption trap it saves the outgoing warp's vector registers to memory in
compressed form and then restores the incoming warp's registers, in register order. The behaviour at
the ports is given in the Interface specification. This plan gives the units, the pipelines, the
memories, the clocking and the floorplan, with the sizes and margins that follow from them.

The block is one level, implemented flat on ASAP7. Its sign-off is at 1.06 GHz (``core_clk``, 943 ps),
the specification's clock, and from release 2.0 also at 1.2 GHz (833 ps), the shader core's fast bin,
with one layout for both grades. It holds about
50,000 standard cells and 18 SRAM macros.

Units
-----

Each unit is one module in its own file. SRAMs, clock gates and the reset registers sit behind
wrappers.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - module
     - job
   * - ``cse``
     - top level, boundary registers
   * - ``cse_intake``
     - skid buffer on the register read port, index check, beat pairing, lane tests, class and mask
   * - ``cse_pack_xbar``
     - prefix counts, slot positions, 16 lanes onto 32 word slots, per-bank row, word mask and data
   * - ``cse_stage_bank``
     - one staging bank: write registers, read address and read data registers, the macro wrapper
   * - ``cse_desc_store``
     - the two descriptor macros and their bank selection
   * - ``cse_formatter``
     - save stream (credits, payload drain, bursts, table and header) and restore stream (header check,
       table refill, payload refill)
   * - ``cse_expand_xbar``
     - descriptor decode, 32 word slots onto 16 lanes with zero fill and broadcast, lane register,
       write-back output buffer
   * - ``cse_sequencer``
     - the two commands in the engine, phases, staging ring ownership, completion in order
   * - ``cse_regs``
     - register port and register map
   * - ``cse_sram_2p_64x64``, ``cse_sram_1p_256x34``
     - wrappers of ``fakeregfile_64x64`` and ``fakeram7_256x34``
   * - ``cse_clock_gate``, ``cse_reset_pipe``
     - integrated clock gate, reset registers

Memories
--------

.. list-table::
   :header-rows: 1

   * - use
     - macro
     - count
     - size (um)
     - organisation
   * - staging ring
     - ``fakeregfile_64x64``
     - 16
     - 8.36 x 28.0
     - 64 rows of 64 bits, one write and one read port, bit write mask
   * - descriptor store
     - ``fakeram7_256x34``
     - 2
     - 8.93 x 42.0
     - 256 entries of 34 bits, single port

The 16 staging macros together form a ring of 64 rows of 32 word slots, 2,048 words or 8 KiB. Bank
``b`` holds slots ``2b`` and ``2b+1`` of every row. Slots 0 to 15 form the north half row (banks 0 to
7) and slots 16 to 31 the south half row (banks 8 to 15), and a stream beat is one half row. The macros
have a typical Liberty view only, so their timing carries a 10% derate and every figure that rests on
them is an estimate.

Save path
---------

The intake takes the two beats of a register, checks their index against the expected register
number, and drops a beat with another index. It tests every lane for zero and for equality with lane
0, and so finds the class and the 32-bit mask. The packing crossbar places the register's nonzero
words in consecutive slots from the allocation pointer, half a register a cycle. The words of one half
lie in at most 16 consecutive slots, which may wrap into the next row but never touch one bank twice,
so every bank is written at most once a cycle, with its own row and a mask of one bit per word. That
mask bit is fanned out to the macro's 64 mask pins beside the macro.

Pipeline, counted from the handshake of the second beat (edge 0):

.. list-table::
   :header-rows: 1

   * - edge
     - stage
   * - 1
     - lane tests of both halves registered (zero and equal to lane 0, group counts)
   * - 2
     - class, mask, compaction order and word counts registered, descriptor write registered
   * - 3
     - allocation pointer advanced, first half rotated onto the word columns
   * - 4
     - first half through the packing crossbar into the bank write registers, second half rotated
   * - 5
     - first half written into the banks, second half into the bank write registers
   * - 6
     - second half written, committed pointer advanced

The latency is at most 6 cycles against the specification's bound of 7. The lane tests take a stage
of their own because the zero and equality tests, the prefix counts and the class decode did not fit
one 943 ps cycle after placement (run record "First placement of the full design"). The crossbar takes one half register
a cycle, which matches one register every 2 cycles.

The drain reads one half row a cycle through the banks' read port, only behind the committed pointer
and no earlier than the cycle after the last write to that half row. The final partial beat waits for
the last register. The register read port is stalled (``rr_ready`` low, from a flip-flop) when the
ring has fewer than 128 free slots, which covers the three registers that can be inside the pipeline
(96 words) with a margin.

Restore path
------------

The descriptor of register ``i`` is read from the restore's descriptor bank ahead of its first
staging read. The macro's inputs and its output are registered beside it, so a read takes two cycles,
and a predecode stage then registers each half's word count and prefix counts. The decode stage adds
the start slot and registers the per-bank read rows (row and row plus one prepared) and a one-hot
slot select per lane, with the zero fill folded in. Up to three descriptor reads are in flight, which
keeps one register every 2 cycles. Each half register has its own staging read, because a packed register
of 32 words that starts on an odd slot would need two rows of one bank. A half never covers more than
16 consecutive slots, so every bank is read at most once for it.

.. list-table::
   :header-rows: 1

   * - edge
     - stage
   * - 0
     - staging read of one half issued (row address and read enable at each bank that holds its words)
   * - 1
     - bank read data captured in the read register beside each macro
   * - 2
     - expansion crossbar into the lane register (the one-cycle path)
   * - 3
     - write-back beat presented on the port from the output buffer

The latency is 3 cycles against the bound of 6. A staging read is issued only when the refill has
written all of that half's words. The read address register and the macro output cannot hold, so a
half that has been issued always reaches the bank read register two cycles later. Behind it every
stage holds while the next one is full: the bank read register and its word selects hold while the
lane register cannot move, the lane register holds while the output buffer has four halves, and
``wb_ready`` stops the output buffer. The issue is held by a count of the halves in flight against
the six places that can hold (the bank read register, the lane register and the four-entry output
buffer), so no half is ever overwritten, whatever ``wb_ready`` does.

Six places give full rate. The count is kept from registered state and learns of a write-back
handshake one cycle late, so at one half a cycle a half is counted for five cycles (address
register, macro output, bank read register, lane register and output register, with its take seen a
cycle late). Five halves are then counted whenever the next one is issued, and the issue needs room
for a sixth. With two buffer entries, as first planned, a restore would run at about 3 cycles a
register.

When the table disagrees with the header, the refill uses the sum of the descriptors' words, which
the formatter adds up while it writes the table into the descriptor store. It writes only the beats
that hold the smaller of the sum and the header's count and then drops the rest of the payload
without a room check, and the expansion's reads are released once the last written beat is in. The
sum is complete two cycles before the ring can be granted to the restore.

The one-cycle path runs from the farthest bank's read register through a one-hot 32-to-1 word
multiplexer (an AND-OR tree) to the lane register. Any lane can take a word from any bank, so the
path from bank 7 under the keep-out to the lane registers at the west end is the longest, about 220 um
of Manhattan distance at 3.0 (record "Outline of release 3.0", section Crossbar path).

Streams and commands
--------------------

Two commands can be in the engine. Each has its own descriptor bank for its whole life, so a bank is
never shared between commands. ``cmd_ready`` is registered from the command on the port, the count of
commands (which keeps a command through its ``cmd_done`` cycle) and a compare of the presented warp
with the warps of the restores in the engine. The compare is six bits against two entries, the only
logic between ``cmd_warp`` and a register. A save has a ring phase (registers in, payload out) and then a table
phase (table beats and the header from its descriptor bank). A restore has a table phase (header
check and descriptor refill from the restore stream) and then a ring phase (payload refill and
expansion). The staging ring has one owner at a time, in command order, and every ring phase starts at
slot 0 with an empty ring. So a restore's table phase overlaps the save before it, and a save's table
drains while the next command uses the ring.

The single-port descriptor macro gives one entry a cycle, so a table beat is ready every 15 cycles and
the restore stream is stalled 15 cycles for each table beat (28 at ``GRANULE = 64``). Table and header beats are single-beat
bursts. They go out between payload bursts, never inside one.

Clocking, reset and modes
-------------------------

``core_clk`` is the only clock, and the register port runs on it. Setup uncertainty is 28 ps and hold
8 ps. Setup is timed at SS (0.63 V, 100 C) with 5% OCV on cells and nets, and hold at SS and FF. The
macro instances carry 10% derates because they have only a typical view.

``rst_n`` is registered at the south edge and passes one more register in front of each unit, so a
unit sees the reset two cycles after the port. The specification's minimum reset length of 4 cycles
covers these two stages and one cycle in which every unit is reset. The credit counter and its input
register take the reset from the first stage, so that a credit in the first cycle after reset counts.
The three ready registers (``rr_ready``, ``rs_ready``, ``cmd_ready``) also clear from the first stage,
a cycle ahead of their units, so that no port takes a transfer in cycle L2, the first cycle in which the
engine is in reset. Each of them sits at its own edge, so the first stage drives three long wires, each
with a full cycle.

Every flip-flop is a scan flip-flop, in 16 chains, swapped in after the floorplan and stitched by
location after global placement. Once the clock tree is built, each chain keeps its flops and ports
and is walked again leaf by leaf, so that most scan hops join two flops of one clock leaf and need no
hold buffer. The memories' clock pins are hung on the tree higher up than the registers, each level
above the first through a clock buffer of its own, so that a memory sees the clock about 20 ps ahead
of the registers' mean at FF and its 50 ps input hold takes few buffers. Hold is repaired to a 10 ps
margin, the 6 ps that the block keeps at FF for integration plus the 2.6 ps lost at 2.0 from the last
hold repair to sign-off, rounded up (record "Hold cells at their cause"). Clock gates are ``ICGx1_ASAP7_75t_L`` cells behind
``cse_clock_gate``, with their test enable on ``scan_en``. They gate every wide register group with a
load enable and each staging macro's read and write clock. Mode ``func`` holds ``scan_en`` at 0. Mode
``shift`` runs ``core_clk`` at 100 MHz and leaves ``scan_en`` free, so the enable is timed against its
budget and the gated registers are timed through their clock gates in both states.

Port budgets
------------

Budgets are input and output delays against the mean clock arrival at the registers. Inputs are
driven by ``BUFx4_ASAP7_75t_L``.

.. list-table::
   :header-rows: 1

   * - edge
     - interfaces
     - budget (ps)
     - left at 943 ps (ps)
     - left at 833 ps (ps)
     - load (fF)
   * - west
     - register read, write-back
     - 375
     - 540
     - 430
     - 5
   * - east
     - save and restore streams
     - 470
     - 445
     - 335
     - 10
   * - south
     - command, register port, scan, reset
     - 510
     - 405
     - 295
     - 10

The time left is the period less the budget and the setup uncertainty. The budgets are the delays of
the logic outside the block, so they stay as absolute times in the 1.2 GHz grade and every port path
loses the whole 110 ps. The time left holds the port register's setup or clock-to-output and the wire
to the pin, so every port register is placed within a few um of its pin, and the only logic between a
port and its register is the handshake of a ready input.

Floorplan
---------

Release 3.0 takes the shader core's slot of at most 27,000 um2. The die is 150.12 x 179.82 um
(26,994.6 um2, 1.198:1), with a core of 139.32 x 169.02 um inside a 5.4 um margin for the supply ring.
Synthesis gives 7,939.5 um2 of cells and the macros take 4,495.4 um2, which is 52.8% of the core. The
outline is a derivative's, set from the measured figures of the 2.0 layout rather than from a starting
utilization. The 2.0 derivation, and where 3.0 departs from it, stays in record "Outline of release 3.0".

- Bank rows: banks 0 to 7 in the north row and 8 to 15 in the south row, in facing pairs (``MY`` and
  ``R0`` in the north, ``R180`` and ``MX`` in the south), so that the pins of a pair face the
  channel between them. The backs of neighbouring pairs abut, and the outer banks touch the core's
  west and east edges. The north row stands against the core's top edge, apart from bank 7, which
  sits below the keep-out.
- Width: eight banks of 8.37 um on the site grid and four channels. A channel holds its two banks'
  registers (145 a bank) at 60% density, which with a 2 um halo beside each pin edge needs 10.3 um,
  and its rows must be at least 14 um long between the halos for taps, so a channel needs 18 um. The
  channels take what the banks leave of the core, rounded down to a whole site less one: 18.036 um
  each. There are no side strips.
- Crossbar band: 67.02 um between the rows' halos, 51.42 um under bank 7. It is sized for the nets
  that cross its busiest vertical cut on the 2.0 layout: nets whose pin box crosses the cut and
  overlaps the rows, clocks and supply left out. The floorplan takes 2,760, and
  ``scripts/band_crossings.py`` gives 2,758 on the final DEF. M2, M4 and M6 give 64.24 horizontal
  tracks per um, so at 65% use the band needs 66.10 um, and 2,760 nets take 64.1% of the band. That
  rule counts every track. The M2 rails' doubles take one M2 track in seven and the M6 strap pairs
  about 13 M6 tracks in 84, which leaves about 56 tracks per um (53 with the share of M2 held back). On
  those the 2,760 nets take about 73% of the band, against about 66% at 2.0, whose band routed. The
  outline therefore stands on the 3.0 routes themselves: global route without overflow and detailed
  route without violations.
- South strip: the two descriptor macros (8.93 x 42 um), pins to the west, with an 18 um tapped
  channel between them, and the sequencer, register port and reset registers near the south pins.
  The strip is 43 um high, as at 2.0.
- Keep-out: 20 x 20 um at the northeast corner, a hard placement blockage with routing blocked on M1
  to M6, M8 and M9, and no pins. Only M7 crosses it, and the ring ends below it.
- Pin corners: cells are kept off a 3 x 6 um box across each bank's pin edge where it meets the band,
  since the banks' buses turn into the band there. The final stage removes the boxes before fill.

Pins keep the sequence of names and layers delivered at 2.0 on every edge, at new positions. West and
east pins alternate between M4 and M6, ordered north to south, with each lane's read and write-back
bits together. They take the stretches of the edge that no bank touches: the band and the south
strip.

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - layers
     - open edge (um)
     - pitch on each layer (um)
   * - west
     - 1,044
     - M4, M6
     - 108.95 (66.90 beside the band, 42.05 beside the strip)
     - 0.209, one M4 track in 4.3, one M6 track in 3.3
   * - east
     - 1,070
     - M4, M6
     - 93.30 (51.26 below bank 7, 42.05 beside the strip)
     - 0.174, one M4 track in 3.6, one M6 track in 2.7
   * - south
     - 133
     - M5, M7
     - 137.32
     - 2.05 on M5, 2.08 on M7

The south pins are placed in the delivered sequence, each chain's ``scan_in`` and ``scan_out`` after
the count of other pins that ``south_scan_after`` gives. Placing them below their chain's share of the
core, as at 2.0, would move four scan pins past register port pins and onto the other layer in a core
narrower than about 145.3 um. ``make test-pin-order`` compares edge, sequence, name and layer with
``doc/pin_sequence.csv`` and ignores positions, and its swapped-pins case must fail.

Global route holds back 15% of M2 and 20% of M3 for the cells' pin access. M4 to M7 carry no cell
pins and are not held back. The flow stops at global route while any gcell edge is over capacity.

Power grid
----------

M1 rails, doubled on M2, M5 and M6 straps (M5 over the macros reaches their M4 supply pins), and an
M7, M8 and M9 mesh. M8 and M9 carry only supply, and no signal goes above M7. The block is fed on its
M9 straps, 1.6 um wide every 21.6 um, seven of each rail. Their positions are those of 1.0 to 2.1,
measured from the die's west edge, so the core's landing points stand. The die is 7.1 um narrower, and
the last strap of VDD now lies 1.7 um inside the core's east edge. The two straps at 138.2 and 141.4 um
end below the keep-out.

.. list-table::
   :header-rows: 1

   * - layer
     - width (um)
     - pitch (um)
     - notes
   * - M5
     - 0.12
     - 2.7 (pairs), 1.35 over the macros
     - offset 0.672 um keeps every pair 0.2 um from the memories' pin edges
   * - M6
     - 0.288
     - 5.4
     - 
   * - M7
     - 0.544
     - 10.8, 4.0 over the macros
     - 
   * - M8
     - 2.0
     - 7.2
     - three or four straps of each rail over every staging macro
   * - M9
     - 1.6
     - 21.6
     - VDD left edges at 11.8, 33.4, 55.0, 76.6, 98.2, 119.8, 141.4 um; VSS at 8.6, 30.2, 51.8, 73.4,
       95.0, 116.6, 138.2 um

The specification limits static drop to 2% per rail, with 2.0 mW per staging macro and 1.2 mW per
descriptor macro (2.27 and 1.36 mW in the 1.2 GHz grade). Sign-off adds these figures to the power that
the macros' Liberty gives, and the block holds its own drop to 1.0% per rail. The worst points are
staging macros, whose current and grid are as at 2.0. The drop map of the 3.0 placement gives 0.58% at
833 ps and 0.51% at 943 ps, with some cells' power missing (record "Outline of release 3.0"). The clock
gates on the macros' read and write clocks keep an idle port from drawing clock power.

Spare cells
-----------

The layout carries combinational spare cells for later metal-only fixes: 25 clusters of 21 gates
(inverters, buffers, NAND2, NOR2, AOI21, OAI21, AOI22, OAI22 and AOI211 at the drives that the
design uses), about 1% of the standard cells. The clusters stand on a 5 x 5 grid over the core, each
on free sites found by query next to its grid point after global placement, and are fixed before
detailed placement, so the repairs and the legalizer work around them. Every input is tied low
through the cluster's own tie cells, and every output is open. There are no spare flip-flops, since a
flop would need a clock and constraints of its own. The integration notes list each cluster's place
and contents.

Sizing parameter
----------------

``GRANULE`` is the packing granule in bits, built at 32 and accepted at 64. At 64 the crossbars halve
and the descriptor is 18 bits. At 16 the descriptor would be 66 bits, which the 34-bit descriptor
macros cannot hold, and 38 header and table beats would overflow the 2 KiB table region, so an
elaboration assertion rejects it.
