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
layers delivered at 2.0, at new positions; the abstract and the M9 landing points are new. Since 3.0 the
ready outputs fall in the first cycle in which the engine is in reset (record "Ready outputs in the first
cycle of a reset").

![layout](doc/layout_small.png)

**The design is not signed off while the throughput miss stands.** The sign-off command passes on the
layout of commit 0793c5a (release 3.0 with the reset fix), and the project's own throughput check
lists the miss of one register every 2 cycles over runs of commands (`signoff/pending`, section Status).

The flow of every commit since 0793c5a rebuilds its layout byte for byte. `make signoff RECORD=1` from a
clean clone of f626406, with an empty HOME and only the installed tools, built the layout, wrote and
read back the views and ended in **SIGNOFF PASS** for `cse_1200mhz` and `cse` (28 passed each; frozen,
antenna, rebuilt, levels and faults not applicable, and record not applicable because that run wrote
`runs/signoff.csv`), with all 14 steps passed, the own checks on the final layout among them. Its final
DEF and netlist are byte-equal to those of the clean-clone sign-off of 0793c5a, and its figures equal
that run's. The commits after f626406 change the own checks, the documents, the records and
`signoff/pending`, and no RTL, constraint or flow file. The picture and the integration notes are those
of that layout.

## Targets and results

Each figure names its run. "Sign-off run" is the clean-clone `make signoff RECORD=1` of f626406,
whose figures are in `runs/signoff.csv`. Figures that rest on the SRAM macros' typical-only views are
estimates.

| target (specification, limits) | measured | run |
|---|---|---|
| die at most 27,000 um2, aspect 1.0 to 1.3 | 150.12 x 179.82 um, 26,994.6 um2, 1.198; core 139.32 x 169.02 um, 64% of it used by cells and macros | sign-off run, goals and placement |
| `core_clk` `func`: 833 ps (`cse_1200mhz`), 943 ps (`cse`); setup at SS with 5% OCV and 28 ps uncertainty | +29.6 ps at SS, +105.0 ps at TT, +146.0 ps at FF at 833 ps; +139.6 ps at SS, +215.0 ps at TT, +256.0 ps at FF at 943 ps | sign-off run, slack |
| hold at SS and FF with 8 ps uncertainty, and the block's 6 ps floor at FF | +29.7 ps at SS, +17.4 ps at TT, +7.8 ps at FF (833 ps); the same (943 ps) | sign-off run, slack |
| `shift` at 100 MHz, full scan | setup +7.31 ns at SS, hold +7.8 ps at FF; 16 chains flush on the final netlist | sign-off run; `make final-scan-sim` in it |
| power at most 100.75 mW (833 ps) and 89.24 mW (943 ps) on the locked workload | 99.70 mW and 88.26 mW (3.0: 99.73 and 88.28) | sign-off run, power and goals |
| static drop at most 2% per rail, the block's goal 1.0% | 0.996% (VDD, 6.97 mV) at 833 ps, 0.880% (6.16 mV) at 943 ps, at the memory clock buffers on the clock root (estimates) | sign-off run, ir and goals |
| port budgets west 375, east 470, south 510 ps | met at every corner; headroom per edge in the integration notes | sign-off run, sdc and slack; `make integration-figures` on its build |
| clock tree, port registers within the clocks check's window | latency 245.7 ps, skew 20.3 ps, port registers within 12.6 ps of the mean (window 41.7 ps) at SS | sign-off run, clocks |
| throughput one register every 2 cycles sustained in either direction, save latency at most 7, restore at most 6 | within one command 2.0 (save) and 2.0 (restore) cycles a register, latencies 6 and 3; over runs of commands **not met** in any of twelve runs: two commands of 256 registers 2.01 to 2.56 (restore behind restore, full packed, 2.56), four 2.04 to 2.84 (full packed restores 2.84), eight of 16 registers 3.16 (saves) and 3.63 (restores); one full packed restore from its header 3.13 | sign-off run, bench (inside one command); `make throughput` at 97227a7 (runs of commands) |
| outputs in reset, four-state from power-up | every handshake output known from the third edge; `rr_ready`, `rs_ready` and `cmd_ready` low from L2, `csr_ack`, `sv_valid`, `wb_valid` and `cmd_done` from L3, through E2, on the RTL and on the final netlist | `make x-sim-rtl` at 24c3d4d; `make final-x-sim` at 24c3d4d on the final netlist of 0793c5a |
| no port takes a transfer while the engine is in reset | `rr_ready`, `rs_ready` and `cmd_ready` low from L2 through E2 in 83 resets at each granule; 26 held saves taken after the reset, one `cmd_done` each | `make reset-ready` and its self-test in CI |
| about 50,000 cells and 18 SRAM macros | 50,798 cells synthesized, 525 spare cells with 75 ties in the layout | sign-off run, size; `make final-spare-cells` |
| SLVT at most 25% of cells | 5.4% | `make final-vt-share` in the sign-off run |
| keep-out 20 x 20 um at the northeast corner, only M7 crosses it; M1 to M7 for signals | no cell, macro or pin in it; routing blocked on every other layer; no net above M7 | `make final-check-placement` and routing in the sign-off run |
| DRC and LVS, router violations | DRC 0 on the deck's windows (73,790 markers of rules that stock blocks break too are not judged); LVS passed; router 0 | sign-off run, drc, lvs, routing |
| equivalence | final netlist equal to the synthesized one; RTL equal to the final netlist, 119 of 13,453 register next states by 64 random runs of 20,000 cycles | sign-off run, equiv and rtl |
| coverage and mutants | lines 100% (1,086), branches 100% (424); mutants 30 of 30 and 20 of 20 | sign-off run |
| global route without overflow | 3 tracks over on M2 at two edges near (83, 48) um at the first route, 0 after the repairs | flow of f626406 in the sign-off run, global route stage |
| hold and repair cells | hold 5,667 (475.8 um2), repair 8,372 (672.8 um2); 3.0 had 5,381 (467.0) and 7,928 (673.9) | `make hold-buffers`, `scripts/buffer_counts.py` on the layout of 0793c5a |
| pin order | the 2.0 sequence of names and layers on every edge; swapped pins rejected | `make final-pin-order`, `make test-final-pin-order` in the sign-off run |
| CI near 20 minutes | `make ci` 20 of 20 in 14 min 53 s from a clean clone of f945773 with an empty HOME; 14 min 57 s at c81eb4c beside a `make signoff` run | commits f945773, c81eb4c |

## Status

Closed since release 3.0:

- Ready outputs in reset: `rr_ready`, `rs_ready` and `cmd_ready` clear from the first reset register,
  so they are low from cycle L2, the first cycle in which the engine is in reset, through E2, and a
  command held from L1 is taken after the reset. The interface specification's Reset and Commands
  sections say so, and `make reset-ready` with three broken copies of the RTL runs in CI.
- The `scan_en` setup and hold ranges of the shift models and the read-back slacks of both modes are
  generated into the integration notes from the build's views.
- The four-state reset run checks the handshake outputs low through cycle E2, the ready outputs from
  L2 and the others from L3, on the RTL and on the final netlist; a copy of the RTL whose `rs_ready`
  falls with the unit reset only fails it.
- The interface specification gives the sizes, classes and descriptor at GRANULE 64, the peers'
  duties for a command with a bad count and after a save's last register, the cycles of the
  `STATUS` ring-owner bits and credit count, the burst ends at the ports, `csr_rdata` outside a read's
  acknowledge, bad commands in the counters, unnamed register bits and table entries beyond the count.
  Its Restore section says that a restore writes back none of its registers until its table is in,
  while the older restore's write-backs may go on.
- The throughput rows of `signoff/pending` are keyed `throughput_CASE`, a project key without a colon,
  and the throughput check reads that form.

Open:

- Throughput over runs of commands misses one register every 2 cycles in every run measured (2.01 to
  3.63 cycles a register, table above), each run a row of `signoff/pending` with its figure and cause,
  checked by `make throughput` in CI. The largest loss is a restore behind a restore, whose header and
  table come only after the older restore's last payload beat, one table beat every 16 cycles. A
  full packed image of 256 registers is 531 stream beats, so such runs cannot reach 2 cycles a
  register at one beat a cycle whatever the engine does (record "Sustained throughput over runs of
  commands"). The sign-off goals measure inside one command, which is narrower than the requirement's
  "sustained", so their pass does not close this.
- `make signoff` does not run the throughput check; CI runs it on every landing.
- When the ring's previous owner was a save whose payload words are not a multiple of P, `rr_ready`
  rises one cycle later for the next save than it otherwise would. The specification states it, and
  the throughput figures above include it; it was found by reading the RTL and a throwaway simulation.
- The static drop of 0.996% at 833 ps stands just under the block's 1.0% goal, at the memory clock
  buffers packed beside the clock root. Setting them out on a grid around the root (be2e842) gave
  0.58% at sign-off but cost hold at a memory input (+2.6 ps at FF, floor 6 ps), and was taken back; the
  record "Memory clock buffers set apart" gives the path and the next attempt.
- A command presented in cycle L0 of a reset is taken in L1 and lost without `cmd_done`, and a
  register request presented in L0 is acknowledged in L2; the locked bench requires both, and the
  specification says so.
- Setup at SS is +29.6 ps at 833 ps, against +40.5 ps at 2.0, and the rise in repair cells since 2.0
  (6,485 to 8,372) was not traced.
- The plan record and the independent reading of it for 3.0 were written after the first 3.0 layout had
  been routed, not before any layout as planned.
- Carried from 2.1: no sign-off mutant has been drawn on the `STATUS` read line of ERROR_PENDING;
  mutant survivors on unchanged lines without a bench case (record "Survivors of the mutant draws on
  the 2.1 bench"); the hold floor not measured at the core level; tie cells holding up to 16 spare
  inputs; static, typical-only drop and SRAM views; the bench and view limits listed at 1.2.

## Releases

| release | commit | what changed |
|---|---|---|
| 1.0 | 9a07139 | first layout with SIGNOFF PASS at the frozen outline and pin order, with the review's fixes |
| 1.1 | 506465e | supply grid for a static drop of 0.57% (1.97% at 1.0), hold repair to 6 ps on the routed layout, `shift` timing models; RTL, constraints, outline, pin order and M9 straps as at 1.0 |
| 1.2 | e0ab08a | `ERROR_INFO` at 0x018 as a functional ECO on the routed 1.1 layout, with its own sign-off configuration `cse_eco`; outline, pins and LEF as at 1.1 |
| 2.0 | 57d8c28 | one layout with SIGNOFF PASS at 1.2 GHz (833 ps) and at 1.06 GHz (943 ps): a new implementation of the 1.2 RTL, spare cells, the flow's closure settings; outline, pins and LEF as at 1.2 |
| 2.1 | 8814656 | `STATUS[5]` ERROR_PENDING as a metal-only ECO on the routed 2.0 layout, SIGNOFF PASS as `cse_metal_1200mhz` and `cse_metal` |
| 3.0 | 48e812f | the 2.1 function as RTL, implemented again in a die of 26,994.6 um2 (8% below 2.0's 29,338 um2): new outline, floorplan, pin positions, abstract and supply grid extents, scan chains walked along the clock tree's leaves, memory clocks hung higher on the tree; SIGNOFF PASS as `cse_1200mhz` and `cse` |
| 3.0 with the reset fix | 0793c5a | ready outputs low from cycle L2 of a reset; outline, pins and abstract as at 3.0; SIGNOFF PASS as `cse_1200mhz` and `cse` |

Each release rebuilds from a clean clone of its commit with `make signoff`. At 8814656, `make signoff`
rebuilds 2.1 (the 2.0 flow and the metal-only ECO) and `make signoff-base` the 2.0 layout alone; the
locks of 2.0 and 1.2 differ, so 1.2 and earlier rebuild only in a clone of their own. The records of
each release are in `runs/` (records "Release 1.1" to "Release 2.1", "Release 3.0", "Ready outputs in
the first cycle of a reset", "Memory clock buffers set apart" and "Sustained throughput over runs of
commands").

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off of the lock, design, bench, coverage and mutants of `cse_1200mhz`; the flow through placement with its checks; equivalence of the placed netlist to the RTL; the early sign-off run on the placed layout; the placement, SLVT, granule, scan-shift, four-state reset, reset-ready, throughput, pin-order, route-overflow, figure and spare-cell checks with their broken cases; two lanes side by side, ending with a line of passed and failed steps |
| `make gds` | the flow from RTL to the merged GDS in `build/cse/final`; global route stops the flow while any gcell edge is over capacity |
| `make signoff` | the release: the flow to GDS, the views, every sign-off check of `signoff/cse_1200mhz.toml` and `signoff/cse.toml`, and the own checks on the final layout, each with a line in `build/cse/signoff_summary.txt`; only SIGNOFF PASS of both passes (`RECORD=1` writes `runs/signoff.csv`) |
| `make views` | the hand-off views (GDS, LEF, Liberty per corner and mode, netlist, SPEF, SDC), each read back by the tool that consumes it |
| `make signoff-run-NAME` | one full sign-off run of configuration NAME on the built layout (`RECORD=1` records its figures) |
| `make throughput` | the sustained throughput of twelve runs of commands against one register every 2 cycles, each miss required to have its row in `signoff/pending`; `make throughput-selftest` feeds the check seven bad inputs |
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
| `signoff/` | the sign-off configurations, their locked limits and the pending list |
| `doc/` | plan, interface specification, review table, integration notes, pin order and sequence, pictures |
| `runs/` | the table of runs, the record of each run that decided something, `signoff.csv` |
| `tests/` | inputs of the own checks, among them the broken cases they must reject, and the property harness |
