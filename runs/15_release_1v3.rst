=====================================
15 Release sign-off, version 1.3
=====================================

Commit a3c8d27 was cloned into an empty work tree, with a build folder
that held nothing, and built and judged with one command::

   make signoff SIGNOFF_ARGS=--record THREADS=8

The command made release 1.2's layout again from commit da7c640 in
``build/base``, laid the release 1.3 change on it as a metal-only ECO in
``build/flow``, wrote the timing views and the picture, ran the project's
own checks and the ECO's reports, and then ``signoff run
signoff/cce.toml --record``. It took 109 minutes (06:41 to 08:30 UTC) on
15 cores, shared for its first ten minutes with a CI run and for the rest
with report runs of the same layout; its DRC took 3,938 s. The make
command ended with exit 0. The final DEF's SHA-256 is b8063aece108...
and the GDS's 815f03ce5409...; a build of the same stages in another
folder before the run gave both files byte for byte, and the GDS written
twice from one DEF has one SHA-256.

A first attempt on commit 4b12320 stopped after 14 minutes at the ECO's
difference stage: the equivalence checker answered "no answer" on the
base and release 1.3 netlists, where three earlier runs on the same pair
had answered "not equivalent" twice and "no answer" once. The stage now
runs the checker on one thread, where it answered "no answer" both times,
and reports that answer instead of stopping (commits 880e660 and
a3c8d27). That attempt made no layout.

1. Sign-off
===========

The sign-off's last lines were::

   PASS  frozen       8 of 8 items passed, 613 s
   PASS  slack        42 of 42 items passed, 260 s
   PASS  electrical   19 of 19 items passed, 252 s
   PASS  clocks       16 of 16 items passed, 396 s
   PASS  power        4 of 4 items passed, 684 s
   PASS  ir           2 of 2 items passed, 882 s
   PASS  lvs          10 of 10 items passed, 2039 s
   PASS  drc          3 of 3 items passed, 3938 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        8 of 8 items passed, 0 s
   PASS  faults       2 of 2 items passed, 452 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS cce: 31 passed; not applicable: rebuilt, levels, record

The frozen check started from the base's final DEF and held base_layers,
pins, pin_order, outline, ports and clock_tree, and the layers via4 and
met5. It found no cell added, removed, moved or resized, and 562 nets
rerouted. Both faults were caught: moved_pin (one pin moved 5 um) by
frozen:pins and resized_cell (one nand2_1 of the base given a nand2_2 in
a copy of the final DEF) by frozen:base_layers. The bench, gate
simulation, equivalence with the release 1.3 netlist and the rtl check
read the release 1.3 RTL and testbench (13 bench runs, ID 0x0CCE0002 and
the run ``out_stalls``). The own checks printed::

   pass  base: synth.v b26d8ac7fb57 ... final.def 93c25f690c03, final.v 06d9807de1bb
   metal: 1704 clock nets held, 237 nets to route
   metal: round 1, 237 nets routed, 0 markers, 0 antenna nets
   PASS: floorplan and scan targets
   PASS: clock insertion, skew and slew
   PASS: SRAM read data holds past every capturing edge
   SCAN PASS  8 chains, 1303 shift cycles
   XPROP PASS  control outputs known from reset assertion to 5393.8 ns
   ID read back from the revision ties: 0x0CCE0002 (revision 0x0002)
   eco_layers: PASS, 35 layers that must match are the same
   spare_reserve: PASS, the used spares agree with the pin changes against the base and with the plan

The slack per mode and corner of release 1.2 (run 14) and release 1.3
(this run) is listed below.

.. list-table:: Worst slack per mode and corner, ns
   :header-rows: 1

   * - mode
     - corner
     - setup 1.2
     - setup 1.3
     - hold 1.2
     - hold 1.3
   * - func
     - ss
     - +1.413
     - +1.419
     - +0.356
     - +0.358
   * - func
     - tt
     - +3.951
     - +3.951
     - +0.147
     - +0.150
   * - func
     - ff
     - +4.593
     - +4.593
     - +0.071
     - +0.072
   * - shift
     - ss
     - +19.300
     - +19.342
     - +0.356
     - +0.361
   * - shift
     - tt
     - +22.701
     - +22.701
     - +0.147
     - +0.150
   * - shift
     - ff
     - +23.343
     - +23.343
     - +0.071
     - +0.072

2. The change on the layout
===========================

The change used 158 spare cells and the tie cells of revision bits 0 and
1, as listed by the spare report (``make eco-spares``). No spare diode
was needed: the route's antenna check found no violation after the
router's own bridges.

.. list-table:: Spare cells used by release 1.3
   :header-rows: 1

   * - cell
     - used
     - free after
   * - sdfrtp_2 (counter)
     - 16
     - 16 (and 172 sdfrtp_1)
   * - nand2_1, nand2_2
     - 5, 20
     - 167, 40
   * - nor2_1, nor2_2
     - 6, 26
     - 252, 44
   * - a21oi_2
     - 5
     - 3 (and 129 a21oi_1)
   * - o21ai_1, o21ai_2
     - 4, 9
     - 125, 15
   * - a21o_1 (answer gates)
     - 16
     - 104
   * - xor2_2
     - 2
     - 14
   * - inv_2
     - 15
     - 181
   * - buf_2, buf_8
     - 1, 33
     - 56, 40
   * - in all
     - 158
     - 1,926

The nets and masks that changed, against release 1.2, are given below.
A clock net is one whose driver the timer places in a clock network.

.. list-table:: Nets, masks and clock figures
   :header-rows: 1

   * - item
     - release 1.2
     - release 1.3
   * - nets rerouted (sign-off's nets_rerouted)
     - (built from the RTL)
     - 562: 142 new, 95 with changed pins, 325 moved by the router; the
       ECO notes count 570 net entries of the DEF that differ as text
   * - clock nets among them
     - -
     - 0 of 1,704
   * - GDS layers that differ (merged shapes)
     - -
     - mcon, met1, via, met2, via2, met3, via3, met4; li1 (merged), via4,
       met5 and all 31 front-end layers the same
   * - own clock check at ss: insertion, skew, tree slew
     - 3.441, 0.501, 0.449 ns
     - 3.459, 0.519, 0.449 ns
   * - sign-off clock latency, skew, port skew
     - 3.055, 0.549, 0.195 ns
     - 3.060, 0.566, 0.208 ns
   * - clock-pin slew at tt (sign-off)
     - 131.6 ps
     - 131.6 ps
   * - clock sinks whose latency changed by more than 1 ps at ss
     - -
     - 2,532 of 9,010, the largest +58.2 ps
   * - SRAM read hold at ss (own check)
     - 0.733 ns
     - 0.712 ns
   * - IR drop
     - 0.771% (13.9 mV)
     - 0.771% (13.9 mV)

The clock nets keep their wiring, but the 325 nets that the router moved
and the new nets add coupling to some of them: the trunk nets of bank 0's
tap gained 12 to 16 fF each, and the latest clock arrival at ss rose by
18 ps. The new paths, from the report stage, are in the timing review
document, section 5.4: the counter's paths from cmp_ready are the
tightest at +1.937 ns of setup at ss (2,082 um of wire on the path), the
answer registers' +4.254 ns, and every hold of the change is at least
+0.333 ns at ff.

3. Power
========

Power on the workload (tt_025C_1v80, functional mode, 2.22 ms) is given
below by class. The macro part is an estimate: the SRAM Liberty plus the
specification's 4 mW for each macro.

.. list-table:: Sign-off power by class, mW
   :header-rows: 1

   * - class
     - release 1.2 (run 14)
     - release 1.3 (this run)
   * - clock tree and gates
     - 15.95
     - 16.00
   * - registers
     - 13.25
     - 13.25
   * - combinational logic
     - 21.97
     - 21.97
   * - leakage
     - 0.14
     - 0.14
   * - logic power in all (goal at most 55.0)
     - 51.17
     - 51.22
   * - macros (estimate)
     - 67.53
     - 67.53
   * - power_mw
     - 118.70
     - 118.75

The registers' power is unchanged to 0.01 mW: the counter's flops were
clocked as spares in release 1.2 already.

4. Hand-off and IHP
===================

``make handoff handoff-check`` rebuilt the hand-off folder from this
run's layout and read it back, and ``make handoff-tables`` wrote the
integration document's tables from it. The folder carries
``cce_eco_notes.rst`` for the mask shop: release 1.2's final DEF SHA-256
and its hand-off GDS SHA-256 (d6bb1c127973..., from run 14's hand-off
manifest), release 1.3's GDS and DEF SHA-256, the eight layers that
differ, the nets that differ from release 1.2 (570 DEF entries, no clock
net) and the spare cells used, and the revision read back as 0x0CCE0002.
The notes' count was changed after the run (commit 0b9340b) and the
hand-off was made at that commit from run 15's layout. The rebuilt base's own GDS has other time stamps than
release 1.2's hand-off GDS, and a comparison of merged shapes found all 53
layers of the two the same.

The IHP reference was synthesized again from the release 1.3 RTL in the
same clone (``make ihp-synth ihp-sta ihp-equiv``): the same netlist as
``runs/ihp_reference.rst`` section 8 (SHA-256 5b53eae61dc5), worst data
path of clk +0.843 ns with no wire model and +0.380 ns with the 1k wire
load, proved equivalent (exit 0), and ``signoff run
signoff/cce_ihp.toml --only design,bench,size`` passed (65,079 cells, 264
and 128 cycles).

5. Not run or unmet
===================

- The difference stage's equivalence run gives no answer on the base and
  release 1.3 netlists at one thread; the change rests on the added
  registers by name and on sign-off's equivalence and rtl checks, which
  passed.
- The run's 109 minutes were measured with the cores shared for part of
  the time.
- In the layout picture the used spares have a colour of their own, but
  at the picture's scale they are hard to tell from the other spares.
- The SRAM views are typical only, so every path through a macro is an
  estimate, and DRC sees the macros as black boxes and does not check
  density.
