Integration notes
=================

These notes are for the shader-core owner who places one ``cse`` block beside each vector register
file. The behaviour at the ports is in the Interface specification, and the floorplan in the
Implementation plan.

Views
-----

``make views`` writes the hand-off views into ``build/cse/views``:

.. list-table::
   :header-rows: 1

   * - view
     - use
   * - ``cse.gds``
     - layout, with the kit's cell layouts merged in; the SRAM macros are abstract views of the kit
   * - ``cse.lef``
     - abstract for placement and routing at the core level, with the keep-out cut out of it
   * - ``cse_SS.lib``, ``cse_TT.lib``, ``cse_FF.lib``
     - timing models, one per corner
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

The abstract's size is the die, 157.248 x 186.57 um. The keep-out is cut out of it twice:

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

Each model is written in a session of its own, with only its corner's cell libraries loaded, from the
``func`` constraints, the extracted parasitics and the propagated clock tree. The models assume:

- no driving cell on the inputs, so the core's own drivers count once;
- the block's derates (5% on cells and nets, 10% on the memories), which are inside every arc and check,
  so the core's derates should leave the block's cell out;
- no clock uncertainty, except in the clock pin's minimum period;
- ``scan_en`` low, so the models have no shift paths; shift is timed at block level.

Placement at the core level
---------------------------

- The register-file ports (``rr_``, ``wb_``) are on the west edge and the load-store ports (``sv_``,
  ``rs_``) on the east edge, on M4 and M6, ordered north to south with each lane's bits of both
  directions side by side. Command, register port, scan, clock and reset are on the south edge, on M5
  and M7. The pin order is delivered as a file with the frozen outline.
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
  Chains may invert. Their lengths and order come from the layout.

Peers' obligations
------------------

- The load path fetches a restore image of a warp only after the ``cmd_done`` of any save of that
  warp, and orders those reads behind all of the save's stream writes.
- The save-stream receiver returns at most 64 credits outstanding and none during reset.
- The register file presents registers in ascending order from 0 and withdraws a pending beat on
  reset.
