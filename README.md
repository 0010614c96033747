# Tideway-CSE: compressed context save engine

The context save engine (`cse`) sits beside the vector register file of a GPU shader core. On a
preemption trap it saves the outgoing warp's vector registers (32 lanes of 32 bits) to memory in
compressed form, classing each register as zero, uniform or packed and keeping only its nonzero words,
and then restores the incoming warp's registers in order. The block is implemented flat on ASAP7 with
16 two-port staging macros and two descriptor macros. Release 2.0 is one layout for two grades: the
specification's 1.06 GHz (`core_clk` at 943 ps, configuration `cse`) and the shader core's 1.2 GHz
bin (833 ps, configuration `cse_1200mhz`), at the outline, pin order, pin positions and LEF of
releases 1.1 and 1.2.

![layout](doc/layout_small.png)

Release 2.0 is signed off at both grades. Full sign-off runs of `cse_1200mhz` and `cse` with
`--record` on the release layout, the build of commit 57d8c28, each ended in
**SIGNOFF PASS** (28 passed; frozen, antenna, rebuilt, levels, faults and record not applicable, since
they wrote the record), and every own check on that layout passed.

`make signoff` from a clean clone of 57d8c28, with an empty HOME and only the installed tools, ended
in SIGNOFF PASS for both configurations with the recorded figures matched (record 19 of 19 each), and
its final DEF equals that of the record runs byte for byte (record "Release 2.0").

## Targets and results

Each figure names its run. "Record runs" are the full sign-off runs with `--record` of both
configurations on the release layout (`make signoff-run-cse_1200mhz RECORD=1` and `make
signoff-run-cse RECORD=1`), whose figures are in `runs/signoff.csv`. Figures that rest on the SRAM
macros' typical-only views are estimates.

Both configurations time the one layout with the 833 ps constraints of `constraints/`, so their timing
figures are the same, and a layout that meets 833 ps meets the specification's 943 ps. They differ in
the period they allow and in the memory power of the static drop (2.27 and 1.36 mW a macro at 1.2 GHz,
2.0 and 1.2 mW at 1.06 GHz).

| target (specification) | measured | run |
|---|---|---|
| `core_clk`, `func` mode: 833 ps (`cse_1200mhz`), 943 ps (`cse`); setup at SS with 5% OCV and 28 ps uncertainty | timed at 833 ps: +40.5 ps at SS, +115.6 ps at TT, +151.7 ps at FF | record runs, sign-off slack |
| hold at SS and FF, 8 ps uncertainty | +26.3 ps at SS, +19.1 ps at TT, +9.6 ps at FF | record runs, sign-off slack |
| `shift` mode, scan shift at 100 MHz, full scan | setup +7.94 ns, hold +9.6 ps; 16 chains flush on the final netlist | record runs; `make final-checks` (scan shift) |
| corners: setup at SS, hold at SS and FF | both modes timed at SS, TT and FF; corners passed | record runs, sign-off corners |
| port budgets: west 375 ps, east 470 ps, south 510 ps, as absolute times | headroom at SS in the timing models, input / output: west 112 / 177 ps, east 54 / 94 ps, south 3 / 97 ps (table in the integration notes) | record run of `cse_1200mhz`, integration figures |
| throughput, one register every 2 cycles both ways | save 2.0, restore 2.0 cycles a register | record runs, sign-off bench |
| save latency at most 7 cycles, restore at most 6 | 6 and 3 | same |
| one-cycle path, bank read register through the expansion crossbar to the lane register | +87.7 ps at SS (`gen_bank[5]` read data to `lane_data[368]`) | `make final-figures` (the flow's extraction) |
| outline 1:1 to 1.3:1, frozen at 1.0 | die 157.248 x 186.57 um (29,338 um2, 1.19:1), 61.1% final; LEF equal to that of 1.2 | record runs, sign-off goals; views |
| keep-out 20 x 20 um at the northeast corner, only M7 crosses it | no cell, macro or pin in it; routing blocked on every layer but M7; cut out of the abstract | `make final-checks` (placement check); views |
| M1 to M7 for signals, M8 and M9 for supply | no net above M7; supply on M8 and M9 | record runs, sign-off routing |
| static drop at most 2% per rail | `cse_1200mhz`: 0.626% (VSS, 4.38 mV) at 100.2 mW; `cse`: 0.585% at 95.6 mW (estimates) | record runs, sign-off ir and power |
| the block's own share: at most 1.0% per rail (goal in both configurations) | 0.626% and 0.585% | record runs, sign-off goals |
| SLVT at most 25% of cells | 3.2% | `make final-checks` (SLVT share) |
| clock gating throughout | 11,774 of 13,292 flip-flops (88.6%) behind 84 clock gates; 32 of 34 memory clock pins gated | `make final-figures` |
| clock tree | latency 229 ps, skew 37 ps, port registers within 17 ps of the mean (func, SS) | record runs, sign-off clocks |
| about 50,000 cells and 18 SRAM macros | 50,218 cells after synthesis (50,167 logic cells by sign-off's count, under the locked ceiling of 150,000), 72,464 placed with 525 spare cells and 75 ties; 16 staging and 2 descriptor macros | record runs, sign-off size |
| DRC and LVS | 0 violations on the 61 of 304 windows that the sign-off's deck runs (85,398 markers of 13 rules that stock blocks break too are not judged); LVS passed; router 0 violations | record runs, sign-off drc, lvs, routing |
| equivalence | final netlist equal to the synthesis netlist; RTL equal to the final netlist, 119 of 43,432 points on random cycles (the formatter's `descriptor_words`, as at 1.1) | record runs, sign-off equiv and rtl |
| coverage and mutants | lines 100% (1,080), branches 100% (420); mutants 30 of 30 and 20 of 20 | record runs, sign-off coverage and mutants |
| CI | `make ci` passed 15 of 15 steps in 23.5 minutes from a clean clone of 7fe6374 with an empty HOME, beside two sign-off runs on the same machine | commit 7fe6374 |

## Status

Closed in release 2.0:
- The 1.2 function in the RTL: the `ERROR_INFO` unit folded into `rtl/` as it was proved at 1.2, the
  1.2 testbench and reference model from the lock, and the 1.2 patches, delta rules and `cse_eco`
  configuration off main (1.2 rebuilds from e0ab08a).
- `core_clk` at 833 ps in the `func` constraints, `design.json` and the bench; both sign-off
  configurations judge the one design and layout, and `make signoff` runs both.
- The timing plan (record "Timing plan of the 1.2 GHz grade"): the 1.1 layout timed at 833 ps fails
  187 endpoints (worst -63.3 ps), and a new implementation of the unchanged RTL at 833 ps meets every
  class, so no RTL change was made for timing and every cycle rule of the specification stands as at
  1.2. There was therefore no RTL change to review beyond the fold of the 1.2 patch.
- Closure (record "Closure of the 1.2 GHz grade"): spare cells, cells kept off the banks' pin corners,
  repair to a 20 ps setup margin and held-back shares of 15% on M2, 20% on M3 and none on M4, for a
  global route with no gcell edge over its adjusted capacity and a detailed route with no violation.
- Spare cells: 25 clusters of 21 combinational gates (525 cells, about 1%) with 75 tie cells, fixed
  before detailed placement on free sites found by query, checked on the final DEF (`make
  spare-check`) and listed in the integration notes.
- Views from the 2.0 database (GDS, LEF, Liberty of `func` at SS, TT and FF and of `shift` at SS and
  FF, netlist, SPEF, SDC at 833 ps), each read back by its consumer. The LEF equals that of 1.2, byte
  for byte, so no pin moved.
- The ECO stage stays as the method for the next ECO on the 2.0 database, and now reads the router's
  own overflow figure and stops on any overflow (`make test-eco-overflow`: 300 crowded gates stopped
  it with overflow 48 on the 1.1 database).
- The review of the grade's plan (G1 to G7 in the review table), each with its run.

Open:
- The two surviving hand-written mutants of `FLAGS` (the ring owner's terms of RESERVED_CLASS and
  PAYLOAD_LENGTH): the property proof on the whole block ended without an answer (17 minutes, no
  counterexample in 48 cycles from reset), so that no input sequence shows them is still not proved,
  and `make flags-proof` fails (record "Ring owner at the ring flags of ERROR_INFO").
- South inputs keep 3.2 ps of headroom in the SS timing model (`csr_wdata[5]`, 291.8 of 295 ps), which
  sign-off's own setup check passes with more. A core that times the block by its model has little
  room there.
- The held-back shares of global route came from five settings tried on one database, and the router's
  own estimate of the die above what detailed routing can fill is about 12% (10.8% at 1.1). Detailed
  routing ended clean.
- Hold at FF is +9.6 ps, above the 6 ps floor that the block keeps for integration, which no core-level
  run of this block has measured.
- No spare cell has yet been used by an ECO. Each tie cell holds up to 16 spare inputs, which the
  repair warns about and leaves as they are.
- CI takes about 23 minutes on a loaded machine against an aim of 20; its two lanes were not timed on
  an idle one.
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

Each release rebuilds from a clean clone of its commit: `git checkout 9a07139 && make signoff` rebuilds
1.0, `git checkout 506465e && make signoff` rebuilds 1.1, `git checkout e0ab08a && make signoff`
rebuilds 1.2 (the 1.1 flow and the ECO, signed off as `cse_eco`), and `make signoff` at 57d8c28 or
later rebuilds 2.0. The lock of 2.0 differs from that of 1.2, so 1.2 rebuilds only in a clone of its
own.

Release 2.0 is commit 57d8c28. A clean clone of it, with an empty HOME and only the installed tools,
ran `make signoff` in 85 minutes (flow at four threads, the two sign-off runs side by side at eight
jobs each):

```
PASS gds (1007 s)
PASS signoff-views (229 s)
PASS signoff-runs (3166 s)
PASS final-scan-sim (11 s)
PASS final-x-sim (8 s)
PASS final-vt-share (1 s)
PASS final-check-placement (210 s)
PASS final-pin-order (2 s)
PASS final-figures (52 s)
PASS final-integration-figures (77 s)
PASS test-view-read-back (41 s)
PASS test-integration-figures (1 s)
PASS test-final-pin-order (4 s)
PASS final-spare-cells (8 s)
14 passed, 0 failed or open
SIGNOFF PASS cse_1200mhz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
SIGNOFF PASS cse: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
```

Both runs' goals passed 8 of 8 and record 19 of 19. The record "Release 2.0" gives the record runs'
figures. The commits after 57d8c28 change only documents and records.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off of the lock, design, bench, coverage and mutants of `cse_1200mhz`; the flow through placement with its checks; equivalence of the placed netlist to the RTL; the early sign-off run on the placed layout; the placement, SLVT, granule, scan-shift, reset, pin-order, route-overflow, figure and spare-cell checks with their broken cases; it runs in two lanes side by side and ends with a line of passed and failed steps |
| `make gds` | the flow from RTL to the merged GDS in `build/cse/final`; global route stops the flow while any gcell edge is over capacity |
| `make views` | the hand-off views (GDS, LEF, Liberty per corner and mode, netlist, SPEF, SDC), each read back by the tool that consumes it |
| `make signoff` | release 2.0: the flow to GDS, the views, every sign-off check of `signoff/cse_1200mhz.toml` and of `signoff/cse.toml`, and the own checks, each with a line in `build/cse/signoff_summary.txt`; only SIGNOFF PASS of both passes |
| `make signoff-run-NAME` | one full sign-off run of configuration NAME on the built layout (`RECORD=1` records its figures) |
| `make eco-layout ECO_DELTA=FILE` | a functional ECO: the delta of `scripts/eco_delta.py` placed and routed on the routed database into `build/cse_eco/final`; `make test-eco-overflow` checks its overflow gate |
| `make ir-map` | maps of the static drop of both rails on a build, with its sign-off run's power, and the split of the drop at each rail's worst point |
| `make final-checks` | the own checks on an existing final layout: scan shift through all 16 chains and the four-state reset run on the final netlist, SLVT share, floorplan and scan check, pin order, spare cells, the README and integration figures, and the view read-back tests |
| `make flags-proof` | the property proof of the ring owner at `ERROR_INFO`'s ring flags; it ends without an answer today and fails |

The project needs the installed tools listed in `tools/README.rst` (synthesis, layout, simulator and
equivalence checker, each with the step it runs), OpenROAD and KLayout for pictures, the drop maps,
the GDS merge and the GDS read-back, Verilator, SymbiYosys for the property proof, and the machine's
`signoff` command, which is the project's sign-off. `build/` is the build folder; it may be a link to
a larger disk. The flow runs at four threads (`THREADS`), and its results repeat at that count; a
sign-off run takes eight jobs (`SIGNOFF_JOBS`).

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file, `rtl/files.f` in compile order |
| `tb/`, `model/` | the testbench, its SRAM models and the reference model, as locked |
| `constraints/` | SDC of the modes `func` and `shift` |
| `flow/` | the layout flow, one script per stage, with `flow/settings.tcl`, the spare cells and the views' read-back |
| `eco/` | the functional ECO stage on a routed database and its make rules |
| `tools/` | everything specific to the four main tools |
| `scripts/` | the project's own checks and the flow's small programs |
| `signoff/` | the sign-off configurations and their locked limits |
| `doc/` | plan, interface specification, review table, integration notes, pin order, pictures |
| `runs/` | the table of runs, the record of each run that decided something, `signoff.csv` |
| `tests/` | inputs of the own checks, among them the broken cases they must reject, and the property harness |
