==============================
Chilkat-CCE plan review record
==============================

1. Findings
===========

The plan was reviewed before design work, against the requirements and the
plan alone, by working concrete cases through it. Every finding below was
fixed in the plan before the RTL was written. The table
gives the failing case, its severity, the fix, and the test or run that
covers it.

.. list-table:: Review findings
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - ID
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A rotated element is the sum of two products. With rotation (0,1) and
       the pair W[0,2], W[1,2] in bank 2, reads at edges 0 and 1 and a
       second product one cycle late put the writes at edges 10 and 11, so
       a pivot read misses the bypass window and takes a stale element.
     - high
     - Redundant bank stage removed (one product in 8 cycles). Reads are
       ordered so every element is written at most 9 cycles after its own
       last read, and a pivot read follows the element's last lane read.
     - RTL assertion on every element's read-to-write latency in the
       rotation phase; directed cases with a pivot element in each cycle
       of the bypass window, pair in one bank and in two
   * - R2
     - Back substitution with L^H gives X = L^-H V_K = T^H. Sent as
       computed, the link carries conj(T), and for a random 32-coil case
       with K = 4 the compressed noise covariance is off by up to 0.3.
     - low
     - The word sent for T[k][c] is conj(X[c][k]), in the model too.
     - model self-check T R T^H = I; testbench compares every cmp word
       with the model
   * - R3
     - A reset during a register access clears data that the other domain
       still reads: a ring write whose address and data are cleared by
       ring_rst_n before the core samples them writes 0 to register 0.
     - high
     - Held crossing data (address, write data, read data) has no reset.
       An access in flight when either reset asserts completes with its
       own data or is answered not-ready.
     - reset runs at the minimum length, each reset alone and both, in
       each cycle of a ring transfer, from a random start; crossings check
   * - R4
     - The Gauss form's pre-adds overflow 24x18 multipliers: a = b =
       0x7FFFFF gives a + b = -2, so a full-scale element returns with the
       wrong sign and no saturation flag.
     - high
     - Operands stay 24 x 18. The real multipliers are 25 x 18 for
       c(a + b) and 24 x 19 for a(d - c) and b(c + d).
     - lane unit bench at full-scale operands and at theta = phi = pi/4;
       model comparison in the top-level testbench
   * - R5
     - With the whole output unit gated, the register file's synchronizer
       never sees the ring write that starts a job.
     - medium
     - Only cce_out is gated. cce_regs and every synchronizer run on the
       free clock.
     - testbench starts every job from reset with all gates closed;
       crossings check
   * - R6
     - A rank-deficient noise covariance passes a test for a positive
       pivot: with N_noise = 31 about half of random trials factor with a
       last pivot of a few LSB, and noise becomes the dominant eigenvector.
     - medium
     - Abort when a pivot is at or below its original diagonal times
       2^-m (m set over the ring). A start with N_noise < 32 is refused.
     - directed runs with N_noise = 31, a duplicated coil and N_noise = 32
   * - R7
     - The sky130 memory model drives X after every rising edge. A
       capture register held by a cmp_ready stall captures X on sky130 and
       the right word on IHP, and the IHP equivalence proof cannot see it.
     - low
     - The capture register loads on every edge after a read. Stalls act
       only where reads are issued, behind a skid buffer at least as deep
       as the read-to-cmp_data latency.
     - testbench with random cmp_ready back-pressure, K = 4 and K = 16
   * - R8
     - A 4:1 core of 4,863.6 x 1,215.9 um with a 10 um margin gives a die
       of 3.951:1, outside 3.96 to 4.04.
     - low
     - The die is sized 4:1 first and the core derived inside it.
     - floorplan check script in CI; sign-off goal die_aspect
   * - R9
     - Budget correction: the macro's read data leaves about 4.3 ns to the
       capture register at ss, not 5.5 ns.
     - none
     - Budget corrected; the capture register stands beside the pins.
     - placed and signed-off timing of the bank read paths

2. Cases from a second reading of the plan
==========================================

A second reading of the plan and requirements, without any run, gave four
more cases. Each was checked against the design as it stood and is listed
with its outcome.

.. list-table:: Second-reading cases
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - ID
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - A quiet coil (every sample 7 + 7j, product shift 8) rounds every
       product to 0, so R(7,7) = 0 and its limit is 0 x 2^-m = 0. A rule
       that aborts only below the limit lets rsqrt(0) through, and the
       quiet coil gets the largest whitening gain.
     - high
     - A pivot that is zero or negative, or at or below its limit, aborts
       the job with the pivot error.
     - model cases quiet_coil and limit_zero in the testbench's pivots
       run, which passes
   * - S2
     - After an abort, calibration vectors still held by the ingest, or
       still offered by the receiver, would count as the next job's first
       noise vectors.
     - medium
     - While no job runs the link is ready and samples are discarded. The
       store is cleared at start and on abort, and a job counts only
       vectors whose first beat arrives after its start.
     - testbench aborts run offers samples after every abort, and the
       next job's result equals the model's (passes)
   * - S3
     - Strongly correlated coils make W close to g g^H. Jacobi gathers the
       whole trace in one diagonal element, which can pass 2^31 - 1 while
       every element of W fits, and the clipped element corrupts the
       dominant eigenvector.
     - high
     - The block chooses a power-of-two scale of C so that Z and the trace
       of W fit in 32 bits, and reports it in STATUS.
     - model case correlated (saturates without the scale, scale 5 with
       it) in the testbench's resets run, which passes
   * - S4
     - Macro read data becomes invalid after the next rising edge, at which
       the capture register loads. Clock skew of up to 0.6 ns lets the
       register's clock arrive after the macro's, and timing analysis,
       which launches dout from the falling edge, does not see the race.
     - high
     - A flow check at every corner holds the capture register's clock
       lag plus its hold time below the macro's output hold after the
       rising edge, and the clock tree is built to meet it.
     - flow check on the final layout, run by make signoff; passes at
       every corner, worst margin 0.40 ns at ss, against the model's
       1.0 ns output hold, which the kit calls arbitrary (estimate)

3. Outcomes on the release layout
=================================

Each finding keeps its test or run. The table below gives the outcome of
each on the release sign-off run (``runs/11_release_signoff.rst``, commit
52b5dc6) and, for the unit testbenches, on the CI run of the same commit.

.. list-table:: Outcomes on the release layout
   :header-rows: 1
   :widths: 8 52 40

   * - ID
     - test or run
     - outcome
   * - R1
     - RTL latency assertion in every testbench run; crossbar unit
       testbench over every cycle of the bypass window (``make ci-unit``)
     - bench passes, 12 of 12; unit testbench passes in CI
   * - R2
     - model self-check; word-by-word comparison of every cmp word in
       every testbench run
     - bench passes, 12 of 12
   * - R3
     - testbench runs reset_sweep and resets; sign-off crossings check
     - bench passes, 12 of 12; crossings passes, 5 of 5
   * - R4
     - lane and pivot unit testbenches at full scale and pi/4
       (``make ci-unit ci-pivot``); model comparison at the top level
     - unit testbenches pass in CI; bench passes, 12 of 12
   * - R5
     - every testbench run starts its jobs from reset with all gates
       closed; crossings check
     - bench passes, 12 of 12; crossings passes, 5 of 5
   * - R6
     - testbench runs pivots and errors
     - bench passes, 12 of 12
   * - R7
     - testbench run stalls, with random cmp_ready back-pressure at K = 16
     - bench passes, 12 of 12
   * - R8
     - floorplan check (``make signoff``); sign-off goal die_aspect
     - floorplan check passes; die aspect 4.000
   * - R9
     - signed-off timing of the bank read paths
     - slack passes, worst setup +1.213 ns over all paths; the macro
       paths are estimates, since the SRAM views are typical only
   * - S1
     - testbench run pivots (quiet_coil, limit_zero)
     - bench passes, 12 of 12
   * - S2
     - testbench run aborts
     - bench passes, 12 of 12
   * - S3
     - testbench run resets (case correlated)
     - bench passes, 12 of 12
   * - S4
     - SRAM read hold at the capturing edge, flow check at every corner
     - passes, worst margin 0.540 ns at ss (estimate on the model's
       1.0 ns output hold)

4. Findings on release 1.1
==========================

The review of release 1.1 gave five findings. Each is listed with its fix
and the test or run that covers it; the outcomes on the release 1.2 layout
are in section 5.

.. list-table:: Findings on release 1.1
   :header-rows: 1
   :widths: 5 35 32 28

   * - ID
     - finding
     - fix
     - covered by
   * - T1
     - The floorplan sized the die from the synthesized cell area, so the
       outline moved 2.88 um against release 1.0 and pins by up to 2.9 um.
     - Die, core and every pin are fixed figures of the floorplan, from
       release 1.1's hand-off layout (floorplan document, section 9).
     - sign-off's frozen check (pins, pin order, outline) against the
       committed start layout, and the fault moved_pin, which it catches
   * - T2
     - The ECO stage read -0.102 ns at ss where sign-off read +0.133 ns on
       the same layout.
     - The cause was the router's extraction (6.6% more capacitance). The
       ECO and final stages extract with sign-off's extractor and rules
       (timing review document, section 2).
     - comparison of the worst 100 endpoints at each corner; the ECO
       stage's last view against sign-off on the release layout
   * - T3
     - Mutants 23 and 27 (the output peak's part selection) were seen only
       by the sequencer's hold assertion.
     - Sequencer unit bench cases lone_lane0 and held_part.
     - tb/unit/seq_peak.sh: both cases pass on the RTL, and each mutant
       fails an output check with the assertions off
   * - T4
     - The route stage's repair margins (0.30 ns, 20%) were round
       numbers.
     - Setup margins set from the measured gaps: route 0.20 ns, ECO
       0.02 ns; hold and slew margins kept, with reasons (timing review
       document, section 3).
     - the ECO stage's view against sign-off on the release layout
   * - T5
     - Setup at ss fell from +1.213 to +0.133 ns on u_seq.jr_k[3] to
       u_seq.rd1_addr[16].
     - Not the sequencer's clock gates (both registers ungated); the
       stages' setup repair went by a scan_en path that sign-off never
       times. Setup from scan_en is cut in every stage (timing review
       document, section 4).
     - sign-off slack on the release layout; slack at the release 1.3 tap
       points (timing review document, section 5.2)

5. Outcomes of the release 1.1 findings on release 1.2
======================================================

The table below gives the outcome of each finding of section 4 on the
release 1.2 sign-off run (run 14, commit da7c640).

.. list-table:: Outcomes on the release 1.2 layout
   :header-rows: 1
   :widths: 8 52 40

   * - ID
     - test or run
     - outcome
   * - T1
     - sign-off frozen check (pins, pin order, outline) and fault
       moved_pin
     - frozen passes with 0 changes in each item; the fault is caught
   * - T2
     - ECO stage's last view against sign-off
     - ECO stage +1.412 ns setup at ss against sign-off's +1.413 ns;
       hold at ff +0.089 ns against +0.071 ns (the view is up to 25 ps
       optimistic on input ports, inside the 0.05 ns hold margin)
   * - T3
     - tb/unit/seq_peak.sh with mutants 23 and 27
     - both cases pass on the RTL; each mutant fails an output check
       (sign-off's mutant draw still counts both as survivors, since it
       runs the locked testbench only)
   * - T4
     - route and ECO stages with the new margins
     - sign-off passes with setup +1.413 ns
   * - T5
     - sign-off slack; slack at the release 1.3 tap points
     - setup +1.413 ns at ss; tightest tap point cmp_ready's first gates
       at +2.403 ns (timing review document, section 5.3)

6. Findings on release 1.2
==========================

The findings below were raised on the release 1.2 layout and its IHP
reference, and each is answered by a run or a check of release 1.3.

.. list-table:: Findings on release 1.2
   :header-rows: 1
   :widths: 8 62 30

   * - ID
     - finding
     - answered by
   * - U1
     - The IHP reference's worst data path with the library's 1k wire
       load read -0.027 ns at u_pivot.rem_q[32] (release 1.1: +0.067 ns)
       after synthesis picked other cells for the revision-bit RTL. The
       cause is to be found in the IHP synthesis, not the RTL.
     - IHP synthesis and static timing of the release 1.3 RTL, with and
       without the wire load; equivalence; sign-off's design, bench and
       size checks on cce_ihp
   * - U2
     - The trial's counter flops lay far from their targets, with
       +1.404 ns at ss. The new paths need their slack at every corner
       and mode on the release layout, with their wire length, and the
       design's worst paths beside release 1.2's.
     - the ECO's report stage (``make eco-reports``) on the release
       layout
   * - U3
     - The own clock check's insertion at ss is 3.441 ns against
       3.5 ns, so the ECO must leave the clock's wires alone.
     - the route holds every clock net (floorplan document, section
       11.3); the report stage compares each clock net's wiring and each
       sink's latency with release 1.2's; the own clock check

7. Outcomes of the release 1.2 findings on release 1.3
======================================================

The table below gives the outcome of each finding of section 6 on the
release 1.3 sign-off run (run record 15) and on the IHP reference of the
release 1.3 RTL.

.. list-table:: Outcomes on the release 1.3 layout
   :header-rows: 1
   :widths: 8 52 40

   * - ID
     - test or run
     - outcome
   * - U1
     - IHP synthesis, static timing with no wire model and with the 1k
       wire load, equivalence, and cce_ihp's design, bench and size
       checks (``runs/ihp_reference.rst``, section 8)
     - closed: synthesis had credited the cmp_ready port with an estimated
       clock tree (1.25 ns) and aimed at zero slack against its own wire
       estimate. It now times ideal clocks with a late derate 5% above
       the constraints'. Worst data path +0.380 ns with the 1k wire load
       and +0.843 ns with none; proved equivalent (exit 0); design, bench
       and size pass
   * - U2
     - the report stage on the release layout (timing review document,
       section 5.4)
     - the patch's paths meet at every corner and mode, the tightest
       +1.937 ns of setup at ss from cmp_ready to the counter (2,082 um of
       wire) and +0.333 ns of hold at ff; the counter flops lie 30.8 um on
       average from their D drivers. The 503 um of the trial was the
       distance of the counter site from the mapper's first targets,
       where the patch would sit among its taps, and it is the same here.
       The design's worst paths are release 1.2's (setup +1.419 ns,
       hold +0.072 ns)
   * - U3
     - the route with every clock net held, the report stage's clock
       wiring and latency comparison, the own clock check
     - no clock net's wiring changed (0 of 1,704); the latest clock
       arrival at ss rose 18 ps to 3.460 ns by coupling from rerouted
       nets, and the own clock check passes (insertion 3.459 ns, skew
       0.519 ns, tree slew 0.449 ns at ss)

8. Findings on release 1.3
==========================

The findings below were raised on release 1.3 and its records, and each
is answered by a change, a test or a run of release 2.0.

.. list-table:: Findings on release 1.3
   :header-rows: 1
   :widths: 8 46 46

   * - ID
     - finding
     - answered by
   * - V1
     - A second mutant draw (seed 2) caught 22 of 30, under the bar, and
       its twelve survivors were listed but not answered.
     - the seed 2 draw run again on the RTL of release 1.3, which release
       2.0 keeps: 21 of 30 and 16 of 20, 13 survivors (mutant 21 was
       undecided this time); each answered by a unit check that fails on
       it (8) or a proof with a control that fails (5)
       (``tb/README.rst``, sections 7.5 to 7.7)
   * - V2
     - Release 1.3's first commit (ed45758) failed CI's placement.
     - each commit of release 2.0 that changed the constraints, the
       flow or the checks (f3f41aa, 370e5c3, b1a294d, 2213420 and the
       release commit 65c49a9) was taken through ``make ci`` in a clean
       clone with an empty build folder, and each passed 8 of 8 steps
       (597 to 1,086 s, the longer ones beside the release run)
   * - V3
     - The register totals of the microarchitecture document were
       derived, not counted.
     - scripts/count_registers.py on the synthesized netlist of the
       release 2.0 RTL: 8,749 bits, 7,733 behind a gate, 749 free on
       clk, 267 on ring_clk, against 8,891 declared; the 142 removed
       bits are listed with their reason ("Chilkat-CCE microarchitecture
       and unit ports", section 11)
   * - V4
     - Tags do not reach the repository, and none of v1.0 to v1.3 is in
       it. At a3c8d27, runs/signoff.csv still held release 1.2's figures.
     - the README names each release by the commit of its README, whose
       runs/signoff.csv holds that release's record: release 1.3 rebuilds
       from a0179df

9. Release 2.0 order
====================

The order of the 100 MHz grade was reviewed before it was filed
("Chilkat-CCE architecture plan: design review", section "Release 2.0
order"). The table below names each of its findings with the test or run
of release 2.0 that covers it, and the outcome.

.. list-table:: Release 2.0 order and its coverage
   :header-rows: 1
   :widths: 6 34 60

   * - ID
     - covered by
     - outcome
   * - S1
     - trial table in the timing review document, section 6
     - release 1.3's layout at 10.0 ns: 638 endpoints fail in ten groups
       by unit and class, each with its worst slack, total and cause;
       every group meets in the trial from the RTL after synthesis at
       10.0 ns and repair, with no RTL change
   * - S2
     - placed and signed-off port slack; the stall runs of the bench
     - ``cmp_ready``'s first gates read -0.123 ns on release 1.3's layout
       at 10.0 ns; laid out from the RTL, the output unit sits under the
       north pins and the group meets (run record 16, section 2); the
       runs ``stalls`` and ``out_stalls`` pass, and the RTL and its
       reservation are unchanged
   * - S3
     - the period goal of signoff/cce.toml and a patched copy
     - SDC and design.json at 10.0 ns in commit f3f41aa; the goal
       period_clk_ns at most 10.0 passes in run 16, and a copy patched
       to keep 12.5 ns (tests/faults/period_12v5.patch) fails it (run
       record 16, section 1); sign-off takes no fault in its goals, so
       this is shown by a run of the copy, not by a [[fault]] entry
   * - S4
     - power by class in run record 16, section 3
     - logic power 65.23 mW against the 68.75 mW goal and 64.03 mW for
       release 1.3's layout scaled to 100 MHz; the 1.20 mW above it are
       priced by class and fix in "Chilkat-CCE sky130 power budget",
       section 7 (synthesis at 10.0 ns +0.38, repair +0.86, registers
       +0.27, tree -0.18, spares -0.13); no clock gate removed, 7,733 of
       8,749 bits gated
   * - S5
     - bench_vector_cycles; the stall runs
     - no RTL change, so no look-ahead and no deeper issue pipeline:
       264 cycles a vector and 128 a rotation, and the output unit's
       reservation stays equal to the issue depth
   * - S6
     - "Chilkat-CCE sky130 SRAM read timing", sections 5 and 6
     - with the kit model's 3 ns scaled to ss the capture missed by
       0.111 ns on release 1.3's layout; the capture branches are now
       balanced 0.25 ns late, and the release layout meets it by
       +0.257 ns with 0.432 ns of read hold at ss; the 100 C view is a
       characterization error of the kit's temperature rule
   * - S7
     - README, hand-off SDC and datasheet
     - 10.0 ns was met, so the release is the 100 MHz grade, and the
       hand-off's SDC and the datasheet give 10.0 ns
   * - S8
     - a clean full clone's base build; README
     - the ECO stages stand behind ``make eco-release``; [frozen] keeps
       no base_layers, and the resized-cell fault is gone; the base
       moved to release 2.0 (commit 760e4e0, final DEF 8e1639fa5c67) in
       commit 7c9b8be, and ``make base`` on a clean full clone of that
       commit made it again with every stage's SHA-256 as released (run
       record 16, section 5); releases are named by commit in the README

10. Release 2.1 order
=====================

The order of the 2:1 derivative was reviewed before it was filed
("Chilkat-CCE architecture plan: design review", section "Release 2.1
order"). The table below names each of its findings with the test or run
of release 2.1 that covers it, and the outcome.

.. list-table:: Release 2.1 order and its coverage
   :header-rows: 1
   :widths: 6 34 60

   * - ID
     - covered by
     - outcome
   * - D1
     - trial table in the floorplan document, section 13.2
     - two arrangements that fit the 3,542 um core were laid out through
       placement, the tree and global route: A, the strip's with a
       688 um centre region, and B, the bank columns spread 270 um apart;
       B was taken by its figures (setup at global route +0.073 ns
       against -0.023 ns, crossbar's longest net 761 against 837 um)
   * - D2
     - ``signoff lock`` on the copy commit; README
     - the locked limits of the derivative were copied alone in commit
       d931b9a, whose lock check passes; the README's release table names
       the commit from which each release signs off again
   * - D3
     - the strip's stage digests at 8 threads on each flow change; CI
     - one make variable, LEVEL, selects the settings, outline table,
       start DEF and folders, and the floorplan and clock checks read the
       level's rules; after each flow change (commits afbd46f, fccc012,
       1c30d9d and 2a3faf0) the strip's eight stage files were made again
       at 8 threads from a copy of the tree and equalled
       flow/settings/base_2v0.sha256; CI runs the derivative's floorplan,
       placement and early checks (``make ci-2x1``)
   * - D4
     - ``make LEVEL=cce_2x1 handoff handoff-check``
     - the full set, a pin table file included, in a folder of its own
       (``build/handoff_2x1``) from the derivative's own sign-off folder
       and limits; its read-back passed (4 slack figures), as did the
       strip's; the derivative's datasheet has generated tables of its
       own and the strip's stay as released (run record 17, section 7)
   * - D5
     - a clean full clone's ``make base LEVEL=cce_2x1``
     - the derivative's base is release 2.1's layout from commit 01f78b3
       with its own digests (flow/settings_2x1/base_2v1.sha256); a clean
       full clone made it stage by stage with every SHA-256 as released
       in 13 minutes, once the strip's synthesis was made first in the
       base's own folder (commit 8d42e53 fixed the first attempt, which
       stopped at synthesis)
   * - D6
     - the derivative's sign-off at 10.0 ns
     - 10.0 ns met on the derivative: setup +0.309 ns at ss, hold
       +0.084 ns, SIGNOFF PASS (run 17); the shared SDC keeps 10.0 ns,
       and nothing is pending
   * - D7
     - release run log (run record 17)
     - the sign-offs ran one after the other in run 17 (the strip 20:21
       to 21:50 UTC, its DRC 4,593 s; the derivative 22:02 to 23:18, its
       DRC 4,302 s), after both layouts were made side by side
   * - D8
     - ``make eco-release ECO_DIR=eco/none`` on the 2.0 base
     - the ECO stages took an empty change after four fixes (commit
       be26381) and kept every cell (407,373), net (68,291) with its
       wires, and all 54 mask layers; the GDS equals the base's byte for
       byte; the path and clock reports are not made for a change without
       pin changes (run record 17, section 6)

11. Release 2.2 order (SRAM views)
==================================

The order of the SRAM macro's timing views was reviewed before it was
filed ("Chilkat-CCE architecture plan: design review", section "Release
2.2 order"). None of its findings is covered yet, because no order has
been filed and the level ``cce_sram`` has no configuration in this
project. Its limits file (signoff/cce_sram.limits.toml) is present as
locked. The table below names each finding with its fix and the test or
run that is to cover it.

.. list-table:: Release 2.2 order and its coverage
   :header-rows: 1
   :widths: 5 30 30 20 15

   * - ID
     - finding
     - fix
     - to be covered by
     - outcome
   * - V1
     - The kit holds the macro at tt alone, in an analytical view that
       the kit's own model contradicts, and a locked tt corner would tie
       sign-off's reference check to that view.
     - The lock keeps ss and ff. A tt corner is the project's to add,
       once characterized figures decide it.
     - the ``cce_sram`` configuration and its sign-off run
     - not covered
   * - V2
     - Sign-off would simulate the characterized netlist one bus bit at
       a time, about 840 transients a corner and over 400 h for the
       whole array.
     - A timed run picks the netlist. A reduced netlist is named and
       shown within 2% of the whole extraction at each corner's binding
       points, and ``cce_sram`` signs off first in ``make signoff``.
     - the timed run, the reduction table and the release run
     - not covered
   * - V3
     - scripts/check_macro_hold.py takes the hold from the model's
       arbitrary T_HOLD (1 ns) at every corner, and a minimum on the
       falling-edge arc is timed half a cycle from the edge that causes
       the change.
     - The earliest change is an arc from its own edge, and the own
       check reads its limit per corner from the views and fails where
       a view gives none.
     - sign-off's hold at ff and a failing run of the own check
     - not covered
   * - V4
     - Index ranges sized from what the layouts present are circular,
       and scripts/macro_views.py removes every max_transition.
     - The indexes reach the SDC's 1.0 ns data and 0.5 ns clock slew
       and the largest dout load, max_transition stays, the new views
       bypass the stripping and the 40 ps exception goes.
     - sign-off's electrical group
     - not covered
   * - V5
     - Calibration cells run on plain SPICE are judged against the 25%
       bar, and a wrong-corner fault is too coarse to prove the check.
     - Calibration goes through the macro's extraction path with a 10%
       bar, and a method fault near the bar is seen to fail.
     - the reference check and its planted fault
     - not covered
   * - V6
     - Synthesis reads the macro's Liberty, so new views change the
       synthesized netlist.
     - The netlist may change and is proved equivalent as before, and
       the derivative still takes the strip's.
     - equivalence in the flow
     - not covered

The review worked from the read figures of releases 2.0 and 2.1: margins
of +0.257 ns on the strip and +0.137 ns on the derivative over the kit
model's 3 ns scaled to ss, with the capture branches 0.25 and 0.15 ns
late. On the release 2.1.1 layouts the margins are +0.089 ns and
+0.077 ns, with the branches 0.15 ns late on both levels ("Chilkat-CCE
sky130 SRAM read timing", section 6.3).
