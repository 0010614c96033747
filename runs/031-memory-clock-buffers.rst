Memory clock buffers set apart
==============================

The sign-off of the reset fix (commit 0793c5a) passed with a static drop of 0.996% at 833 ps, 0.004
points under the block's 1.0% goal. Its worst points on both rails were memory clock buffers::

   drop/VDD  0.99629 % (at most 2), 6.97 mV at memory_clock_tap_21 (45.387, 42.39)
   drop/VSS  0.92971 % (at most 2), 6.51 mV at memory_clock_tap_1 (45.279, 42.12)

The clock tree stage hangs each memory clock up to five levels above the leaves, through a BUFx4 of its
own from the second level on, and placed each such buffer on its driver's spot. 26 of the 34 climbed to
the clock root (``clkbuf_0_core_clk`` at (45.8, 42.1) um), so the legalizer packed them into about
2 x 1 um beside it. Every one switches each cycle and drives a wire of tens of microns to a memory's clock
gate. ``make ir-map`` on that layout, with its sign-off power per instance, gave the same 6.97 mV and
split it at the worst point::

   VDD:   V8 and M8 straps, V7 and M7 straps, V6 and M6 straps   1.77 mV
   VDD:   V5 and M5 straps                                     0.84 mV
   VDD:   V2 to V4 stack and M2 rails                          4.32 mV

Most of the drop was in the few rails under the cluster and the via stacks that feed them. At release 3.0
the same cluster stood at another trunk buffer, (56, 83) um, with 0.749%.

Fix
---

The clock tree stage now sets the buffers of one driver out on a grid centred on it, 2.0 um apart along
the row and four rows (1.08 um) apart, with about twice as many columns as rows
(``macro_clock_tap_pitch`` in the settings). The 26 buffers of the root take 8 columns by 4 rows, about
16 x 4 um, and the 8 of the other driver 4 by 2. Detailed placement legalizes them. The root net gets the
wire out to the grid, and the memories' clock arrival target is unchanged.

Judged on the routed layout of our build of be2e842 (its final DEF is byte-equal to that of the clean
clone below), with the sign-off power of 0793c5a applied by instance name. 85,695 instances of that
table, 0.62 mW, are not in the new layout and were left out, most of them filler and repair cells that
took other names::

   VDD: worst 3.78 mV (0.54%) at gen_bank[5].u_bank.u_sram.u_macro (105.54, 160.27)
   VSS: worst 4.06 mV (0.58%) at gen_bank[13].u_bank.u_sram.u_macro (105.54, 63.53)

The worst points are back at the staging memories, as at the first 3.0 layout. The maps of VDD before
and after, on one scale of 0 to 14 mV, are ``031-drop-VDD-before.png`` and ``031-drop-VDD-after.png``.

.. list-table::
   :header-rows: 1

   * - figure (our builds, flow's own timing)
     - 0793c5a
     - be2e842
   * - setup at SS, global route and final
     - +16.7 ps, +27.4 ps
     - +20.4 ps, +24.1 ps
   * - hold at FF, final
     - +9.6 ps
     - +9.4 ps
   * - global route, first route and after repairs
     - 3 tracks over on M2, 0
     - 2 tracks over on M2, 0
   * - hold cells and repair cells, final
     - 5,667 (475.8 um2), 8,372 (672.8 um2)
     - 5,967 (496.1 um2), 8,192 (674.5 um2)
   * - worst static drop at 833 ps, ``make ir-map`` with the power of 0793c5a
     - 1.00% at the memory clock buffers
     - 0.58% at the memories

Sign-off and outcome
--------------------

``make signoff RECORD=1`` from a clean clone of be2e842 (empty HOME) built the same final DEF and gave
SIGNOFF PASS for ``cse_1200mhz`` (28 passed). The drop fell as the map had said, but hold at FF fell under
the 6 ps that the block keeps for integration:

.. list-table::
   :header-rows: 1

   * - ``cse_1200mhz`` sign-off
     - 0793c5a
     - be2e842
   * - static drop, VDD and VSS
     - 0.996% (6.97 mV), 0.930%, at the memory clock buffers
     - 0.540% (3.78 mV), 0.580% (4.06 mV), at the staging memories
   * - setup at SS
     - +29.6 ps
     - +27.5 ps
   * - hold at FF
     - +7.8 ps
     - +2.6 ps
   * - power
     - 99.70 mW
     - 99.77 mW
   * - clock latency, skew, port registers from the mean
     - 245.7, 20.3, 12.6 ps
     - 249.7, 20.6, 12.5 ps

The worst hold path at FF runs into bank 7's write data::

   0.0288 ^ clkbuf_0_core_clk/Y (BUFx12f_ASAP7_75t_L)
   0.0576 ^ memory_clock_tap_27/Y (BUFx4_ASAP7_75t_L)           43.9 fF, 63 ps slew
   0.1632 ^ gen_bank[7].u_bank.u_sram.u_write_gate.u_icg/GCLK (ICGx4_ASAP7_75t_L)
   0.1657 ^ gen_bank[7].u_bank.u_sram.u_macro/wclk
   0.2223 v gen_bank[7].u_bank.u_sram.u_macro/wdata_in[56]   data arrival, launched at 0.1379
   0.0026   slack (MET)

On the grid, tap 27 stands farther from that bank's clock gate, and the slower edge at the gate's clock
pin puts the memory's clock 28 ps behind its write register at FF, where the memories aim 20 ps ahead of
the registers' mean. The flow's own extraction read +9.4 ps at FF on the routed layout, so its ECO stage,
which repairs below 6 ps, did nothing.

We kept the layout of 0793c5a, which meets every target, and took the flow back to it (b40daee). The
``cse`` run of be2e842 was not counted. A next attempt should set the buffers out from their driver
toward their memories rather than around the driver, or judge each memory's clock arrival at FF after the
move and let the clock stage climb again, and it needs the hold repair to read the sign-off's parasitics
at the memory inputs.
