Clock skew of the worst path and cell growth at release 1.1
===========================================================

Runs: ``make gds`` at four threads of release 1.1 in ``build/cse`` and of release 1.0 in a clean
clone of 9a07139. The 1.1 build's flow inputs are those of 506465e, since the later commits changed
only a comment of the ECO script. The 1.0 build gives the flow figures of its record (setup at SS +81.3 ps, hold at FF
+9.8 ps), and the 1.1 build gives +46.7 ps and +12.4 ps. The two releases differ in the supply grid
and in the hold floor of the ECO stage, and in nothing else that the flow reads.

``scripts/clock_paths.tcl`` follows the clock of two registers from the port to their clock pins. It
runs in the layout tool as a flow stage does (``STAGE_IN`` the stage's folder, ``CLOCK_PATHS_FROM`` and
``CLOCK_PATHS_TO`` the registers), with the scenes of ``flow/scenes.tcl`` and the same extraction as
the final stage, and reports at ``func_SS``. With ``CLOCK_PATHS_ESTIMATE=1`` it times a stage before
routing on the placement's estimates. Given a register that the database lacks
(``entry_slot[9]$_DFFE_PP_x``), it stopped with an error and a non-zero status.

Clock of the worst path
-----------------------

The worst setup path of 1.1 is the formatter's word sum, ``u_formatter.entry_slot[4]`` to
``u_formatter.descriptor_words[4]``, at +46.7 ps in the flow and +55.4 ps in sign-off. The same pair
keeps +87.4 ps at 1.0, where the worst path (+81.3 ps) starts at ``head_data[196]`` instead.

Release 1.1, final database, arrival at each buffer's output (early:late, ps):

.. list-table::
   :header-rows: 1

   * - level
     - branch
     - buffer
     - cell
     - at (um)
     - wire of its net (um)
     - arrival
   * - 0
     - shared
     - port ``core_clk``
     -
     -
     - 8.3
     - 0
   * - 1
     - shared
     - ``clkbuf_0_core_clk``
     - BUFx12f
     - 38.3, 5.8
     - 111.2
     - 24.1:28.1
   * - 2
     - shared
     - ``clkbuf_1_0__f_core_clk``
     - BUFx12f
     - 76.2, 80.1
     - 173.0
     - 72.3:83.3
   * - 3
     - shared, parting point
     - ``clkbuf_leaf_5_core_clk``
     - BUFx12f
     - 126.5, 70.9
     - 80.8
     - 114.6:134.1
   * - 4
     - launch
     - ``clkbuf_leaf_14_core_clk``
     - BUFx12f
     - 126.7, 73.6
     - 83.3
     - 147.0:173.9
   * - 5
     - launch
     - ``clkbuf_4_8__f_core_clk``
     - BUFx12f
     - 100.2, 68.7
     - 71.8
     - 185.9:221.8
   * - 6
     - launch
     - ``clkbuf_leaf_49_core_clk``
     - BUFx12
     - 130.9, 57.4
     - 44.9
     - 226.6:270.4
   * - 4
     - capture
     - ``clkbuf_leaf_15_core_clk``
     - BUFx12f
     - 110.8, 25.5
     - 84.1
     - 150.6:177.7
   * - 5
     - capture
     - ``clkbuf_4_11__f_core_clk``
     - BUFx12f
     - 123.2, 35.8
     - 48.1
     - 179.6:212.7
   * - 6
     - capture
     - ``clkbuf_leaf_61_core_clk``
     - BUFx12f
     - 126.2, 44.4
     - 33.2
     - 208.6:248.1

The launching register stands at (127.3, 55.9) um and the capturing one at (126.4, 47.2) um. Release
1.0, same registers at (127.6, 56.4) and (127.3, 47.8) um:

.. list-table::
   :header-rows: 1

   * - level
     - branch
     - buffer
     - cell
     - at (um)
     - wire of its net (um)
     - arrival
   * - 0
     - shared
     - port ``core_clk``
     -
     -
     - 7.0
     - 0
   * - 1
     - shared
     - ``clkbuf_0_core_clk``
     - BUFx12f
     - 37.0, 5.8
     - 96.6
     - 23.8:27.8
   * - 2
     - shared
     - ``clkbuf_1_0__f_core_clk``
     - BUFx12f
     - 59.4, 80.9
     - 94.7
     - 60.2:69.8
   * - 3
     - shared
     - ``clkbuf_leaf_0_core_clk``
     - BUFx12f
     - 118.7, 79.8
     - 128.0
     - 99.5:116.1
   * - 4
     - shared
     - ``clkbuf_leaf_11_core_clk``
     - BUFx12f
     - 136.4, 71.1
     - 41.9
     - 129.0:151.5
   * - 5
     - shared
     - ``clkbuf_4_7_0_core_clk``
     - BUFx12
     - 127.1, 41.7
     - 0.5
     - 155.1:181.6
   * - 6
     - shared, parting point
     - ``clkbuf_5_10__f_core_clk``
     - BUFx12
     - 127.5, 41.4
     - 54.8
     - 186.2:218.3
   * - 7
     - launch
     - ``clkbuf_leaf_82_core_clk``
     - BUFx12f
     - 124.7, 47.1
     - 29.2
     - 214.4:252.6
   * - 7
     - capture
     - ``clkbuf_leaf_83_core_clk``
     - BUFx12f
     - 127.7, 43.1
     - 34.4
     - 216.0:254.9

.. code-block:: text

   1.0 final: part after level 6 (clkbuf_5_10__f_core_clk), launch late 254.3 ps, capture early 216.8 ps,
              launch later by 37.6 ps, 32.1 ps of it given back at the parting point
   1.1 final: part after level 3 (clkbuf_leaf_5_core_clk), launch late 271.4 ps, capture early 209.6 ps,
              launch later by 61.8 ps, 19.5 ps of it given back at the parting point

.. list-table::
   :header-rows: 1

   * - entry_slot[4] to descriptor_words[4], func_SS
     - 1.0
     - 1.1
   * - buffers from the port, parting after
     - 7, level 6
     - 6, level 3
   * - late launch less early capture (the 62 ps)
     - 37.6 ps
     - 61.8 ps
   * - given back at the parting point
     - 32.1 ps
     - 19.5 ps
   * - skew that the path pays
     - 5.5 ps
     - 42.3 ps
   * - data path, clock pin to D
     - 788.4 ps
     - 792.3 ps
   * - slack, flow
     - +87.4 ps
     - +46.7 ps
   * - at the clock tree stage (placement estimates): skew paid, data path, slack
     - 6.1, 777.1, +97.3 ps
     - 34.8, 757.1, +89.3 ps

Cause. The 61.8 ps is the derate's spread over the whole clock of both registers plus the nominal
skew of the two branches. In 1.0 the two registers, 9 um apart, hang on two leaf buffers of one
level-6 buffer, so all but 5.5 ps of it is given back at the parting point. In 1.1 they part after
level 3, about 124 ps into the tree. Of the 61.8 ps, 19.5 ps is the spread over the shared part and is
given back. The launching branch arrives 19.9 ps later than the capturing one at nominal delay, and
the derate's spread over the two separate branches adds 22.4 ps. Both branches wander. The launching
one runs 32 um west to ``clkbuf_4_8__f_core_clk`` at x = 100.2 um and 42 um back east, with 45 fF on
``clkbuf_leaf_14_core_clk``, and the capturing one runs 62 um south to y = 25.5 um and back north. Of
the 40.7 ps that the path lost from 1.0 to 1.1, about 37 ps is clock and 4 ps data path.

The tree decided this, not the routing. At the clock tree stage the pair already parted after level 3
and paid 34.8 ps, against 6.1 ps at 1.0, and routing added 7.5 ps. The grid reaches the tree only
through the placement. The two global placements run alike up to their first routing estimate, where
the grid's M5 straps raise the vertical demand of the top 5% of the die from 1.207 to 1.230 of the
target. From there they part, and after detailed placement the registers stand a median of 1.2 um apart
between the releases (838 of 13,278 by more than 5 um), this pair less than 1 um. The tree builder
clusters all 13,310 clock pins by place, and the boundary of two level-3 branches now runs between
these two registers. The path stood at +89.3 ps on the placement's estimates after the tree stage, far
from critical. The data path then came out 35 ps slower on routed wires (757.1 to 792.3 ps, against
777.1 to 788.4 ps at 1.0), so the skew that cost nothing at the tree stage became the worst path.

For a later base release we would give the routed ECO stage a setup floor, as it now has for hold, so
that it also repairs where a routed setup path keeps less than the floor. Nothing at the tree stage
sees this path as critical, so an option of the tree builder that acts on timing is unlikely to keep
the pair together. A trial in a scratch copy, the ECO and final stages run on the 1.1 routed database
with a floor of 75 ps:

.. list-table::
   :header-rows: 1

   * - figure (flow)
     - 1.1
     - trial, setup floor 75 ps
   * - setup SS
     - +46.7 ps
     - +76.2 ps (``entry_slot[5]`` to ``descriptor_words[4]``)
   * - hold FF
     - +12.4 ps
     - +12.4 ps
   * - endpoints repaired, cells changed
     -
     - 6 endpoints, 9 cells resized (6 of them to another Vt), none added
   * - placed cells, SLVT, router violations
     - 74,456, 1.4%, 0
     - 74,456, 1.5%, 0

Cell growth by stage
--------------------

``scripts/stage_cells.py`` reads the netlists of the stages in order and counts, for each, the cells
added and removed by instance name, and the net change by kind. The kind comes from the name that the
tree or the repair gives a cell (clock, hold and port buffers), else from its master (buffers and
inverters, tie cells, the rest as logic). Tap and filler cells are counted apart and left out, and
memories are counted apart, so the last stage gives the placed count of the earlier records (70,754
and 74,456). Six stages write no netlist (floorplan, supply grid, scan swap, global placement, scan
stitch and detailed routing), so theirs were written from each stage's database in a scratch folder.
``scripts/test_stage_cells.sh`` runs the script on small netlists written on the fly, three good cases
and seven bad inputs (an instance twice, no cells, a netlist cut short, a memory lost, a missing file,
one stage, an argument without its stage), and fails if any gives another verdict than expected. All
ten passed.

.. code-block:: text

   STAGE CELLS: 50609 to 70772 cells over 12 stages, 70754 standard cells and 18 memories at the end, tap and filler cells not counted
   STAGE CELLS: 50609 to 74474 cells over 12 stages, 74456 standard cells and 18 memories at the end, tap and filler cells not counted

.. list-table::
   :header-rows: 1

   * - stage
     - 1.0
     - 1.1
     - change
     - what changed in 1.1
   * - synthesis (standard cells)
     - 50,591
     - 50,591
     - 0
     -
   * - scan swap and stitch
     - 0
     - 0
     - 0
     - one tie cell, added and removed again
   * - detailed placement (port buffers, design repair)
     - +7,838
     - +7,862
     - +24
     - 24 more buffers from the design repair, with 2,246 port buffers and 123 tie cells in both
   * - placement repair
     - -275
     - +1,955
     - +2,230
     - +1,901 buffers and inverters, +329 logic
   * - clock tree
     - +9,738
     - +10,700
     - +962
     - 621 clock buffers (558), 9,845 hold buffers (9,153), +300 buffers, -93 logic
   * - global route repair
     - +2,862
     - +2,101
     - -761
     - 2,070 hold buffers (2,645), -186 buffers
   * - detailed routing
     - 0
     - 0
     - 0
     -
   * - ECO on the routed database
     - 0
     - +1,247
     - +1,247
     - 1,247 hold buffers
   * - final (fill only)
     - 0
     - 0
     - 0
     -
   * - placed cells
     - 70,754
     - 74,456
     - +3,702
     -

The ECO stage's 1,247 hold buffers come from the hold floor alone. The rest, +2,455 cells, follows
from the grid through the placement: +24 at detailed placement, +2,230 at placement repair, +962 at
the clock tree and -761 at global route. Over the tree and global route together the hold buffers
differ by only 117 (11,798 and 11,915), so most of that pair of stages is one repair taking over work
from the other.

The placement repair's growth is one decision. Both repairs start from nearly the same slack (-109.7
and -112.5 ps, 74 and 71 endpoints) and first size cells. The next step rebuffers. In 1.1 it removed
975 buffers and inserted 2,909 buffers and inverters (mostly inverters), which lowered the repair's
added area from 0.9% to 0.6% with every endpoint still met, so it was kept. In 1.0 the same step was taken back.
The flow's design area is 15,628 um2 at 1.0 and 15,629 um2 at 1.1, so the 3,702 cells cost no area.

Layout picture
--------------

``014-release-1.1-layout.png`` is the final layout of this 1.1 build, 1,600 pixels wide, drawn by
``scripts/layout_picture.tcl`` in OpenROAD's GUI under an offscreen display. The supply nets, the fill
and tap cells and the instance names are hidden, the staging and descriptor memories are highlighted
and named, and the band is marked with its height (75.7 um) at the west edge. The picture was reduced
to 64 colours with ImageMagick (0.9 MB). The commands:

.. code-block:: text

   PICTURE_DEF=build/cse/final/cse.def PICTURE_PNG=OUT.png PICTURE_WIDTH=1600 \
   PICTURE_TITLE="release 1.1, final layout without the supply grid" \
   QT_QPA_PLATFORM=offscreen openroad -gui -no_init scripts/layout_picture.tcl
   convert OUT.png -strip -alpha off -colors 64 PNG8:runs/014-release-1.1-layout.png

The GUI's own exit always returns 0, so the script ends a failed session by a signal after a ``FAIL``
line. A DEF with one memory renamed (``spare_macro``) and a missing DEF both ended so, with status 143
and no picture. A DEF that holds other than the 16 staging and 2 descriptor memories is refused.

What was not run
----------------

- Sign-off was run on neither the trial nor the builds of this record. The trial is flow timing only,
  and it was not taken through the views.
- No option of the tree builder was tried.
- The placement repair's decision was read from its log. The rebuffering step was not forced either
  way to measure its share of the cells.
- The 1.0 build's final DEF was not compared with the one of its release record.
- No make target runs ``scripts/test_stage_cells.sh`` or the picture script.
