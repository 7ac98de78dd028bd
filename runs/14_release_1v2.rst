=====================================
14 Release sign-off, version 1.2
=====================================

Commit da7c640 was cloned into an empty work tree, with a build folder
that held nothing, and built and judged with one command::

   make signoff SIGNOFF_ARGS=--record THREADS=8

The command synthesized the RTL, built the layout through the ECO stage,
wrote the timing views and the picture, ran the project's own checks and
then ``signoff run signoff/cce.toml --record``. It took 92 minutes (01:28
to 03:00 UTC) on 15 cores, which it shared with the trial ECO's sign-off
and a CI run; its DRC took 4,206 s. The make command ended with exit 0.
The final DEF's SHA-256 is 93c25f690c03...

Release 1.2 is the ECO-ready base: the outline and every pin are fixed
figures of the floorplan, equal to release 1.1's hand-off, and the layout
carries 2,084 spare cells and 16 revision tie cells. The function is that
of release 1.1, and the locked testbench is unchanged.

1. Sign-off
===========

The sign-off's last lines were::

   PASS  frozen       3 of 3 items passed, 627 s
   PASS  slack        42 of 42 items passed, 641 s
   PASS  clocks       16 of 16 items passed, 852 s
   PASS  power        4 of 4 items passed, 1030 s
   PASS  ir           2 of 2 items passed, 1267 s
   PASS  lvs          10 of 10 items passed, 2388 s
   PASS  drc          3 of 3 items passed, 4206 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        8 of 8 items passed, 0 s
   PASS  faults       1 of 1 items passed, 90 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS cce: 31 passed; not applicable: rebuilt, levels, record

The frozen check held pins, pin order and outline against release 1.1's
hand-off layout with 0 changes each, and the fault moved_pin (one pin
moved 5 um in a copy of the final DEF) was caught by it. The own checks
printed::

   PASS: floorplan and scan targets
   PASS: clock insertion, skew and slew
   PASS: SRAM read data holds past every capturing edge
   SCAN PASS  8 chains, 1303 shift cycles
   XPROP PASS  control outputs known from reset assertion to 5393.8 ns

The slack per mode and corner, from the run's report, is listed below.

.. list-table:: Worst slack per mode and corner, ns
   :header-rows: 1

   * - mode
     - corner
     - setup
     - hold
   * - func
     - ss_100C_1v60
     - +1.413
     - +0.356
   * - func
     - tt_025C_1v80
     - +3.951
     - +0.147
   * - func
     - ff_n40C_1v95
     - +4.593
     - +0.071
   * - shift
     - ss_100C_1v60
     - +19.300
     - +0.356
   * - shift
     - tt_025C_1v80
     - +22.701
     - +0.147
   * - shift
     - ff_n40C_1v95
     - +23.343
     - +0.071

2. What changed
===============

- Outline and pins: the floorplan reads die, core and every pin's layer
  and rectangle from a table generated from release 1.1's final DEF
  (floorplan document, section 9), and sign-off's frozen check holds
  them.
- Spare cells: 43 grid clusters of a fixed 40-cell mix, and spare sites
  of the planned release 1.3 change (a counter site of 266 cells beside
  START, AND-OR gates beside each answer register, buffers beside the
  tapped registers), 2,084 cells and 17,777 um2 with their 134 tie cells
  (floorplan document, section 10; ``doc/generated/spares.rst``).
- Revision bits: the ID register's bits 15:0 come from 16 tie cells of
  their own, one per bit, held through synthesis and layout.
- Timing: the ECO and final stages extract with sign-off's extractor and
  rules, the stages no longer repair setup paths from scan_en, and the
  repair margins follow the measured gaps (timing review document). The
  worst setup at ss rose from +0.133 to +1.413 ns.
- Clock tree: a tap or gate whose sinks spread over more than 250 um
  drives them through leaf buffers, which brought the clock-pin slew at
  tt from up to 155 ps on the first spare layouts to 131.6 ps.

3. Before and after
===================

The table below sets release 1.1 (run 12, commit 07f610a) beside release
1.2 (this run). Power by class comes from ``make power-budget`` on each
run (``doc/power.rst``).

.. list-table:: Release 1.1 against release 1.2
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2
   * - die, core
     - 5036.48 x 1259.12 um, core from (10.12, 10.88)
     - the same (frozen check: 0 changes in outline, pins and pin order)
   * - spare cells, area with tie cells
     - none
     - 2,084 cells, 17,777 um2 (2.7% of the standard-cell area)
   * - spare flops (sdfrtp_1, sdfrtp_2)
     - none
     - 172, 32
   * - spare NAND, NOR, inverters
     - none
     - 232, 328, 196
   * - spare AOI, OAI, AND-OR, XOR, mux
     - none
     - 137, 153, 120, 188, 86
   * - spare buffers (buf_2, buf_8), delay cells, diodes, tie cells
     - none
     - 57, 73, 88, 88, 134
   * - cells after synthesis (sign-off's count)
     - 48,067
     - 49,154
   * - placed cells, standard-cell area
     - 62,315, 614,857 um2
     - 64,948, 646,609 um2
   * - power_mw (macros an estimate)
     - 115.30 mW
     - 118.70 mW
   * - logic power (power_mw - macro_power_mw)
     - 47.77 mW
     - 51.17 mW (goal at most 55.0)
   * - clock, sequential, combinational, leakage power
     - 14.32, 12.13, 21.32, 0.14 mW
     - 15.95, 13.25, 21.97, 0.14 mW
   * - of it the spare cells (clock pins of the spare flops)
     - none
     - 0.77 mW, and 0.39 mW of their leaf buffers
   * - setup slack at ss, hold slack at ff
     - +0.133 ns, +0.072 ns
     - +1.413 ns, +0.071 ns
   * - insertion, skew, tree slew at ss (own check)
     - 3.391, 0.466, 0.478 ns
     - 3.441, 0.501, 0.449 ns
   * - clock-pin slew at tt (sign-off)
     - 145.4 ps
     - 131.6 ps
   * - SRAM read hold, worst margin at ss
     - 0.646 ns
     - 0.733 ns
   * - IR drop
     - 0.75%
     - 0.77% (13.9 mV)
   * - scan chains, shift cycles
     - 8, 1274
     - 8, 1303
   * - mutants caught, all and control logic
     - 27 of 30, 17 of 20
     - 27 of 30, 17 of 20
   * - line and branch coverage
     - 98.7%, 97.8%
     - 98.7%, 97.8%

4. Trial ECO
============

Release 1.3's change was made as a metal-only ECO on this layout in a
build folder of its own (run record 13, section 7). It used 158 spares
and the two revision tie cells, added, removed, moved or resized no
cell, met its new paths with +1.404 ns at ss, and passed sign-off's
frozen (base layers, pins, pin order, outline, ports), bench, gate
simulation, equivalence, rtl, slack, clocks, electrical, routing,
antenna, DRC and LVS checks, and the own clock, scan and SRAM read hold
checks.

5. Not run or unmet
===================

- The spare cells take 2.7% of the standard-cell area, above the usual
  start of about 2%, because the spare sites hold the planned change
  twice over beside the grid.
- The timing-driven placement moves START about 100 um after the counter
  site is placed beside it; the trial's counter flops lie 503 um on
  average from their targets, and its paths still meet with +1.404 ns.
- The own clock check's insertion at ss is 3.441 ns against 3.5 ns.
- The mutant draw of sign-off still counts survivors 23, 26 and 27 (main)
  and 94, 99 and 101 (control); unit tests now fail on each of 23, 26,
  27, 94 and 101, and 99 is proved equivalent (``tb/README.rst``).
- The IHP reference was synthesized again from this RTL and proved
  equivalent (``runs/ihp_reference.rst``, section 7); with the library's
  1k wire load its worst data path reads -0.027 ns at u_pivot.rem_q[32]
  (release 1.1: +0.067 ns), with no wire +0.623 ns. It has no layout.
- The run shared its cores with the trial's sign-off and a CI run, so its
  92 minutes are not a figure of the run alone.

After the run, in the same work tree, ``make ihp-synth ihp-sta ihp-equiv``
synthesized the IHP reference again (64,651 cells, equivalence exit 0),
``signoff run signoff/cce_ihp.toml --only design,bench,size`` passed, and
``make handoff handoff-check`` rebuilt the hand-off folder from this
layout and read it back (``READBACK PASS  4 slack figures, 0 failures``);
``make handoff-tables`` wrote the tables of ``doc/integration.rst``.
