=====================================
12 Release sign-off, version 1.1
=====================================

Commit 07f610a was cloned into an empty work tree, with a build folder
that held nothing, and built and judged with one command::

   make signoff SIGNOFF_ARGS=--record THREADS=8

The command synthesized the RTL, built the layout through the ECO stage,
wrote the timing views and the picture, ran the project's own checks and
then ``signoff run signoff/cce.toml --record``. It took 71 minutes
(18:52 to 20:03 UTC) on 15 cores, of which the sign-off took 59 and its
DRC 3,513 s. The make command ended with exit 0. The layout's final DEF (SHA-256 9979fe336f0f...) is the same,
bit for bit, as that of layout r7 of the work tree, whose power, slack,
clocks and electrical checks and own checks are quoted in section 3.

1. Sign-off
===========

The sign-off's last lines were::

   PASS  ir           2 of 2 items passed, 897 s
   PASS  lvs          10 of 10 items passed, 1756 s
   PASS  drc          3 of 3 items passed, 3513 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        8 of 8 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS cce: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The eighth goal is the logic power of release 1.1 (47.77 mW, at most
55.0 mW). The own checks printed::

   PASS: floorplan and scan targets
   PASS: clock insertion, skew and slew
   PASS: SRAM read data holds past every capturing edge
   SCAN PASS  8 chains, 1274 shift cycles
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
     - +0.133
     - +0.311
   * - func
     - tt_025C_1v80
     - +3.954
     - +0.142
   * - func
     - ff_n40C_1v95
     - +4.645
     - +0.072
   * - shift
     - ss_100C_1v60
     - +19.287
     - +0.311
   * - shift
     - tt_025C_1v80
     - +22.704
     - +0.142
   * - shift
     - ff_n40C_1v95
     - +23.395
     - +0.072

2. Cause and fix
================

Release 1.0 drew 69.1 mW of logic power on the workload. Its budget
(``doc/power.rst``, section 2) put most of it on clock pins and clock
buffers that run at every edge: the sequencer, banks, crossbar, register
block and ingest staging had 2,823 registers on the free clock, most of
which change in fewer than one cycle in ten, and every leaf buffer was a
clkbuf_16. The RTL now clocks 52 more register groups through
cce_clkgate (57 gates in all, 88.5% of the registers behind one), the
lanes hold their operands on idle cycles, and the flow sizes leaf
buffers to their load and uses smaller balance cells.

The gates broke the clock tree's assumptions, and five layouts were
needed to close it (table below). With 287 groups in place of 121, the
balance put delay cells in front of the column taps that now also fed
gates, so the gated groups grew later each round (5.3 ns). Gates outside
the centre region now hang on twins of their tap. The sequencer's gates
west of the centre region then sat two tree levels below the bank 1
twin and set the insertion at 3.614 ns; a one-level twin tree took it to
3.391 ns. Weak delay cells in front of taps gave 0.78 ns edges, and
restricting them to clkbuf_4 and clkbuf_8 left the north-east centre
tap's registers 0.645 ns early. Cells of drive 2 and more closed both.

.. list-table:: Layouts of the power work, sign-off checks power, slack, clocks and electrical
   :header-rows: 1

   * - layout
     - change
     - logic power (mW)
     - setup, hold (ns)
     - own clock check at ss
   * - exp1
     - 1.0 RTL, placement's buffering off, scan_en path untimed
     - 69.0
     - +0.263, n/a
     - not run
   * - exp2
     - 1.0 RTL, buffering on, leaf sizes, clkbuf_8 balance cells
     - 64.4
     - +0.365, +0.056
     - not run
   * - r1
     - gated banks, crossbar, register block, ingest, lanes, pivot
     - 56.4
     - +0.209, +0.034
     - not run (sign-off clocks failed on port skew and clock-pin slew; balance ran away to 4.87 ns)
   * - r2
     - and the sequencer's gates, tap delays for own registers only
     - 47.7
     - +0.441, +0.042
     - not run (flow: 27 tree pins at 0.54 ns)
   * - r3
     - twins of the column taps, gate-fed buffers keep their size
     - 49.7
     - +0.660, +0.087
     - insertion 3.614 ns (fail)
   * - r4
     - one-level twin trees
     - 47.8
     - +0.133, +0.072
     - tree slew 0.784 ns (fail)
   * - r5, r6
     - only clkbuf_4 and clkbuf_8 in front of taps
     - 48.4
     - +0.500, +0.054
     - skew 0.645 ns (fail)
   * - r7
     - cells of drive 2 and more in front of taps
     - 47.8
     - +0.133, +0.072
     - pass

3. Before and after
===================

The table below sets release 1.0 (run 11, commit 52b5dc6) beside release
1.1 (this run). The power by unit comes from ``make power-budget`` on each
run (``doc/power.rst``).

.. list-table:: Release 1.0 against release 1.1
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
   * - power_mw (macros an estimate)
     - 136.65 mW
     - 115.30 mW
   * - logic power (power_mw - macro_power_mw)
     - 69.11 mW
     - 47.77 mW
   * - clock, sequential, combinational power
     - 19.89, 22.42, 26.79 mW
     - 14.32, 12.13, 21.32 mW
   * - registers of the lanes, sequencer, banks, crossbar
     - 9.00, 5.30, 3.22, 1.74 mW
     - 7.06, 2.94, 1.01, 0.18 mW
   * - registers of the pivot unit, ingest, register block
     - 1.67, 0.74, 0.50 mW
     - 0.38, 0.22, 0.03 mW
   * - logic of the lanes, sequencer, banks, pivot unit
     - 10.56, 0.96, 0.90, 0.52 mW
     - 9.97, 0.70, 0.53, 0.45 mW
   * - registers behind a clock gate
     - 5,319 of 8,611 (61.8%)
     - 7,733 of 8,733 (88.5%)
   * - clock gates in the RTL, copies placed
     - 5, 103
     - 57, 273
   * - cells after synthesis (sign-off's count)
     - 49,039
     - 48,067
   * - placed cells, standard-cell area
     - 64,761, 638,743 um2
     - 62,315, 614,857 um2
   * - placement rebuffering, logic rebuilt, slew and load repair
     - 12,382, 3,000, 627 cells
     - 12,152, 607, 356 cells
   * - hold buffers, antenna buffers and diodes, port buffers
     - 132, 115, 135 cells
     - 184, 107, 137 cells
   * - clock balance delay cells
     - 204
     - 569
   * - setup slack at ss, hold slack at ff
     - +1.213 ns, +0.079 ns
     - +0.133 ns, +0.072 ns
   * - insertion, skew, tree slew at ss (own check)
     - 3.236, 0.386, 0.457 ns
     - 3.391, 0.466, 0.478 ns
   * - clock-pin slew at tt (sign-off)
     - 126.2 ps
     - 145.4 ps
   * - SRAM read hold, worst margin at ss
     - 0.540 ns
     - 0.646 ns
   * - static IR drop
     - 0.93% (16.7 mV)
     - 0.75% (13.5 mV)
   * - die
     - 5039.36 x 1259.84 um, 6,348,787 um2
     - 5036.48 x 1259.12 um, 6,341,533 um2

Some lines of the power run's instance table, as ``make power-budget``
groups them::

   registers        release 1.0  8611 cells 22.41 mW
   registers        release 1.1  8733 cells 12.09 mW
   balance delay cells          204 cells  2.64 mW  ->  569 cells  3.13 mW
   leaf buffers, u_seq, free     86 cells  2.71 mW  ->   42 cells  1.27 mW
   u_seq_u_out_index_gate_u_icg   1 copy, 80 registers, open share 0.000
   g_lane_0_u_gate_u_icg         11 copies, 574 registers, open share 0.965

4. Not run or unmet
===================

The die is 0.1% smaller than release 1.0's (2.88 um narrower and
0.72 um lower), because the floorplan sizes it from the synthesized
cells, which the clock gates made fewer. It stays inside the die area
goal at an aspect of 4.000, but the hand-off LEF's outline and pin
places differ from release 1.0's by that much. The first release run,
at commit e6257eb, failed its IR check for that reason: the feed points
of ``signoff/cce.toml`` still lay on the old east edge. Commit 07f610a
generated them again from the final DEF, ``signoff run --only ir`` on
that run's layout then passed (0.75%), and this run was started from a
new clone. Both runs built the same final DEF.

The repair margins of the route stage (0.30 ns, 20%) were not lowered,
although the measured gap to sign-off is smaller (``doc/power.rst``,
section 3.4). Density is not checked by the DRC deck, and the SRAMs are
black boxes in DRC and LVS, as in release 1.0. The IHP reference has no
layout. CI (``.ci/run`` from a fresh clone with an empty HOME) passed all
eight steps on commit e8ef7fb in 1,718 s while the first release run
shared the cores; alone it took 1,061 to 1,255 s in release 1.0.
