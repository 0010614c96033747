Runs
====

One row per run that decided something. Slack is setup at SS and hold at the worse of SS and FF, in
ps; overflow is the global route's total congestion in tracks; area is the standard-cell design area
with utilization of the core. Each run has its record beside this table.

.. list-table::
   :header-rows: 1

   * - record
     - commit
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area
   * - Trial synthesis and the packing granule
     - ca629c6
     - synthesis
     - not timed
     - 
     - 
     - 
     - 
     - 50,796 cells
   * - First placement of the full design
     - ca629c6
     - detailed placement
     - -258
     - -87,660
     - not timed
     - 0.099 (placer)
     - 
     - 54%
   * - RTL timing pass
     - 0c12b8a
     - detailed placement
     - -13.0
     - -18.2
     - not timed
     - 
     - 
     - 14,204 um2, 55%
   * - First routed layout and first full sign-off run
     - 0c12b8a
     - GDS, sign-off
     - +84 (sign-off)
     - 0
     - +5.2 (FF)
     - 316
     - 0
     - 15,489 um2, 60%
   * - Frozen outline, sign-off run
     - 0a3ccab
     - GDS, sign-off
     - +63 (sign-off)
     - 0
     - +1.8 (FF, sign-off)
     - 351
     - 0
     - 15,388 um2, 60%
   * - Slew repair after hold repair
     - 1134afc
     - GDS, sign-off slack and electrical
     - +63 (sign-off)
     - 0
     - +1.8 (FF, sign-off)
     - 351
     - 0
     - 15,388 um2, 60%
   * - Congestion at the frozen outline (sixteen global route trials)
     - 0a3ccab to 0fe4537
     - global route
     - +66.7 (flow, last trial)
     - 0
     - +12.1 (FF, flow)
     - 351 to 0
     - 
     - 15,628 um2, 61%
   * - Review of the architecture changes, bench and design fixes
     - 993e09f, 5120aa4
     - bench, mutants, synthesis
     - not timed
     - 
     - 
     - 
     - 
     - 50,609 cells
   * - Final layout, sign-off run
     - 2b3f7c0
     - GDS, sign-off with --record
     - +85.5 (sign-off)
     - 0
     - +9.3 (FF, sign-off)
     - 0
     - 0
     - 15,503 um2, 60.7%
   * - Release 1.0
     - 9a07139
     - GDS, views, sign-off, own checks (SIGNOFF PASS)
     - +85.5 (sign-off)
     - 0
     - +9.3 (FF, sign-off)
     - 0
     - 0
     - 15,503 um2, 60.7%
   * - Cell growth with the review fixes
     - 0a3ccab, 9a07139
     - synthesis, flat and with the modules kept
     - not timed
     - 
     - 
     - 
     - 
     - 50,007 to 50,609 cells
   * - Supply grid for a static drop of 1%
     - 575dabf, e82e286
     - grid trials on the 1.0 layout; GDS, sign-off with --record (3cee22a)
     - +55.4 (sign-off)
     - 0
     - +10.9 (FF, sign-off)
     - 0
     - 0
     - 60.7%; drop 0.57% both rails
   * - Release 1.1
     - 506465e
     - GDS, views, sign-off, own checks (SIGNOFF PASS)
     - +55.4 (sign-off)
     - 0
     - +10.9 (FF, sign-off)
     - 0
     - 0
     - 60.7%; drop 0.57% both rails
   * - Clock skew of the worst path and cell growth at release 1.1
     - 506465e, 9a07139
     - GDS of both releases; clock trace, cell count by stage, a setup-floor trial of the ECO stage
     - +46.7 (flow; +76.2 in the trial)
     - 0
     - +12.4 (FF, flow)
     - 
     - 
     - 70,754 and 74,456 placed cells
   * - ERROR_INFO as a functional ECO on the 1.1 database
     - 40d690c to e0ab08a
     - delta proof; ECO stage, GDS, views, sign-off with --record (SIGNOFF PASS)
     - +55.4 (sign-off)
     - 0
     - +10.2 (FF, sign-off)
     - 0 (ECO nets)
     - 0
     - 60.8%; 99 cells added, 0 moved
   * - Release 1.2
     - e0ab08a
     - 1.1 GDS, ECO, views, sign-off of cse_eco, own checks (SIGNOFF PASS)
     - +55.4 (sign-off)
     - 0
     - +10.2 (FF, sign-off)
     - 0 (ECO nets)
     - 0
     - 60.8%; drop 0.57% both rails
   * - Ring owner at the ring flags of ERROR_INFO
     - 3a73a38
     - property proof from reset (no answer), bounded search to 48 cycles, broken case rejected
     - 
     - 
     - 
     - 
     - 
     - 
   * - Timing plan of the 1.2 GHz grade
     - 1d1e9fb
     - 1.1 layout at 833 ps; first implementation through global route, routed past the gate by hand
     - -63.3 (1.1 layout); +24.5 (flow), +28.7 (sign-off slack)
     - 0
     - +11.0 (FF, flow), +8.6 (FF, sign-off)
     - 2
     - 0 (router)
     - 15,484 um2, 60%
   * - Closure of the 1.2 GHz grade
     - 3a5fd72 to 38b7bb7
     - global route trials; GDS
     - +31.9 (flow, global route), +38.2 (flow, routed)
     - 0
     - +9.9 (FF, flow)
     - 5 to 0
     - 0 (router)
     - 15,735 um2, 61%
   * - Release 2.0
     - 57d8c28
     - GDS, views, sign-off of cse_1200mhz and cse with --record (SIGNOFF PASS), own checks
     - +40.5 (sign-off)
     - 0
     - +9.6 (FF, sign-off)
     - 0
     - 0
     - 15,735 um2, 61.1%; drop 0.63% (1.2 GHz)
   * - STATUS.ERROR_PENDING as a metal-only ECO on the 2.0 database
     - 05b438f
     - delta and its proof, patch and route sessions on the routed 2.0 database, GDS, views
     - +38.2 (flow, block); new paths +62.1 (833 ps), +172.1 (943 ps)
     - 0
     - +9.9 (FF, flow, block); new paths +64.4 (FF)
     - 0 (16 nets)
     - 0 (router)
     - 15,735 um2, 61%; 0 cells added, 16 nets rerouted
   * - Input setup sign in the integration figures
     - ba3fb45
     - integration figures of the 2.0 layout, flat timing session at SS
     - +40.0 (flat, ``wb_ready``)
     - 
     - 
     - 
     - 
     - 
   * - Ring owner invariants at the ring flags of ERROR_INFO
     - e6246b3
     - property proof by 2-induction (PASS), broken case rejected at step 35, covers reached
     - 
     - 
     - 
     - 
     - 
     - 
   * - Release 2.1
     - b7a19bb
     - GDS, ECO, views, sign-off of cse_metal_1200mhz and cse_metal with --record (SIGNOFF PASS), own checks; cse at 943 ps and cse_1200mhz again on 2.0
     - +41.0 (sign-off, 833 ps), +151.0 (943 ps)
     - 0
     - +9.6 (FF, sign-off)
     - 0
     - 0
     - 15,735 um2, 61.1%; drop 0.63% (1.2 GHz), 0.55% (1.06 GHz)
   * - Survivors of the mutant draws on the 2.1 bench
     - 79059d1
     - bench cases; function sign-off of both ECO configurations (lock, design, bench, coverage, gate simulation, mutants), draws again of seeds 7, 8, 11, 15, 16, 25, 26
     - 
     - 
     - 
     - 
     - 
     - 
   * - Layer resistance of the ECO'd database
     - 58dccfa
     - ECO stage, views and own checks of the ECO's build again
     - 
     - 
     - 
     - 
     - 
     - mean clock arrival at SS 230.8 ps (236.3 before)
   * - Release 2.1 (release run)
     - 8814656
     - make signoff from a clean clone: 2.0 flow, ECO, views, SIGNOFF PASS of cse_metal_1200mhz and cse_metal (record 19 of 19 each), own checks, 22 of 22 steps
     - +41.0 (833 ps), +151.0 (943 ps)
     - 0
     - +9.6 (FF)
     - 0
     - 0
     - as the record runs; DEFs and LEF byte-equal to theirs
   * - Release 2.1 (make signoff-base)
     - 8814656
     - make signoff-base in the same clean clone: views, SIGNOFF PASS of cse_1200mhz and cse (record 19 of 19 each), own checks, 14 of 14 steps
     - +40.5 (833 ps), +150.5 (943 ps)
     - 0
     - +9.6 (FF)
     - 0
     - 0
     - drop 0.63% (1.2 GHz), 0.55% (1.06 GHz)
   * - Outline of release 3.0
     - cb193fd
     - floorplan to global route of the 3.0 outline; nets across the band, drop maps and hold buffers counted on the 2.0 layout and the 3.0 placement
     - 
     - 
     - 
     - 
     - 
     - 26,994.6 um2 die, 52.8% at synthesis; drop 0.58% (placed, estimate)
   * - Hold cells at their cause
     - c7188b5
     - global route of cb193fd's flow with each change, whose gate read the first route's stale marker
     - +36.7
     - 0
     - +10.4 (FF)
     - 3
     - 
     - 64%; hold cells 5,323 (450.3 um2) against 10,727 (881.4 um2) at cb193fd
   * - Release 3.0
     - 70f28bd
     - first 3.0 layout: global route (one edge over at the first route, 0 after the repairs), detailed
       route, full sign-off of cse_1200mhz with --record, SIGNOFF PASS (28 passed)
     - +25.7
     - 0
     - +8.3 (FF)
     - 0
     - 0
     - 15,529 um2, 66%; die 26,994.6 um2; 99.99 mW, drop 0.58%; hold cells 10,727
   * - Release 3.0
     - 3159266
     - the hold change's layout: sign-off of cse_1200mhz failed equiv (15 registers moved by the scan
       reorder), run stopped
     - 
     - 
     - 
     - 0
     - 
     - 
   * - Release 3.0
     - 48e812f
     - make signoff RECORD=1 in a clean clone: flow to GDS, views, SIGNOFF PASS of cse_1200mhz and cse
       (28 passed each), own checks, 14 of 14 steps in 98 minutes
     - +19.8 (833 ps), +129.8 (943 ps)
     - 0
     - +8.9 (FF)
     - 0
     - 0
     - 15,074 um2, 64%; 99.73 and 88.28 mW; drop 0.75% and 0.66%; hold cells 5,381
   * - Ready outputs in the first cycle of a reset
     - 0793c5a
     - make signoff RECORD=1 in a clean clone: flow to GDS, views, SIGNOFF PASS of cse_1200mhz and cse
       (28 passed each), own checks, 14 of 14 steps in 2 h 5 min
     - +29.6 (833 ps), +139.6 (943 ps)
     - 0
     - +7.8 (FF)
     - 0
     - 0
     - 15,103 um2, 64%; 99.70 and 88.26 mW; drop 1.00% and 0.88%
   * - Memory clock buffers set apart
     - be2e842
     - make signoff RECORD=1 in a clean clone: SIGNOFF PASS of cse_1200mhz (28 passed), hold at FF under
       the block's 6 ps floor; the flow was taken back to 0793c5a, the cse run not counted
     - +27.5 (833 ps)
     - 0
     - +2.6 (FF)
     - 0
     - 0
     - 99.77 mW; drop 0.58%; hold cells 5,967
   * - Sustained throughput over runs of commands
     - 97227a7
     - make throughput, RTL simulation at GRANULE 32: twelve runs of commands, none at 2 cycles a
       register (2.01 to 3.63)
     - 
     - 
     - 
     - 
     - 
     - 
   * - Sign-off of f626406
     - f626406
     - make signoff RECORD=1 in a clean clone, empty HOME: SIGNOFF PASS of cse_1200mhz and cse (28 passed
       each), 14 of 14 steps; final DEF and netlist byte-equal to those of 0793c5a
     - +29.6 (833 ps)
     - 0
     - +7.8 (FF)
     - 0
     - 0
     - 15,103 um2, 64%; 99.70 and 88.26 mW; drop 1.00% and 0.88%
