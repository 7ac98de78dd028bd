=====================================
16 Release sign-off, version 2.0
=====================================

Commit 760e4e0 was cloned into an empty work tree, with a build folder
that held nothing, and built and judged with one command::

   make signoff SIGNOFF_ARGS=--record THREADS=8

The command synthesized the release 1.3 RTL with the core clock at
10.0 ns, laid it out from the RTL in release 1.1's outline with its pins
and pin order (``build/flow``), wrote the timing views and the picture,
ran the project's own checks, and then ``signoff run signoff/cce.toml
--record``. It took 90 minutes (13:21 to 14:51 UTC) on 15 cores;
the flow from synthesis to GDS took 10 minutes, and the DRC 4,006 s. The
make command ended with exit 0. The final DEF's SHA-256 is
8e1639fa5c67... and the GDS's 44cfcc4372401f17...; two earlier builds of
the same flow inputs in other folders gave both files byte for byte, and
so did the base build of section 5.

A first attempt on commit 65c49a9 (12:14 UTC) was stopped after 55
minutes, when a candidate run on the layout before it ended with
``ERROR faults ... period_12v5: fails = 'goals' is not a check that can
catch a fault``. Sign-off takes no fault in its goals, so the fault was
removed (commit 760e4e0) and the period goal is shown to fail on a copy
instead (section 1). Every check of that attempt that had ended had
passed, on the same layout.

1. Sign-off
===========

The sign-off's last lines were::

   PASS  electrical   19 of 19 items passed, 404 s
   PASS  slack        42 of 42 items passed, 413 s
   PASS  frozen       3 of 3 items passed, 529 s
   PASS  clocks       16 of 16 items passed, 611 s
   PASS  power        4 of 4 items passed, 809 s
   PASS  ir           2 of 2 items passed, 1038 s
   PASS  lvs          10 of 10 items passed, 2088 s
   PASS  drc          3 of 3 items passed, 4006 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        9 of 9 items passed, 0 s
   PASS  faults       1 of 1 items passed, 127 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS cce: 31 passed; not applicable: rebuilt, levels, record

The frozen check started from ``signoff/outline_1v1.def`` (release 1.1's
outline and pins) and held pins, pin_order and outline; the moved_pin
fault (one pin moved 5 um) was caught by frozen:pins. The bench, gate
simulation, mutants and the power workload ran at 10.0 ns, from
design.json. The goal period_clk_ns read 10 (at most 10).

The goal was seen to fail on a copy. A clone of commit 760e4e0 patched
with ``tests/faults/period_12v5.patch`` (SDC and design.json at 12.5 ns)
and an unpatched clone were each judged with ``signoff run
signoff/cce.toml --only slack,goals`` on this layout's build. The goals
that need other checks' figures stopped with "measured no figure" in
both; the period goal gave::

   unpatched  period_clk_ns  pass  10 (at most 10)
   patched    period_clk_ns  fail  12.5 (at most 10)

The own checks printed::

   PASS: floorplan and scan targets
   func   ss     clk   8731   3.494   0.363   0.507   0.465  pass
   skew: up to 0.25 ns planned after the rest at the 519 clock pins behind *u_cap0_gate* *u_cap1_gate*
   PASS: clock insertion, skew and slew
   ss           512         0.432  g_bank[1].u_bank.cap0[33]$_DFF_P_/D
   PASS: SRAM read data holds past every capturing edge
   SCAN PASS  8 chains, 1301 shift cycles
   XPROP PASS  control outputs known from reset assertion to 5393.8 ns
   ID read back from the revision ties: 0x0CCE0002 (revision 0x0002)
   spare_reserve: 1760 spares, 0 used (none), 1760 free

The spare check of this commit printed "3 used (none)": three spare
flops whose scan output passes an antenna repair's load buffer were
counted as used. Commit cc22c0a lets such a load pass, and the generated
reserve (doc/generated/spare_reserve_2v0.rst) reads 0 used; the check
passed either way.

2. Release 1.3 against release 2.0
==================================

The table below sets this run's figures beside run 15's. Slacks are
sign-off's, each at its own period (12.5 ns for release 1.3).

.. list-table:: Sign-off figures
   :header-rows: 1

   * - figure
     - release 1.3 (run 15, 12.5 ns)
     - release 2.0 (this run, 10.0 ns)
   * - worst setup slack at ss, both modes
     - +1.419 ns
     - +0.274 ns (lanes' multiply)
   * - worst hold slack
     - +0.072 ns
     - +0.073 ns
   * - clock latency, skew, port skew (sign-off)
     - 3.060, 0.566, 0.208 ns
     - 3.002, 0.708, 0.179 ns
   * - clock-pin slew at tt
     - 131.6 ps
     - 134.0 ps
   * - own clock check at ss: insertion, skew, tree slew
     - 3.459, 0.519, 0.449 ns
     - 3.494, 0.363 (spread 0.507), 0.465 ns
   * - SRAM read hold at ss (own check)
     - 0.712 ns
     - 0.432 ns
   * - cells after synthesis
     - 48,178
     - 51,443 (sign-off count)
   * - placed cells, standard-cell area
     - 64,948, 646,609 um2
     - 67,870, 655,908 um2
   * - utilization of the core (sign-off)
     - 48.2%
     - 48.4%
   * - wire length
     - 5.17 m
     - 5.26 m
   * - die
     - 5036.48 x 1259.12 um
     - the same
   * - IR drop
     - 0.771% (13.9 mV)
     - 0.930% (16.7 mV)
   * - DRC, LVS, antenna, routing
     - 0, pass
     - 0, pass
   * - logic power (goal at most 55.0 / 68.75 mW)
     - 51.22 mW at 80 MHz
     - 65.22 mW at 100 MHz
   * - mutants caught, all and control
     - 27/30, 17/20
     - 27/30, 17/20
   * - coverage, lines and branches
     - 98.7%, 97.8%
     - 98.7%, 97.8%
   * - vector and rotation cycles
     - 264, 128
     - 264, 128

The worst paths by unit, timed at 10.0 ns at ss with sign-off's
parasitics, are in the timing review document, section 6.6. On release
1.3's layout at 10.0 ns 638 endpoints failed in ten groups; on this
layout every group meets, the worst +0.274 ns in the lanes' multiply
(13 cells), the sequencer's +0.309 ns and the pivot unit's +0.527 ns.
The stall counter's paths from ``cmp_ready`` read +0.542 ns, the output
unit's first gates from ``cmp_ready`` +0.450 ns, ``samp_ready`` +0.667 ns,
the crossings' max-delay bounds +1.82 ns and the reset's recovery
+1.12 ns.

Cells and area by unit are given below (doc/generated/units_2v0.rst,
scripts/unit_table.py on both final DEFs). A synthesized gate counts with
the unit of the nearest register or macro that it feeds.

.. include:: ../doc/generated/units_2v0.rst

No RTL changed. Synthesis at 10.0 ns gave 51,451 cells (48,186 at
12.5 ns), and the flow's repair closed every group. The lanes grew most
(+1,401 cells), then the sequencer (+704) and the output unit (+275).
The read capture branches carry the only new setting of the tree: they
are balanced 0.25 ns after the latest group (floorplan document,
section 12.1). The tree stage put 311 balance delay cells in, and the
ECO stage 252 more on extracted wires.

3. Power
========

Power on the workload (tt_025C_1v80, functional mode, at 100 MHz) is
given below by class, beside release 1.3's at 80 MHz. The macro part is
an estimate: the SRAM Liberty plus the specification's 4 mW for each
macro. The difference of 1.20 mW against release 1.3's layout scaled to
100 MHz (64.03 mW) is priced by fix in "Chilkat-CCE sky130 power
budget", section 7.

.. list-table:: Sign-off power by class, mW
   :header-rows: 1

   * - class
     - release 1.3 (run 15, 80 MHz)
     - release 2.0 (this run, 100 MHz)
   * - clock tree and gates
     - 16.00
     - 19.82
   * - registers
     - 13.25
     - 16.70
   * - combinational logic
     - 21.97
     - 28.70
   * - leakage
     - 0.14
     - 0.14
   * - logic power in all (goal at most 68.75)
     - 51.22
     - 65.22
   * - macros (estimate)
     - 67.53
     - 76.37
   * - power_mw
     - 118.75
     - 141.60

4. Hand-off and IHP
===================

``make handoff handoff-check`` made the hand-off folder from this run's
layout and read it back, in the release clone moved on to commit
679929c, which holds two fixes of the hand-off's own scripts made before
the run ended (the manifest no longer asks for ECO notes, which a layout
made from the RTL has not, and the clock table reads the clock check's
columns by their header). The IHP netlist was taken from the IHP clone of
section 4 (``HANDOFF_IHP_NETLIST``); a first call without it stopped at
the missing netlist. The read-back printed::

   func   ss      setup      0.2743     0.2743     -0.0000  pass
   func   ff      hold       0.0725     0.0725     -0.0000  pass
   shift  ss      setup     15.8974    15.8974     -0.0000  pass
   shift  ff      hold       0.0725     0.0725     -0.0000  pass
   READBACK PASS  4 slack figures, 0 failures

The hand-off SDC gives ``create_clock -name clk -period 10.0000``, and its
GDS is the final GDS (44cfcc4372401f17...). ``make handoff-tables`` wrote
the integration datasheet's tables from it.

The IHP reference was synthesized again from the release 2.0 RTL in a
clean clone of the release commit (``make ihp-synth ihp-sta ihp-equiv``
and ``make ihp-sta IHP_WIRE=1k``): the netlist of release 1.3, byte for
byte (SHA-256 5b53eae61dc5), 65,087 cells with the macros and
2,151,986 um2, worst data path of clk +0.843 ns with no wire model and
+0.380 ns with the 1k wire load at 120 MHz, proved equivalent (exit 0),
and ``signoff run signoff/cce_ihp.toml --only design,bench,size`` passed
(``runs/ihp_reference.rst``, section 9).

5. The ECO's base
=================

After this run the metal-only ECO's base was moved to release 2.0
(commit 7c9b8be: BASE_COMMIT 760e4e0, flow/settings/base_2v0.sha256 with
this run's files stage by stage). ``make base THREADS=8`` on a clean full
clone of commit 7c9b8be built the layout from commit 760e4e0 in 11
minutes and printed::

   pass  base: synth.v 552da8646149
   pass  base: floorplan.def 21b7df644657
   pass  base: place.def 4ff5937fe36c
   pass  base: cts.def cd5a353aa4b4
   pass  base: route.def 3f0d13bd5333
   pass  base: eco.def 8e1639fa5c67
   pass  base: final.def 8e1639fa5c67
   pass  base: final.v 1d06468ba9e4

The digests were taken from an earlier build of the same flow inputs and
checked against this run's build, file by file, before they were used.

6. Not run or unmet
===================

- The SRAM views are typical only, so every path through a macro is an
  estimate; the read capture's margin for the kit model's 3 ns scaled to
  ss (+0.257 ns) comes from the late capture branches, and the read hold
  (0.432 ns) rests on the model's arbitrary 1.0 ns. DRC sees the macros
  as black boxes and does not check density.
- The own clock check's insertion at ss is 3.494 ns against 3.5 ns.
- The seed 2 mutant draw catches 21 of 30 over all modules, under the
  bar, although each of its survivors has a unit check or a proof
  (``tb/README.rst``, section 7.5).
- ``make eco-release`` was not run against the new base.
- The run's 90 minutes were measured with the cores shared for its first
  20 minutes with the base build of section 5 and two goal runs.
