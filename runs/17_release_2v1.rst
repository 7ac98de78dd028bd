=====================================================
17 Release sign-off, version 2.1 (the 2:1 derivative)
=====================================================

Commit 01f78b3 was cloned into an empty work tree, with a build folder
that held nothing, and built and judged with one command::

   make signoff SIGNOFF_ARGS="--record -j 14" THREADS=8

The command synthesized the release 1.3 RTL at 10.0 ns once, laid out
both levels side by side at 8 threads each, the strip (level ``cce``,
``build/flow``) and the 2:1 derivative (level ``cce_2x1``,
``build/flow_2x1``, which copies the strip's synthesis), wrote their
timing views and pictures, and then, one level after the other, ran the
project's own checks and ``signoff run`` with ``--record``. It started at
20:06 UTC; both layouts were done by 20:20, the strip's sign-off ended at
21:50 with its DRC taking 4,593 s, and the derivative's sign-off at 23:18, with its DRC taking 4,302 s. The
make command ended with exit 0, after 3 hours 12 minutes. The cores were shared during the
strip's sign-off with a clean-clone base build of the derivative (13
minutes), a hand-off of the strip and a CI run (17 minutes).

The strip's eight stage files equal flow/settings/base_2v0.sha256 (final
DEF 8e1639fa5c67, GDS 44cfcc4372401f17), as in run 16. The derivative's
final DEF is fd3352c291b3 and its GDS 2d8fef66923e; both equal the
derivative's build made before the run from the same inputs in another
folder, and a clean full clone's ``make base LEVEL=cce_2x1`` made every
stage file again (section 5).

1. Sign-off
===========

The strip's sign-off ended with::

   PASS  electrical   19 of 19 items passed, 378 s
   PASS  slack        42 of 42 items passed, 391 s
   PASS  frozen       3 of 3 items passed, 543 s
   PASS  clocks       16 of 16 items passed, 613 s
   PASS  power        4 of 4 items passed, 898 s
   PASS  ir           2 of 2 items passed, 1144 s
   PASS  lvs          10 of 10 items passed, 2379 s
   PASS  drc          3 of 3 items passed, 4593 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  faults       1 of 1 items passed, 265 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS cce: 31 passed; not applicable: rebuilt, levels, record

and the derivative's with::

   PASS  electrical   19 of 19 items passed, 393 s
   PASS  slack        42 of 42 items passed, 400 s
   PASS  frozen       3 of 3 items passed, 446 s
   PASS  clocks       16 of 16 items passed, 580 s
   PASS  power        4 of 4 items passed, 912 s
   PASS  ir           2 of 2 items passed, 1094 s
   PASS  lvs          10 of 10 items passed, 2130 s
   PASS  drc          3 of 3 items passed, 4302 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  faults       1 of 1 items passed, 224 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS cce_2x1: 31 passed; not applicable: rebuilt, levels, record

``make signoff`` then printed both verdicts::

   == verdicts
   SIGNOFF PASS cce: 31 passed; not applicable: rebuilt, levels, record
   SIGNOFF PASS cce_2x1: 31 passed; not applicable: rebuilt, levels, record

The strip's 17 figures equal run 16's, so its rows of
``runs/signoff.csv`` did not change; the derivative's figures were
written under ``cce_2x1``. Both frozen checks held pins, pin order and
outline, from ``signoff/outline_1v1.def`` and ``signoff/outline_2x1.def``,
and each caught its moved-pin fault. The own checks printed::

   strip       PASS: floorplan and scan targets
               func ss clk 8731 3.494 0.363 0.507 0.465 pass
               ss 512 0.432 g_bank[1].u_bank.cap0[33]$_DFF_P_/D
               SCAN PASS  8 chains, 1301 shift cycles
               XPROP PASS  control outputs known from reset assertion to 5393.8 ns
               ID read back from the revision ties: 0x0CCE0002 (revision 0x0002)
               spare_reserve: 1760 spares, 0 used (none), 1760 free
   derivative  PASS: floorplan and scan targets
               func ss clk 8743 3.402 0.405 0.480 0.436 pass
               ss 512 0.371 g_bank[1].u_bank.cap0[24]$_DFF_P_/D
               SCAN PASS  8 chains, 1303 shift cycles
               XPROP PASS  control outputs known from reset assertion to 5393.8 ns
               ID read back from the revision ties: 0x0CCE0002 (revision 0x0002)
               spare_reserve: 1880 spares, 0 used (none), 1880 free

The own clock check passes at every corner and mode on both levels; at
tt and ff the derivative reads 1.914 and 1.286 ns of insertion.

2. The strip against the derivative
===================================

The table below gives both levels from this run
(``scripts/level_table.py``).

.. include:: ../doc/generated/levels_2v1.rst

Cells and area by unit are given below (``scripts/unit_table.py`` on the
two final DEFs).

.. include:: ../doc/generated/units_2v1.rst

3. What the shape gained and cost
=================================

The 2:1 shape gathers the logic in one 853 um channel, against the strip's
342 um channel and 1,100 um centre region. Its wire is 4.715 m against 5.258 m (10% less), with 612,126 vias against 633,703, most of the saving on met1 and met3. The crossbar
nets are shorter: their longest runs 604 um against 659 um, and their mean
85.9 against 86.3 um. Repair placed 941 fewer buffers (11,586 against
12,527), and the standard cells take 648,341 um2 against 655,908 um2.
Setup at ss reads +0.309 ns against +0.274 ns, and hold at ff +0.084 ns against +0.073 ns. Global routing of the trials put 12 gcell edges over their
adjusted capacity, with free tracks on each, against the strip's 458
(floorplan document, section 13.2).

The shape cost clock reach and read margin. The clock pin lies 873 um
below the middle of the channel instead of 620 um, and the logic spreads
over about 2,200 um of it, so the derivative's tree needs a hub for each
bank column and each quarter and a second centre inverter; its latest
group at the tree stage is 110 ps later than the strip's (3.215 against
3.105 ns). The read capture
branches are 0.15 ns late instead of 0.25 ns, so the read keeps +0.137 ns
over the kit model's scaled 3 ns instead of +0.257 ns, while the own
check's insertion has 98 ps of margin instead of 6 ps. Logic power on the workload falls by 1.69 mW to 63.53 mW, mostly in the clock (19.08 against 19.82 mW) and the combinational logic (27.73 against 28.70 mW), and the IR drop by half (0.53% against 0.93%), since the met5 straps fed at both ends are 30% shorter. The
spares grid gives 47 clusters on the derivative's core against 44.

4. Clock skew figures
=====================

Sign-off's clock skew figure reads 0.552 ns on the derivative and
0.708 ns on the strip. On both it is the spread of clk's register
clock-pin latencies at ss, each at its clocking edge, from a lockup
latch's falling edge (``scan_lockup_0_3``, 2.688 ns, on the derivative)
to a late read capture register (``g_bank[1].u_bank.cap0[24]``,
3.240 ns), with no timed path between them. The own check reads a skew
of 0.405 ns and a spread of 0.480 ns (the strip 0.363 and 0.507 ns). The
timing review document, section 6.8, gives the pairs and the figures
without each kind of pin.

5. Layouts made again
=====================

The release run remade the strip's layout: its eight stage files equal
``flow/settings/base_2v0.sha256`` (final DEF 8e1639fa5c67) and its GDS is
release 2.0's (44cfcc4372401f17). The same held at 8 threads from copies
of the tree after each change to the flow (commits afbd46f, fccc012,
1c30d9d and 2a3faf0). The derivative's stage files are recorded in
``flow/settings_2x1/base_2v1.sha256``. A clean full clone of commit
8d42e53 then ran ``make base LEVEL=cce_2x1`` with an empty build folder
(20:31 to 20:44 UTC): the base's own make, of commit 01f78b3, made every
stage, and each file equalled the release's (final DEF fd3352c291b3, GDS
2d8fef66923e). A first attempt on commit 3aa2fcb stopped at synthesis,
because the caller's exported synthesis stage folder sent the strip's
stages into the derivative's folder; commit 8d42e53 makes the strip's
synthesis first in the base's own folder.

6. The ECO stages with an empty change
======================================

The metal-only ECO stages were run once with the empty change
``eco/none`` on the release 2.0 base (commit 760e4e0, all 8 stage digests
matched), with the netlist synthesized from main's RTL, at 4 threads in
24 minutes: ``make -k eco-release ECO_DIR=eco/none``. The difference
stage proved the two netlists equal (8,749 registers on each side), the
patch had no cells, the map stage made no pin change, and the route stage
routed no net and held the 1,672 clock nets. The results are compared
with the base below.

.. list-table::
   :header-rows: 1

   * - item
     - base against ECO
     - remark
   * - cells
     - 407,373 / 407,373
     - none changed in master, status, place or orientation
   * - nets
     - 68,291 / 68,291
     - none changed in connections or routed wires (1,398,208 segments
       and vias compared)
   * - mask layers (GDS)
     - 54 / 54
     - all kept; the GDS equals the base's byte for byte (44cfcc43)
   * - extracted parasitics
     - same
     - only the date line differs
   * - spares
     - 1,760 free
     - none used, revision 0x0002 on both

The stages could not take an empty change as written. The patch top was
release 1.3's module, the taps, sinks, counter and revision step were
release 1.3's (the map stage planned 49 pin changes and was refused at
the revision bits), the difference stage refused equal netlists, the
patch report asked for a path report of no cells, and the mapper divided
by zero without a counter. Commit be26381 fixed these, and release 1.3's
plan and map report are unchanged by it. The path report stops on a plan
without pin changes (FLW 410), so neither it nor the clock report was
made; that is left open. The cells, nets and wires were compared by a
parse of both final DEFs outside the project.

7. Hand-off
===========

Both levels' hand-offs were made after the run, at commit bb45175 (which
adds a pin table file, ``cce_pins.rpt``, to the set), from run 17's
layouts and each level's own sign-off folder and limits: ``make handoff
handoff-check`` for the strip in a folder of its own, and ``make
LEVEL=cce_2x1 handoff handoff-check handoff-tables`` for the derivative
into ``build/handoff_2x1``. Each holds the GDS, LEF, Liberty and SPEF of
three corners, both gate netlists, the SDC of both modes, the scan chains,
the pin table, both kits' wrappers and the IHP reference netlist, which is
release 2.0's byte for byte (5b53eae61dc5). Both read-backs printed
``READBACK PASS  4 slack figures, 0 failures``. The derivative's
datasheet, "Chilkat-CCE 2:1 derivative integration datasheet (sky130)",
carries generated tables of its own; the strip's datasheet and tables
stay as released.

8. Not run or unmet
===================

* The ECO stages' no-change run was made on the strip's base only.
* The derivative's read margin over the scaled model (+0.137 ns) is about
  half the strip's; no transistor-level simulation of the macro was run.
* A third arrangement (each bank's two macros side by side on one edge)
  was not laid out.
* The run's times were measured with cores shared, as the introduction says.
