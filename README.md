# Tideway-CSE: compressed context save engine

The context save engine (`cse`) sits beside the vector register file of a GPU shader core. On a
preemption trap it saves the outgoing warp's vector registers (32 lanes of 32 bits) to memory in
compressed form, classing each register as zero, uniform or packed and keeping only its nonzero words,
and then restores the incoming warp's registers in order. The block is implemented flat on ASAP7 at
1.06 GHz (`core_clk`, 943 ps), with 50,690 standard cells after synthesis, 16 two-port staging macros
and two descriptor macros.

![floorplan](doc/floorplan_small.png)

The block is delivered as release 1.2, which adds the first-error register `ERROR_INFO` (Interface
specification, section First error) as a functional ECO on the routed layout of release 1.1: 99 cells
placed among the 1.1 cells, none of which moved. `make signoff` from a clean checkout of commit e0ab08a
ended in **SIGNOFF PASS** for `cse_eco` (30 checks passed, four not applicable, the recorded figures
matched), with each of the own checks on the ECO'd layout passing (record "Release 1.2" in `runs/`). Release 1.1 keeps the block's own static drop
within 1.0% per rail, half of the specification's 2%, so that the core grid has the other half.

## Targets and results

Each figure names its run. "Record run" is the full sign-off run of `cse_eco` with `--record` (`make
eco.signoff-run RECORD=1`) on the ECO'd layout that every later commit rebuilds, whose figures are in
`runs/signoff.csv` (record "ERROR_INFO as a functional ECO on the 1.1 database"). Figures that rest on
the SRAM macros' typical-only views are estimates.

| target (specification) | measured | run |
|---|---|---|
| `core_clk` 943 ps, `func` mode, setup at SS with 5% OCV and 28 ps uncertainty | +55.4 ps at SS, +177.1 ps at TT, +232.5 ps at FF (1.1: +55.4, +179.5, +234.9) | record run, sign-off slack |
| hold at SS and FF, 8 ps uncertainty | +30.3 ps at SS, +19.2 ps at TT, +10.2 ps at FF (1.1: +36.2, +22.1, +10.9) | record run, sign-off slack |
| `shift` mode, scan shift at 100 MHz, full scan | setup +8.20 ns, hold +10.2 ps; 16 chains flush on the ECO'd netlist, 829 to 830 flops and chain 10 with 844 | record run, sign-off slack; `make eco.final-checks` (scan shift) |
| corners: setup at SS, hold at SS and FF | both modes timed at SS, TT and FF; corners passed | record run, sign-off corners |
| port budgets: west 375 ps, east 470 ps, south 510 ps | headroom at SS, input / output: west 228 / 236 ps, east 171 / 113 ps, south 114 / 176 ps (table in the integration notes) | record run, integration figures |
| throughput, one register every 2 cycles both ways | save 2.0, restore 2.0 cycles a register | record run, sign-off bench |
| save latency at most 7 cycles | 6 | same |
| restore latency at most 6 cycles | 3 | same |
| one-cycle path, bank read register through the expansion crossbar to the lane register | +103.8 ps at SS (gen_bank[6] read data to lane_data[99]) | ECO'd layout, `make eco.final-figures` (the flow's extraction) |
| outline 1:1 to 1.3:1, from 48% utilization | die 157.248 x 186.57 um (29,338 um2, 1.19:1), 48.3% at the floorplan, 60.8% final | record run, sign-off placement and goals |
| keep-out 20 x 20 um at the northeast corner, only M7 crosses it | no cell, macro or pin in it; routing blocked on every layer but M7; cut out of the abstract | ECO'd layout, own placement check; view read-back of the LEF, which equals that of 1.1 |
| M1 to M7 for signals, M8 and M9 for supply | no net above M7; supply on M8 and M9 | record run, sign-off routing |
| static drop at most 2% per rail, 2.0 and 1.2 mW a macro | 0.574% (4.02 mV), at 87.9 mW on `test=workload` (estimate), as at 1.1; 1.84% and 1.97% at release 1.0 | record run, sign-off ir and power |
| the block's own share of the drop: at most 1.0% per rail (goal in `signoff/cse.toml` and `signoff/cse_eco.toml`) | 0.57% on each rail, so 1.43% of the 2% is left to the core grid on each | record run, sign-off goals; integration notes |
| SLVT at most 25% of cells | 1.4% | ECO'd layout, `scripts/vt_share.py` on its netlist |
| clock gating throughout | 11,774 of 13,292 flip-flops (88.6%) behind 84 clock gates; 32 of 34 memory clock pins gated; the 14 new flops load through enables, as the register port does | ECO'd layout, `make eco.final-figures` |
| clock tree | latency 233 ps, skew 47 ps, port registers within 15 ps of the mean (func, SS); own figure: arrivals 222 to 270 ps at SS, 135 to 163 ps at FF; the 14 new sinks at 230 to 233 ps at SS and 142 to 145 ps at FF | record run, sign-off clocks; `make eco.final-figures`; ECO stage summary |
| about 50,000 cells and 18 SRAM macros | 50,690 standard cells and the 18 memories in the delta-applied synthesis netlist (50,591 at 1.1; 50,650 logic cells by sign-off's count, under the locked ceiling of 150,000), 74,555 placed; 16 staging and 2 descriptor macros | synthesis and delta; record run, sign-off size |
| DRC and LVS | 0 violations on the 61 of 304 windows that the sign-off's deck runs (80,244 markers of 14 rules that stock blocks break too are not judged); LVS passed; router 0 violations | record run, sign-off drc, lvs, routing; ECO stage |
| equivalence | ECO'd netlist equal to the delta-applied synthesis netlist, and that one proved equal to the patched RTL before layout; RTL equal to the ECO'd netlist, 119 of 43,432 points on random cycles (the formatter's `descriptor_words`, as at 1.1) | record run, sign-off equiv and rtl; `make eco-delta-proof` |
| coverage and mutants | lines 100% (1,080), branches 100% (420); mutants 30 of 30 and 20 of 20; 29 more draws put 43 mutants on new lines, all caught | record run, sign-off coverage and mutants; record of the ECO |
| ECO size (own goals in `signoff/cse_eco.toml`, fixed before the first ECO run) | 99 cells added (at most 160), 0 removed, 0 moved, 239 nets rerouted (at most 400) | record run, sign-off frozen and goals |
| CI | `make ci` passed 15 of 15 steps in 24 min from a clean clone of e0ab08a with an empty HOME, beside the release run | commit e0ab08a |

## Status

Closed in release 1.2:
- `ERROR_INFO` at 0x018 in the Interface specification, with every capture rule, as a patch in `eco/`
  to copies of the RTL, model and bench; `rtl/`, `tb/`, `model/`, `constraints/` and the flow's
  commands stay as at 1.1, so `make gds` still gives the 1.1 layout (the same final DEF after the
  comment of the hold floor changed).
- The ECO's logic synthesized alone and applied as a delta of 99 cells to the 1.1 synthesis netlist
  and to the routed 1.1 database by the same script; the delta-applied netlist proved equal to the
  patched RTL before any layout (`make eco-delta-proof`), and it is the sign-off's `files.synth`.
- The ECO stage on the routed 1.1 database (`eco/layout.tcl`): placement among locked start cells,
  scan flops stitched into chain 10, the clock from a leaf of the register port, only the changed nets
  routed; frozen ports, pins, pin order, outline and placement, and the plan's size goals met (record
  "ERROR_INFO as a functional ECO on the 1.1 database", with its pictures).
- Design review of the change (E1 to E15 in the review table), each with its bench case or run.
- Views, integration notes and the sign-off record rebuilt from the ECO'd layout; its LEF equals that
  of 1.1.
- The review of release 1.1: the worst setup path's 62 ps of clock skew traced to the tree's branches,
  the placed cells counted by the stage that added them at 1.0 and 1.1, and a release picture with the
  memories and band marked (record "Clock skew of the worst path and cell growth at release 1.1").

Closed at release 1.1 and before:
- Specification, plan and the three review tables (`doc/`), reference model and self-checking
  testbench, with a directed check for each case of the review of the architecture changes.
- RTL at `GRANULE` 32 with the review's fixes (a save waits on the command port while a restore of
  its warp is in the engine; a restore whose table disagrees with its header takes the header's beats
  and completes). The outline and the pin order of the freeze stand; the pin coordinates moved with
  the floorplan fix, the order, layers and directions did not (`doc/pin_order.csv`).
- Floorplan re-derived from the data flow: the north row against the core's top edge, a 74 um band,
  2 um halos around the memories. Global route ends without overflow, and the flow stops before
  detailed routing otherwise (record "Congestion at the frozen outline").
- The flow to GDS with the ECO stage, the hand-off views each read back by its consumer, `make
  signoff` with every own check on the final layout, and the integration notes' figures.
- Supply grid of release 1.1: M5 pairs every 2.7 um, M8 straps 2.0 um wide every 7.2 um, and the
  memories' own M5 every 1.35 um and M7 every 4.0 um up to M8, with the M9 straps unchanged. The
  static drop went from 1.97% to 0.57%; the drop split, trials and maps are in the record "Supply grid
  for a static drop of 1%", and `make ir-map` draws the maps of a build.
- The ECO stage also repairs a routed layout whose hold is under 6 ps. This is a margin that the block
  keeps for integration, since flat timing at the core level can read hold inside a block a few ps
  worse than the block's own run (4 to 6 ps on another ASAP7 design). No core-level run of this block
  has measured it.
- Timing models of the `shift` mode at SS and FF, which give `scan_en` its arcs (integration notes).
- The cell growth of the review's fixes, traced module by module: 602 cells, all but about 234 of
  them in the formatter's table-word sum and refill fix; the rest is synthesis mapping unchanged logic
  in another order, and nothing without function was found (record "Cell growth with the review
  fixes").
- The full sign-off run of the 1.0 layout passed every check but the stale pending row, which was
  then removed with the `cells_limit` row. The locked ceiling of 100,000 planned cells (150,000 in
  the size check) is twice the planned size on purpose, since synthesis settings alone move the
  count by half; the table above reports the count against the specification's estimate.

Open (no row in `signoff/pending`, since nothing fails):
- Global route meets its adjusted capacity because the held-back shares were cut; the router's own
  estimate of the die above what detailed routing can fill rose from 5.1% to 9.6%, and to 10.8% with
  the 1.1 grid, whose M5 and M7 over the memories take tracks there. Detailed routing ended clean.
- Setup at SS fell from +85.5 to +55.4 ps with the 1.1 grid and stays there at 1.2. The worst path's
  branches part after the tree's third level, not its sixth as at 1.0, since placement moved with the
  grid; a setup floor in the routed ECO stage, like its hold floor, took it to +76.2 ps in a trial on
  the 1.1 database and is left for a later base release.
- Of the tool's mutant draws, 7 of the 21 new statements on which a mutant can fall got none; the
  hand-written mutants cover them, but two of those, on the ring owner's terms of `FLAGS`, survive,
  and that no input sequence can show them is not proved. Of the 63 survivors that the extra draws
  left on 1.1 lines, four now have a catching test and the rest are judged by reading only.
- The bench finds the one-cycle coincidences of `ERROR_INFO` by search, since the specification gives
  the flags no latencies, and does not exercise two flags of one command in one cycle.
- The ECO stage's repair round ran only on a scratch delta, and its retry after a pin-access stop of
  the router has never run.
- The drop is static and estimated with the memories' Liberty and the specification's memory power.
  Dynamic drop and current density (the kit gives no limits) are not analysed.
- The SRAM macros have typical views only: every figure that touches them is an estimate.
- Bench limits: the restore timing check's bound (10 edges) sits one edge above the design; the
  ring-fill rule is checked only in the direction that the ports decide; no bench case reproduces the
  table/header stall of the frozen design; a STATUS read is judged in a window of cycles.
- Views: the abstract's notch needs an OVERLAP layer in the core's technology LEF; the hand-off SDC
  of each mode is written at SS; `csr_addr[1:0]` have no arcs in any model, and `scan_en` none in the
  `func` models (the `shift` models have them); no `shift` model at TT, and no timing session has used
  the new models beyond their read-back.
- Of the cell growth, the intake grew by 8 to 154 cells over the orders of synthesis without an RTL
  change there; its cause was not found. The `writes_left` count of the formatter repeats a count that
  `popped` also keeps (about 40 cells), but that they always agree was not proved, so it stays.

## Releases

| release | commit | what changed |
|---|---|---|
| 1.0 | 9a07139 | first signed-off layout at the frozen outline and pin order, with the review's fixes |
| 1.1 | 506465e | supply grid for a static drop of 0.57% (1.97% at 1.0), hold repair to 6 ps on the routed layout, `shift` timing models; RTL, constraints, outline, pin order and M9 straps as at 1.0 |
| 1.2 | e0ab08a | `ERROR_INFO` at 0x018 as a functional ECO on the routed 1.1 layout (99 cells, none of the 1.1 cells moved), with its own sign-off configuration `cse_eco`; outline, pins and LEF as at 1.1 |

Each release rebuilds from its commit: `git checkout 9a07139 && make signoff` rebuilds 1.0, whose
configuration has no goal on the drop, `git checkout 506465e && make signoff` rebuilds 1.1, and
`make signoff` at e0ab08a or later rebuilds 1.2. From 1.2 on, `make signoff` signs off `cse_eco`
only; `make signoff-base` runs the same steps on the 1.1 layout with `signoff/cse.toml`, which is not
part of it.

Release 1.2 is commit e0ab08a. A clean clone of the repository, with an empty HOME and only the
installed tools, ran `make signoff` at four threads in 83 minutes (the 1.1 flow 14, the ECO 5, the
views 3, the sign-off run 56 and the own checks 5):

```
PASS gds (847 s)
PASS eco-src (0 s)
PASS eco-delta (2 s)
PASS eco-synth (13 s)
PASS eco-delta-proof (73 s)
PASS eco-layout (60 s)
PASS eco-gds (146 s)
PASS eco-picture (15 s)
PASS eco.signoff-views (162 s)
PASS eco.signoff-run (3384 s)
PASS eco.final-scan-sim (8 s)
PASS eco.final-x-sim (8 s)
PASS eco.final-vt-share (1 s)
PASS eco.final-check-placement (159 s)
PASS eco.final-pin-order (1 s)
PASS eco.final-figures (40 s)
PASS eco.final-integration-figures (52 s)
PASS eco.test-view-read-back (28 s)
PASS eco.test-integration-figures (2 s)
PASS eco.test-final-pin-order (3 s)
20 passed, 0 failed or open
PASS  goals        12 of 12 items passed, 0 s
PASS  record       19 of 19 items passed, 0 s
SIGNOFF PASS cse_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
```

Its 1.1 final DEF equals that of the 1.1 release run and its ECO'd DEF that of the run with `--record`,
byte for byte. The goals include the drop (0.574% against 1.0%) and the ECO's size goals. The views
(GDS, LEF, Liberty of `func` at SS, TT and FF and of `shift` at SS and FF, netlist, SPEF, SDC) were
built from the ECO'd database and each read back by its consumer; the LEF equals that of 1.1. The
commits after e0ab08a change only documents and records.

Release 1.1 is commit 506465e. A clean clone of the repository, with an empty HOME and only the
installed tools, ran `make signoff` at four threads (92 minutes: the flow 14, the views 3, the sign-off run 68 and the own checks 7):

```
PASS gds (827 s)
PASS signoff-views (182 s)
PASS signoff-run (4105 s)
PASS final-scan-sim (17 s)
PASS final-x-sim (15 s)
PASS final-vt-share (1 s)
PASS final-check-placement (191 s)
PASS final-pin-order (2 s)
PASS final-figures (46 s)
PASS final-integration-figures (81 s)
PASS test-view-read-back (39 s)
PASS test-integration-figures (2 s)
PASS test-final-pin-order (3 s)
13 passed, 0 failed or open
PASS  goals        8 of 8 items passed, 0 s
PASS  record       19 of 19 items passed, 0 s
SIGNOFF PASS cse: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
```

The goals include the static drop, 0.574% against 1.0%, and the recorded figures matched those of
`runs/signoff.csv`. The final DEF is byte-identical to the one of the run with `--record`. The
hand-off views of that run (GDS, LEF, Liberty of `func` at SS, TT and FF and of `shift` at SS and
FF, netlist, SPEF, SDC of `func` and `shift`) were each read back by their consumer, and the
integration notes carry its figures, the supply section among them.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off of the lock, design, bench, coverage and mutants of the delivered design `cse_eco` (the frozen 1.1 bench is not run again); the proof of the ECO's delta; the 1.1 flow through placement with its checks; equivalence of the placed netlist to the RTL; the early sign-off run on the placed layout; the placement, SLVT, granule, scan-shift, reset, pin-order, route-overflow and figure checks with their broken cases; it ends with a line of passed and failed steps |
| `make gds` | the flow from RTL to the merged GDS in `build/cse/final`; global route stops the flow while any gcell edge is over capacity |
| `make views` | the hand-off views (GDS, LEF, Liberty per corner, netlist, SPEF, SDC), each read back by the tool that consumes it |
| `make signoff` | release 1.2: the 1.1 flow to GDS, the ECO's sources, delta and proof, the ECO stage, its GDS and picture, then on `build/cse_eco` the views, every sign-off check of `signoff/cse_eco.toml` and the own checks, each with a line in `build/cse_eco/signoff_summary.txt`; only SIGNOFF PASS passes |
| `make signoff-base` | the same steps on the 1.1 layout with `signoff/cse.toml`, in `build/cse` |
| `make eco-layout`, `make eco-delta-proof` | the ECO stage on the routed 1.1 database into `build/cse_eco/final`; the proof of the delta-applied netlist against the patched RTL |
| `make eco.TARGET` | any target of the Makefile on the ECO's build, for example `make eco.signoff-run RECORD=1` or `make eco.final-checks` |
| `make ir-map` | maps of the static drop of both rails on a build, with its sign-off run's power, and the split of the drop at each rail's worst point; `IR_MAP_TRIAL` solves a grid trial of `scripts/grid_trials/` on it |
| `make final-checks` | the own checks on an existing final layout: scan shift through all 16 chains and the four-state reset run on the final netlist, SLVT share, floorplan and scan check, pin order, the README and integration figures, and the view read-back tests |

The project needs the installed tools listed in `tools/README.rst` (synthesis, layout, simulator and
equivalence checker, each with the step it runs), OpenROAD and KLayout for pictures, the drop maps, the GDS merge and
the GDS read-back, Verilator, and the machine's `signoff` command, which is the project's sign-off.
`build/` is the build folder; it may be a link to a larger disk. At release 1.1 a whole `make
signoff` took 46 to 100 minutes at four threads, depending on the machine's cores and load; the ECO
adds about 10 minutes of its own.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file, `rtl/files.f` in compile order |
| `tb/`, `model/` | the testbench, its SRAM models and the reference model |
| `constraints/` | SDC of the modes `func` and `shift` |
| `flow/` | the layout flow, one script per stage, with `flow/settings.tcl`, and the views' read-back |
| `eco/` | release 1.2: the RTL, model and bench patches, the ECO's logic and its port map, the ECO stage and its make rules |
| `tools/` | everything specific to the four main tools |
| `scripts/` | the project's own checks and the flow's small programs |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `doc/` | plan, interface specification, review table, integration notes, pin order, pictures |
| `runs/` | the table of runs, the record of each run that decided something, `signoff.csv` |
| `tests/cases/` | inputs of the own checks, among them the broken cases they must reject |
