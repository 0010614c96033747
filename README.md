# Tideway-CSE: compressed context save engine

The context save engine (`cse`) sits beside the vector register file of a GPU shader core. On a
preemption trap it saves the outgoing warp's vector registers (32 lanes of 32 bits) to memory in
compressed form, classing each register as zero, uniform or packed and keeping only its nonzero words,
and then restores the incoming warp's registers in order. The block is implemented flat on ASAP7 with
16 two-port staging macros and two descriptor macros. One layout serves two grades: the specification's
1.06 GHz (`core_clk` at 943 ps) and the shader core's 1.2 GHz bin (833 ps).

Release 2.1 is the 2.0 layout with one change in metal only: `STATUS[5]` ERROR_PENDING (interface
specification, section Error pending), built from six of the 2.0 spare cells and wired on M1 to M4. Its
cells, places, wells, taps, fill and every wire and via from V4 up are those of 2.0, and so are the
outline, pins and LEF. It is signed off as `cse_metal_1200mhz` (833 ps) and `cse_metal` (943 ps); the
2.0 layout itself stays signed off as `cse_1200mhz` and `cse`.

![layout](doc/layout_small.png)

Release 2.1 is signed off at both grades. `make signoff` from a clean clone of the release commit
8814656, with an empty HOME and only the installed tools, rebuilt 2.0 and the ECO, wrote the views of
the ECO'd layout and ended in **SIGNOFF PASS** for `cse_metal_1200mhz` and `cse_metal` (30 passed each;
antenna, rebuilt, levels and faults not applicable; record 19 of 19 and goals 13 of 13 each), with
every own step on the ECO'd layout passed, 22 of 22 in 134 minutes (section Releases). No cell was
added, removed, moved or resized and 16 nets were rerouted; its 2.0 DEF, ECO'd DEF and LEF equal those
of the record runs byte for byte. Later commits add bench cases for mutant survivors (79059d1 and 743fb73)
and give the ECO'd database the layers' resistance (58dccfa); none changes the layout or its sign-off
runs, and each was checked as the section Status says.

The 2.0 layout stays signed off from the same sources: `make signoff-base` in the same clean clone of
8814656 ended in SIGNOFF PASS for `cse_1200mhz` and `cse` (29 passed each, record 19 of 19, `cse` at
943 ps), with its own checks passed, 14 of 14 steps in 119 minutes (record "Release 2.1").

## Targets and results

Each figure names its run. "Record runs" are the full sign-off runs with `--record` of
`cse_metal_1200mhz` and `cse_metal` on the release layout (`make metal.signoff-run-NAME RECORD=1`),
whose figures are in `runs/signoff.csv`. Figures that rest on the SRAM macros' typical-only views are
estimates. Where the two grades differ, both are given.

| target (specification) | measured | run |
|---|---|---|
| `core_clk`, `func` mode: 833 ps (`cse_metal_1200mhz`), 943 ps (`cse_metal`); setup at SS with 5% OCV and 28 ps uncertainty | +41.0 ps at SS, +115.7 ps at TT, +151.4 ps at FF at 833 ps; +151.0 ps at SS, +225.7 ps at TT, +261.4 ps at FF at 943 ps | record runs, sign-off slack |
| hold at SS and FF, 8 ps uncertainty | +26.8 ps at SS, +19.1 ps at TT, +9.6 ps at FF (both grades) | record runs, sign-off slack |
| timing of the ECO'd layout within 2% of the period of 2.0's, setup at SS and hold at FF | setup +41.0 against +40.5 ps (833 ps) and +151.0 against +150.5 ps (943 ps); hold +9.6 against +9.6 ps | record runs against those of 2.0 (`runs/signoff.csv` at 57d8c28 and the `cse` record at 943 ps) |
| the ECO's new paths | setup +62.1 ps at SS and hold +64.4 ps at FF at 833 ps; setup +172.1 ps at 943 ps | `make metal-paths` (the flow's extraction) |
| `shift` mode, scan shift at 100 MHz, full scan | setup +7.95 ns, hold +9.6 ps; 16 chains of 830 to 831 flops flush on the final netlist, as at 2.0 | record runs; `make metal.final-checks` (scan shift) |
| corners: setup at SS, hold at SS and FF | both modes timed at SS, TT and FF; corners passed | record runs, sign-off corners |
| metal-only change: cells, places, base layers, clock tree, V4 to V8 and M5 to M9 as at 2.0 | `frozen` 17 of 17: cells added, removed, moved and resized 0, 16 nets rerouted (goal at most 20) | record runs, sign-off frozen and goals |
| port budgets: west 375 ps, east 470 ps, south 510 ps, as absolute times | headroom at SS in the timing models at 833 ps, input / output: west 59.5 / 177.0 ps, east 77.1 / 93.5 ps, south 62.2 / 97.4 ps (table in the integration notes, from the ECO'd database); the input figures of releases 1.0 to 2.0 were stated with the setup time's sign reversed | record run of `cse_metal_1200mhz` and `make metal.final-checks` after the layer resistance fix; records "Input setup sign in the integration figures" and "Layer resistance of the ECO'd database" |
| throughput, one register every 2 cycles both ways | save 2.0, restore 2.0 cycles a register | record runs, sign-off bench |
| save latency at most 7 cycles, restore at most 6 | 6 and 3 | same |
| outline 1:1 to 1.3:1, frozen at 1.0 | die 157.248 x 186.57 um (29,338 um2, 1.19:1), 61.1% final; LEF equal to that of 2.0 byte for byte | record runs, sign-off goals; views |
| keep-out 20 x 20 um at the northeast corner, only M7 crosses it | no cell, macro or pin in it; routing blocked on every layer but M7; cut out of the abstract | `make metal.final-checks` (placement check); views |
| M1 to M7 for signals, M8 and M9 for supply | no net above M7; supply on M8 and M9; the ECO's wires on M1 to M4 | record runs, sign-off routing; ECO stage |
| static drop at most 2% per rail, the block's own goal 1.0% | `cse_metal_1200mhz`: 0.626% (VSS, 4.38 mV) at 100.2 mW; `cse_metal`: 0.554% (3.88 mV) at 88.7 mW (estimates) | record runs, sign-off ir, power and goals |
| SLVT at most 25% of cells | 3.2% | `make metal.final-checks` (SLVT share) |
| clock tree | latency 229 ps, skew 37 ps, port registers within 26 ps of the mean (func, SS) | record runs, sign-off clocks |
| about 50,000 cells and 18 SRAM macros | 50,224 cells in the reference netlist (the 2.0 synthesis with the six spares of the delta), 72,464 placed as at 2.0 with 525 spare cells, 6 of them now used, and 75 ties | record runs, sign-off size |
| DRC and LVS | 0 violations on the windows that the sign-off's deck runs (85,398 markers of rules that stock blocks break too are not judged); LVS passed; router 0 violations | record runs, sign-off drc, lvs, routing |
| equivalence | final netlist equal to the reference netlist; RTL equal to the final netlist, 119 of 43,432 points on random cycles (the formatter's `descriptor_words`, as at 1.1); the delta-applied netlist proved equal to the patched RTL by the equivalence tool | record runs, sign-off equiv and rtl; `make metal-delta-proof` |
| coverage and mutants | lines 100% (1,080), branches 100% (420); mutants 30 of 30 and 20 of 20; the new assign had two mutants in extra draws, both caught, the changed `STATUS` case item none in seeds 1 to 29 (open); the bench cases of 79059d1 and 743fb73 catch ten survivors of the extra draws, and both configurations keep 100% of lines and branches and 30 of 30 and 20 of 20 on that bench | record runs; extra draws in `runs/021-mutant-draws.csv`; function sign-off runs at 79059d1 and 743fb73 (record "Survivors of the mutant draws on the 2.1 bench") |
| CI | `make ci` passed 16 of 16 steps in 19 minutes from a clean clone of 743fb73 with an empty HOME, beside a sign-off run on the same machine (and in 20 minutes at 58dccfa) | commits 743fb73, 58dccfa |

## Status

Closed in release 2.1:
- `STATUS[5]` ERROR_PENDING in the interface specification (section Error pending, with the outcome
  of every case and the reset boundary of register requests), the RTL, model and testbench patches in
  `eco/`, and directed cases inside the `csr`, `errors` and `reset` runs, among them the flag swept
  around the request (review H1) and reads presented around a reset (P1).
- The delta: six gates synthesized onto the spare masters, mapped onto six spares of cluster c03,
  applied to the 2.0 synthesized netlist and proved equal to the patched RTL before the release's
  layout was signed off.
- The ECO stage on the routed 2.0 database (record "STATUS.ERROR_PENDING as a metal-only ECO on the 2.0
  database"): every other net held as special wiring, the 16 changed nets routed on M2 to M4 and
  spliced into the patched DEF, tapped nets keeping their wire (H2, H3); no overflow, no router
  violation, no cell added, moved or resized; the spare check with the used spares and a broken case.
- Both grades signed off at their own period: `cse` and `cse_metal` read constraints at 943 ps (R2),
  and `cse` was recorded again on the 2.0 layout (SIGNOFF PASS, 88.7 mW, drop 0.554%).
- The integration notes' input headroom read with the setup time's sign (R1): west 59.5, east 77.1,
  south 62.2 ps at 2.0, where 112, 54 and 3 were stated; the corrected figures of releases 1.0 to 2.0
  are in the notes (record "Input setup sign in the integration figures").
- The tools' own messages moved into `tools/` (R3).
- `make signoff-base` as one command on the release commit: SIGNOFF PASS for `cse_1200mhz` and `cse`
  and the base's own checks, 14 of 14 steps.
- `make signoff` from a clean clone, both ECO configurations signed off in one run: the two sign-off
  runs now go one after the other, since side by side they ran out of the machine's 47 GB and the kernel
  ended one of them in two earlier clean runs.
- Bench cases for mutant survivors (79059d1 and 743fb73, record "Survivors of the mutant draws on the
  2.1 bench"): idle save and write-back marks after every reset, `rr_ready` after a last beat taken
  behind a stray, a surplus payload taken with the write-back held, a staged payload sent as one burst,
  counters past bit 7, a bad command taken in cycle L1 of a reset on each queue entry, and a reset with a
  reserved descriptor decoded. The nine survivors that they target are caught when their seeds are drawn
  again, and a tenth (`sv_last` left out of reset, seed 25) with them. `signoff run --only
  lock,design,bench,coverage,gatesim,mutants` passed for both ECO configurations on each bench.
- The ECO'd database sets the layers' resistance again after its DEF is read, as the flow does, so our
  extraction no longer guesses the vias' resistance and the clock arrivals of 2.1 equal 2.0's (mean
  230.8 ps at SS, where 236.3 ps was read before); the final DEF and LEF are unchanged (record "Layer
  resistance of the ECO'd database").
- The ring owner property at the ring flags of `ERROR_INFO` proved by 2-induction with its invariants
  (R4, record "Ring owner invariants at the ring flags of ERROR_INFO"), so the two hand-written `FLAGS`
  mutants are shown to change no output; `make flags-proof` passes.

Open:
- The changed `STATUS` case item of the RTL patch had no mutant in the sign-off command's default draw
  and seeds 1 to 29 (`runs/021-mutant-draws.csv`), though the line carries two cells that a draw can
  hit. A hand-made copy with the bit forced to 0 fails
  the bench, but that is no draw of the command.
- Mutant survivors on lines unchanged since 2.0: 34 distinct survivors of seeds 1 to 17 and 23 of seeds
  18 to 26 have no bench case, each with a reason from reading that is not proved (clock-gate enables
  forced on, extra descriptor reads, one-cycle shifts that the specification does not fix, a counter
  bit beyond a run's length, a staging macro's write enable that its own gated clock masks); the 7
  survivors of seeds 27 to 29, drawn on the final bench, were not analysed. Every draw passed its bars; seed 26 passed with 27 of 30 against a bar of 85%. The case with a reserved
  descriptor targets no drawn mutant.
- `make signoff` was not run as a whole at 79059d1, 58dccfa or 743fb73. Their changes are the bench and
  the ECO'd database's layer resistance: the function sign-off ran on each new bench, and the ECO stage,
  views and own checks ran again after the fix, with the final DEF, netlist and LEF unchanged.
- The delta's proof ran after the first route session rather than before any layout work, and the
  slack of the new paths was measured, not estimated, in the plan.
- The router put one M2 patch on the decode net away from its branch.
- Hold at FF is +9.6 ps, above the 6 ps floor that the block keeps for integration, which no core-level
  run of this block has measured.
- The held-back shares of the 2.0 global route came from five settings tried on one database, and the
  router's own estimate of the die above what detailed routing can fill is about 12%.
- Each tie cell holds up to 16 spare inputs, which the repair warns about and leaves as they are.
- CI takes about 20 minutes on a loaded machine; it was not timed on an idle one.
- The drop is static and estimated with the memories' Liberty and the specification's memory power;
  dynamic drop and current density are not analysed. The SRAM macros have typical views only.
- Unchanged from 1.2: bench limits (restore timing bound one edge above the design, ring-fill rule in
  one direction, STATUS read judged in a window, one-cycle coincidences of `ERROR_INFO` found by search),
  views (the abstract's notch needs an OVERLAP layer, hand-off SDC written at SS, no arcs on
  `csr_addr[1:0]`, no `shift` model at TT), the intake's cell count over synthesis orders and the
  `writes_left` count that repeats `popped`.

## Releases

| release | commit | what changed |
|---|---|---|
| 1.0 | 9a07139 | first signed-off layout at the frozen outline and pin order, with the review's fixes |
| 1.1 | 506465e | supply grid for a static drop of 0.57% (1.97% at 1.0), hold repair to 6 ps on the routed layout, `shift` timing models; RTL, constraints, outline, pin order and M9 straps as at 1.0 |
| 1.2 | e0ab08a | `ERROR_INFO` at 0x018 as a functional ECO on the routed 1.1 layout (99 cells, none of the 1.1 cells moved), with its own sign-off configuration `cse_eco`; outline, pins and LEF as at 1.1 |
| 2.0 | 57d8c28 | one layout signed off at 1.2 GHz (833 ps) and at 1.06 GHz (943 ps): a new implementation of the 1.2 RTL, spare cells, the flow's closure settings; outline, pins and LEF as at 1.2 |
| 2.1 | 8814656 | `STATUS[5]` ERROR_PENDING as a metal-only ECO on the routed 2.0 layout: six spare cells, 16 nets rerouted on M1 to M4, no cell added, moved or removed; signed off as `cse_metal_1200mhz` and `cse_metal`; `cse` now times the 1.06 GHz grade at 943 ps |

Each release rebuilds from a clean clone of its commit: `git checkout 9a07139 && make signoff` rebuilds
1.0, `git checkout 506465e && make signoff` rebuilds 1.1, `git checkout e0ab08a && make signoff`
rebuilds 1.2 (the 1.1 flow and the ECO, signed off as `cse_eco`), `git checkout 57d8c28 && make
signoff` rebuilds 2.0 as it was released, and `make signoff` at 8814656 or later rebuilds 2.1
(the 2.0 flow and the metal-only ECO). At 2.1, `make signoff-base` signs off the 2.0 layout alone under
`cse_1200mhz` and `cse`, the latter now at 943 ps. The locks of 2.0 and 1.2 differ, so 1.2 rebuilds
only in a clone of its own.

Release 2.1 is commit 8814656: the design, bench and ECO of b7a19bb, whose record runs are in
`runs/signoff.csv`, with the two sign-off runs of `make signoff` one after the other. A clean clone of
it, with an empty HOME and only the installed tools, ran `make signoff` in 134 minutes (the 2.0 flow 14,
the ECO's steps 8, the views 3.5, the two sign-off runs 103, own checks 6). Its 2.0 DEF, ECO'd DEF and
LEF equal those of the record runs byte for byte, and the LEF equals that of 2.0:

```
PASS gds (827 s)
PASS metal-src (0 s)
PASS metal-delta (7 s)
PASS metal-synth (4 s)
PASS metal-delta-proof (91 s)
PASS metal-layout (126 s)
PASS metal-gds (170 s)
PASS metal-picture (21 s)
PASS metal-paths (74 s)
PASS metal.signoff-views (204 s)
PASS metal.signoff-runs (6160 s)
PASS metal.final-scan-sim (9 s)
PASS metal.final-x-sim (8 s)
PASS metal.final-vt-share (1 s)
PASS metal.final-check-placement (160 s)
PASS metal.final-pin-order (1 s)
PASS metal.final-figures (39 s)
PASS metal.final-integration-figures (57 s)
PASS metal.test-view-read-back (32 s)
PASS metal.test-integration-figures (17 s)
PASS metal.test-final-pin-order (4 s)
PASS metal.final-spare-cells (19 s)
22 passed, 0 failed or open

PASS  goals        13 of 13 items passed, 0 s
PASS  record       19 of 19 items passed, 0 s
SIGNOFF PASS cse_metal_1200mhz: 30 passed; not applicable: antenna, rebuilt, levels, faults
PASS  goals        13 of 13 items passed, 0 s
PASS  record       19 of 19 items passed, 0 s
SIGNOFF PASS cse_metal: 30 passed; not applicable: antenna, rebuilt, levels, faults
```

Two earlier clean runs, of b7a19bb and 70c7f33, ran the two sign-off runs side by side and lost one of
them to the kernel's memory limit each (record "Release 2.1").

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off of the lock, design, bench, coverage and mutants of `cse_metal_1200mhz` (the delivered design); the 2.0 flow through placement with its checks; equivalence of the placed netlist to the RTL; the ECO's delta mapped from the placed database and proved against the patched RTL; the early sign-off run on the placed layout; the placement, SLVT, granule, scan-shift, reset, pin-order, route-overflow, figure and spare-cell checks with their broken cases; it runs in two lanes side by side and ends with a line of passed and failed steps |
| `make gds` | the 2.0 flow from RTL to the merged GDS in `build/cse/final`; global route stops the flow while any gcell edge is over capacity |
| `make signoff` | release 2.1: the 2.0 flow to GDS, the ECO's patched sources, its delta and the delta's proof, the ECO stage, the views of the ECO'd layout, every sign-off check of `signoff/cse_metal_1200mhz.toml` and `signoff/cse_metal.toml`, and the own checks on the ECO'd layout, each with a line in `build/cse_metal/signoff_summary.txt`; only SIGNOFF PASS of both passes |
| `make signoff-base` | release 2.0 on the same commit: the flow to GDS, the views, `signoff/cse_1200mhz.toml` and `signoff/cse.toml`, and the own checks, summary in `build/cse/signoff_summary.txt` |
| `make metal-layout` | the metal-only ECO stage on the routed 2.0 database into `build/cse_metal/final` (patch, route with every other net held, splice, final database and reports); `metal-delta`, `metal-delta-proof`, `metal-gds`, `metal-picture` and `metal-paths` are its other steps, and `metal-delta-signoff` runs the sign-off's equivalence checks on the delta-applied netlist |
| `make metal.TARGET` | any target below on the ECO's build (`build/cse_metal`), with its patched RTL and used spares |
| `make views` | the hand-off views (GDS, LEF, Liberty per corner and mode, netlist, SPEF, SDC), each read back by the tool that consumes it |
| `make signoff-run-NAME` | one full sign-off run of configuration NAME on the built layout (`RECORD=1` records its figures) |
| `make eco-layout ECO_DELTA=FILE` | a functional ECO that adds cells: the delta of `scripts/eco_delta.py` placed and routed on the routed database into `build/cse_eco/final`; `make test-eco-overflow` checks its overflow gate |
| `make ir-map` | maps of the static drop of both rails on a build, with its sign-off run's power, and the split of the drop at each rail's worst point |
| `make final-checks` | the own checks on an existing final layout: scan shift through all 16 chains and the four-state reset run on the final netlist, SLVT share, floorplan and scan check, pin order, spare cells, the README and integration figures, and the view read-back tests |
| `make flags-proof` | the property proof of the ring owner at `ERROR_INFO`'s ring flags, by induction with its invariants, and the broken case it must reject |

The project needs the installed tools listed in `tools/README.rst` (synthesis, layout, simulator and
equivalence checker, each with the step it runs), OpenROAD and KLayout for pictures, the drop maps,
the GDS merge and the GDS read-back, Verilator, SymbiYosys with Yices for the property proof, `patch`,
and the machine's `signoff` command, which is the project's sign-off. `build/` is the build folder; it
may be a link to a larger disk. The flow runs at four threads (`THREADS`), and its results repeat at
that count; a sign-off run takes eight jobs (`SIGNOFF_JOBS`) and up to about 25 GB, so `make signoff` and
`make signoff-base` run their two configurations one after the other.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the RTL of 2.0, one module per file, `rtl/files.f` in compile order |
| `tb/`, `model/` | the testbench, its SRAM models and the reference model, as locked |
| `constraints/` | SDC of the modes `func` (833 ps, and 943 ps for the 1.06 GHz configurations) and `shift` |
| `flow/` | the layout flow, one script per stage, with `flow/settings.tcl`, the spare cells and the views' read-back |
| `eco/` | the release 2.1 ECO (patches of the RTL, model and testbench, the delta's source and ports, its stages and make rules) and the functional ECO stage |
| `tools/` | everything specific to the four main tools |
| `scripts/` | the project's own checks and the flow's small programs |
| `signoff/` | the sign-off configurations and their locked limits |
| `doc/` | plan, interface specification, review table, integration notes, pin order, pictures |
| `runs/` | the table of runs, the record of each run that decided something, `signoff.csv` |
| `tests/` | inputs of the own checks, among them the broken cases they must reject, and the property harness |
