======================================================
13 Trial metal-only ECO of release 1.3 on the spare base
======================================================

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
688c310.

The trial shows that this base cannot serve the change: the patch met
every function and layout check that does not time it, but missed setup
at ss by 5.64 ns and broke the slew limit on 185 pins. Section 5 gives
the cause and what the base needs.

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

Sign-off read -5.642 ns at ss, from ``u_regs.access_state[1]`` to
``u_regs.core_rdata[14]``, with 17 of 18,409 endpoints missing by
32.19 ns in all.

4. Sign-off and own checks
==========================

Sign-off ran from a copy of the patched repository with
``--only frozen,bench,gatesim,equiv,rtl,slack,clocks,electrical,routing,antenna,drc,lvs``
and its output in ``build/trial/signoff``. The results read so far are
listed below.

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
   * - equiv
     - PASS
     - 6 of 6 items: the trial netlist equals the patched synthesis
   * - antenna
     - PASS
     - 1 of 1 item
   * - slack
     - FAIL
     - setup at ss -5.642 ns (section 3)
   * - electrical
     - FAIL
     - 185 pins over the 1.0 ns slew limit at ss and 20 over their
       capacitance; worst ``spare_c14_ao1/B1`` at 9.64 ns, fed by the
       base's ``_053719_`` (o21ai_0, the old D net of
       ``core_rdata[14]``) at 182 fF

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
a copy of the same base (``build/trial-pocket/base``, final DEF SHA-256
d699ed992426...): c90 beside START (16 sdfrtp_1, 30 nand2_1, 36 nor2_1,
12 inv_2, 6 a21oi_1, 12 o21ai_1, 8 xor2_1, 12 a21o_1, 2 buf_2, 2 buf_8)
and c91 beside ``core_rdata[0]`` (10 a21o_1, 4 nand2_1, 4 nor2_1,
4 inv_2, 2 buf_2, 2 buf_8). The same patch and mapping then took 71
cells from c90 and 12 from c91, and the trial's extraction read the
slack below.

.. list-table:: Slack of the patch's paths with two large clusters, ns
   :header-rows: 1

   * - paths
     - corner
     - setup
     - hold
   * - to the counter flops
     - ss
     - +0.002
     - +1.454
   * - from the counter flops
     - ss
     - +0.002
     - +1.239
   * - to the answer registers
     - ss
     - +2.105
     - +1.380
   * - every group
     - tt, ff
     - +3.531 or more
     - +0.347 or more

The base therefore needs, before the release run:

- one cluster beside the register block that holds the whole counter
  with twice its need (at least 32 scan flops with reset, 60 NAND,
  70 NOR, 24 OAI, 16 XOR, 24 inverters), so that its carry chain stays
  within one cluster;
- AO (a21o) cells beside each group of answer registers, at least two
  for each register of ``core_rdata[15:0]`` and ``core_ok`` (34), since
  their old D nets are driven by drive-0 and drive-1 cells;
- a buf_8 spare within 120 um of the ``cmp_ready`` input buffer and of
  the ``cmp_valid`` register (both served on this base, by c22 and c21),
  which carry the link state about 1,100 um to the counter;
- the ring clock's tree slew at ss brought under 0.5 ns (0.748 ns).

Even with the large clusters the counter path meets at ss by only 2 ps,
so the gates of that cluster should be of drive 2, or the counter's
cluster placed between the output unit and the register block.

6. Not run or open
==================

- The sign-off checks bench, gatesim, rtl, clocks, routing, DRC and LVS
  had not ended when this record was written.
- The trial with the two large clusters was judged by the trial's own
  extraction only, not by sign-off.
- The mapping is a greedy one. It places each cell near its neighbours
  but does not keep a chain of gates within one cluster on purpose; a
  better mapping on this base could gain some of the 3.8 ns, but not the
  hops that the cluster sizes force.
