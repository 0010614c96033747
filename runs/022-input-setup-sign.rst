Input setup sign in the integration figures
===========================================

The integration notes give, per edge, the input with the least headroom against its budget in the SS
timing model. ``scripts/integration_figures.py`` took each input's setup time from the figure on the
"library setup time" line of a path report of the model alone. That figure is what the check adds to
the required time, so a setup time stands there with its sign reversed. The script took the largest
printed figure as the worst port, which is the port with the most negative setup, the best one of its
edge, and counted its setup as positive. Every release from 1.0 to 2.0 had the fault. The output rows
read the clock-to-output arc, and the hold rows a hold time that the report prints with its own sign,
so both were right.

Two ports of the 2.0 model show it. The required time falls for ``wb_ready`` and rises for
``csr_wdata[5]``::

    == port wb_ready max
              837.115 ^ u_cse/core_clk (cse)
    -139.764  697.351   library setup time
    == port csr_wdata[5] max
              837.115 ^ u_cse/core_clk (cse)
      61.044  898.160   library setup time

So ``wb_ready`` has a setup of +139.8 ps and ``csr_wdata[5]`` one of -61.0 ps. The 2.0 table named
``csr_wdata[5]`` with 61.0 ps and 3.2 ps of headroom on the south edge.

Fix
---

The script now takes S as the clock pin's time less the required time (hold as the required time less
the clock pin's time), and fails when the printed figure does not equal that move within 2 fs. The
worst port of an edge stays the one with the largest setup, which is now the right one.
``make test-integration-figures`` gains the case ``reversed_setup_sign``. It takes the SS model report
of the last ``make integration-figures`` run, reverses the sign of every printed setup time and runs
the figures step on it, after the same reports unchanged have passed. The case must be rejected, and
the document copy must stay unchanged.

We reran ``make integration-figures INTEGRATION=build/cse/integration_r1`` on the release build
(``build/cse``, its views and the sign-off run of ``cse_1200mhz`` in ``build/cse/signoff``) at commit
b40c552 with this change. It rewrote the input rows of the port timing table. Every other table
between markers came out as before.

.. list-table:: Input headroom at SS of release 2.0 (ps)
   :header-rows: 1

   * - edge
     - before: port, setup, headroom
     - after: port, setup, headroom
   * - west
     - ``rr_data[22]``, 87.0, 112.2
     - ``wb_ready``, 139.8, 59.5
   * - east
     - ``sv_credit``, 50.7, 53.5
     - ``rs_valid``, 27.2, 77.1
   * - south
     - ``csr_wdata[5]``, 61.0, 3.2
     - ``cmd_warp[3]``, 2.0, 62.2

Flat timing of the same layout
------------------------------

A session of the layout tool at SS read the final netlist ``build/cse/final/cse.v`` with the Liberty
files that ``flow/settings.tcl`` names for the slow corner and the memories, the sign-off run's
parasitics ``build/cse/signoff/parasitics/SS.spef`` and ``constraints/cse_func.sdc`` at 833 ps with
the clock tree built, run from the checkout's root::

    source flow/settings.tcl
    set ::clock_tree_built 1
    foreach lib [concat $slow_libs $macro_libs] { read_liberty $lib }
    read_verilog build/cse/final/cse.v
    link_design cse
    read_spef build/cse/signoff/parasitics/SS.spef
    read_sdc constraints/cse_func.sdc
    report_checks -from $west_inputs -path_delay max -format full_clock_expanded -digits 3

and the same for the east and south inputs and for single ports. The constraints count each budget from the late clock arrival at their
reference register, which was 248.9 ps in this session (``u_formatter.sv_data[220]$_DFF_P_``), and
the model's table counts it from the mean arrival M, 230.8 ps. The flat slack plus the 18.1 ps between
them should therefore come close to the model's headroom:

.. list-table:: Worst input of each edge, flat timing and model at SS (ps)
   :header-rows: 1

   * - edge
     - flat worst input
     - flat slack
     - slack + 18.1
     - model headroom
   * - west
     - ``wb_ready``
     - 40.0
     - 58.1
     - 59.5
   * - east
     - ``rs_valid``
     - 58.9
     - 77.0
     - 77.1
   * - south
     - ``cmd_warp[3]``
     - 43.6
     - 61.7
     - 62.2
   * - south, the old table's port
     - ``csr_wdata[5]``
     - 107.4
     - 125.5
     - 125.3

The flat session finds the same worst input on each edge as the corrected table, and its slacks
moved by 18.1 ps agree with the model's headroom within 1.4 ps. The path from ``csr_wdata[5]`` runs through its input buffer and two hold buffers to
``u_regs.port_wdata[5]``. The east edge's worst path ends at the enable of a clock gate
(``u_formatter.u_spare_gate.u_icg``). The sign-off run of ``cse_1200mhz`` gives +40.5 ps for the
``wb_ready`` path, its worst setup path of the block, and +44.6 ps for ``cmd_warp[3]``. Our session
reads the kit's own sequential Liberty, where sign-off reads copies of its own. The session left 554
drivers without parasitics, 525 of them the open outputs of the spare cells and the rest outputs with
no load.

Earlier releases
----------------

The integration notes, section Input headroom of earlier releases, give each release's stated and
corrected input rows. The 1.1 and 1.2 rows come from their kept builds: the 1.2 model report and clock
session of the ``cse_eco`` build, and a model and clock session that we ran on the kept 1.1 views and
final database. The 1.0 views are no longer kept, so its SS model was written again from the 1.0 final
database with today's model step of ``flow/views.tcl`` and the 1.0 constraints. Read with the old
sign, each of the four models reproduces its release's stated table, so these are the models that the
releases used or their equal. The builds read on this machine:

- 1.0: the final database in ``/var/cache/tideway-cse/old10-build/cse/final``, with the 1.1 abstract
  and constraints for the wrapper, since the outline, pins and budgets are those of 1.0;
- 1.1: ``/var/cache/tideway-cse/build/cse``, views and final database;
- 1.2: ``/var/cache/tideway-cse/release12-build/cse_eco``, the model report and clock session of its
  integration figures.

Broken case
-----------

With the fix, ``make test-integration-figures INTEGRATION=build/cse/integration_r1
INTEGRATION_TESTS=build/cse/integration_r1_tests`` passed both cases::

    pass no_obstructions: INTEGRATION FIGURES FAIL .../build/views/cse.lef: no OBS section
    pass reversed_setup_sign: INTEGRATION FIGURES FAIL .../reversed_setup_sign/work/model_SS.rpt port
        cmd_restore max: library setup time -42.514 does not move the required time from 837.115 to 879.629

With the script of b40c552 in its place (``INTEGRATION_FIGURES``), the new case failed:
``FAIL reversed_setup_sign: the figures were written``.

Not checked
-----------

- Only SS setup was compared with flat timing. The hold rows, read from the FF model, and the TT
  model were not.
- The flat session used one worst path per edge. The input ports between the worst and the best of
  an edge were compared only through the model.
- The 1.0 model is a new one from the 1.0 database, not the delivered file.
