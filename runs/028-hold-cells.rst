Hold cells at their cause
=========================

The 3.0 layout at commit cb193fd took 8,587 hold cells (708.6 um2) at the clock tree stage and 10,727
(881.4 um2) by the end of global route. We counted them by class with ``make hold-buffers``, which
traces each cell that hold repair inserted up to its driver and down to its loads. Two classes held
most of them: scan connections from a flop's QN to the next flop's SI, and flops whose QN feeds an
inverter. Every one of those inverters drives a memory input, so the second class belongs to the
memories' 50 ps input hold.

All runs are the flow at four threads, ``make global_route`` in ``build/cse`` from the same placement
(the placed DEF of every run is byte-equal to that of cb193fd). Global route stopped at its overflow gate
in every run, the baseline included, with one to three gcell edges a track over near (50, 77) um. The
stages past it were not run.

Scan chains
-----------

The chains are stitched by location after global placement, before the tree exists. On the baseline
tree 8,266 of the 13,292 shift hops launch and capture on different leaf nets, and 1,368 of them needed
hold cells at the clock tree stage. A hop within one leaf keeps enough hold slack at FF without a cell.

``flow/scan_reorder.tcl`` now runs in the clock tree stage after the memory clocks are hung and before
any repair. Each chain keeps its flops, its scan ports and scan_en. From the scan input it takes the
leaf with the lowest cost next, which is the distance to the leaf's nearest flop plus 1 um for each ps
that the leaf is clocked later than the current one at FF, and walks that leaf's flops nearest first.
SI pins are joined to the QN nets as the stitch does. The 30 buffers that fed only scan inputs are
removed.

::

   SCAN REORDER: hops across leaves 8266 before, 1112 after; 4139 before and 584 after onto a leaf
   clocked later; chain wire 24451 um before, 27815 um after; 30 buffers removed

The remaining scan hold cells all sit on hops across leaves. Pricing skew from zero rather than from
10 ps cut the SI pins below the hold margin from 183 to 154 in a scratch session, so the walk uses zero.

Memory clocks
-------------

The memories' clock gates are balanced as registers, so the gate's own delay (about 30 ps for ICGx4
with the 25 fF pin) comes on top of the registers' arrival. Climbing one level gave back about 12 ps.
In a scratch session on the baseline tree the memory clocks arrived at 140 to 187 ps at FF against the
registers' mean of 142.6 ps and the target of 122.6 ps, and 1,409 of the 2,360 memory input pins had
hold slack below 10 ps (worst -61.6 ps). Setup into the memories had 152 ps to spare and the read paths
315 ps.

Climbing further on the same net made it worse (after a second and third level the worst memory clock
reached 190 and 299 ps), because the trunks run far from the memories and the long wire loads them.
The gate or pin now climbs up to ``macro_clock_levels`` (5) through a buffer of its own placed beside
that level's driver, from the second level on. All 34 memory clock pins ended four or five levels above
the leaves.

A first version with BUFx12f buffers and up to six levels hung 19 of them on one trunk net. It removed as
many hold cells (5,404 at global route), but the registers' mean clock moved 29 ps later at FF and
46 ps at SS, and setup at SS fell to +25.3 ps. BUFx4 has a quarter of the input capacitance, and with it
the mean moved 10 ps at FF and 15 ps at SS (global-route estimate, 157.1 to 167.3 ps at FF).

Port budgets
------------

The constraints take the port budgets from the registers' mean arrival when they are read, which was
before the memory clocks were hung. The 10 ps shift of the registers then shows as input hold at the
registers behind the port buffers (class buffer to data), which rose from 1,672 to 2,209 cells at the
clock tree stage. The constraints are now read again after the memory clocks, which took 306 hold cells
off at the clock tree stage and 174 by the end of global route, and setup at SS rose to +36.7 ps there.

Results
-------

Each column is one run of the commit named. Hold cells are given as cells / um2 and slack in ps, from
each stage's summary. The registers' mean clock arrival was read in a scratch session on each global
route database.

At the clock tree stage:

.. list-table::
   :header-rows: 1

   * - figure
     - cb193fd
     - scan order, 57a2eb6
     - memory clocks, a515ad3
     - port budgets, 9f4f7ce
   * - scan connection
     - 1,370 / 100.2
     - 138 / 10.1
     - 136 / 9.9
     - 143 / 10.5
   * - flop QN to inverter
     - 3,823 / 323.6
     - 3,845 / 325.4
     - 432 / 34.4
     - 423 / 33.1
   * - buffer to data pin
     - 1,667 / 146.6
     - 1,672 / 147.7
     - 2,209 / 193.5
     - 1,904 / 167.6
   * - input port
     - 675 / 56.8
     - 682 / 57.6
     - 288 / 24.9
     - 444 / 37.1
   * - memory input
     - 459 / 37.2
     - 470 / 37.7
     - 1 / 0.1
     - 2 / 0.1
   * - other
     - 593 / 44.2
     - 588 / 43.9
     - 853 / 63.5
     - 697 / 52.1
   * - all hold cells
     - 8,587 / 708.6
     - 7,395 / 622.4
     - 3,919 / 326.3
     - 3,613 / 300.4
   * - setup func_SS
     - +20.8
     - +23.6
     - +18.8
     - +17.6
   * - setup func_FF
     - +142.0
     - +131.7
     - +136.0
     - +139.4
   * - setup shift_SS
     - +7651.1
     - +7267.3
     - +7061.6
     - +7268.4
   * - setup shift_FF
     - +8569.3
     - +8359.0
     - +8257.0
     - +8376.0
   * - hold func_SS and shift_SS
     - +14.7
     - +14.6
     - +11.9
     - +14.8
   * - hold func_FF and shift_FF
     - +0.8
     - +4.4
     - +10.0
     - +10.0
   * - cells (no taps or fillers)
     - 70,762
     - 69,166
     - 65,748
     - 65,434
   * - design area (um2)
     - 15,277
     - 15,168
     - 14,872
     - 14,850

At the end of global route:

.. list-table::
   :header-rows: 1

   * - figure
     - cb193fd
     - scan order, 57a2eb6
     - memory clocks, a515ad3
     - port budgets, 9f4f7ce
   * - scan connection
     - 2,473 / 183.6
     - 285 / 21.1
     - 313 / 23.5
     - 349 / 26.1
   * - flop QN to inverter
     - 3,865 / 327.7
     - 4,035 / 344.0
     - 441 / 35.2
     - 466 / 36.8
   * - buffer to data pin
     - 2,236 / 196.5
     - 2,409 / 209.3
     - 2,921 / 264.4
     - 2,638 / 236.8
   * - input port
     - 896 / 74.4
     - 953 / 78.0
     - 543 / 45.0
     - 817 / 68.4
   * - memory input
     - 473 / 38.3
     - 490 / 39.2
     - 1 / 0.1
     - 4 / 0.3
   * - other
     - 784 / 60.9
     - 792 / 60.6
     - 1,278 / 103.5
     - 1,049 / 82.0
   * - all hold cells
     - 10,727 / 881.4
     - 8,964 / 752.2
     - 5,497 / 471.6
     - 5,323 / 450.3
   * - setup func_SS
     - +36.2
     - +32.7
     - +31.1
     - +36.7
   * - setup func_FF
     - +153.6
     - +144.4
     - +151.4
     - +149.5
   * - setup shift_SS
     - +7643.8
     - +7207.3
     - +6968.0
     - +7185.4
   * - setup shift_FF
     - +8569.8
     - +8233.5
     - +8171.8
     - +8239.7
   * - hold func_SS and shift_SS
     - +18.1
     - +24.4
     - +26.7
     - +19.8
   * - hold func_FF and shift_FF
     - +10.4
     - +10.6
     - +10.2
     - +10.4
   * - cells (no taps or fillers)
     - 73,631
     - 71,470
     - 67,570
     - 67,736
   * - design area (um2)
     - 15,529
     - 15,393
     - 15,061
     - 15,070
   * - wire length (um)
     - 871,522
     - 874,191
     - 867,171
     - 866,922
   * - tracks over capacity
     - 1
     - 3
     - 1
     - 3
   * - registers' mean clock at FF and SS (ps)
     - 157.1, 255.3
     - 158.1, 255.9
     - 167.3, 270.5
     - 164.1, 267.1

The shift simulation passed all 16 chains on the clock tree and global route netlists of every change,
and the chain check of ``scripts/check_placement.tcl`` passed on their clock tree DEFs. That script also
reports its utilization check as failed on every 3.0 DEF, the baseline included (52.8% at the floorplan
against the 48% target, aspect ratio 1.213 against 1.2). ``make test-port-clocks`` passed on the last two
runs.

Not checked
-----------

Detailed routing, the final stages and sign-off were not run, so the memory clock lead and the later
register clock have not been seen by sign-off's extraction or its clocks check. Hold repair at global
route moves a few hundred cells between classes from run to run, so differences of that size there are
not read as effects.

Later on main
-------------

The overflow gate of these runs read the first route's markers, which the report after the repairs
still held; the flow now takes them off before the repairs (record "Release 3.0"). The settings also
took the 3.0 outline's targets (52.8%, 1.213:1), so the placement check passes. With both, the same
flow (commit 3159266) routed with no overflow after the repairs and no router violation, its final
stage kept the 5,323 hold cells of global route, and its layout went to sign-off.

That sign-off run failed ``equiv``: 15 registers' next states differed from the synthesized netlist
(``u_intake.low_data[440]`` and ``high_data[440]`` with their lane tests, ``u_formatter.header_mismatch``,
``restore_drop`` and ``u_sequencer.restore_count[0]``). The reorder took each chain's end from the first
buffer that reached the scan output. On chains 2 and 5 that buffer (``load_slew58418`` after
``u_intake.head_data[440]``, and ``rebuffer63155`` after ``u_sequencer.restore_count[0]``) also drove
functional loads, which moved with it to the new last flop. The chain's end is now the input of the
highest buffer that serves the port alone (efba4a9), and the release layout was built again from the
clock tree stage.
