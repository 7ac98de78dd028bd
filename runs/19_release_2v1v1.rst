====================================================================
19 Release sign-off, version 2.1.1 (the issue 31 mends, both levels)
====================================================================

Commit 310e0ba was cloned into an empty work tree beside the project's
own, with a build folder that held nothing, and built and judged with one
command::

   make signoff SIGNOFF_ARGS="--record -j 14" THREADS=8

The command synthesized the RTL of commit 9ad4b57 at 10.0 ns once, laid
out both levels side by side at 8 threads each, wrote their timing views
and pictures, and then, one level after the other, ran the project's own
checks and ``signoff run`` with ``--record``. It started at 11:45 UTC;
both layouts were done by 11:49, the strip's sign-off ended at 12:20
with its DRC taking 1,553 s, and the derivative's at 12:54, with its DRC
taking 1,692 s. The make command ended with exit 0 after 1 hour 9
minutes. For its first 15 minutes the cores were shared with the first
release run's derivative sign-off (below), and during the derivative's
sign-off with the strip's hand-off and the IHP synthesis that the
hand-off takes.

A first run of the same command on the same commit, in a clone outside
the work folder (10:46 to 12:00 UTC), ended with both levels at SIGNOFF
PASS, but its lock check found no lock to compare beside that clone and
read N/A, so it was not taken as the release run. Both runs made the same
stage files as the trial builds of section 3: the strip's final DEF is
f0eb7af2ac38 and the derivative's c1fe3d5c203e.

1. Sign-off
===========

The strip's sign-off ended with::

   PASS  lock         3 of 3 items passed, 1 s
   PASS  electrical   19 of 19 items passed, 115 s
   PASS  slack        42 of 42 items passed, 118 s
   PASS  frozen       3 of 3 items passed, 178 s
   PASS  clocks       16 of 16 items passed, 180 s
   PASS  power        4 of 4 items passed, 356 s
   PASS  mutants      2 of 2 items passed, 415 s
   PASS  ir           2 of 2 items passed, 415 s
   PASS  lvs          10 of 10 items passed, 743 s
   PASS  drc          3 of 3 items passed, 1553 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  faults       1 of 1 items passed, 82 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS cce: 31 passed; not applicable: rebuilt, levels, record

and the derivative's with::

   PASS  lock         3 of 3 items passed, 1 s
   PASS  electrical   19 of 19 items passed, 113 s
   PASS  slack        42 of 42 items passed, 120 s
   PASS  frozen       3 of 3 items passed, 197 s
   PASS  clocks       16 of 16 items passed, 216 s
   PASS  power        4 of 4 items passed, 396 s
   PASS  ir           2 of 2 items passed, 474 s
   PASS  mutants      2 of 2 items passed, 483 s
   PASS  lvs          10 of 10 items passed, 858 s
   PASS  drc          3 of 3 items passed, 1692 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  faults       1 of 1 items passed, 73 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS cce_2x1: 31 passed; not applicable: rebuilt, levels, record

Every other group passed as well (lines left out above). ``make
signoff`` then printed both verdicts::

   == verdicts
   SIGNOFF PASS cce: 31 passed; not applicable: rebuilt, levels, record
   SIGNOFF PASS cce_2x1: 31 passed; not applicable: rebuilt, levels, record

Both levels' figures were written to ``runs/signoff.csv`` (commit
6b089e7). The GDS files are ed8dbd0657a7 (strip) and 2a31ebed4e75
(derivative). Both frozen checks held pins, pin order and outline, and
each caught its moved-pin fault. The mutant draw caught 27 of 30 and 16
of 20 on each level; its new survivor, mutant 110 in the pivot unit's
``sat``, fails the unit benches (``tb/README.rst``, section 7.8). Line
and branch coverage read 98.6% and 97.7%.

The own checks printed::

   strip       PASS: floorplan and scan targets
               func ss clk 8728 3.462 0.431 0.439 0.442 pass
               ss 512 0.557 g_bank[1].u_bank.cap0[9]$_DFF_P_/D
               SCAN PASS  8 chains, 1301 shift cycles
               XPROP PASS  control outputs known from reset assertion to 5393.8 ns
               ID read back from the revision ties: 0x0CCE0002 (revision 0x0002)
               spare_reserve: 1720 spares, 0 used (none), 1720 free
   derivative  PASS: floorplan and scan targets
               func ss clk 8736 3.466 0.398 0.471 0.481 pass
               ss 512 0.372 g_bank[1].u_bank.cap1[47]$_DFF_P_/D
               SCAN PASS  8 chains, 1302 shift cycles
               XPROP PASS  control outputs known from reset assertion to 5393.8 ns
               ID read back from the revision ties: 0x0CCE0002 (revision 0x0002)
               spare_reserve: 1800 spares, 0 used (none), 1800 free

The table below gives both levels from this run
(``scripts/level_table.py``).

.. include:: ../doc/generated/levels_2v1v1.rst

2. The change and what it cost
==============================

The RTL of commit 9ad4b57 adds one register to the pivot unit (``sat``,
behind its hold gate: 8,750 register bits against 8,749), the clamp
compares' OR in front of it, and one AND term each on the sequencer's
``vec_release`` and ``sat_other``. Synthesis at 10.0 ns gave 51,750 cells
by sign-off's count (release 2.1: 51,443), and the IHP reference 65,110
cells (65,087),
proved equivalent to the RTL (exit 0). Both levels were laid out from the
RTL, so every placement, tree and route moved. The table below sets the
strip against release 2.0's layout, which release 2.1 kept.

.. list-table:: The strip, release 2.0 (run 16) and release 2.1.1 (run 19)
   :header-rows: 1

   * - figure
     - release 2.0
     - release 2.1.1
   * - worst setup item at ss
     - +0.274 ns (register setup)
     - +0.036 ns (recovery of ``spare_c31_dff1``); register setup
       +0.119 ns
   * - worst hold at ff
     - +0.073 ns
     - +0.064 ns
   * - own clock check at ss: insertion, skew, spread, slew
     - 3.494, 0.363, 0.507, 0.465 ns (branches 0.25 ns late)
     - 3.462, 0.431, 0.439, 0.442 ns (branches 0.15 ns late)
   * - clock-pin slew at tt
     - 134.0 ps
     - 142.5 ps
   * - read capture, model 3 ns scaled to ss
     - +0.257 ns
     - +0.089 ns
   * - read hold at ss
     - 0.432 ns
     - 0.557 ns
   * - logic power
     - 65.22 mW
     - 63.92 mW
   * - IR drop
     - 0.93%
     - 0.94%
   * - wire
     - 5.258 m
     - 5.189 m
   * - cells placed, standard-cell area
     - 67,870, 655,908 um2
     - 67,569, 653,337 um2
   * - spares
     - 1,760 in 44 clusters
     - 1,720 in 43 clusters
   * - mutants, all and control
     - 27 of 30, 17 of 20
     - 27 of 30, 16 of 20

Cells and area by unit of both levels are given below
(``scripts/unit_table.py`` on the two final DEFs of this run).

.. include:: ../doc/generated/units_2v1v1.rst

The derivative reads setup +0.662 ns and hold +0.087 ns (release 2.1:
+0.309 and +0.084 ns), the own check 3.466 ns of insertion (3.402 ns),
the read capture +0.077 ns (+0.137 ns), and logic power 63.46 mW
(63.53 mW).

3. Trials before the run
========================

Commit 9ad4b57 was laid out on a clean clone at 8 threads. Sign-off's
slack, electrical, clocks and frozen checks passed on both levels, and so
did the own floorplan, clock, read hold, spare and revision checks but
one: the strip's own clock check read 3.617 ns of
insertion at ss at ``g_bank[1].u_bank.cap0[41]``, against 3.5 ns. The tree
stage's and the ECO stage's balance logs and the clock paths of the
latest pins gave the cause. The new placement puts 526 registers on the
bank 1 channel tap (326 in release 2.0), whose tree needs three leaf
levels. On extracted wires that tap's group is the latest (3.380 ns
mean, against 3.234 ns in release 2.0), and the read capture branches
are balanced 0.25 ns after it. Two trials from the same placement
followed, each through the own clock check and sign-off's partial
checks.

.. list-table:: Strip trials from the layout of 9ad4b57
   :header-rows: 1

   * - change
     - latest group, ECO stage (ns)
     - insertion at ss (ns)
     - read capture, scaled model (ns)
   * - none (branches 0.25 ns late, tolerance 0.20 ns)
     - 3.380
     - 3.617, fails
     - +0.075
   * - tree stage's balance tolerance 0.40 ns
     - 3.335
     - 3.520, fails
     - not run
   * - branches 0.15 ns late
     - 3.339
     - 3.462, passes
     - +0.089

Commit 310e0ba took the third, the derivative's value since release 2.1.
The floorplan document, section 14, gives the figures at every corner.

4. Hand-off and CI
==================

``make handoff handoff-check`` and ``make handoff-tables`` were run for
each level in the run's work tree at commit 310e0ba after ``make
ihp-synth``, whose netlist the hand-off carries (420bb42eb52f), from each
level's own sign-off folder. Both read-backs printed ``READBACK PASS  4
slack figures, 0 failures``, and the datasheets' generated tables were
written again from them.

CI (``make ci`` on a clean clone of 310e0ba) passed 9 of 9 steps in
390 s during the first release run's layout stages.

5. What failed or went unchecked
================================

- The first release run's lock check read N/A (section 1); run 19 is the
  release run.
- The ECO stages were not run on the release 2.1.1 RTL; no patch logic
  exists for it, and they run as released at commit 3c3bb07.
- Power by unit (``make power-budget``) was made for the strip
  (``doc/power.rst``, section 8), not for the derivative.
