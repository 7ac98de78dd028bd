=========================================
Chilkat-CCE sky130 SRAM read timing
=========================================

1. Read path
============

Each bank reads its two sky130_sram_2kbyte_1rw1r_32x512_8 macros on both
ports. Port 0 (read-write) drives ``dout0`` and port 1 (read only) drives
``dout1``, and both clock pins take the core clock. The macro latches
address and control on the rising edge and drives read data after the
falling edge. The data is held until T_HOLD after the next rising edge,
which is the edge at which the capture register (``cap0`` or ``cap1`` of
the bank) loads. Each read data pin is captured by its own register, 512
in all, placed next to the pin, and each bank has one clock gate for each
port's 64 capture registers.

The timer launches ``dout`` from the falling edge, so a capture path has
half a period less the clock-to-output, the clock skew between macro and
register, the setup uncertainty and the register's setup time. The read
hold condition of *Chilkat-CCE sky130 floorplan and clocking*, section 7,
bounds how late the capture register may be clocked. The figures that
enter both checks are listed below.

.. list-table:: Figures of the read path
   :header-rows: 1

   * - figure
     - value
     - source
   * - core period, release 2.0
     - 10.0 ns (5.0 ns from falling to rising edge)
     - *Chilkat-CCE function and numbers*, section 8.7
   * - setup uncertainty
     - 0.40 ns
     - constraints/cce_common.sdc
   * - hold uncertainty
     - 0.05 ns
     - constraints/cce_common.sdc
   * - late derate on the macro
     - 1.10
     - constraints/cce_common.sdc (typical view only)
   * - clock-to-output, Liberty
     - 0.383 to 0.529 ns, linear in load
     - kit file sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
   * - clock-to-output, simulation model
     - 3 ns (``DELAY``, called arbitrary)
     - kit file sky130_sram_2kbyte_1rw1r_32x512_8.v
   * - data hold after the rising edge
     - 1 ns (``T_HOLD``, called arbitrary)
     - kit file sky130_sram_2kbyte_1rw1r_32x512_8.v

Sign-off times the capture paths with the Liberty. The sign-off
command's gate-level simulation uses the model, whose read data comes
3 ns after the falling edge. The two figures differ by a factor of about
six. This note gives the capture slack that follows from each at the
slow corner, and settles the kit's 100 C view.

2. Kit views
============

The kit's SRAM folder (libs.ref/sky130_sram_macros) holds one Liberty
view of the 32x512 macro, at TT, 1.80 V and 25 C. The current 32x256
macro (sky130_sram_1kbyte_1rw1r_32x256_8) and the 8x1024 macro have the
same single view. Only the older 32x256 macro, sram_1rw1r_32_256_8_sky130,
has views at other corners: SS and FF at 1.80 V and 25 C, TT at 1.70 V
and 1.90 V, and TT at 0 C and 100 C. The Verilog folder has a model of
each macro, with ``DELAY = 3`` in every one and ``T_HOLD = 1`` in the
three current macros.

In every view the two read ports carry the same arc, rise equals fall,
and the delay does not depend on the clock slew. It grows linearly with
the load on ``dout``, by the same steps (0.029 ns and 0.116 to 0.117 ns)
in the four views at TT, 1.80 V and 25 C, and by scaled steps in the
others. The next table gives each view's clock-to-output at the
three loads of its table and the ratio to the same macro's TT view at
1.80 V and 25 C (middle load). The voltage and temperature columns are
those of the view's operating conditions, and the last but one is its
``nom_temperature``.

.. begin generated sram-views
.. Written by scripts/sram_read.py; do not edit by hand.

.. table:: Clock-to-output of the kit's SRAM views (ns, at 1.72, 6.89, 27.56 fF)

   =================================================  ======  ====  ===  ======  ===================  =========
   kit file                                           corner  V     C    nom. C  clk to dout          to own TT
   =================================================  ======  ====  ===  ======  ===================  =========
   sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib  TT      1.80  25   25      0.339, 0.368, 0.484  1.000
   sky130_sram_1kbyte_1rw1r_8x1024_8_TT_1p8V_25C.lib  TT      1.80  25   25      0.363, 0.392, 0.508  1.000
   sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib  TT      1.80  25   25      0.383, 0.412, 0.529  1.000
   sram_1rw1r_32_256_8_sky130_FF_1p8V_25C.lib         FF      1.80  25   25      0.404, 0.430, 0.535  0.900
   sram_1rw1r_32_256_8_sky130_SS_1p8V_25C.lib         SS      1.80  25   25      0.494, 0.526, 0.654  1.100
   sram_1rw1r_32_256_8_sky130_TT_1p7V_25C.lib         TT      1.70  25   25      0.476, 0.506, 0.630  1.059
   sram_1rw1r_32_256_8_sky130_TT_1p8V_0C.lib          TT      1.80  0    25      0.343, 0.366, 0.455  0.766
   sram_1rw1r_32_256_8_sky130_TT_1p8V_100C.lib        TT      1.80  100  25      5.919, 6.302, 7.834  13.184
   sram_1rw1r_32_256_8_sky130_TT_1p8V_25C.lib         TT      1.80  25   25      0.449, 0.478, 0.595  1.000
   sram_1rw1r_32_256_8_sky130_TT_1p9V_25C.lib         TT      1.90  25   25      0.426, 0.453, 0.563  0.948
   =================================================  ======  ====  ===  ======  ===================  =========

.. end generated sram-views

The ratios are those of OpenRAM's analytical corner model rather than
of a circuit simulation. SS and FF are 1.10 and 0.90 times TT to the
third digit, which is the compiler's fixed process rule. The voltage views follow
1.80 V / V within 1 ps, which is its voltage rule. The two temperature
views follow its threshold rule, as section 4 shows. The TT view of the
32x512 macro is therefore an estimate as well, and no view in the kit
was measured by simulation of the macro's netlist.

3. Scale factors
================

The factors that carry the TT view to the slow corner (ss, 1.60 V,
100 C) are read at the middle load of the 32x256 macro's views, which is
nearest the design's loads of 2 to 5 fF. The next table gives them, with
the same factor at each of the three loads.

.. begin generated sram-factors
.. Written by scripts/sram_read.py; do not edit by hand.

.. table:: Scale factors of the clock-to-output

   ============================================  ======  ====================
   factor                                        used    per load column
   ============================================  ======  ====================
   process (SS / TT, 1.8 V, 25 C)                1.100   1.100 1.100 1.099
   voltage 1.60 V, delay = a / V                 1.125   1.125 1.125 1.125
   voltage 1.60 V, linear                        1.111   1.111 1.111 1.112
   temperature 0 C view / 25 C                   0.766   0.764 0.766 0.765
   temperature 100 C view / 25 C                 13.184  13.183 13.184 13.166
   temperature, cells tt 100 C / 25 C at 1.80 V  1.016   n/a
   product, a / V law                            1.258   n/a
   product, linear in V                          1.242   n/a
   cells, ss 100 C 1.60 V / tt 25 C 1.80 V       1.913   n/a
   ============================================  ======  ====================

.. end generated sram-factors

The process factor is the SS view over the TT view at 1.80 V and 25 C.
The voltage factor at 1.60 V is extrapolated from the 1.70, 1.80 and
1.90 V views in two ways. A least-squares fit of delay = a / V, the law
the views follow, gives 1.125. A straight line through the three views
gives 1.111. The two differ by 1.3%, and both are carried on.

The kit's temperature views cannot be used (section 4). The temperature
factor is taken instead from the standard cells' TT views at 1.80 V, at
100 C over 25 C, on seven arcs of the kinds found in a read path. The
largest ratio, 1.016, is used. At ss and 1.60 V the same arcs are faster
at 100 C than at -40 C in six cases of seven, so the temperature term
is small at both supplies. The last row of the factor table is the
standard cells' whole step from tt 25 C 1.80 V to ss 100 C 1.60 V. It
is the largest ratio of the seven arcs and stands for a macro that would
slow down as much as the logic around it, which the kit's process rule
of 1.10 does not claim. The arcs are listed below, each read at one slew
and load.

.. begin generated sram-cells
.. Written by scripts/sram_read.py; do not edit by hand.

.. table:: Standard-cell delay ratios at 0.10 ns slew and 10 fF

   ==============  =======================  ========================  ================================
   arc             tt 100 C / 25 C, 1.80 V  ss 100 C / -40 C, 1.60 V  ss 100 C 1.60 V / tt 25 C 1.80 V
   ==============  =======================  ========================  ================================
   inv_1 A->Y      0.979                    0.919                     1.443
   inv_4 A->Y      0.942                    0.874                     1.473
   nand2_1 A->Y    0.998                    0.965                     1.654
   nand3_1 A->Y    1.016                    1.013                     1.783
   nor2_1 A->Y     0.956                    0.840                     1.611
   buf_2 A->X      0.993                    0.943                     1.688
   dfxtp_1 CLK->Q  1.006                    0.940                     1.913
   ==============  =======================  ========================  ================================

.. end generated sram-cells

The product of process, voltage and temperature is 1.258 with the a / V
law and 1.242 with the straight line. The cells' whole step is 1.913.

4. The 100 C view
=================

The 100 C view of the older 32x256 macro (kit file
sram_1rw1r_32_256_8_sky130_TT_1p8V_100C.lib) gives 5.919 to 7.834 ns,
13.18 times its 25 C view at every load. Its operating conditions say
100 C. Its ``nom_temperature`` says 25 C, as in every other view, and
its ``nom_voltage`` and ``nom_process`` are equally the same in all
views, so the header fields carry no information about the corner.

The view is settled as a characterization error, and it blocks neither
the 80 MHz grade nor the 100 MHz grade, for these reasons.

* OpenRAM's analytical model scales a delay by
  (VDD - Vth) / (VDD - Vth(T)). It takes 0.008625 V per degree, a
  hundred times k/q, where k/q belongs, and raises the threshold by
  twice that for every degree above 25 C. With a nominal threshold of
  0.400 V the rule gives 13.18 at 100 C, where the threshold has risen to
  1.69 V, 0.11 V below the supply. The same threshold predicts 0.764 for
  the 0 C view, and the kit lists 0.766. Both temperature views therefore
  come from this rule and carry the same error. The 0 C view claims a
  delay 23% shorter for a cooling of 25 degrees.
* A read is a wordline driver, a bit cell discharging a bitline, a sense
  amplifier and an output driver, all built from the same transistors as
  the standard cells. From 25 C to 100 C at 1.80 V the standard cells
  change by -6% to +2% (section 3), not by a factor of 13.
* The kit's other views of the same macro stay within 0.90 to 1.10 of TT
  across process and voltage.

Had the view been true, the capture paths could not be met at either
grade. A factor of 13.18 on the Liberty table exceeds the break-even
factor of 9.22 at 10.0 ns (section 5) and of 12.37 at 12.5 ns, even at
TT and 1.80 V.

5. Capture slack at 10.0 ns
===========================

The capture paths were timed on release 1.3's signed-off layout (the
database named in each table's title) with sign-off's parasitics of the
slow corner (ss_100C_1v60), the sky130_fd_sc_hd ss 100 C 1.60 V library,
the macro's kit Liberty and constraints/cce_common.sdc in functional mode
at a 10.0 ns core period, with the clock tree propagated. The timer reports
the worst path to each of the 512 capture registers. Each case below
replaces the macro's derated Liberty arc on every path by its own
clock-to-output and takes the worst slack that results. Cases that scale
the Liberty scale each path's own table value, so a path with a larger
load loses more.

The following readings are assumed.

* The Liberty is a TT estimate. Scaled by factors, it takes no SDC
  derate on top, because the factors replace the derate.
* The model's 3 ns is a placeholder for simulation and belongs to no
  corner. It is shown as stated, with the SDC derate (as sign-off would
  time it if a Liberty said 3 ns), and read as a TT value scaled to ss.
  The last is the pessimistic reading and has no support in the kit.

The next table gives the worst capture slack for each case and the
break-even clock-to-output, at which the worst path has zero slack.

.. begin generated sram-slack
.. Written by scripts/sram_read.py; do not edit by hand.

.. table:: Worst read capture setup slack (final.odb 25297bdc5a90, ss_100C_1v60.spef, 10.0 ns)

   =======================================  =========================  ================  =========================
   clock-to-output                          value (ns)                 worst slack (ns)  capture register
   =======================================  =========================  ================  =========================
   Liberty, as sign-off times it            table x 1.10 (SDC derate)  +3.226            g_bank[3].u_bank.cap0[36]
   Liberty x kit factors, 1/V law           table x 1.258              +3.163            g_bank[3].u_bank.cap0[37]
   Liberty x kit factors, linear in V       table x 1.242              +3.170            g_bank[3].u_bank.cap0[37]
   Liberty x cells' ss/tt ratio             table x 1.913              +2.903            g_bank[3].u_bank.cap0[37]
   model as stated                          3.000                      +0.662            g_bank[3].u_bank.cap0[36]
   model with SDC derate                    3.300                      +0.362            g_bank[3].u_bank.cap0[36]
   model x kit factors, 1/V law             3.773                      -0.111            g_bank[3].u_bank.cap0[36]
   model x kit factors, linear in V         3.725                      -0.063            g_bank[3].u_bank.cap0[36]
   model x cells' ss/tt ratio               5.740                      -2.078            g_bank[3].u_bank.cap0[36]
   break-even, arc as timed                 3.662                      0.000             g_bank[3].u_bank.cap0[36]
   break-even, Liberty value before derate  3.329                      0.000             n/a
   break-even, factor on the Liberty table  9.220                      0.000             n/a
   break-even, factor on the model value    1.221                      0.000             n/a
   =======================================  =========================  ================  =========================

.. end generated sram-slack

The worst path runs from bank 3's macro 1 (port 0) to ``cap0[36]``. The
macro's clock pin is reached at 3.245 ns after the falling edge and the
register's at 2.637 ns after the rising edge, so the register is clocked
0.52 ns earlier than the macro after pessimism removal. That skew costs
the path more than the Liberty arc does (0.436 ns derated).

With any reading of the Liberty the capture paths keep at least
+2.903 ns. Scaling the Liberty table by the kit's factors (1.24 to 1.26)
instead of the derate's 1.10 moves the slack by no more than 0.063 ns,
so a sensitivity run on the Liberty arc cannot show the risk. The
model's 3 ns passes as stated and with the SDC derate, and fails by
0.063 to 0.111 ns when it is read as a TT value and scaled with the kit's
factors. Read with the cells' whole step it fails by 2.078 ns. That
reading also fails at the 12.5 ns grade, by 0.828 ns (break-even
4.912 ns), so it is not how the released design was judged.

Every slack above is arithmetic on the timer's path report. Two of the
cases were also timed with the value assigned to every macro clock to
read data arc (set_assigned_delay), to which the timer applies the SDC
derate. The two ways agree, as the next table shows.

.. begin generated sram-assigned
.. Written by scripts/sram_read.py; do not edit by hand.

.. table:: Assigned arcs against the arithmetic

   =============  ==========  =====================  ================
   assigned (ns)  timed (ns)  arithmetic slack (ns)  timer slack (ns)
   =============  ==========  =====================  ================
   3.000          3.300       +0.362                 +0.362
   3.430          3.773       -0.111                 -0.111
   =============  ==========  =====================  ================

.. end generated sram-assigned

6. Later capture clock
======================

Because the 3 ns case fails when scaled, the capture registers can be
clocked later. A delay d on a group's gated clock adds d to the group's
capture slack. It takes d from the group's read hold margin, and from
the slack of the paths that the capture registers launch toward the
lanes. The read hold margin is that of the floorplan's condition
(section 1), computed here per register with T_HOLD = 1 ns and the hold
uncertainty of 0.05 ns. Its worst value, 0.712 ns at
``g_bank[1].u_bank.cap0[43]``, is the value of the project's read hold
check on the same layout. The next table gives each group's figures at
10.0 ns and the usable delay, the smaller of the two margins.

.. begin generated sram-groups
.. Written by scripts/sram_read.py; do not edit by hand.

.. table:: Capture groups, one clock gate each (final.odb 25297bdc5a90, ss_100C_1v60.spef, 10.0 ns)

   =============  =========  ==================  ======================  =====================  ========================  =================  ===========================
   group          registers  Liberty slack (ns)  short at 3.773 ns (ns)  read hold margin (ns)  slack after capture (ns)  usable delay (ns)  break-even after delay (ns)
   =============  =========  ==================  ======================  =====================  ========================  =================  ===========================
   bank 0 port 0  64         +3.313              0.026                   0.862                  +0.561                    0.561              4.308
   bank 0 port 1  64         +3.438              0.000                   0.988                  +0.441                    0.441              4.313
   bank 1 port 0  64         +3.470              0.000                   0.712                  +2.552                    0.712              4.616
   bank 1 port 1  64         +3.534              0.000                   0.815                  +2.944                    0.815              4.788
   bank 2 port 0  64         +3.396              0.000                   0.867                  +2.405                    0.867              4.700
   bank 2 port 1  64         +3.548              0.000                   0.823                  +3.399                    0.823              4.808
   bank 3 port 0  64         +3.226              0.111                   0.920                  +0.621                    0.621              4.283
   bank 3 port 1  64         +3.464              0.000                   0.995                  +0.760                    0.760              4.655
   =============  =========  ==================  ======================  =====================  ========================  =================  ===========================

.. end generated sram-groups

Only the port 0 groups of banks 0 and 3 fall short, by 0.026 and
0.111 ns. The proposal is a delay of 0.30 ns at ss on the gated clock of
every capture group, after the clock gate and its copies, so that the
gates' enable paths keep their timing. The flow's clock tree stage would
place the delay cell as it places its balance cells. On the release 1.3
figures this gives the following.

.. list-table:: Capture groups with 0.30 ns later clocks, 10.0 ns, ss
   :header-rows: 1

   * - figure
     - before
     - after
   * - worst capture slack, model x kit factors (1/V law)
     - -0.111 ns
     - +0.189 ns
   * - break-even clock-to-output, as timed
     - 3.662 ns
     - 3.962 ns
   * - worst read hold margin (bank 1 port 0)
     - 0.712 ns
     - 0.412 ns
   * - worst slack after capture (bank 0 port 1)
     - +0.441 ns
     - +0.141 ns

The delay cell is slower at ss than at tt and ff, while the read hold
margins are larger at tt (0.822 ns) and ff (0.880 ns), so ss binds.
Delaying only the two short groups would keep 0.30 ns on the others'
paths after capture, at the cost of a second offset in the clock tree.

No later clock recovers the cells' whole step. Its 2.078 ns exceeds the
usable delay of every group (0.441 to 0.867 ns), and the largest
clock-to-output that any delay within the margins allows is 4.283 ns.
Note that the margins rest on T_HOLD, which the model calls arbitrary,
so the delay trades one estimate for another.

6.1 Release 2.0 layout
----------------------

Release 2.0 carries the later capture clock: the capture branches are
balanced 0.25 ns after the latest clock group (0.30 ns put them past the
insertion budget, floorplan document, section 12.1). On its layout (run
16, final.odb 0b439d626ebc, sign-off's ss parasitics, 10.0 ns) the
command of section 7 gave the figures below, without ``--doc``, so the
generated tables above keep release 1.3's figures.

.. list-table:: Read capture on the release 2.0 layout at ss, 10.0 ns
   :header-rows: 1

   * - clock-to-output
     - value (ns)
     - worst slack (ns)
   * - Liberty, as sign-off times it
     - table x 1.10
     - +3.596
   * - Liberty x kit factors, 1/V law
     - table x 1.258
     - +3.534
   * - model as stated
     - 3.000
     - +1.030
   * - model with the SDC derate
     - 3.300
     - +0.730
   * - model x kit factors, 1/V law
     - 3.773
     - +0.257
   * - model x kit factors, linear in V
     - 3.725
     - +0.305
   * - model x cells' ss/tt ratio
     - 5.740
     - -1.710
   * - break-even, as timed
     - 4.030
     - 0.000

Every capture group now meets the model's 3 ns scaled by the kit's
factors, the worst at ``g_bank[0].u_bank.cap0[17]``. The break-even
clock-to-output rose from 3.662 to 4.030 ns, 1.343 times the model's
value. The worst read hold margin is 0.432 ns at
``g_bank[1].u_bank.cap0[33]``, as the project's read hold check reads on
the same layout, and the paths that the capture registers launch keep at
least +1.186 ns. The reading with the standard cells' full ss to tt
ratio still fails, by 1.710 ns, and no later clock within the hold
margin can reach it.

6.2 Release 2.1 derivative
--------------------------

The 2:1 derivative (level ``cce_2x1``) balances its capture branches
0.15 ns after the latest clock group. With the strip's 0.25 ns its clock
insertion at ss was 3.516 ns, over the 3.5 ns budget, and the read met
the scaled model by +0.353 ns. On its release layout (final DEF
fd3352c291b3, sign-off's ss parasitics, 10.0 ns) the command of section 7
gave the figures below, without ``--doc``.

.. list-table:: Read capture on the release 2.1 derivative at ss, 10.0 ns
   :header-rows: 1

   * - clock-to-output
     - value (ns)
     - worst slack (ns)
   * - Liberty, as sign-off times it
     - table x 1.10
     - +3.478
   * - model as stated
     - 3.000
     - +0.910
   * - model x kit factors, 1/V law
     - 3.773
     - +0.137
   * - model x kit factors, linear in V
     - 3.725
     - +0.185
   * - model x cells' ss/tt ratio
     - 5.740
     - -1.830
   * - break-even, as timed
     - 3.910
     - 0.000

The worst capture is ``g_bank[3].u_bank.cap1[27]``, on port 1 at the
north band. The margin over the scaled model is about half the strip's,
and the worst read hold margin is 0.371 ns at
``g_bank[1].u_bank.cap0[24]``.

6.3 Release 2.1.1 layouts
-------------------------

Release 2.1.1 lays out both levels again from the RTL of issue 31, and
both balance their capture branches 0.15 ns after the latest clock
group. On the strip, 0.25 ns put the branches over the insertion budget
("Chilkat-CCE sky130 floorplan and clocking", section 14). The command
of section 7 was run on each release layout (strip final DEF
f0eb7af2ac38, derivative final DEF c1fe3d5c203e, each with its sign-off
ss parasitics, 10.0 ns) without ``--doc``, so the generated tables above
keep release 1.3's figures. The table below gives the worst capture
slack of each level.

.. list-table:: Read capture on the release 2.1.1 layouts at ss, 10.0 ns
   :header-rows: 1

   * - clock-to-output
     - value (ns)
     - strip, worst slack (ns)
     - derivative, worst slack (ns)
   * - Liberty, as sign-off times it
     - table x 1.10
     - +3.427
     - +3.415
   * - model as stated
     - 3.000
     - +0.862
     - +0.850
   * - model with the SDC derate
     - 3.300
     - +0.562
     - +0.550
   * - model x kit factors, 1/V law
     - 3.773
     - +0.089
     - +0.077
   * - model x kit factors, linear in V
     - 3.725
     - +0.137
     - +0.125
   * - model x cells' ss/tt ratio
     - 5.740
     - -1.878
     - -1.890
   * - break-even, as timed
     - n/a
     - 3.862
     - 3.850

The worst capture is ``g_bank[0].u_bank.cap0[36]`` on the strip and
``g_bank[3].u_bank.cap0[26]`` on the derivative, both on port 0. Both
levels meet the model's 3 ns scaled by the kit's factors, with less
margin than before. The strip had +0.257 ns in release 2.0, with
branches 0.25 ns late. The derivative had +0.137 ns in release 2.1 at the
same 0.15 ns, and its new layout gives up 0.060 ns of it. The paths that
the capture registers launch keep at least +1.108 ns on the strip and
+1.851 ns on the derivative. The reading with the cells' whole step
still fails on both.

The read hold margins at the capturing edge, from the project's read
hold check on the same layouts, are listed below.

.. list-table:: Read hold margin on the release 2.1.1 layouts (T_HOLD 1 ns)
   :header-rows: 1

   * - corner
     - strip (ns)
     - derivative (ns)
   * - ss_100C_1v60
     - 0.557 at ``g_bank[1].u_bank.cap0[9]``
     - 0.372 at ``g_bank[1].u_bank.cap1[47]``
   * - tt_025C_1v80
     - 0.742
     - 0.628
   * - ff_n40C_1v95
     - 0.819
     - 0.737

The strip's trial at 0.25 ns (the layout whose own clock check failed)
met the scaled model by +0.075 ns, less than the release layout at
0.15 ns. Each trial builds its whole tree again from the same placement,
and a capture slack depends on the macro's clock pin as much as on the
register's, so the offset alone does not set the margin.

7. Commands
===========

The figures of sections 2 to 6 were produced by the command below, from
the project's root, where R stands for the release 1.3 build folder. It
runs the open timer (openroad, four threads, about one minute) on
scripts/sram_read.tcl and rewrites the generated tables of this note.
The release 2.0 layout can be given the same way.

.. code-block:: text

   python3 scripts/sram_read.py --db $R/signoff/cce/layout/final.odb \
     --spef $R/signoff/cce/parasitics/ss_100C_1v60.spef \
     --out build/sram_read --doc doc/sram_read.rst

The same command with ``--period 12.5`` gave the 12.5 ns figures of
sections 4 and 5. The script fails if the kit views are missing, if
fewer than 512 capture paths are found, or if the assigned arcs and the
arithmetic differ by more than 3 ps. It was seen to fail on a copy of
the SDC whose macro derate was 1.00 (timer +0.362 ns against arithmetic
+0.662 ns).

8. Open items
=============

The following were not run or not decided in this note.

* No view of the macro was simulated at transistor level. A read of the
  kit's netlist of the 32x512 macro at ss, 1.60 V and 100 C would give
  the clock-to-output that the Liberty and the model only estimate.
* Only the slow corner was timed. Capture setup at tt and ff was not
  checked.
* The later capture clock is built at 0.15 ns on both levels since
  release 2.1.1, not at the 0.30 ns proposed in section 6 (release 2.0
  built it at 0.25 ns). The margin over the model's 3 ns scaled to ss is
  +0.089 ns on the strip and +0.077 ns on the derivative (section 6.3).
  Sign-off's setup, hold and recovery items, including the shift mode's
  scan inputs, and the own clock check pass on both release 2.1.1
  layouts. Those sign-off items come from runs of the slack, electrical,
  clocks and frozen groups alone, and the other checks belong to the
  release sign-off (run 19).
* The generated tables of sections 2 to 6 are release 1.3's figures.
  Section 6.1 gives the release 2.0 layout's, 6.2 the release 2.1
  derivative's and 6.3 those of both release 2.1.1 layouts.
