# Tideway-CSE: compressed context save engine

The context save engine (`cse`) sits beside the vector register file of a GPU shader core. On a
preemption trap it saves the outgoing warp's vector registers (32 lanes of 32 bits) to memory in
compressed form, classing each register as zero, uniform or packed and keeping only its nonzero words,
and then restores the incoming warp's registers in order. The block is implemented flat on ASAP7 with
16 two-port staging macros and two descriptor macros. One layout serves two grades: the specification's
1.06 GHz (`core_clk` at 943 ps, configuration `cse`) and the shader core's 1.2 GHz bin (833 ps,
configuration `cse_1200mhz`).

Release 3.0 is a new implementation of the 2.1 function (`ERROR_INFO` and `STATUS[5]` ERROR_PENDING,
now in the RTL) in the shader core's smaller slot of 27,000 um2. Its outline is a derivative's, set
from the 2.0 layout's measured figures where the 1.0 outline was set from a starting utilization of
48%, so it starts at 52.8% (record "Outline of release 3.0"). The pins keep the sequence of names and
layers delivered at 2.0, at new positions; the abstract and the M9 landing points are new.

![layout](doc/layout_small.png)

@STATUS@

## Targets and results

@TARGETS@

## Status

@CLOSED_OPEN@

## Releases

| release | commit | what changed |
|---|---|---|
| 1.0 | 9a07139 | first signed-off layout at the frozen outline and pin order, with the review's fixes |
| 1.1 | 506465e | supply grid for a static drop of 0.57% (1.97% at 1.0), hold repair to 6 ps on the routed layout, `shift` timing models; RTL, constraints, outline, pin order and M9 straps as at 1.0 |
| 1.2 | e0ab08a | `ERROR_INFO` at 0x018 as a functional ECO on the routed 1.1 layout, with its own sign-off configuration `cse_eco`; outline, pins and LEF as at 1.1 |
| 2.0 | 57d8c28 | one layout signed off at 1.2 GHz (833 ps) and at 1.06 GHz (943 ps): a new implementation of the 1.2 RTL, spare cells, the flow's closure settings; outline, pins and LEF as at 1.2 |
| 2.1 | 8814656 | `STATUS[5]` ERROR_PENDING as a metal-only ECO on the routed 2.0 layout, signed off as `cse_metal_1200mhz` and `cse_metal` |
| 3.0 | @COMMIT@ | the 2.1 function as RTL, implemented again in a die of 26,994.6 um2 (8% below 2.0's 29,338 um2): new outline, floorplan, pin positions, abstract and supply grid extents, scan chains walked along the clock tree's leaves, memory clocks hung higher on the tree; signed off as `cse_1200mhz` and `cse` |

Each release rebuilds from a clean clone of its commit with `make signoff`. At 8814656, `make signoff`
rebuilds 2.1 (the 2.0 flow and the metal-only ECO) and `make signoff-base` the 2.0 layout alone; the
locks of 2.0 and 1.2 differ, so 1.2 and earlier rebuild only in a clone of their own. The records of
each release are in `runs/` (records "Release 1.1" to "Release 2.1", and "Release 3.0").

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off of the lock, design, bench, coverage and mutants of `cse_1200mhz`; the flow through placement with its checks; equivalence of the placed netlist to the RTL; the early sign-off run on the placed layout; the placement, SLVT, granule, scan-shift, reset, pin-order, route-overflow, figure and spare-cell checks with their broken cases; two lanes side by side, ending with a line of passed and failed steps |
| `make gds` | the flow from RTL to the merged GDS in `build/cse/final`; global route stops the flow while any gcell edge is over capacity |
| `make signoff` | the release: the flow to GDS, the views, every sign-off check of `signoff/cse_1200mhz.toml` and `signoff/cse.toml`, and the own checks on the final layout, each with a line in `build/cse/signoff_summary.txt`; only SIGNOFF PASS of both passes (`RECORD=1` writes `runs/signoff.csv`) |
| `make views` | the hand-off views (GDS, LEF, Liberty per corner and mode, netlist, SPEF, SDC), each read back by the tool that consumes it |
| `make signoff-run-NAME` | one full sign-off run of configuration NAME on the built layout (`RECORD=1` records its figures) |
| `make final-checks` | the own checks on an existing final layout: scan shift through all 16 chains and the four-state reset run on the final netlist, SLVT share, floorplan and scan check, pin order against the delivered sequence, spare cells, the README and integration figures, and the view read-back tests |
| `make hold-buffers HOLD_STAGE=STAGE` | hold cells of a stage by class (scan, flop to inverter, buffer to data, input port, memory input, other) with their area |
| `make ir-map` | maps of the static drop of both rails on a build, with its sign-off run's power |
| `make eco-layout ECO_DELTA=FILE` | a functional ECO that adds cells, placed and routed on the routed database into `build/cse_eco/final` |
| `make flags-proof` | the property proof of the ring owner at `ERROR_INFO`'s ring flags, by induction with its invariants, and the broken case it must reject |

The project needs the installed tools listed in `tools/README.rst` (synthesis, layout, simulator and
equivalence checker, each with the step it runs), OpenROAD and KLayout for pictures, the drop maps,
the GDS merge and the GDS read-back, Verilator, SymbiYosys with Yices for the property proof, and the
machine's `signoff` command, which is the project's sign-off. `build/` is the build folder; it may be a
link to a larger disk. The flow runs at four threads (`THREADS`), and its results repeat at that count;
a sign-off run takes eight jobs (`SIGNOFF_JOBS`) and up to about 25 GB, so `make signoff` runs the two
configurations one after the other.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file, `rtl/files.f` in compile order |
| `tb/`, `model/` | the testbench, its SRAM models and the reference model, as locked |
| `constraints/` | SDC of the modes `func` (833 ps, and 943 ps for `cse`) and `shift` |
| `flow/` | the layout flow, one script per stage, with `flow/settings.tcl`, the scan order on the tree, the spare cells and the views' read-back |
| `eco/` | the functional ECO stage |
| `tools/` | everything specific to the four main tools |
| `scripts/` | the project's own checks and the flow's small programs |
| `signoff/` | the sign-off configurations and their locked limits |
| `doc/` | plan, interface specification, review table, integration notes, pin order and sequence, pictures |
| `runs/` | the table of runs, the record of each run that decided something, `signoff.csv` |
| `tests/` | inputs of the own checks, among them the broken cases they must reject, and the property harness |
