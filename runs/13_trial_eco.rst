=========================================================
13 Trial metal-only ECO of release 1.3 on the spare bases
=========================================================

Release 1.3's change (the OUT_STALLS counter at 0x06 and the revision
0x0002) was made on the first layout with spare cells, as a metal-only
ECO in a build folder of its own, to find out whether the base can take
it. The stages are those of ``flow/trial.mk``::

   make trial TRIAL=build/trial BASE=build/trial-base1 THREADS=4
   make trial-checks trial-signoff TRIAL=build/trial BASE=build/trial-base1

The base is the spare-cell layout of the work tree at 22:46 UTC, copied
to ``build/trial-base1`` (final DEF SHA-256 2a886c673d31...). It holds 43
clusters of 40 cells each (4 sdfrtp_1, 4 inv_2, 4 nand2_1, 6 nor2_1,
3 a21oi_1, 3 o21ai_1, 2 a21o_1, 4 xor2_1, 2 mux2_1, buf_2, buf_8,
2 dlygate4sd3_1, 2 diode_2 and 2 conb_1), 1,720 spares in all, and the
sixteen revision tie cells. The patched repository was made from commit
ee5ebe5.

Section 7 gives the trial on the release 1.2 base, which passes. On the
first base the trial showed that the base could not serve the change:
the patch met every function and layout check that does not time it,
but missed setup
at ss by 5.64 ns and broke the slew limit on 185 pins. Section 5 gives
the cause, a trial on the same base with two large clusters added, which
meets setup at every corner, and what the base needs.

1. Stages
=========

Each stage stamps its inputs by content and keeps its own result, as the
main flow does. The result of each on this base is listed below.

.. list-table:: Stages of the trial
   :header-rows: 1
   :widths: 12 88

   * - stage
     - result
   * - src
     - committed tree by ``git archive`` and both patches of
       ``eco/r1v3``, applied without offset
   * - unit
     - ``cce_out_stalls_tb`` and ``cce_regs_stalls_tb`` pass (seed 1)
   * - synth
     - project's synthesis script on the patched RTL, 16 registers added
       (8,749 against 8,733), none removed
   * - diff
     - equivalence of the base netlist with the patched one ends not
       equivalent, with 17 registers whose next state differs:
       ``u_regs.core_rdata[15:0]`` and ``u_regs.core_ok``, besides the
       new ``u_out.stall_count[15:0]``
   * - patch
     - ``eco/r1v3/patch_logic.sv`` on the base's spare masters alone:
       101 cells, 489 um2, 14 levels to the counter's next state, 7 to
       ``core_ok`` and 8 to ``core_rdata``
   * - map
     - 117 spares for the patch and 18 spare buffers on long nets, 409
       pin changes, revision tie cells 0 and 1 switched (0x0001 to
       0x0002), no cell added, removed, moved or resized
   * - route
     - 189 nets routed again on met1 to met4, no routing violation, no
       antenna violation (global routing put 12 layer jumpers on 12
       nets, and no spare diode was needed)
   * - final
     - database, DEF, netlist, extraction per corner and GDS in
       ``build/trial/flow``

2. Spares used
==============

Each patch cell was put on the free spare of its master that lay nearest
both its target (the mean of the pins it is wired to) and the spares
already wired to it. Distance is measured from that target; for a buffer
it is the distance from the driver of its net.

.. list-table:: Spares used by type, Manhattan distance in um
   :header-rows: 1

   * - master
     - free in the base
     - used
     - mean
     - most
   * - sdfrtp_1 (counter bits)
     - 172
     - 16
     - 310
     - 392
   * - nor2_1
     - 258
     - 33
     - 228
     - 424
   * - nand2_1
     - 172
     - 24
     - 281
     - 490
   * - a21o_1
     - 86
     - 16
     - 465
     - 725
   * - o21ai_1
     - 129
     - 10
     - 268
     - 378
   * - inv_2
     - 172
     - 9
     - 272
     - 447
   * - xor2_1
     - 172
     - 7
     - 277
     - 387
   * - a21oi_1
     - 129
     - 2
     - 240
     - 333
   * - buf_8
     - 43
     - 11
     - 48
     - 106
   * - buf_2
     - 43
     - 7
     - 38
     - 120

The patch took cells from eleven clusters: 27 from c06, 26 from c08, 22
from c10, 19 from c07, 12 from c02, 11 from c04, 7 from c13, 5 from c12,
4 from c14 and one each from c21 and c22. The taps lie far apart: the
``cmp_valid`` register and the ``cmp_ready`` input buffer at about
(2150, 1050) um, START and ``core_ok`` at about (1300 to 1380, 560 to
610) um, and the answer registers in two groups, nine near x = 1310 um
and seven near x = 580 to 690 um. The spare flops kept their names and
their scan chains. The equivalence check did not need the RTL's
register names.

3. Timing of the new paths
==========================

The trial's own extraction (``build/trial/reports/timing.rpt``, func
mode) gives the worst slack of the paths that end at or start from the
counter flops, and of those that end at the answer registers, per
corner.

.. list-table:: Slack of the patch's paths, ns
   :header-rows: 1

   * - paths
     - corner
     - setup
     - hold
   * - to the counter flops
     - ss
     - -3.831
     - +1.521
   * - to the counter flops
     - tt
     - +1.606
     - +0.726
   * - to the counter flops
     - ff
     - +3.658
     - +0.422
   * - from the counter flops
     - ss
     - -2.845
     - +1.232
   * - from the counter flops
     - tt
     - +4.955
     - +0.586
   * - from the counter flops
     - ff
     - +7.987
     - +0.346
   * - to the answer registers
     - ss
     - -3.061
     - +1.311
   * - to the answer registers
     - tt
     - +4.907
     - +0.656
   * - to the answer registers
     - ff
     - +8.384
     - +0.396

Sign-off, over the whole design in func mode, read the worst slack
below. At ss the worst path runs from ``u_regs.access_state[1]`` to
``u_regs.core_rdata[14]``, and 17 of 18,409 endpoints miss by 32.19 ns
in all.

.. list-table:: Sign-off slack of the trial, func mode, ns
   :header-rows: 1

   * - corner
     - setup
     - hold
   * - ss
     - -5.642
     - +0.309
   * - tt
     - +1.771
     - +0.115
   * - ff
     - +3.725
     - +0.043

With the mapping as last committed (reach before a buffer set by the
driver's drive), the same base read -3.494 ns into the counter flops,
-2.612 ns from them and -3.287 ns into the answer registers at ss by the
trial's extraction (``build/trial1b``), so the mapping does not make up
for the base.

4. Sign-off and own checks
==========================

Sign-off ran from a copy of the patched repository with
``--only frozen,bench,gatesim,equiv,rtl,slack,clocks,electrical,routing,antenna,drc,lvs``
and its output in ``build/trial/signoff``. It ended with ``SIGNOFF FAIL
cce_trial (not signed off): 9 passed; failed: slack, clocks,
electrical``. Frozen counted no cell added, removed, resized or moved,
and 473 nets rerouted: the 189 whose pins changed and those that the
global router moved aside for them. The results are listed below.

.. list-table:: Sign-off of the trial
   :header-rows: 1
   :widths: 14 10 76

   * - check
     - result
     - reason
   * - frozen
     - PASS
     - 5 of 5 items: base layers, pins, pin order, outline and ports
       as in the base
   * - bench
     - PASS
     - 13 of 13 runs of the patched testbench, the new ID and the
       OUT_STALLS run among them
   * - gatesim
     - PASS
     - 18 of 18 items, on the patched synthesis and the trial netlist
   * - equiv
     - PASS
     - 6 of 6 items: the trial netlist equals the patched synthesis,
       with the spare flops under their own names
   * - rtl
     - PASS
     - 6 of 6 items: the trial netlist equals the patched RTL
   * - slack
     - FAIL
     - setup at ss -5.642 ns (section 3); every other corner and mode
       passes
   * - clocks
     - FAIL
     - clock slew at tt 153.5 ps against 150 ps on 4 pins, worst
       ``spare_c34_dff1/CLK``: four unused spare flops on the SRAM
       clock tap ``clk_tap_bank2_south_net``, whose wiring is the same in
       the base
   * - electrical
     - FAIL
     - 185 pins over the 1.0 ns slew limit at ss (83 at tt, 23 at ff)
       and 20 over their capacitance; worst ``spare_c14_ao1/B1`` at
       9.64 ns, fed by the base's ``_053719_`` (o21ai_0, the old D net of
       ``core_rdata[14]``) at 182 fF
   * - routing
     - PASS
     - 6 of 6 items
   * - antenna
     - PASS
     - 1 of 1 item
   * - lvs
     - PASS
     - 10 of 10 items
   * - drc
     - PASS
     - 3 of 3 items (4,044 s)

The project's own checks on the trial layout printed::

   FAIL  check-clocks      func ss ring_clk: slew; shift ss ring_clk: slew
   PASS  check-scan        1298 cycles, four states
   PASS  check-macro-hold  SRAM read data holds past every capturing edge

The clock check fails on the base as well: ``ring_clk``'s tree slew at ss
is 0.748 ns on the base and 0.754 ns on the trial, against 0.5 ns. It is
a fault of the base, which the ECO does not touch.

5. Why the base cannot serve, and what it needs
===============================================

Two things of the base make the patch slow, and both follow from the
size of its clusters.

- The counter's 14 levels were spread over eleven clusters, since a
  cluster holds only 4 flops, 4 NAND, 6 NOR, 3 OAI and 2 AO cells. Each
  hop between clusters is 100 to 300 um of wire on a drive-1 cell: a
  nor2_1 took 2.0 to 2.6 ns at ss to drive 72 to 104 fF. The worst
  path from one counter flop to another has 15 stages in five clusters
  (c06, c07, c08, c10, c13) and changes cluster ten times.
- Every answer register's old D net is driven by a small base cell (an
  o21ai_0 for ``core_rdata[14]``), so its AO gate must sit beside the
  register. Only two a21o_1 cells lie in each cluster, and seven answer
  registers lie near x = 600 um with one cluster (c04) beside them, so
  most AO gates landed 250 to 725 um from their register. The o21ai_0
  then drove 182 fF at a 9.6 ns edge.

A synthesis of the patch for the fewest levels (125 cells) spread
further and missed by 18.4 ns at ss, so a shallower patch does not help
on this base.

To try a remedy, ``flow/trial/pockets.tcl`` added two large clusters to
a copy of the same base (``build/trial-pocket2/base``): c90 beside START
(16 sdfrtp_1, 30 nand2_1, 36 nor2_1, 12 inv_2, 6 a21oi_1, 12 o21ai_1,
8 xor2_1, 12 a21o_1, 4 buf_2, 16 buf_8) and c91 beside
``core_rdata[0]`` (10 a21o_1, 4 nand2_1, 4 nor2_1, 4 inv_2, 2 buf_2,
2 buf_8). The same stages, with the mapping as last committed, took 88
spares from c90, all 16 counter flops among them, and 15 from c91,
routed 189 nets again, and sign-off (``--only frozen,slack,electrical``)
read the slack below.

.. list-table:: Sign-off slack with two large clusters, func mode, ns
   :header-rows: 1

   * - corner
     - setup
     - hold
   * - ss
     - +0.452
     - +0.309
   * - tt
     - +3.487
     - +0.115
   * - ff
     - +4.579
     - +0.044

Frozen passed again (no cell added, removed, moved or resized, 520 nets
rerouted), and the worst setup path runs from ``cmp_ready`` into a
counter flop. Electrical still failed, with 58 pins over the slew limit
at ss (worst 1.81 ns) and 6 at tt. They are of three kinds: the old D
nets of answer registers, whose o21ai_0 drivers (at most 26.6 fF at ss)
reach an AO gate in c91 or c90 with no spare buffer within 30 um of
them; register outputs that carry the patch several hundred um with no
free buffer near them (``u_regs.access_state[1]`` at 139 fF, the ring
address bits); and hops of drive-1 gates between c90 and the clusters
around it.

The base therefore needs, before the release run:

- one cluster beside the register block that holds the whole counter
  with twice its need (at least 32 scan flops with reset, 60 NAND,
  70 NOR, 24 OAI, 16 XOR, 24 inverters), so that its carry chain stays
  within one cluster;
- for each register of ``core_rdata[15:0]`` and ``core_ok`` an AO cell
  (a21o) within about 20 um, or a D net driven by a cell of drive 1 or
  more: their old D nets are driven by o21ai_0 cells that cannot carry
  the tap of an AO gate even from the next cluster;
- at least 16 buffers of drive 4 or 8 in the counter's cluster, for the
  count bits that go to the answer registers near x = 600 um, and a
  buf_8 within 120 um of the ``cmp_ready`` input buffer and of the
  ``cmp_valid`` register (both served on this base, by c22 and c21);
- gates of drive 2 in the counter's cluster, or the cluster placed
  between the output unit and the register block, since the
  ``cmp_ready`` path meets at ss by 0.452 ns only;
- a buf_4 or buf_8 spare beside the ``access_state``, request and ring
  address registers, which the read decode taps;
- the ring clock's tree slew at ss under 0.5 ns (0.748 ns on this base)
  and the clock slew at ``clk_tap_bank2_south_net`` at tt under 150 ps,
  both faults of the base itself.

6. Not run or open
==================

- The ECO stages have no slew repair: a touched net that breaks the slew
  limit after routing is reported by sign-off but not mended with spare
  buffers.
- The trial with two large clusters was judged by sign-off's frozen,
  slack and electrical checks only, and it still failed electrical; the
  spare sites of section 7 replaced it.
- The mapping is a greedy one. It places each cell near its target and
  its neighbours, and keeps a counter's flops in one cluster where one
  has room for all of them; a better mapping on this base could gain
  some of the 5.6 ns, but not the hops that the cluster sizes force.
- On the first spare base the diff stage's equivalence run ended not
  equivalent with 3,027 points undecided; on the release base it found
  the 17 differing points with none undecided.

7. Trial on the release 1.2 base
================================

The trial was made again on the layout of the release 1.2 sign-off run
(run 14, commit da7c640, final DEF SHA-256 93c25f690c03...), with the
spare sites of the planned change, the clock tree's bound on a tap's
direct sinks, and the mapper and route stage of commit e92af0b::

   make trial TRIAL=build/trial12 BASE=<release build>/flow THREADS=4
   make trial-signoff trial-checks TRIAL=build/trial12 BASE=<release build>/flow

The patched repository was made from commit e92af0b. The stages gave
the results below.

.. list-table:: Stages of the trial on the release base
   :header-rows: 1
   :widths: 12 88

   * - stage
     - result
   * - unit
     - both unit benches of the change pass
   * - synth
     - 16 registers added (8,749 against 8,733), none removed
   * - diff
     - not equivalent, 17 points differ (``u_regs.core_rdata[15:0]`` and
       ``core_ok``, seen at ``ring_out_data[0]``), none undecided
   * - patch
     - 108 cells on spare masters, 498 um2; 16 levels to the counter's
       next state, 7 to ``core_ok`` and 8 to ``core_rdata``
   * - map
     - 158 spares (108 gates, 16 flops, 34 buffers on long nets), 462
       pin changes, revision tie cells 0 and 1 switched (0x0001 to
       0x0002), no cell added, removed, moved or resized
   * - route
     - 237 nets routed again on met1 to met4, no routing violation, no
       antenna violation, no spare diode needed
   * - final
     - extraction per corner by sign-off's extractor, GDS

The spares used by type and their distance from their targets are
given below (Manhattan, um; for a buffer, from its net's driver).

.. list-table:: Spares used on the release base
   :header-rows: 1

   * - master
     - free in the base
     - used
     - mean
     - most
   * - sdfrtp_2 (counter bits, counter site)
     - 32
     - 16
     - 503
     - 622
   * - a21o_1 (answer registers)
     - 120
     - 16
     - 12
     - 30
   * - nor2_2, nor2_1
     - 70, 258
     - 22, 10
     - 104, 117
     - 229, 244
   * - nand2_2, nand2_1
     - 60, 172
     - 20, 5
     - 122, 172
     - 349, 270
   * - o21ai_2, o21ai_1
     - 24, 129
     - 9, 4
     - 119, 136
     - 158, 356
   * - a21oi_2, a21oi_1
     - 8, 129
     - 3, 2
     - 129, 40
     - 176, 56
   * - inv_2
     - 196
     - 15
     - 153
     - 573
   * - xor2_2
     - 16
     - 2
     - 101
     - 104
   * - buf_8, buf_2
     - 73, 57
     - 33, 1
     - 49, 4
     - 114, 4

The counter's flops all went to the counter site, whose 32 flops are
twice the need; their distance is from targets that lie between the
output unit and the register block. The patch took 90 of its cells from
the counter site (clusters 43 to 46), and its AND-OR gates lie 4 to 30 um
from their answer registers.

The slack of the new paths by the trial's own extraction is given
below, in ns.

.. list-table:: Slack of the patch's paths on the release base, ns
   :header-rows: 1

   * - paths
     - ss setup / hold
     - tt setup / hold
     - ff setup / hold
   * - to the counter flops
     - +1.404 / +1.311
     - +3.872 / +0.626
     - +4.892 / +0.368
   * - from the counter flops
     - +4.577 / +1.196
     - +8.303 / +0.568
     - +9.816 / +0.334
   * - to the answer registers
     - +4.263 / +1.320
     - +8.146 / +0.642
     - +9.938 / +0.373

Sign-off of the trial ran from a copy of the patched repository with
``--only frozen,bench,gatesim,equiv,rtl,slack,clocks,electrical,routing,antenna,drc,lvs``
and passed every check it ran (SIGNOFF PARTIAL, since the others were
left out on purpose)::

   PASS  equiv        6 of 6 items passed, 409 s
   PASS  bench        13 of 13 items passed, 437 s
   PASS  electrical   19 of 19 items passed, 698 s
   PASS  slack        42 of 42 items passed, 706 s
   PASS  frozen       5 of 5 items passed, 730 s
   PASS  clocks       16 of 16 items passed, 1177 s
   PASS  gatesim      18 of 18 items passed, 2114 s
   PASS  lvs          10 of 10 items passed, 2579 s
   PASS  drc          3 of 3 items passed, 4508 s

Antenna, routing and rtl passed as well. The frozen check found no
change in base layers, pins, pin order, outline or ports (no cell added,
removed, resized or moved) and counted 597 nets rerouted, against the
237 that the trial destroyed: the router moved neighbouring wires too.
The trial's setup at ss is +1.414 ns and hold at ff +0.071 ns, the
base's own worst paths. The project's own checks on the trial layout
passed::

   PASS  check-clocks      PASS: clock insertion, skew and slew
   PASS  check-scan        1303 cycles, four states
   PASS  check-macro-hold  PASS: SRAM read data holds past every capturing edge

The base therefore serves the planned change: the spare kinds suffice
with spares to spare, the counter fits its site, the answer registers'
AND-OR gates lie beside them, and no new wire breaks a limit.
