Integration notes
=================

These notes are for the shader-core owner who places one ``cse`` block beside each vector register
file. The behaviour at the ports is in the Interface specification, and the floorplan in the
Implementation plan.

The block is delivered as release 3.0, a new layout of the release 2.1 function in the shader core's
smaller slot, with one fix at the ports since (section Reset fix). The figures below come from the
layout of commit 0793c5a, which carries that fix. The sign-off command passes on it with ``core_clk``
at 833 ps (the 1.2 GHz grade, configuration ``cse_1200mhz``) and at 943 ps (1.06 GHz, configuration
``cse``), both on the one layout. The block is not signed off: over runs of commands it misses the
rate of one register every 2 cycles (Interface specification, section Ordering between commands).
``ID`` reads the same on every release. The timing models and constraints of mode ``func`` are written
at 833 ps, and every figure below is at that period unless it names the 1.06 GHz grade.

Reset fix
---------

In release 3.0, ``rr_ready``, ``rs_ready`` and ``cmd_ready`` could be high in cycle L2 of a reset, the
first cycle in which the engine is in reset (Interface specification, section Reset). A command that
its source held from cycle L1 was then taken and lost without ``cmd_done``. The three ready outputs are
now low in every cycle from L2 through E2, and a command that is still presented in L2 is taken once
``CTRL.ENABLE`` is set again after the reset. A command taken in L0 or L1 is still lost with the rest of
the engine's state, and a register request presented in L0 is still acknowledged in L2.

The block was synthesized, placed and routed again with the fix. The outline, the pins and their
positions, the abstract and the M9 landing points are those of release 3.0, and the timing models,
parasitics, constraints and GDS are new.

Release 3.0
-----------

The function is that of release 2.1. ``STATUS[5]`` ERROR_PENDING is 1 while any bit of ``ERROR`` is set
(Interface specification, section Error pending), and the read-only register ``ERROR_INFO`` at 0x018
holds the first error (Interface specification, sections Register port and First error). At 2.1 the
status bit was a metal-only change to the 2.0 layout. In 3.0 it is part of the RTL, and the block was
synthesized, placed and routed again from that RTL.

What changed for the core owner:

- The die is 150.12 x 179.82 um (26,994.6 um2, 1.198:1), where releases 2.0 and 2.1 had 157.248 x
  186.57 um. The core is 139.32 x 169.02 um inside a 5.4 um margin for the supply ring. The outline is
  derived in record "Outline of release 3.0".
- The abstract is new, since its size changed. A core that was placed with the 2.x abstract must take
  the 3.0 one.
- Every edge keeps the sequence of pin names and layers delivered at 2.0, but the pins are at new
  positions. The pin order file, generated from the 3.0 floorplan, gives them.
- The M9 straps keep their width, pitch and x positions from the die's west edge, but they are shorter.
  They end at y = 179.22 um, and the two at 138.2 and 141.4 um end below the keep-out at 158.82 um. The
  core's landing points for the block therefore change with the outline (section Supply connection).
- After the clock tree is built, the flow walks the scan chains again along the tree's leaves. It also
  hangs the memories' clock pins higher on the tree, each through a clock buffer of its own. Chain
  lengths and order come from the layout as before, so the chains are those of the 3.0 netlist and not
  those of 2.x (section Scan chains). The insertion delay and clock arrivals are those of the clock
  table (section Clock).

What did not change: the function and the register map, the 20 x 20 um keep-out at the northeast corner
that only M7 crosses, the two grades and their periods, the hand-off constraints and func models at
833 ps, and the 25 spare clusters, none of which 3.0 uses.

The notes of release 2.1, on its metal-only change and the masks that it needed, stand in record
"Release 2.1".

Views
-----

``make signoff`` and ``make views`` write the hand-off views into ``build/cse/views``:

.. list-table::
   :header-rows: 1

   * - view
     - use
   * - ``cse.gds``
     - layout, with the kit's cell layouts merged in; the SRAM macros are abstract views of the kit
   * - ``cse.lef``
     - abstract for placement and routing at the core level, with the keep-out cut out of it
   * - ``cse_SS.lib``, ``cse_TT.lib``, ``cse_FF.lib``
     - timing models of mode ``func``, one per corner
   * - ``cse_shift_SS.lib``, ``cse_shift_FF.lib``
     - timing models of mode ``shift`` at the slow and the fast corner
   * - ``cse.v``
     - the final netlist, without taps and fillers
   * - ``cse_SS.spef``, ``cse_TT.spef``, ``cse_FF.spef``
     - extracted parasitics; the platform's extraction rules have a single model, so the three files are
       alike
   * - ``cse_func.sdc``, ``cse_shift.sdc``
     - the block's constraints by mode, self-contained, with the port budgets as numbers counted from the
       register nearest the mean clock arrival

The SRAM macros have a typical view only, which the models use at every corner, so every timing figure
that rests on them, and the timing models that include them, are estimates. Each model's comment
attribute says so.

Abstract
~~~~~~~~

The abstract's size is the 3.0 die, 150.12 x 179.82 um, and it replaces the 2.x abstract. The
keep-out is cut out of it twice, as before:

- OVERLAP shapes give the outline, which is the die less the 20 x 20 um at the northeast corner.
- Obstructions cover the same area on every layer but M7. On M7 they cover the whole die, since the
  block's wires may cross the keep-out there.

The kit's technology LEF has its overlap layer commented out, so the core's technology LEF must define a
layer of type OVERLAP for the outline to be read. Without it the outline is ignored with a warning, and
the placer reports a cell in the keep-out as an overlap with the block. With it, a cell fixed in the
keep-out is legal. The legalizer still moves free cells out of the block's rectangle, so the monitor and
the sensor are placed as fixed instances.

Timing models
~~~~~~~~~~~~~

Each model is written in a session of its own, with only its corner's cell libraries loaded, from its
mode's constraints, the extracted parasitics and the propagated clock tree. The models by mode:

.. list-table::
   :header-rows: 1

   * - models
     - mode
     - ``scan_en``
     - use at the core level
   * - ``cse_SS.lib``, ``cse_TT.lib``, ``cse_FF.lib``
     - ``func``
     - held low, no arc
     - functional timing, written at 833 ps
   * - ``cse_shift_SS.lib``, ``cse_shift_FF.lib``
     - ``shift``
     - free, with setup and hold against ``core_clk``
     - scan shift at 10 ns and the distribution of ``scan_en``

Setup is read from a mode's SS model and hold from its FF model. There is no shift model at TT. Every
model assumes:

- no driving cell on the inputs, so the core's own drivers count once;
- the block's derates (5% on cells and nets, 10% on the memories), which are inside every arc and check,
  so the core's derates should leave the block's cell out;
- no clock uncertainty, except in the clock pin's minimum period.

The scan ports have their arcs in both modes. A scan flop keeps its setup and hold check on the scan
input with ``scan_en`` low, so ``scan_in`` has them in the func models too, and ``scan_out`` has its
clock-to-output in both. Apart from ``scan_en``, the arcs of a shift model agree with those of the func
model at the same corner within 0.01 ps. The two address bits that the register port ignores,
``csr_addr[1:0]``, have no arc in any model.

``scan_en`` reaches every scan flop through a buffer tree, so its setup time is long against the
func period. The ranges below span every table of its setup and hold groups in the shift models, over
the slews that the tables' indices cover at the clock pin and at ``scan_en``. They are read from the
views of the build that these notes were generated from, and the advice on how far ahead to launch a
change of ``scan_en`` follows from them:

.. figures: scan_enable begin

Computed from ``build/cse`` and the sign-off run in ``build/cse/signoff`` (verdict PASS).

.. list-table::
   :header-rows: 1

   * - model
     - setup (ps)
     - hold (ps)
     - ``core_clk`` slew (ps)
     - ``scan_en`` slew (ps)
   * - ``cse_shift_SS.lib``
     - 1802.3 to 1981.0
     - 44.7 to 164.3
     - 0.0 to 310.7
     - 0.0 to 319.7
   * - ``cse_shift_FF.lib``
     - 959.9 to 1024.9
     - 51.9 to 107.4
     - 0.0 to 309.9
     - 0.0 to 319.7

The greatest setup time at SS, 1981.0 ps, spans 2.38 func cycles at 833 ps and 2.10 func cycles at 943 ps. A change of ``scan_en`` must therefore be launched at least 3 cycles ahead of the ``core_clk`` edge that samples it at each grade's period, which leaves 518.0 ps at 833 ps and 848.0 ps at 943 ps for the core's path to the pin.

.. figures: scan_enable end

At the 10 ns shift period the launch has ample room.

Placement at the core level
---------------------------

- The register-file ports (``rr_``, ``wb_``) are on the west edge and the load-store ports (``sv_``,
  ``rs_``) on the east edge, on M4 and M6, ordered north to south with each lane's bits of both
  directions side by side. Command, register port, scan, clock and reset are on the south edge, on M5
  and M7. The pin order, with each pin's position, is delivered as a file generated from the 3.0
  floorplan.
- The northeast corner holds a 20 x 20 um keep-out for the core's process monitor and thermal sensor.
  The block has no cell, macro, pin or wire there except on M7, which may cross it.
- The block uses M1 to M7 for signals. M8 and M9 carry only its supply mesh, and the block is fed on
  its M9 straps.
- Static drop: the specification allows 2% per rail. At the core level the drop of the core grid and
  of the block add, so the core owner shares the limit out between the two levels. The block's own
  share is reported by its sign-off run, with the supply fed at its M9 straps.

Clock, reset and test
---------------------

- ``core_clk`` enters at the south edge. The port registers on the west and east edges are clocked
  within the sign-off window of the block's mean clock arrival, and the port budgets count from that
  mean arrival.
- ``rst_n`` is synchronous and must be low for at least 4 cycles. The register file, the save-stream
  receiver and the restore-stream source must share it and follow the Interface specification,
  section Reset.
- Scan: 16 chains from ``scan_in`` to ``scan_out``, shifted at up to 100 MHz with ``scan_en`` high.
  Chains may invert. Their lengths and order come from the layout (section Scan chains).

Figures of the layout
---------------------

``make integration-figures`` computes the figures below from a build, its hand-off views and its
sign-off run, and rewrites each table between its markers. ``make final-integration-figures`` runs it
on the release build. Each table names the build and the sign-off run that it was computed from, and
``build/cse/integration/integration.txt`` holds the same figures with the full path of every source
file.

Port timing
~~~~~~~~~~~

The timing models give each input's setup and hold time and each output's clock-to-output against the
``core_clk`` pin. We read them in a timing session of the model alone, with the views' driving cell on
every input and their load on every output, so each check is taken at the slews that the specified
driver gives at the pins. The budgets count from the mean clock arrival at the registers (M below), not
from the pin, so the model's figures are moved by M before they are compared. With the period T, the
setup uncertainty U and the edge's external delay B from the constraints:

- an input may take T - U - B, and takes S + M, where S is the model's setup time with its own sign;
- an output may take T - U - B, and takes D - M, where D is the model's clock-to-output;
- the headroom is what the port may take less what it takes.

Setup is read from the SS model with M at SS. S is negative where the path from the pin to its
register is shorter than the clock's path to that register, as on most short input paths. The timer's
path report prints a setup time as the change that it makes to the required time, so with its sign
reversed. We therefore take S as the clock pin's time less the required time, and the worst port of an
edge is the one with the largest S.

.. figures: ports begin

Computed from ``build/cse`` and the sign-off run in ``build/cse/signoff`` (verdict PASS).

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - worst port
     - model (ps)
     - budget (ps)
     - may take (ps)
     - takes (ps)
     - headroom (ps)
   * - west
     - input
     - ``wb_ready``
     - 128.2
     - 375.0
     - 833 - 28 - 375 = 430.0
     - 375.1
     - 54.9
   * - west
     - output
     - ``rr_ready``
     - 534.8
     - 375.0
     - 833 - 28 - 375 = 430.0
     - 287.9
     - 142.1
   * - east
     - input
     - ``rs_valid``
     - 43.2
     - 470.0
     - 833 - 28 - 470 = 335.0
     - 290.0
     - 45.0
   * - east
     - output
     - ``sv_data[236]``
     - 497.4
     - 470.0
     - 833 - 28 - 470 = 335.0
     - 250.5
     - 84.5
   * - south
     - input
     - ``cmd_warp[4]``
     - 4.7
     - 510.0
     - 833 - 28 - 510 = 295.0
     - 251.6
     - 43.4
   * - south
     - output
     - ``scan_out[4]``
     - 461.0
     - 510.0
     - 833 - 28 - 510 = 295.0
     - 214.1
     - 80.9

Model: ``cse_SS.lib``. Mean clock arrival at SS: 246.9 ps.

.. figures: ports end

On the 2.0 layout, a flat timing session at SS with the sign-off run's extracted parasitics and the
833 ps constraints found the same worst input on each edge as its model: ``wb_ready`` +40.0 ps,
``rs_valid`` +58.9 ps and ``cmd_warp[3]`` +43.6 ps (record "Input setup sign in the integration
figures"). Those slacks were 18 to 20 ps below the model's headroom, because the constraints count the
budgets from the late clock arrival at their reference register (248.9 ps in that session) rather than
from M. The path from ``wb_ready`` was also the block's worst setup path at the 2.0 sign-off
(+40.5 ps). This flat session was not run on the 3.0 layout.

Input headroom of earlier releases
++++++++++++++++++++++++++++++++++

Releases 1.0 to 2.0 read the setup time with its sign reversed. Each input row of their tables
therefore named the port with the most negative setup, which is the best one of its edge, and gave its
figure as a positive setup. The input rows' worst port, model, takes and headroom were wrong in each
release, and with them the README's input headroom. The output rows and the hold table were right. The
figures that each release's own SS model gives, at its period:

.. list-table::
   :header-rows: 1

   * - release (period)
     - edge
     - stated: port, headroom (ps)
     - from the model: port, setup, headroom (ps)
   * - 1.0 (943 ps)
     - west
     - ``rr_index[5]``, 225.9
     - ``wb_ready``, 133.1, 179.0
   * - 
     - east
     - ``rs_data[0]``, 175.3
     - ``rs_valid``, 88.3, 128.8
   * - 
     - south
     - ``csr_wdata[16]``, 106.8
     - ``cmd_warp[4]``, 36.6, 140.5
   * - 1.1 (943 ps)
     - west
     - ``rr_data[343]``, 227.9
     - ``wb_ready``, 211.7, 94.5
   * - 
     - east
     - ``rs_data[348]``, 171.0
     - ``rs_data[18]``, 99.1, 112.1
   * - 
     - south
     - ``scan_in[4]``, 113.5
     - ``cmd_warp[4]``, 75.1, 96.1
   * - 1.2 (943 ps)
     - west
     - ``rr_data[343]``, 227.9
     - ``wb_ready``, 211.7, 94.5
   * - 
     - east
     - ``rs_data[348]``, 171.0
     - ``rs_data[18]``, 99.1, 112.1
   * - 
     - south
     - ``scan_in[4]``, 112.9
     - ``cmd_warp[4]``, 78.1, 93.1
   * - 2.0 (833 ps)
     - west
     - ``rr_data[22]``, 112.2
     - ``wb_ready``, 139.8, 59.5
   * - 
     - east
     - ``sv_credit``, 53.5
     - ``rs_valid``, 27.2, 77.1
   * - 
     - south
     - ``csr_wdata[5]``, 3.2
     - ``cmd_warp[3]``, 2.0, 62.2

The west inputs had less headroom than stated in every release, by 47 ps at 1.0, 133 ps at 1.1 and
1.2 and 53 ps at 2.0. The south inputs of 2.0 had 62.2 ps, not 3.2 ps. Every corrected figure is
positive, so no release missed its input budgets in its model. The 1.1 and 1.2 figures come from
their kept SS models and final databases. The views of 1.0 are no longer kept, so its SS model was
written again from the 1.0 final database with the views' model step. Read with the reversed sign,
each of the four models gives its release's stated table exactly.

Hold is read from the FF model with M at FF. An input's hold time less M must stay at or below the
external minimum delay less the hold uncertainty. An output's minimum clock-to-output less M must be at
least the hold uncertainty less the external minimum delay.

.. figures: hold begin

Computed from ``build/cse`` and the sign-off run in ``build/cse/signoff`` (verdict PASS).

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - worst port
     - model (ps)
     - external minimum (ps)
     - limit (ps)
     - block (ps)
     - headroom (ps)
   * - west
     - input
     - ``wb_ready``
     - 111.2
     - 0.0
     - at most 0 - 8 = -8.0
     - -36.1
     - 28.1
   * - west
     - output
     - ``wb_data[287]``
     - 204.0
     - 0.0
     - at least 8 - 0 = 8.0
     - 56.7
     - 48.7
   * - east
     - input
     - ``rs_data[490]``
     - 107.3
     - 0.0
     - at most 0 - 8 = -8.0
     - -40.0
     - 32.0
   * - east
     - output
     - ``sv_addr[4]``
     - 207.6
     - 0.0
     - at least 8 - 0 = 8.0
     - 60.3
     - 52.3
   * - south
     - input
     - ``csr_addr[9]``
     - 109.8
     - 0.0
     - at most 0 - 8 = -8.0
     - -37.5
     - 29.5
   * - south
     - output
     - ``scan_out[14]``
     - 196.0
     - 0.0
     - at least 8 - 0 = 8.0
     - 48.7
     - 40.7

Model: ``cse_FF.lib``. Mean clock arrival at FF: 147.3 ps.

.. figures: hold end

These figures hold when the core's tree delivers ``core_clk`` to the block's pin earlier than to its own
registers by the block's insertion delay, so that the block's registers and the core's see the clock
together.

Clock
~~~~~

The insertion delay at the ``core_clk`` pin is given twice: as the models' minimum and maximum clock
tree arcs at the pin slew of the port timing session, and as the mean arrival over every register in a
timing session of the final layout at one corner. The reference mean is the one that the constraints'
budgets count from. The port registers are the flops on a path to or from a port, and their spread is
the latest less the earliest arrival, each taken midway between its early and late arrival.

.. figures: clock begin

Computed from ``build/cse`` and the sign-off run in ``build/cse/signoff`` (verdict PASS).

.. list-table::
   :header-rows: 1

   * - corner
     - model min (ps)
     - model max (ps)
     - register mean (ps)
     - reference mean (ps)
     - port registers
     - earliest (ps)
     - latest (ps)
     - spread (ps)
     - model min period (ps)
   * - SS
     - 109.7
     - 257.0
     - 246.9
     - 246.9
     - 2774
     - 239.7
     - 259.6
     - 19.9
     - 798.0
   * - TT
     - 78.1
     - 191.6
     - 182.8
     - 182.7
     - 2774
     - 177.5
     - 194.1
     - 16.6
     - 573.0
   * - FF
     - 60.7
     - 156.4
     - 147.3
     - 147.3
     - 2774
     - 142.5
     - 157.9
     - 15.4
     - 460.1

By edge, earliest to latest arrival at the port registers (count):

.. list-table::
   :header-rows: 1

   * - corner
     - west
     - east
     - south
   * - SS
     - 240.2 to 255.4 (1055)
     - 239.9 to 259.6 (1583)
     - 239.7 to 259.2 (136)
   * - TT
     - 177.8 to 188.5 (1055)
     - 177.5 to 192.0 (1583)
     - 178.0 to 194.1 (136)
   * - FF
     - 143.4 to 153.5 (1055)
     - 142.9 to 154.6 (1583)
     - 142.5 to 157.9 (136)

.. figures: clock end

Supply connection
~~~~~~~~~~~~~~~~~

The block is fed on its M9 straps, which run north to south. The core's M9 grid must land on the mesh
straps at their positions and pitch. Positions are the strap's west edge from the die's west edge, as
the abstract gives them.

The straps keep the width, pitch and x positions of releases 1.0 to 2.1, measured from the die's west
edge, but the 3.0 die is smaller and the straps are shorter (the y span in the first table below).
The core's landing points for the block therefore change with the outline, and a core grid that was
laid out against the 2.x abstract must land on the straps as the 3.0 abstract gives them.

The static drop is the sign-off run's, with the supply held ideal at the M9 straps and the
specification's macro power added to the power that the macros' Liberty gives. The specification's limit
covers the drop of the core grid and the block's together, so the core owner shares it out between the
two levels. Since release 1.1 the block holds its own drop to 1.0% per rail, half of the limit, as a goal
of its sign-off run, so the core grid has at least the other half. The second table gives what the
block leaves to the core grid.

.. figures: supply begin

Computed from ``build/cse`` and the sign-off run in ``build/cse/signoff`` (verdict PASS).

.. list-table::
   :header-rows: 1

   * - net
     - kind
     - straps
     - x of left edge (um)
     - width (um)
     - pitch (um)
     - y span (um)
   * - VDD
     - mesh
     - 7
     - 11.8, 33.4, 55, 76.6, 98.2, 119.8, 141.4
     - 1.6
     - 21.6
     - 0.6 to 158.82, 0.6 to 179.22
   * - VDD
     - ring
     - 2
     - 0.6, 147.92
     - 1.6
     - 
     - 0.6 to 179.22, 0.6 to 158.82
   * - VSS
     - mesh
     - 7
     - 8.6, 30.2, 51.8, 73.4, 95, 116.6, 138.2
     - 1.6
     - 21.6
     - 0.6 to 158.82, 0.6 to 179.22
   * - VSS
     - ring
     - 2
     - 3.2, 145.32
     - 1.6
     - 
     - 3.2 to 176.62, 3.2 to 158.82

.. list-table::
   :header-rows: 1

   * - rail
     - worst drop (mV)
     - drop (%)
     - limit
     - left to the core grid (%)
     - supply (V)
     - power (mW)
     - worst at
   * - VDD
     - 6.97
     - 1.00
     - 2 %
     - 1.00
     - 0.7
     - 99.7
     - memory_clock_tap_21 (45.387, 42.39)
   * - VSS
     - 6.51
     - 0.93
     - 2 %
     - 1.07
     - 0
     - 99.7
     - memory_clock_tap_1 (45.279, 42.12)

.. figures: supply end

The tables above are the 1.2 GHz grade's (``cse_1200mhz``, 833 ps, with the memories' power scaled to
2.27 and 1.36 mW). The 1.06 GHz grade's sign-off run (``cse``, 943 ps, 2.0 and 1.2 mW) on the same
layout reports its own power and static drop against the same goal of 1.0%, and its figures are not
repeated here.

Pins and keep-out
~~~~~~~~~~~~~~~~~

Pin layers, counts and the least pitch and spacing between pins on the same layer and edge, from the
abstract:

.. figures: pins begin

Computed from ``build/cse`` and the sign-off run in ``build/cse/signoff`` (verdict PASS).

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - pins
     - width (um)
     - least pitch (um)
     - least spacing (um)
     - span (um)
   * - west
     - M4
     - 522
     - 0.024
     - 0.192
     - 0.168
     - 6.528 to 145.32
   * - west
     - M6
     - 522
     - 0.032
     - 0.192
     - 0.160
     - 6.464 to 145.184
   * - east
     - M4
     - 535
     - 0.024
     - 0.144
     - 0.120
     - 6.528 to 129.672
   * - east
     - M6
     - 535
     - 0.032
     - 0.128
     - 0.096
     - 6.4 to 129.568
   * - south
     - M5
     - 67
     - 0.024
     - 2.064
     - 2.040
     - 6.912 to 143.208
   * - south
     - M7
     - 66
     - 0.032
     - 2.048
     - 2.016
     - 7.936 to 142.176

.. figures: pins end

.. figures: keepout begin

Computed from ``build/cse`` and the sign-off run in ``build/cse/signoff`` (verdict PASS).

- Die 150.12 x 179.82 um; OVERLAP outline (0 0 150.12 159.82), (0 159.82 130.12 179.82).
- Keep-out 20 x 20 um at the northeast corner.
- Obstructions cut like the outline on LVTN LVTP RVTN RVTP SLVTN SLVTP M1 M2 M3 M4 M5 M6 M8 M9.
- Obstructions over the whole die on M7.

.. figures: keepout end

Scan chains
~~~~~~~~~~~

Each chain is traced in the final netlist from ``scan_out`` back to its ``scan_in``, counting flops. A
chain with an odd count of inversions delivers its pattern inverted.

.. figures: scan begin

Computed from ``build/cse`` and the sign-off run in ``build/cse/signoff`` (verdict PASS).

16 chains hold 13292 flops, 830 to 831 a chain. The parity of the inversions along each chain:

.. list-table::
   :header-rows: 1

   * - chain
     - flops
     - inversions
   * - 0
     - 830
     - even
   * - 1
     - 831
     - odd
   * - 2
     - 831
     - odd
   * - 3
     - 831
     - odd
   * - 4
     - 830
     - even
   * - 5
     - 831
     - odd
   * - 6
     - 831
     - odd
   * - 7
     - 831
     - odd
   * - 8
     - 830
     - even
   * - 9
     - 831
     - odd
   * - 10
     - 831
     - odd
   * - 11
     - 831
     - odd
   * - 12
     - 830
     - even
   * - 13
     - 831
     - odd
   * - 14
     - 831
     - odd
   * - 15
     - 831
     - odd

.. figures: scan end

Spare cells
~~~~~~~~~~~

The layout carries 25 clusters of combinational spare cells for metal-only fixes, about 1% of the
standard cells. Every spare input is tied low through its cluster's tie cells and every output is open,
and all of them are fixed. A fix cuts a spare's inputs from its tie net and routes the new logic to it.
Release 3.0 uses none of them.

``make spare-table`` (``scripts/spare_cells.py``) writes the table of clusters, with each cluster's
place and contents and the counts of cells and tie cells in its title, from the final DEF of the
release build. ``make spare-check`` holds that DEF to the placement's plan. The table below comes from
the final DEF of the layout of commit 0793c5a.

.. list-table:: Spare cells: 25 clusters, 525 cells, 75 tie cells (positions in um, lower left of the die)
   :header-rows: 1
   :widths: 8 16 22 6 6 42

   * - Cluster
     - Centre x, y
     - Extent x, y
     - Cells
     - Ties
     - Contents
   * - c00
     - 19.2, 22.6
     - 17.0-21.4, 20.0-25.1
     - 21
     - 3
     - INVx1 x4, NAND2x1 x3, NOR2x1 x3, AOI21x1 x2, BUFx2 x2, INVx2 x2, OAI21x1 x2, AOI211x1 x1, AOI22x1 x1, OAI22x1 x1
   * - c01
     - 47.2, 22.2
     - 45.3-49.4, 20.0-24.0
     - 21
     - 3
     - INVx1 x4, NAND2x1 x3, NOR2x1 x3, AOI21x1 x2, BUFx2 x2, INVx2 x2, OAI21x1 x2, AOI211x1 x1, AOI22x1 x1, OAI22x1 x1
   * - c02
     - 76.2, 23.1
     - 73.8-78.0, 20.8-25.4
     - 21
     - 3
     - INVx1 x4, NAND2x1 x3, NOR2x1 x3, AOI21x1 x2, BUFx2 x2, INVx2 x2, OAI21x1 x2, AOI211x1 x1, AOI22x1 x1, OAI22x1 x1
   * - c03
     - 102.5, 22.6
     - 101.4-104.7, 20.5-24.6
     - 21
     - 3
     - INVx1 x4, NAND2x1 x3, NOR2x1 x3, AOI21x1 x2, BUFx2 x2, INVx2 x2, OAI21x1 x2, AOI211x1 x1, AOI22x1 x1, OAI22x1 x1
   * - c04
     - 130.2, 23.9
     - 128.5-132.6, 21.6-26.2
     - 21
     - 3
     - INVx1 x4, NAND2x1 x3, NOR2x1 x3, AOI21x1 x2, BUFx2 x2, INVx2 x2, OAI21x1 x2, AOI211x1 x1, AOI22x1 x1, OAI22x1 x1
   * - c05
     - 19.2, 55.5
     - 17.3-20.7, 53.2-57.5
     - 21
     - 3
     - INVx1 x4, NAND2x1 x3, NOR2x1 x3, AOI21x1 x2, BUFx2 x2, INVx2 x2, OAI21x1 x2, AOI211x1 x1, AOI22x1 x1, OAI22x1 x1
   * - c06
     - 51.6, 55.5
     - 50.7-53.7, 52.6-58.1
     - 21
     - 3
     - INVx1 x4, NAND2x1 x3, NOR2x1 x3, AOI21x1 x2, BUFx2 x2, INVx2 x2, OAI21x1 x2, AOI211x1 x1, AOI22x1 x1, OAI22x1 x1
   * - c07
     - 74.2, 46.5
     - 71.3-77.1, 44.8-47.2
     - 21
     - 3
     - INVx1 x4, NAND2x1 x3, NOR2x1 x3, AOI21x1 x2, BUFx2 x2, INVx2 x2, OAI21x1 x2, AOI211x1 x1, AOI22x1 x1, OAI22x1 x1
   * - c08
     - 98.6, 56.5
     - 96.1-99.2, 53.7-58.9
     - 21
     - 3
     - INVx1 x4, NAND2x1 x3, NOR2x1 x3, AOI21x1 x2, BUFx2 x2, INVx2 x2, OAI21x1 x2, AOI211x1 x1, AOI22x1 x1, OAI22x1 x1
   * - c09
     - 131.2, 56.0
     - 128.8-133.9, 53.7-57.8
     - 21
     - 3
     - INVx1 x4, NAND2x1 x3, NOR2x1 x3, AOI21x1 x2, BUFx2 x2, INVx2 x2, OAI21x1 x2, AOI211x1 x1, AOI22x1 x1, OAI22x1 x1
   * - c10
     - 19.3, 90.7
     - 17.0-20.8, 88.8-92.6
     - 21
     - 3
     - INVx1 x4, NAND2x1 x3, NOR2x1 x3, AOI21x1 x2, BUFx2 x2, INVx2 x2, OAI21x1 x2, AOI211x1 x1, AOI22x1 x1, OAI22x1 x1
   * - c11
     - 47.1, 89.7
     - 46.0-48.2, 88.6-91.0
     - 21
     - 3
     - INVx1 x4, NAND2x1 x3, NOR2x1 x3, AOI21x1 x2, BUFx2 x2, INVx2 x2, OAI21x1 x2, AOI211x1 x1, AOI22x1 x1, OAI22x1 x1
   * - c12
     - 74.9, 90.2
     - 73.1-77.1, 88.0-92.1
     - 21
     - 3
     - INVx1 x4, NAND2x1 x3, NOR2x1 x3, AOI21x1 x2, BUFx2 x2, INVx2 x2, OAI21x1 x2, AOI211x1 x1, AOI22x1 x1, OAI22x1 x1
   * - c13
     - 103.3, 89.8
     - 102.3-104.8, 88.6-90.7
     - 21
     - 3
     - INVx1 x4, NAND2x1 x3, NOR2x1 x3, AOI21x1 x2, BUFx2 x2, INVx2 x2, OAI21x1 x2, AOI211x1 x1, AOI22x1 x1, OAI22x1 x1
   * - c14
     - 130.4, 90.5
     - 128.2-132.5, 88.6-92.9
     - 21
     - 3
     - INVx1 x4, NAND2x1 x3, NOR2x1 x3, AOI21x1 x2, BUFx2 x2, INVx2 x2, OAI21x1 x2, AOI211x1 x1, AOI22x1 x1, OAI22x1 x1
   * - c15
     - 19.5, 123.6
     - 17.4-21.8, 122.0-125.3
     - 21
     - 3
     - INVx1 x4, NAND2x1 x3, NOR2x1 x3, AOI21x1 x2, BUFx2 x2, INVx2 x2, OAI21x1 x2, AOI211x1 x1, AOI22x1 x1, OAI22x1 x1
   * - c16
     - 47.1, 123.7
     - 45.7-48.3, 122.3-124.7
     - 21
     - 3
     - INVx1 x4, NAND2x1 x3, NOR2x1 x3, AOI21x1 x2, BUFx2 x2, INVx2 x2, OAI21x1 x2, AOI211x1 x1, AOI22x1 x1, OAI22x1 x1
   * - c17
     - 76.1, 123.3
     - 73.8-77.9, 121.5-124.7
     - 21
     - 3
     - INVx1 x4, NAND2x1 x3, NOR2x1 x3, AOI21x1 x2, BUFx2 x2, INVx2 x2, OAI21x1 x2, AOI211x1 x1, AOI22x1 x1, OAI22x1 x1
   * - c18
     - 102.4, 123.0
     - 101.0-103.6, 121.5-124.5
     - 21
     - 3
     - INVx1 x4, NAND2x1 x3, NOR2x1 x3, AOI21x1 x2, BUFx2 x2, INVx2 x2, OAI21x1 x2, AOI211x1 x1, AOI22x1 x1, OAI22x1 x1
   * - c19
     - 130.9, 123.6
     - 129.5-132.3, 122.3-124.7
     - 21
     - 3
     - INVx1 x4, NAND2x1 x3, NOR2x1 x3, AOI21x1 x2, BUFx2 x2, INVx2 x2, OAI21x1 x2, AOI211x1 x1, AOI22x1 x1, OAI22x1 x1
   * - c20
     - 18.4, 158.1
     - 16.4-21.0, 155.8-160.1
     - 21
     - 3
     - INVx1 x4, NAND2x1 x3, NOR2x1 x3, AOI21x1 x2, BUFx2 x2, INVx2 x2, OAI21x1 x2, AOI211x1 x1, AOI22x1 x1, OAI22x1 x1
   * - c21
     - 51.3, 157.2
     - 50.7-52.3, 155.2-159.3
     - 21
     - 3
     - INVx1 x4, NAND2x1 x3, NOR2x1 x3, AOI21x1 x2, BUFx2 x2, INVx2 x2, OAI21x1 x2, AOI211x1 x1, AOI22x1 x1, OAI22x1 x1
   * - c22
     - 86.1, 157.5
     - 85.4-87.3, 156.1-159.3
     - 21
     - 3
     - INVx1 x4, NAND2x1 x3, NOR2x1 x3, AOI21x1 x2, BUFx2 x2, INVx2 x2, OAI21x1 x2, AOI211x1 x1, AOI22x1 x1, OAI22x1 x1
   * - c23
     - 98.6, 156.3
     - 96.6-99.2, 153.9-158.5
     - 21
     - 3
     - INVx1 x4, NAND2x1 x3, NOR2x1 x3, AOI21x1 x2, BUFx2 x2, INVx2 x2, OAI21x1 x2, AOI211x1 x1, AOI22x1 x1, OAI22x1 x1
   * - c24
     - 131.3, 158.2
     - 129.7-132.8, 156.9-159.6
     - 21
     - 3
     - INVx1 x4, NAND2x1 x3, NOR2x1 x3, AOI21x1 x2, BUFx2 x2, INVx2 x2, OAI21x1 x2, AOI211x1 x1, AOI22x1 x1, OAI22x1 x1

Stated in the views
~~~~~~~~~~~~~~~~~~~

The models' comments, the README's clock arrivals and the constraints' reference pin, as the views
carry them:

.. figures: views begin

Computed from ``build/cse`` and the sign-off run in ``build/cse/signoff`` (verdict PASS).

- cse_SS.lib comment: Estimate: the SRAM macros (fakeregfile_64x64, fakeram7_256x34) have a typical view only, which this model uses at every corner.
- cse_SS.lib note: Early times stand in the groups with an sdf_cond.
- cse_TT.lib comment: Estimate: the SRAM macros (fakeregfile_64x64, fakeram7_256x34) have a typical view only, which this model uses at every corner.
- cse_TT.lib note: Early times stand in the groups with an sdf_cond.
- cse_FF.lib comment: Estimate: the SRAM macros (fakeregfile_64x64, fakeram7_256x34) have a typical view only, which this model uses at every corner.
- cse_FF.lib note: Early times stand in the groups with an sdf_cond.
- README.txt: mean clock arrival of func SS 246.9 ps (reference +0.0 ps), TT 182.7 ps (reference -0.8 ps), FF 147.3 ps (reference -1.6 ps)
- reference pin of the budgets: ``u_pack_xbar.crossbar_enable[19]$_DFF_P_/CLK``
- case analysis: ``scan_en`` = 0

.. figures: views end

Not checked at the block level
------------------------------

The SRAM macros have a typical view only. The models use it at every corner, with the 10% derate of the
block's constraints, so any arc that passes through a memory, the models' minimum period among them, is
an estimate. Their abstracts are the kit's, so their pin access and internal blockages were taken on
trust by the router and by every check on the layout.

The models carry the block's own 5% derates inside every arc and check, applied flat rather than by
depth. The core's timer must leave the block's cell out of its own derates, or the block is derated
twice. The models have no clock uncertainty either, since the core applies its own. Early times stand in
the groups that carry an ``sdf_cond``, as each model's comment says, so a timer that does not keep the
two groups apart may take the later arc for hold as well.

The constraints' budgets name an internal register clock pin as their reference pin. That pin is not in
the abstract or the models, so the delivered SDC serves block-level timing only. At the core level the
budgets must be counted from the ``core_clk`` pin, moved by the insertion delay in the clock table. The
views' README gives a mean arrival for each corner, each from a session with that corner alone, as are
the models. The figures above come from sessions of their own, and where the two differ by more than
1 ps the section above lists the difference.

The shift models were read back for their ports and arcs only. No timing session was run with them,
at the core level or of the model alone, so the shift at 100 MHz was timed at the block level only.
That timing is the read-back of the hand-off netlist, parasitics and constraints of both modes, which
every run of ``make views`` repeats. Its worst slacks, from the views of the build that these notes
were generated from:

.. figures: read_back begin

Computed from ``build/cse`` and the sign-off run in ``build/cse/signoff`` (verdict PASS).

.. list-table::
   :header-rows: 1

   * - corner
     - func setup (ps)
     - func hold (ps)
     - shift setup (ps)
     - shift hold (ps)
   * - SS
     - 29.8
     - 30.2
     - 7288.2
     - 30.2
   * - TT
     - 105.6
     - 17.9
     - 7964.8
     - 17.9
   * - FF
     - 146.3
     - 9.6
     - 8331.3
     - 9.6

The least shift slack is 7288.2 ps for setup at SS and 9.6 ps for hold at FF.

.. figures: read_back end

The two ignored address bits of the register port have no arc in any model.

The three SPEF files come from the platform's single extraction model, so no RC corner spread is in
the views, and no coupling or noise figures are delivered. The static drop is taken with ideal supplies
at the M9 straps, so the drop of the core's grid, dynamic drop and electromigration in the core's straps
are for the core owner to check. The abstract carries no antenna figures.

Peers' obligations
------------------

- The load path fetches a restore image of a warp only after the ``cmd_done`` of any save of that
  warp, and orders those reads behind all of the save's stream writes.
- The save-stream receiver returns at most 64 credits outstanding and none during reset.
- The register file presents registers in ascending order from 0 and withdraws a pending beat on
  reset. It presents no beat of a save after the save's last register.
- For a command whose count is 0 or more than 256, the register file presents no beat and the load
  path fetches no image.
