Design review
=============

The plan was reviewed before any design work by readers who had no part in it and had only the
requirements and the plan. Each looked for one kind of failure (ordinary operation, limits and errors
and mode changes, budgets), and each reported only faults shown by a worked case. A second reading of
the plan later added cases S1 to S6. The table keeps the result. Bench runs are named by their
plusargs (``test=NAME``).

Findings of the first review
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - R1
     - The allocation pointer passes a row two edges before the banks are written, so a drain with
       credits waiting reads stale words at every row crossing.
     - serious
     - A committed pointer advances after each register's last bank write. The drain reads only
       complete half rows behind it, no earlier than the cycle after their last write, and the final
       partial beat waits for the last register.
     - Every run checks every payload beat against the model, with credits returned at once in
       ``workload``, ``classes`` and ``ring`` (registers ending on row boundaries included). The
       bench's staging macro model fails a run on a read of a row written at the same edge.
   * - R2
     - With descriptor banks used in turn, a third command overwrites a table that is still draining,
       and a save's table beats block the next save's payload.
     - serious
     - Two commands at most in the engine, each with its own descriptor bank for its whole life.
       Table and header beats are single-beat bursts between the next save's payload bursts, and
       commands complete in order.
     - ``b2b_free`` and ``b2b_held``: S0 (256 packed), R0 (1 and 64), S1 (256 packed), with credits
       free and held off for 600 cycles. S0's image exact, ``cmd_done`` in order, S1 at 2 cycles a
       register or better.
   * - R3
     - Ring pointers carried over between commands put stale words in front of the next save.
     - serious
     - Every ring phase starts at slot 0.
     - ``order``: S0 (30 uniform), R0, S1, then R1 of S1's image.
   * - R4
     - One staging read per register cannot fetch 32 words that start on an odd slot.
     - serious
     - One staging read per half register, each with its own rows.
     - ``ring``: all 32 start slots, a 32-lane register after a uniform one, restore latency on both
       halves.
   * - R5
     - The descriptor write at the first edge needs the class straight from the port register.
     - minor
     - The descriptor is written from the registered class and mask.
     - Every run checks the table image. Setup at the descriptor macro inputs in the placed timing
       report.
   * - R6
     - Credits returned before the formatter leaves reset, or owed across a reset, are lost, and
       the save stream can deadlock.
     - serious
     - The credit count restarts at zero and counts from the first cycle after reset. The receiver
       shares the reset, returns nothing during it and its whole depth after it.
     - ``reset``: resets mid-save with no credit left and with credits in hand, a credit in the first
       cycle after reset, then full saves checked.
   * - R7
     - A reset between the two beats of a register leaves a stale beat that shifts the pairing of
       every later register.
     - serious
     - Beats are taken only while a save takes registers. Each beat's index is checked, and a stray
       or mismatched beat is dropped and counted. The register file shares the reset and withdraws
       its beat.
     - ``reset`` (reset between the beats of register 9, accesses in the first cycle after reset) and
       ``errors`` (stray, repeated and out-of-order indexes).
   * - R8
     - ``scan_en`` held at one value in every mode, and clock gates held open, leave shift paths
       untimed.
     - serious
     - ``func`` holds ``scan_en`` at 0, ``shift`` leaves it free and times it against its budget.
     - Sign-off timing of ``shift`` at SS and FF, and the scan shift simulation through all 16 chains.
   * - R9
     - A 10 um channel holds about 400 flops and the hold buffers at 64% to 91% density.
     - serious
     - Channels sized for at most 60% density, and the macros clocked ahead of their registers.
     - Floorplan and placement runs (channel width, density), hold at the macro pins after the clock
       tree.
   * - R10
     - A 50 um band carries about 1,536 wires on about 1,700 usable tracks.
     - serious
     - Band height from a track count at 65% of M4 and M6, long lane buses over the rows on M6.
     - Global route of the placed ring, overflow per layer and the congestion map.
   * - R11
     - Sign-off adds the specification's macro power to the macros' own, about four times what the
       grid plan assumed.
     - serious
     - Gated macro clocks, and straps and vias over the ring sized for the sum.
     - Sign-off ``ir`` on the routed database with the sustained workload.
   * - R12
     - At ``GRANULE`` 16 the descriptor does not fit the macro and the table overflows its region.
     - serious
     - 16 is rejected, and sizes follow ``GRANULE``.
     - Elaboration assertion in the top level, seen to fire at 16.
   * - R13
     - The south row in ``R0`` and ``MY`` faces its read data away from the band.
     - minor
     - ``R180`` and ``MX`` in the south row.
     - The placement check (orientation per row), which rejects a flipped bank.
   * - R14
     - A ring reaching into the keep-out's x range collides with it.
     - minor
     - The ring ends below the keep-out.
     - The placement check (keep-out empty of cells, macros and pins).
   * - R15
     - The plan's registers add up to more flops than its estimate.
     - minor
     - Estimate raised until trial synthesis.
     - First synthesis cell and flop count, in the run records.
   * - R16
     - A restore of a warp can read its image before the save in the engine has written it.
     - minor
     - A restore waits for an older save of the same warp to complete.
     - ``order``: save of warp w, then its restore.

Cases of the second reading
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - S1
     - A save taken while a restore runs: register 0, presented at once, is dropped as a stray beat,
       and the save never completes.
     - serious
     - ``rr_ready`` is low until the save takes registers, so early beats wait. Strays are only beats
       with the wrong index during a save.
     - ``order``: a save taken while a restore runs.
   * - S2
     - A table beat sent as its own burst inside the next save's payload burst sends the rest of that
       payload to the table region.
     - serious
     - Bursts never nest. A payload burst ends before any table or header beat, and the next payload
       beat starts a new burst with its address. Every beat also carries its own address.
     - The bench's receiver places beats by first-beat address plus 64 and fails a nested burst, in
       every run with two saves in the engine (``workload``, ``b2b_free``, ``b2b_held``, ``stalls``).
   * - S3
     - Two saves in a row with credits held: the second restarts the ring over the first one's
       unsent words. Two restores in a row alike.
     - serious
     - The ring has one owner at a time: a command's ring phase starts when the older one's has
       ended, whatever the directions.
     - ``order`` and ``stalls``: two saves and two restores in a row with credits and write-back held.
   * - S4
     - A restore queued behind a save of the same warp accepts an old image fetched too early.
     - serious
     - ``rs_ready`` stays low until the save's ``cmd_done``, and the specification binds the load
       path to fetch after it and behind the save's writes.
     - ``order``: the bench's restore source fails if it sees ``rs_ready`` before the save's
       ``cmd_done``.
   * - S5
     - A payload of whole beats followed by zero registers ends without ``sv_last``.
     - serious
     - A payload beat closes its burst when the next one is not complete at the time it is read.
     - ``order``: whole-beat payloads followed by zero registers.
   * - S6
     - After a reset mid-restore, a stale stream beat is taken as the next header.
     - serious
     - The restore source shares the reset and drops its image. A mismatched header drops the whole
       image it announces, writes back nothing and completes the command.
     - ``reset`` (mid-restore, in payload and in table) and ``errors`` (mismatched headers).

Review of the architecture changes
----------------------------------

A third reading, independent of the design work and given only the requirements, the plan and the
specification as they stood after RTL freeze, worked cases through the parts that changed since the
first review (four-entry write-back buffer, register-port acknowledge in the second cycle, 19 um
channels, save latency 6, one ring owner, bursts that never nest, ``rs_ready`` held for a save of the
same warp, whole-image drop). Each case got its directed test or run first, and the design changed
only where that failed.

.. list-table::
   :header-rows: 1
   :widths: 5 30 10 30 25

   * - id
     - failing case
     - outcome
     - fix
     - test or run
   * - C1
     - A full-rate restore with ``wb_ready`` low for 1 to 8 cycles. The plan said that ``wb_ready``
       stops only the output buffer, which would overwrite the lane register with six halves in
       flight and four buffer entries.
     - already handled (the plan was wrong)
     - The bank read and lane registers hold while the next stage is full, and the in-flight count
       against six places stops the issue. The plan now says so.
     - ``stalls`` (seeds 4 and 11): 160 restores of 24 registers, ``wb_ready`` low for 1 to 8 cycles
       from each of 20 consecutive edges, image exact and beats back-to-back after the stall. Passed
       before and after the other fixes.
   * - C2
     - A restore of warp w, then a save of w. The register file presents register 0 from the save's
       handshake and holds it, the restore writes register 0 later, and the save stores the stale
       lanes.
     - fixed
     - ``cmd_ready`` is a registered decision on the command presented in the cycle before, and a
       save of a warp whose restore is in the engine waits on the port until the second cycle after
       that restore's ``cmd_done`` (Commands and the ordering table).
     - ``order``: a register file model that the write-back updates and that a save reads at its
       handshake, in four rounds. Failed on the frozen design (all 256 saved registers of one round
       differed), passes now. A monitor of the ``cmd_ready`` rule runs in every test.
   * - C3
     - A restore whose table's words disagree with a consistent header: a table above the header
       leaves a staging read waiting, and a header of 8,192 words over a short table fills the
       2,048-word ring and stalls the refill.
     - fixed
     - The table's words are summed while it is taken. The engine takes exactly the header's payload
       beats, writes at most the smaller count into the ring, discards the rest, flags
       ``PAYLOAD_LENGTH``, writes back every register and completes (Restore).
     - ``errors``: headers above, equal to and below the table's sum, 8,192-word headers over short
       tables, tables of 3,200 words over a 1,000-word header, each within a bound on ``cmd_done``
       and followed by an exact restore. These pass on the frozen design too: the stall was seen only
       in a private run of the design work, so they stand as regressions.
   * - C4
     - The plan's floorplan (12 um channels, side bands, a 59 um band for 1,536 wires) did not add
       up to the core, and global route of the frozen outline left 351 tracks of overflow.
     - fixed
     - The floorplan section is re-derived from the built layout, with the nets across the band's
       busiest cut counted in the placed netlist. The north row moved to the core's top edge, the
       memories' pin edges got a 2 um halo and the global route's held-back tracks follow each
       layer's use.
     - Global route records in the runs table, with the congestion maps before and after.
   * - C5
     - After a minimum reset, a register read presented in the first cycle was read as acknowledged
       in cycle 7 or 8.
     - wrong, and the cycles are now stated
     - Simulation gave cycle E4 for a request presented in cycle E2 or earlier. The Reset and
       Register port sections name the cycles, and the design was left as it was.
     - ``reset`` (seeds 9 and 12): two 4-edge resets with the read in the cycles ending and starting
       at E1, ``csr_ack`` in cycle E4, ``cmd_ready`` after the enabling write, ``rr_ready`` low until
       the save is taken.

Minor points of the same reading went into the specification: how throughput is counted (one
command's registers once its table is in, about 3.1 cycles a register for back-to-back restores of
packed images), the single effect of a held write to a write-one-to-clear field, the edge from which
credits count, the table and payload beats at each granule, and the ring's fill rule for ``rr_ready``
as the design counts it.

Review of the release 1.2 change
--------------------------------

The first-error register ``ERROR_INFO`` and the plan of its ECO (record "ERROR_INFO as a functional ECO
on the 1.1 database") were read once before the change was filed, which gave E1 to E7, and once more
after the plan was written, by a reader with no part in the change who had the specification, the
plan, the RTL patch and the delta, which gave E8 to E15. That reader also ran an own random testbench
(32 runs of 500,000 cycles, with each flag charged to its command from the order of the work alone)
and found no mismatch; that bench is not part of the repository. The bench cases below are in the
``errors`` run (``test=errors +seed=8``) of the patched bench.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - E1
     - A restore's RESERVED_CLASS or PAYLOAD_LENGTH arrives after it has handed the restore stream to
       the next restore (warp 3, 256 registers, a header of 0 words, a reserved descriptor at register
       200, warp 9 behind it), so the stream's owner would name warp 9.
     - serious
     - Each flag is charged to the command whose work raised it: the staging ring's owner for
       RESERVED_CLASS and PAYLOAD_LENGTH, the restore stream's for HEADER_MISMATCH.
     - ``errors``: that sequence reads 0x80010304 (warp 3), with a check that warp 9 took its header
       before warp 3 wrote back register 200; the mirror, warp 9's HEADER_MISMATCH while warp 3 owns
       the ring, reads 0x80010902.
   * - E2
     - Two restores flag in one cycle (the younger one's HEADER_MISMATCH against the older one's
       RESERVED_CLASS or PAYLOAD_LENGTH), and BAD_COMMAND can meet a restore's flag.
     - serious
     - The older command is captured, with only its flags.
     - ``errors``: older RESERVED_CLASS and younger HEADER_MISMATCH read 0x80010304, older
       PAYLOAD_LENGTH and younger HEADER_MISMATCH 0x80012C08, older RESERVED_CLASS and a younger bad
       save 0x80011D04, STRAY_BEAT with HEADER_MISMATCH 0x80010E02, each from both queue entries. Each
       case fails unless both flags are shown to reach ``ERROR`` at one edge.
   * - E3
     - A clock gate after a leaf puts the new flops about 57 ps late at SS, outside the tree's spread.
     - serious
     - The new flops hang on the leaf of ``u_regs.port_request`` and load through enables.
     - ECO stage's clock report: new sinks 229.6 to 232.7 ps at SS (tree 222.3 to 269.8) and 142.4 to
       145.3 ps at FF (tree 135.1 to 162.8); sign-off clocks of the release run.
   * - E4
     - ``equiv`` against a full resynthesis can fail on unchanged cones that it cannot decide.
     - serious
     - The delta is proved first and ``files.synth`` is the 1.1 synthesis with the delta applied.
     - ``make eco-delta-proof``: EQUIVALENT; ``signoff run --only equiv,rtl`` on that netlist before
       layout: both passed, 119 of 43,432 points on random cycles as at 1.1; final equiv and rtl of
       the release run.
   * - E5
     - CI time: repeating the frozen 1.1 function checks beside the new ones.
     - minor
     - CI runs the bench, coverage and mutants of ``cse_eco`` and the delta's proof.
     - ``make ci``.
   * - E6
     - The sign-off's draw puts one mutant or none into the new logic.
     - minor
     - More draws with other seeds.
     - Record "ERROR_INFO as a functional ECO on the 1.1 database", mutant draws.
   * - E7
     - A capture on a change of ``ERROR`` misses a flag that is already set there.
     - minor
     - Capture on the raising event.
     - ``errors``: RESERVED_CLASS of warp 0x21, ``ERROR_INFO`` cleared and ``ERROR`` left at 0x04,
       then RESERVED_CLASS of warp 0x1E reads 0x80011E04.
   * - E8
     - The model and testbench patches were missing from the commit that added the ECO's make rules,
       so a clean checkout could not build the patched sources.
     - serious
     - Both patches committed.
     - ``make signoff`` from a clean clone of the release commit.
   * - E9
     - Which command is captured depends on the flags' latencies (a bad save taken two cycles later
       than a restore's last write-back is captured in place of the restore), and the specification
       gave none.
     - serious for verification
     - The specification now defines the capture cycle as the edge at which ``ERROR`` takes the flag.
       The latencies stay the design's; the bench finds each coincidence by search.
     - ``errors``: each one-cycle case searches its offset until both flags survive a held write at
       one offset and neither at the next, and fails when it cannot.
   * - E10
     - The cycle in which a flag is raised, and so the effect of a clearing write near a flag, was not
       defined.
     - minor
     - Defined with E9.
     - ``errors``: a clearing write in the HEADER_MISMATCH's cycle reads 0x80012A02, one cycle earlier
       the same, one cycle later 0.
   * - E11
     - "The other fields hold whatever else is flagged" could be read as accumulating later flags.
     - minor
     - Reworded: every field keeps its value.
     - ``errors``: a capture held through BAD_COMMAND, RESERVED_CLASS, STRAY_BEAT and PAYLOAD_LENGTH
       reads 0x80012702 with ``ERROR`` at 0x1F.
   * - E12
     - A STRAY_BEAT capture hides the warp of a later command's error.
     - minor
     - None. The change asks for the first error whatever follows, and ``ERROR`` still shows the later
       flags.
     - ``errors``: STRAY_BEAT alone reads 0x80020001, and holds through later flags.
   * - E13
     - Software cannot tell a 1.1 block from a 1.2 block, since ``ID`` is unchanged and 0x018 reads 0
       on 1.1.
     - minor
     - None in the block, since the change keeps every other register as it was. The integration notes
       name the release.
     - None.
   * - E14
     - All 14 new flops join one chain, which grows to 843 or 844 flops against 829 or 830.
     - minor
     - Accepted. The integration notes give every chain's length.
     - Scan shift through all 16 chains of the ECO'd netlist (``make final-checks``).
   * - E15
     - The clock leaf goes from 28 to 42 sinks: its latency rises by about 8 ps at SS, the slew at its
       clock pins doubles, and hold at FF on its registers falls by 5 to 8 ps.
     - minor
     - Accepted, since the leaf stays inside the tree's spread and the worst FF hold (``csr_ack`` to
       ``ack_delayed``, scan in) keeps +10.6 ps in the flow, above the 6 ps margin.
     - ECO stage's timing and clock report; sign-off slack, clocks and electrical of the release run.

Review of the 1.2 GHz grade
---------------------------

The grade's plan (one layout at 833 ps and at 943 ps, at the frozen outline and pins, with the 1.2
function folded into the RTL and a locked testbench) was read once before the work started, by a
reader with no part in it who had the requirements, the original plan, the grade's plan and limits
and the released design's documents and records. The port budgets, the scaled memory power and the
spare cells held up. The findings below were fixed in the plan before the work.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - G1
     - A stage added ahead of the ring's allocation keeps save latency within 7 but breaks the ring's
       fill rule (``rr_ready`` high at 1,952 words against 1,920 in the ``ring`` run), and a stage added
       to the restore loop without a sixth place gives 2.33 cycles a register. ``cmd_warp`` to
       ``cmd_ready`` cannot take a cycle, since ``cmd_ready`` is a registered decision checked in every
       cycle.
     - serious
     - Every RTL change is checked against every cycle rule of the specification, not only the
       latency bounds.
     - The timing plan (record "Timing plan of the 1.2 GHz grade") closes every class without an RTL
       change, so every cycle rule stands as at 1.2. The locked testbench passes on the 2.0 RTL: 15
       of 15 items, throughput 2.0 and 2.0 cycles a register, latencies 6 and 3 (``signoff run
       --only lock,design,bench`` on 9b1c742, and the release run).
   * - G2
     - A failing run of the locked bench listed as pending leaves ``mutants`` and ``gatesim`` unrun,
       and a list in both ``tb/pending`` and ``signoff/pending`` stops every sign-off run.
     - serious
     - No run of the locked bench may stay failing. Timing and figure misses only, in one list,
       ``signoff/pending``.
     - No ``tb/pending`` in the repository. Sign-off's ``lock``, ``bench``, ``mutants`` and ``gatesim``
       on the 2.0 design in the release run.
   * - G3
     - ``signoff/cse.toml`` on the 2.0 layout reads the 833 ps constraints, so its ``period_ns`` of
       0.833 fails the record check against the 0.943 recorded at 1.1.
     - serious
     - Both configurations are recorded on the release layout.
     - Full runs of ``cse_1200mhz`` and ``cse`` with ``--record`` on the release layout, then the
       release's ``make signoff``.
   * - G4
     - ``scan_in`` in ``func`` keeps about 3 ps at 833 ps by the integration model's figures.
     - minor
     - Chains start at the south pins, where their first flop is placed by the stitch.
     - ``scripts/timing_classes.tcl``: ``scan_in`` keeps +60.2 ps on the first implementation's routed
       database; sign-off slack of the release run.
   * - G5
     - CI at 24 minutes does not fall to 20 by dropping the delta proof alone.
     - minor
     - The delta proof leaves CI with the 1.2 patches; the spare cell check joins it.
     - CI time in the README.

Two findings from the reading of what release 1.2 delivered were added to the grade's work:

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - G6
     - Two hand-written mutants of ``FLAGS`` (``ring_bank == owner`` left out of the RESERVED_CLASS or
       the PAYLOAD_LENGTH bit) survive, and that no input sequence shows them rests on reading.
     - minor
     - None in the design. A property on the whole block from reset,
       ``(RESERVED_CLASS or PAYLOAD_LENGTH raised) -> ring_bank == owner``, is to prove it.
     - Closed at 2.1 by the third attempt: ``make flags-proof`` proves the property by 2-induction
       with the invariants that its argument rests on (restore stream order, queue, ring and
       expansion crossbar ownership) in 4 s, rejects the broken case with PAYLOAD_LENGTH two cycles
       late at step 35, and reaches its covers from reset (record "Ring owner invariants at the ring
       flags of ERROR_INFO"). The first two attempts, PDR on the whole block and the equivalence
       tool's sequential job, ended without an answer (record "Ring owner at the ring flags of
       ERROR_INFO").
   * - G7
     - The ECO stage took a congestion report that the router did not write as no overflow.
     - minor
     - The stage reads the overflow from the router's own congestion table after each incremental
       route and stops on any overflow or on a figure it cannot read.
     - ``make test-eco-overflow``: 300 gates crowded into one spot stop the stage with the figure, 12
       gates pass it. On the 1.1 database the crowded delta read overflow 48 and the 1.2 delta 0.

Review of the release 2.1 change
--------------------------------

``STATUS[5]`` ERROR_PENDING as a metal-only ECO from the 2.0 spare cells (record "STATUS.ERROR_PENDING
as a metal-only ECO on the 2.0 database") was read once before the work started, by a reader with no
part in it who had the requirements, the change's plan, the interface specification, the register
port's RTL, the spare cells' placement and the 1.2 ECO's stage and record. The findings below were
fixed in the plan before the work.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - H1
     - A ``STATUS`` read presented in cycle T is at the port registers in T+1, where the read value is
       formed, and ``ERROR`` takes a flag at the end of the cycle in which it is raised. A flag raised
       in T reads 1 and one raised in T+1 reads 0, the same cycle as the ``status`` snapshot. The first
       text of the plan had the bit one cycle after bits 0 to 4, so a case and a model written from it
       fail against the RTL patch.
     - serious
     - The bit shows the flags raised up to and including the cycle in which the request is first
       presented, as a read of ``ERROR`` in that request would.
     - The ``csr`` run sweeps a stray beat from five cycles before the ``STATUS`` request to one after
       it, with an ``ERROR`` read at each offset, and each ``STATUS[5]`` must equal that read in the read
       and the next one; a copy with the bit registered fails exactly the swept case, a copy with it a
       cycle early fails at the next offset (record "STATUS.ERROR_PENDING as a metal-only ECO on the
       2.0 database", section Bench).
   * - H2
     - The 2.0 ECO stage destroys and reroutes each tapped net whole (an ``ERROR`` flop's output, the
       read decode), losing its wire on M5 to M7, which the held layers reject, and changing the delay
       to every load with no buffer allowed to mend hold.
     - serious
     - Each tapped net keeps its wire and gains only a branch on M2 to M4; the plan lists each tapped
       net with its 2.0 layers and takes the local ones.
     - ``frozen`` with V4 to V8 and M5 to M9 held passes in both ECO configurations' runs; the ECO stage
       stops if a tapped net loses a shape (none lost, the decode net keeps its M5 wire), and the
       timing at each of the 31 loads of the tapped nets before and after shows no hold worse (the
       same record, section ECO stage).
   * - H3
     - The router of the 2.0 ECO stage moves neighbouring nets and clock trunks on any layer (82
       neighbours at 1.2) and cannot lower its top layer on a routed database, so M5 to M9 cannot be
       held.
     - serious
     - The changed nets are routed alone, from the DEF, with every other net's wire held as special
       shapes and M4 as their top layer, and spliced into the patched DEF; ``nets_rerouted`` counts
       the new, changed, tapped and tie nets only.
     - ``frozen`` passes with ``nets_rerouted`` 16 against a goal of at most 20, and ``cells_added``,
       ``cells_removed``, ``cells_moved`` and ``cells_resized`` 0; the route session held 74,426 nets.

Minor points, each settled in the plan: the spare ties are tie-low cells, so an input left tied must
be one where 0 does not control the gate (the delta ties none); the bench's run list holds the twelve
runs that the design file allows, so the new cases join the ``csr``, ``errors`` and ``reset`` runs;
spares and ties are dont_touch in the 2.0 database, so the patch session clears the flag while it moves
their pins and the final session sets it again.

The project's own plan of the ECO (the gates, spares, nets, layers and goals in the record) was then
read by a reviewer with no part in it, who worked the specification's cases through the specification,
the RTL patch and the plan, and evaluated the cone of ``csr_rdata[5]``'s D pin in the ECO'd netlist
against the RTL term over every address (no mismatch; an evaluation, not a proof). Its findings:

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - P1
     - A ``STATUS`` read presented in the cycle in which ``rst_n`` first falls is acknowledged two
       cycles later, still before the reset reaches the register port, and shows the flags from before
       the reset (bit 5 reads 1). The case table's "0 from the first read after the reset" and the Reset
       section did not say where "after" begins.
     - minor
     - The specification names the boundary: a read presented from the first edge with ``rst_n`` low
       on reads 0, an earlier one is answered with the flags from before the reset.
     - The ``reset`` runs present a ``STATUS`` and an ``ERROR`` read in each cycle from L0-2 to L0+2
       around a reset with a flag set; they fail on copies with ``csr_rdata`` or ``csr_ack`` left out of
       the port's reset and with the port's reset a cycle early.
   * - P2
     - 2.0 keeps the ``status[5]`` flop, D tied low, and its output still reaches bit 5 of the read data
       through the ``STATUS`` read term, so a delta that ORs the new term in front of the register
       equals an RTL that drops ``status[5]`` only once that flop is 0. The first delta proof, from
       power-up, ended without an answer on that bit.
     - minor
     - The RTL patch ORs the new bit into the whole snapshot, as the delta does, and the plan says so.
     - ``make metal-delta-proof``: EQUIVALENT from power-up (record "STATUS.ERROR_PENDING as a
       metal-only ECO on the 2.0 database", section Proof of the delta).
   * - P3
     - Three of the plan's figures were off: the decode drives 15 ``STATUS`` bits, not 16; one distance
       was straight-line where the others are Manhattan; the decode inverter is 14 um from c03, not 11.
     - minor
     - Corrected in the record; none changes the choice of cluster c03.
     - The record.

Findings of the reading of release 2.0 that joined this release's work:

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - R1
     - The integration figures read each input's setup time from the timing report's "library setup
       time" line, which is printed with its sign reversed, so each edge named its best input: south
       3.2 ps stated where the model leaves 62.2 ps, west 112 ps where it leaves 59.5 ps. Releases 1.0
       to 2.0 had the same fault.
     - serious
     - The setup is taken as the clock pin's time less the required time, the worst port of an edge
       is the one with the largest setup, and the notes give the corrected figures of every release.
     - ``make test-integration-figures`` rejects the model report with every setup sign reversed; a
       flat timing session of the 2.0 layout finds the same worst input on each edge within 1.4 ps
       of the model (record "Input setup sign in the integration figures").
   * - R2
     - ``signoff/cse.toml`` signed off the 1.06 GHz grade with the 833 ps constraints, so its power
       (95.6 mW) was the logic's at 1.2 GHz plus the memories' at 1.06 GHz, and its drop followed.
     - minor
     - ``cse`` and ``cse_metal`` read ``constraints/cse_func_1060mhz.sdc`` at 943 ps with the same
       budgets, uncertainties and derates; the hand-off SDC stays at 833 ps.
     - Full run of ``cse`` with ``--record`` at 943 ps on the 2.0 layout: SIGNOFF PASS, setup +150.5
       ps at SS, 88.7 mW, drop 0.554% (95.6 mW when timed at 833 ps); ``cse_metal`` recorded the same
       way on the 2.1 layout.
   * - R3
     - ``eco/layout.tcl`` matched a router message code and a record quoted a router line, both the
       tools' own messages outside ``tools/``.
     - minor
     - The matching is in ``tools/eco_hooks.tcl``, the lines in the tools notes, and the records say
       in words what the router reported.
     - ``make test-eco-overflow`` on the 2.0 database through the hook: the crowded delta stopped at
       overflow 21, the clean one passed with 0.
   * - R4
     - The ring owner property behind the two surviving ``FLAGS`` mutants had no proof after two
       attempts.
     - minor
     - A third attempt: the invariants that the argument rests on, asserted and proved with the
       property by induction.
     - See G6: proved by 2-induction (``make flags-proof``).

Review of the smaller outline (release 3.0)
-------------------------------------------

Release 3.0 implements the 2.1 function again in the shader core's smaller slot. Its plan (a die of at
most 27,000 um2, a hold-buffer plan, the pins in the delivered sequence and a power limit) was read once
before the work began, independently of it, with the requirements, the plan, the interface
specification, the integration notes and the 2.0 closure record. The plan was fixed as below.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - A1
     - By the 2.0 rules (channels at the tap rule's 18 um, the band at 65% track use for 2,930
       crossing nets) the die is 149.76 x 183.06 um, 27,415 um2. A first target of 26,400 um2 left a
       63.2 um band at 72% track use, with the band's cells at about 70% of its free area.
     - serious
     - The slot is 27,000 um2 and the plan names the rule that gives way: the 2,930 crossing nets,
       recounted on the 2.0 layout (2,643 to 2,793 by five counts, 2,760 taken).
     - Global route of the chosen outline, in the flow of 70f28bd and of 3159266: the first route left
       one and three gcell edges a track over at the channels' mouths, the routes after the repairs
       none (total 0 by the router and by our congestion map), and detailed routing ended with no
       violation (record "Release 3.0").
   * - A2
     - The requirements set the 1.0 outline from a starting utilization of 48%; the 3.0 outline starts
       near 53%, and a miss of a locked area can't be met by "the best outline that signs off".
     - serious
     - 3.0 is a derivative whose outline comes from the 2.0 layout's figures; the plan, the limits'
       comment and the README say so. A miss would stay in ``signoff/pending`` with its figure.
     - Sign-off ``goals`` in the release run: ``die_area_um2`` 26,994.6 and ``die_aspect_ratio`` 1.198
       passed for ``cse_1200mhz`` and ``cse``; ``signoff/pending`` holds no row.
   * - A3
     - A hold margin cut to the floor plus the flow's correlation with sign-off (0.3 ps) would land
       sign-off near 3.7 ps, under the 6 ps floor, because the margin must cover the loss from the last
       hold repair to sign-off (2.6 ps at 2.0).
     - serious
     - The margin is the floor plus the measured loss, rounded up: 10 ps, measured again on the first
       3.0 route.
     - On the first 3.0 route (flow of 70f28bd) FF hold read +10.4 ps at global route, +8.9 ps after
       detailed routing and +8.3 ps at sign-off, a loss of 2.1 ps; the release layout: +11.5 ps at global route, +9.3 ps after the route and +8.9 ps at sign-off at FF in the release run (record "Release 3.0").
   * - A4
     - Below a core width of about 145.3 um the rule that put each chain's scan pins below its share of
       the core moves ``scan_in[4]``, ``scan_out[4]``, ``scan_in[11]`` and ``scan_out[11]`` past
       register port pins and onto the other layer, and a check against a file regenerated from the
       same floorplan can't see it.
     - serious
     - The south pins are placed in the delivered sequence (``south_scan_after``), and the check
       compares edge, sequence, name and layer with the 2.0 order (``doc/pin_sequence.csv``).
     - ``make pin-order-check`` passes on the 3.0 floorplan, ``make test-pin-order`` rejects the
       swapped ``rr_data[0]`` and ``rr_data[1]`` (both in CI), and ``make final-pin-order`` compares the
       final DEF the same way.
   * - A5
     - A power limit at 2.1's figures left 0.004 mW, where two implementations of one RTL have differed
       by 0.5 mW.
     - minor
     - The limit allows 0.5 mW above 2.1 (100.75 and 89.24 mW), and the plan gives the expected power
       by class.
     - Sign-off ``goals`` in the release run: 99.73 mW at 833 ps and 88.28 mW at 943 ps; the plan
       record expected about 99.6 mW.

The plan record's own figures were then read by a further reader with no part in them, given the
requirements, the plan and the record, who worked the band, the pins, the farthest bank, the drop, the
spare grid, the hold margin and the area through them.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - B1
     - The band's 64.24 horizontal tracks per um count every M2 track and every M6 track. The M2 rail
       doubles take one M2 track in seven, and the M6 strap pairs about 13 tracks in 84, so the band
       has 56.3 tracks per um (52.9 with the 15% held back on M2). On those, 2,760 nets take 73.3% of
       the band as placed, where the 2.0 band, which routed, took 66.5%, and the 65% rule would need a
       75.5 um band and a die over the slot.
     - serious
     - The plan states the band's use in the tracks that the grid leaves, and that 3.0 runs about 7
       points above 2.0. The outline stands only if the global route ends without overflow and the
       detailed route without violations.
     - The global and detailed routes of A1: no overflow after the repairs, no router violation, and
       sign-off ``routing`` and ``drc`` passed on both 3.0 layouts.
   * - B2
     - The plan gave the one-cycle path about 90 um of wire. The lane registers sit towards the west
       edge, so the path from bank 7 under the keep-out is about 220 um (Manhattan) at 3.0.
     - minor
     - The plan gives the farthest bank's distance from the outline record.
     - The plan's text; the slack of the one-cycle paths from ``gen_bank[7]`` is in the figures of the
       release build (``make final-figures``: the worst one-cycle path over every bank keeps +54.9 ps at SS, from ``gen_bank[14]``).
   * - B3
     - The record's count of hold buffers assumes chains reordered along the clock tree's leaves, which
       the plan did not describe, and the plan did not state the 10 ps hold margin.
     - minor
     - The plan's clocking section describes the chains walked again on the built tree, the memory
       clocks hung higher through buffers of their own, and the 10 ps margin with its reason.
     - ``make hold-buffers`` on each stage (record "Hold cells at their cause"): 5,323 hold cells (450.3
       um2) on the release layout against 10,727 (881.4 um2) on the first 3.0 layout and 12,059
       (980.9 um2) on 2.0; the scan shift run through all 16 chains of the final netlist.
   * - B4
     - The record put two banks under the keep-out; by the floorplan's arithmetic bank 6 ends at
       118.09 um, short of the 129.12 um that moves a bank, so only bank 7 does.
     - minor
     - Corrected in the record.
     - The floorplan picture of the release and ``make final-check-placement``.

Findings of the reading of release 2.1 that joined this release's work:

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - S1
     - The record of the ECO'd database's layer resistance quoted the extraction's own message code
       twice.
     - minor
     - The lines are in the tools notes, and the record says in words what the extraction reported.
     - The record "Layer resistance of the ECO'd database" and ``tools/README.rst``.
   * - S2
     - The README had grown to 233 lines, with every closed item of 2.1 in its status.
     - minor
     - The README is short again, and the release narratives are in the release records.
     - The README.
   * - S3
     - ``flow/settings.tcl`` gave the hold margin the reason that the flow's extraction reads FF hold
       about 7 ps better than sign-off's, which was measured on 1.0's first layout.
     - minor
     - The comment gives the reason that holds now: the floor plus the loss from the last hold repair
       to sign-off.
     - ``flow/settings.tcl``; the loss measured on the 3.0 route is in A3's run.
