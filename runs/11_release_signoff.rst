================================
11 Release sign-off, version 1.0
================================

Commit 52b5dc6 was cloned into an empty work tree, with a build folder
that held nothing, and built and judged with one command::

   make signoff SIGNOFF_ARGS=--record THREADS=8

The command synthesized the RTL, built the layout through the ECO stage,
wrote the timing views and the picture, ran the project's own checks and
then ``signoff run signoff/cce.toml --record``. It took 80 minutes (4,801 s) from
start to end (06:46 to 08:06 UTC), on 15 cores shared with a CI run of
the same commit for its first 18 minutes. The layout's final DEF
(SHA-256 dbe1734265a2...) is the same, bit for bit, as that of the work tree's
build at the same commit.

1. Sign-off
===========

The sign-off's last lines were::

   PASS  lvs          10 of 10 items passed, 1931 s
   PASS  drc          3 of 3 items passed, 3918 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        7 of 7 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS cce: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The slack per mode and corner, from the run's report, is listed below.

.. list-table:: Worst slack per mode and corner, ns
   :header-rows: 1

   * - mode
     - corner
     - setup
     - hold
   * - func
     - ss_100C_1v60
     - +1.213
     - +0.338
   * - func
     - tt_025C_1v80
     - +4.007
     - +0.179
   * - func
     - ff_n40C_1v95
     - +4.672
     - +0.079
   * - shift
     - ss_100C_1v60
     - +14.714
     - +0.416
   * - shift
     - tt_025C_1v80
     - +21.833
     - +0.198
   * - shift
     - ff_n40C_1v95
     - +23.422
     - +0.079

The clocks check gave: 16 of 16 items, sign-off latency 2.923 ns, skew 0.444 ns, clock-pin slew at tt 126.2 ps (at most 150), port-register skew 0.132 ns.

2. Own checks
=============

The checks of ``make signoff`` gave the results below on the same layout.

.. list-table:: Own checks on the release layout
   :header-rows: 1

   * - check
     - result
   * - floorplan and scan targets
     - pass: die aspect 4.0000, centre region 1,100.8 um, eight chains
       (seven of 1,192 flops, one of 267), every flop in a chain
   * - clock tree, both modes, every corner
     - pass: at ss insertion 3.236 ns, skew 0.386 ns, tree slew 0.457 ns;
       at tt 1.865, 0.241, 0.272 ns; at ff 1.267, 0.187, 0.200 ns
   * - SRAM read hold at the capturing edge
     - pass: worst margin 0.540 ns at ss (estimate on the model's
       1.0 ns output hold)
   * - scan shift through every chain
     - pass: 8 chains, 1,256 shift cycles, four states
   * - no unknown control output after reset, RTL and netlist
     - pass

3. Failing items by class
=========================

The items below were counted at each stage on the timer's view of the
flow (both modes merged, scan_en free, setup from scan_en not timed).
After global route they come from ``scripts/count_violations.tcl`` on the
tree stage's database with global-route parasitics, after detailed route
and after the ECO stage from the ECO stage's own report on extracted
wires, and the last column from sign-off.

.. list-table:: Failing items by class
   :header-rows: 1

   * - class
     - after global route
     - after detailed route
     - after the ECO stage
     - sign-off
   * - setup at ss
     - 24, worst -0.616 ns
     - 0, worst +1.108 ns
     - 0, worst +1.079 ns
     - 0, worst +1.213 ns
   * - setup at tt and ff
     - 0
     - 0
     - 0
     - 0
   * - hold at ss, tt, ff
     - 0 (ff +0.069 ns)
     - 0 (ff +0.112 ns)
     - 0 (ff +0.091 ns)
     - 0, worst +0.079 ns (ff)
   * - max slew
     - 25
     - 0
     - 0 (2 after the first repair, cleared by one electrical round)
     - 0 (electrical 19 of 19)
   * - max capacitance
     - 1
     - 0
     - 0
     - 0
   * - max fanout
     - 0
     - 0
     - 0
     - 0
   * - clock (own check at ss)
     - not measured
     - not measured
     - insertion 3.236, skew 0.386, slew 0.457 ns
     - clocks 16 of 16
   * - routing DRC, antennas
     - not routed
     - 0, 0
     - 0, 0
     - DRC 0 markers, antenna pass
   * - IR drop
     - not measured
     - not measured
     - not measured
     - 0.93% (16.7 mV)

The worst setup misses after global route were recovery paths from the
core reset synchronizer into the sequencer's registers (the route stage's
report), and the route stage repaired every miss with its 0.30 ns margin. The slew misses
after global route were on long data nets and on the forwarded ring
clock's repeaters. The route stage's repair cleared both. The ECO stage
found nothing to repair before its clock balance; the repair after the
balance put a buf_1 on a sequencer net that the router took round a
macro (79 fF, a 1.45 ns edge at ss), which sign-off's electrical check
failed on the first build of this layout, and the stage's electrical
round, added for it, cleared it.

4. Attempts before this run
===========================

The release run was started three times before. The first clone lay
outside the work tree's parent, so sign-off could not compare the locked
limits, and it was stopped. The second was stopped when a parallel
``--only electrical`` run on the same layout failed on the slew above.
The third was stopped when the SRAM read hold check failed: repair had put
six inverters and buffers on four bank 3 read paths, and the check's
search for the capture register stopped after five levels. Each cause was
fixed in its own commit before this run.
