========================================
IHP SG13G2 reference synthesis and proof
========================================

1. Result
=========

The RTL of commit acb4d1d, with the IHP wrappers of ``rtl/ihp``, was
synthesized flat at 8.333 ns (120 MHz) with the slow_1p08V_125C standard
cells and the slow view of RM_IHPSG13_2P_512x32_c2_bm_bist, using the
technology and cell LEF for the wire estimate and the constraints of
``constraints/cce_ihp.sdc``. Registers keep the names, count and polarity of
the RTL. ``make ihp-synth`` took 35 s of CPU on four threads and
``make ihp-equiv`` proved the netlist equal to the RTL.

The figures of the synthesized netlist are listed below.

.. list-table:: IHP reference netlist
   :header-rows: 1

   * - figure
     - value
   * - cells, macros included
     - 70,422
   * - registers
     - 8,512
   * - SRAM macros
     - 8, 1,205,201 um2
   * - total area
     - 2,204,929 um2
   * - standard-cell area
     - 999,728 um2 (sequential 417,143 um2)
   * - worst slack, netlist as mapped
     - -1.284 ns (total -209.3 ns)
   * - worst slack, synthesis layout estimate
     - +0.15 ns
   * - equivalence with the RTL
     - proved

The two slack figures differ in what they time. The netlist figure uses
ideal clocks, wires by fan-out and the cells as first mapped, before any
sizing or buffering. The estimate adds wires, a clock tree and port buffers
and takes repair into account. Neither is a layout, and no IHP layout is
made, so the reference has no signed-off slack. The sky130 figures stand in
the flow's own run records.

The worst mapped path is the 32-bit increment of the sequencer's Jacobi
cycle counter, built as a ripple chain of single-strength cells::

   Endpoint u_seq.jr_cycles[31]$_DFFE_PP0P_/D, slack -1.2839
   Startpoint u_seq.jr_cycles[0]$_DFFE_PP0P_/CLK, rising edge of clk
       0.4374     0.4374 ^  u_seq.jr_cycles[0]$_DFFE_PP0P_/CLK -> Q (sg13g2_dfrbpq_1)
       0.3174     8.0280 v  _116239_/A -> Y (sg13g2_nand2_1)
       0.1696     8.9966 v  _119476_/A2 -> Y (sg13g2_o21ai_1)
                  8.9966    arrival at u_seq.jr_cycles[31]$_DFFE_PP0P_/D
                  7.7127    required
                 -1.2839    slack (violated)

The next are the pivot unit's CORDIC step (-1.253 ns to ``u_pivot.z_q``) and
the same counter's upper bits. The estimate's latest paths are the phase
decode to ``samp_ready`` (+0.149 ns) and the lane output to the
sequencer's peak register ``u_seq.os_peak`` (+0.153 ns).

2. Equivalence runs
===================

The proof compares the netlist with a word-level reference written from the
same RTL, with the eight macros compared at their pins, both clocks listed
and glitch checks off because there are two clocks. Only a pass counts. It
took three runs, each on four threads.

.. list-table:: Equivalence runs
   :header-rows: 1

   * - run
     - setting
     - result
     - time
   * - 1
     - no reset named
     - no answer: no relation between the registers was found
     - 7.5 min
   * - 2
     - both resets named, unknown reference values taken as free inputs
     - no answer: search budget used up at 2,688 s, 85 points open
     - 45 min
   * - 3
     - as 2, unknown reference values taken as don't-care
     - equivalent
     - 21 s

In run 1 the checker could not relate the registers because the netlist
may power up in states that the RTL never reaches. Naming ``rst_n`` and
``ring_rst_n`` (both low for four cycles) fixed that. In run 2 the open
points were next-state functions of the sequencer that read
``out_index[{ce_group, chain}]`` in ``rtl/cce_seq.sv``: the index can pass
the end of the 16-entry array, where the RTL gives an unknown value and the
netlist a fixed one, and a netlist cannot match every value of a free
unknown. The reference lists those unknowns in its findings (an index and a
constant). Run 3 lets the netlist take any value there, which is what the
RTL allows, and the proof closed at once.

The proof holds from a reset of both domains, lets the RTL power up in any
state, and does not look for glitches on clocks or resets. Crossings
between the two clocks are therefore not covered by it.

3. Open and unchecked
=====================

The items below were written after the first run. Section 5 gives the
state of each on the RTL of commit d1d5131.

- The mapped netlist has negative slack (-1.284 ns). Only the synthesis
  estimate meets 120 MHz. Widening the cycle counter's adder or registering
  its carry would remove the worst path. Closed in section 5 without an
  RTL change: the static timing of the data paths meets 120 MHz.
- The out-of-range read of ``out_index`` should be bounded in the RTL. The
  proof then needs no don't-care for it. Closed in section 5.
- The IHP library marks sg13g2_slgcp_1 as not for use by synthesis. The
  five clock gates are kept as instantiated, but the cell's timing and
  characterization carry that caveat. Still open (section 5.4).
- The reset synchronizer's test-mode select is built of gates, not of a
  multiplexer cell, so it can glitch when ``test_mode`` and the reset change
  together. ``test_mode`` is static in each mode.
- ``signoff run signoff/cce_ihp.toml --only design,bench,size`` gave design
  PASS, size PASS (70,414 cells without macros against a ceiling of 150,000)
  and bench FAIL: the workload run ends at 8 us with STATUS 0x00004804
  (error, configuration rejected). The same run fails in the same way with
  the sky130 wrappers at 12.5 ns, so the cause lies in the shared RTL or the
  testbench, not in the IHP view. The top-level testbench was not yet
  committed when this was run.
- Not run for the reference: gate-level simulation, the sign-off
  comparison of the netlist with the RTL, structure and crossing checks.

4. Rerun on the RTL of the sky130 layout
========================================

``make ihp-synth ihp-equiv`` was run again on the RTL of commit d7d8cf7,
the RTL of the sky130 layout of whole sign-off run 09. The netlist has
68,603 cells (8,566 registers) and 2,186,799 um2. Its worst slack as mapped
is -1.324 ns (total -170.9 ns), now in the pivot unit's scale accumulator,
and the synthesis layout estimate meets 8.333 ns with 0.29 ns to spare.
The equivalence checker again proved the netlist equal to the RTL (exit 0),
under the same settings as above. Beside it, sky130 has 49,195 cells and
626,247 um2 of standard cells with a signed-off setup slack of +0.855 ns at
12.5 ns (run 09).

5. Rerun on the bounded RTL
===========================

The RTL of commit d1d5131 reads ``out_index`` with a four-bit rank, and the
output group of back substitution is two bits wide, so the read can no
longer pass the 16 entries. It also refuses any ``LANES`` other than 2.
Synthesis was changed for a reference that no layout follows: high effort,
the wire values of the IHP platform, and buffer trees of wide data nets
built and sized in synthesis (``tools/synth_ihp.tcl``). ``make ihp-synth``
took 70 s (125 s of CPU on four threads), ``make ihp-sta`` 6 s and
``make ihp-equiv`` about 20 s.

5.1 Netlist
-----------

The figures of the netlist beside those of section 4 are listed below.

.. list-table:: IHP reference netlist before and after
   :header-rows: 1

   * - figure
     - RTL d7d8cf7 (section 4)
     - RTL d1d5131
   * - cells, macros included
     - 68,603
     - 66,354
   * - registers
     - 8,566
     - 8,611
   * - standard-cell area
     - 981,598 um2
     - 949,145 um2
   * - sequential area
     - not recorded
     - 421,853 um2
   * - SRAM macros
     - 8, 1,205,201 um2
     - 8, 1,205,201 um2
   * - total area
     - 2,186,799 um2
     - 2,154,346 um2
   * - slack, synthesis report (ideal clocks, wires by fan-out)
     - -1.324 ns
     - -1.615 ns
   * - slack, synthesis layout estimate
     - +0.29 ns
     - +0.007 ns
   * - setup slack of the data paths of clk, static timing
     - not run
     - +0.478 ns (no wire), -0.170 ns (wire load 1k)
   * - equivalence with the RTL
     - proved, unknowns as don't-care
     - proved, unknowns free (exit 0)

The 45 more registers come from the RTL commits after d7d8cf7, which
register address and trace arithmetic for timing, less the bit that the
output group lost.

5.2 Static timing
-----------------

``make ihp-sta`` times the netlist as written with OpenROAD's timer at
slow_1p08V_125C (both the cells and the macro view), with the constraints
of ``constraints/cce_ihp.sdc``: 8.333 ns, 0.4 ns setup uncertainty, 5% late
derate and ideal clocks. An unplaced netlist has no wire parasitics. The
stated model is no wire (pin loads alone, ``IHP_WIRE=none``), and the
library's wire load model 1k (``IHP_WIRE=1k``) is given beside it as a
pessimistic bound.

With no wire the data paths of clk meet 120 MHz with 0.478 ns to spare.
The worst runs from the ``cmp_ready`` port, which leaves 2.7 ns of the
period after its 5.6 ns input budget, into the skid buffer's count. The latest register paths start at
the macros, whose read takes 6.89 ns, and end in the banks' capture
registers (+0.571 ns). The paths that failed as mapped before now have
room: the pivot unit's scale accumulator +1.992 ns, its CORDIC step
(``u_pivot.z_q``) +1.809 ns and the sequencer's cycle counter +4.699 ns::

   Startpoint: cmp_ready (input port clocked by clk)
   Endpoint: u_out.count[4]$_DFF_PP0_
        5.606 v cmp_ready (in)
        7.259 v u_out.count[4]$_DFF_PP0_/D (sg13g2_dfrbpq_1)
        7.737   data required time
        0.478   slack (MET)

With the wire load model 1k three endpoints miss: the same port path by
0.170 ns, ``u_pivot.z_q[23]`` by 0.133 ns and ``u_out.count[3]`` by
0.065 ns. No RTL was changed for timing, because no path fails by logic
depth under the stated model. The CORDIC step is the first register path
to watch once wires are known.

The worst setup slack of the whole netlist is -26.405 ns, and it is not a
data path. Synthesis leaves clock and asynchronous reset nets to layout,
so the core reset leaves its synchronizer through one sg13g2_mux2_1 that
drives 1,122 reset pins unbuffered (36.95 ns slew). Every recovery check
of the asynchronous group and the one reset path into the ring domain
(``u_ring.u_core_ready_sync``, -25.208 ns) fail on that net alone::

   Startpoint: u_core_reset.stage[1]$_DFF_PN0_
   Endpoint: g_bank[0].u_bank.rd0_q$_DFF_PP0_ (recovery check)
     1122   36.950   27.221   27.473 ^ _072742_/X (sg13g2_mux2_1)
                             -26.405   slack (VIOLATED)

A layout would build that tree. No IHP layout is made, so the reset
timing of the reference stays unchecked.

5.3 Equivalence
---------------

Both equivalence jobs (``tools/ihp_equiv.yaml`` and
``tools/equiv_place.yaml``) now take the reference's unknown values as
free inputs, the checker's default. ``make ihp-equiv`` proved the new
netlist equal to the RTL (exit 0) under the settings of section 2 apart
from that. The placed sky130 proof (``make equiv-place``) was run later
on the placement of the closure netlist with the same setting and proved
it equal to the RTL (exit 0, 23 s), and it passes in CI. The subject line
of commit fc7c850 reads as if the don't-care setting had come back; the
commit removed it, as its body says.

The reference still lists two kinds of unknown (``ref_findings.txt``,
kind x). The first is the default arm of 43 parallel multiplexers, which
the RTL's case statements leave open and which the next multiplexer never
passes when no select is active. The second is the indexed reads, which
give x only for an unknown index; every one of them is now within its
array, ``out_index`` included. The proof closed with both free, so no
unknown reaches a compared point.

5.4 Clock gate
--------------

Both clock gates of the IHP library, sg13g2_lgcp_1 and sg13g2_slgcp_1 (the
one with a test enable), carry ``dont_use : true`` in all six corner files,
so the kit offers none meant for synthesis. The five instances of
sg13g2_slgcp_1 in ``rtl/ihp/cce_clkgate.sv`` stay, and the caveat stands:
the cell's timing and characterization are not released for use.

5.5 Checks run and not run
--------------------------

``signoff run signoff/cce_ihp.toml --only design,bench,size`` gave design
PASS, size PASS (66,346 cells without macros) and bench PASS (5 of 5 items,
264 cycles a vector, 128 a rotation), so the failure of section 3 no
longer shows. Hold timing, gate-level simulation, structure and crossing
checks of the reference were not run.

6. Release 1.1 RTL
==================

The power release adds 52 clock gates to the RTL and two registers for
IHP timing (the pivot unit's angle table read a cycle ahead, and the
output unit's negated skid count). ``make ihp-synth ihp-equiv ihp-sta``
was run on the RTL of commit b07a1a3, which the release layout also
uses, with the settings of section 5.

.. list-table:: IHP reference netlist of releases 1.0 and 1.1
   :header-rows: 1

   * - figure
     - RTL d1d5131 (release 1.0)
     - RTL b07a1a3 (release 1.1)
   * - cells, macros included
     - 66,354
     - 64,643
   * - registers
     - 8,611
     - 8,733
   * - clock gates (sg13g2_slgcp_1)
     - 5
     - 57
   * - standard-cell area
     - 949,145 um2
     - 943,558 um2
   * - sequential area
     - 421,853 um2
     - 427,828 um2
   * - total area
     - 2,154,346 um2
     - 2,148,759 um2
   * - setup slack of the data paths of clk, no wire
     - +0.478 ns
     - +0.666 ns
   * - setup slack of the data paths of clk, wire load 1k
     - -0.170 ns
     - +0.067 ns
   * - equivalence with the RTL
     - proved, unknowns free (exit 0)
     - proved, unknowns free (exit 0)

The gates replace the feedback multiplexers of the enabled registers, so
the netlist is smaller although it has 122 more registers. With the wire
load model the three paths of section 5.2 now meet. The worst data path
of clk, under either model, still runs from ``cmp_ready`` into the
skid count (``u_out.count[1]``, +0.067 ns with the wire load), because
synthesis folds the port's pop back into the count's increment whatever
form the RTL gives it. A register on ``cmp_ready`` would change the
handshake, so that path stays the one to watch. ``u_pivot.z_q`` meets with
room under both models. The unbuffered reset net of section 5.2 still
fails its recovery checks (-26.944 ns with no wire, -40.955 ns with the
wire load) until a layout builds its tree.

``signoff run signoff/cce_ihp.toml --only design,bench,size`` passed
(design, bench 5 of 5 at 264 cycles a vector and 128 a rotation, size
64,635 cells). The kit's clock gate caveat of section 5.4 now covers 57
instances.

7. Release 1.2 RTL
==================

Release 1.2 takes bits 15:0 of the ID register (the revision) from sixteen
kept instances of ``cce_revision_bit`` (RTL of commit 795507d). The IHP
script builds them in place, each as one tie cell of its own
(sg13g2_tielo for 0, sg13g2_tiehi for 1, named
``u_regs.g_revision[i].u_bit._1_``) whose single load is the read logic of
its ``core_rdata`` bit. Every other constant output then also gets a tie
cell of its own, which gives 26 tie cells in place of 2. ``make ihp-synth
ihp-equiv ihp-sta`` was run with the settings of section 5, in a build
folder of its own (``IHP_DIR``).

The figures of the two netlists are listed below.

.. list-table:: IHP reference netlist of releases 1.1 and 1.2
   :header-rows: 1

   * - figure
     - RTL b07a1a3 (release 1.1)
     - RTL 795507d (release 1.2)
   * - cells, macros included
     - 64,643
     - 64,651
   * - registers
     - 8,733
     - 8,733
   * - tie cells
     - 2
     - 26
   * - standard-cell area
     - 943,558 um2
     - 941,870 um2
   * - sequential area
     - 427,828 um2
     - 427,836 um2
   * - slack, synthesis layout estimate
     - +0.04 ns
     - +0.007 ns
   * - setup slack of the data paths of clk, no wire
     - +0.666 ns
     - +0.623 ns
   * - setup slack of the data paths of clk, wire load 1k
     - +0.067 ns
     - -0.027 ns
   * - equivalence with the RTL
     - proved, unknowns free (exit 0)
     - proved, unknowns free (exit 0)

The checker's verdict on the new netlist reads::

   Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate
   of mode replace, with registers free (not paired one to one) ...

With no wire the worst data path of clk is still ``cmp_ready`` into the
skid count (``u_out.count[1]``, +0.623 ns). Under the wire load model 1k
one path now misses, into the pivot unit's remainder
(``u_pivot.rem_q[32]``, -0.027 ns). The revision bits do not reach that
path, so the miss comes from the new draw of the cells that any change
of the text brings. It stays open as a bound to watch, under the same
reasoning as section 5.2. The unbuffered reset net fails its recovery
checks as before (-26.944 ns with no wire, -40.955 ns with the wire load).

IHP's tie cells have one output each, unlike sky130's conb_1, so switching
a revision bit by metal on IHP would need a tie cell of the other kind
nearby. No IHP layout is made, so no spare is placed for it.

``signoff run --only design,bench,size`` was run on a copy of
``signoff/cce_ihp.toml`` whose synthesized netlist is the new one, because
the committed file names the netlist of the default IHP folder. It gave
design PASS (14 of 14), size PASS (64,643 cells without macros, 64,610
without buffers and ties) and bench PASS (5 of 5 at 264 cycles a vector and
128 a rotation). Hold timing, gate-level simulation, structure and
crossing checks of the reference were not run.

8. Release 1.3 RTL
==================

Release 1.3 (RTL of commit ed45758) adds the link stall counter
(``u_out.stall_count``, 16 registers on the free clock, counting while
``cmp_valid`` is high and ``cmp_ready`` low) and sets the revision to
0x0002. ``make ihp-synth ihp-sta`` was first run on it with the settings of
section 5, in a build folder of its own (``IHP_DIR=ihp-r13``). The data
paths of clk then missed 8.333 ns with the 1k wire load, so the synthesis
settings were changed (commits 409b67b and 19cc2ba). The RTL was not
changed.

8.1 Result
----------

The figures of the release 1.2 netlist (section 7) and of the release 1.3
netlist on both settings are listed below.

.. list-table:: IHP reference netlist of releases 1.2 and 1.3
   :header-rows: 1

   * - figure
     - release 1.2, section 5 settings
     - release 1.3, section 5 settings
     - release 1.3, ideal clocks and derate
   * - cells, macros included
     - 64,651
     - 65,020
     - 65,087
   * - registers
     - 8,733
     - 8,749
     - 8,749
   * - tie cells
     - 26
     - 26
     - 26
   * - clock gates (sg13g2_slgcp_1)
     - 57
     - 57
     - 57
   * - standard-cell area
     - 941,870 um2
     - 945,598 um2
     - 946,785 um2
   * - sequential area
     - 427,836 um2
     - 428,616 um2
     - 428,621 um2
   * - total area
     - 2,147,071 um2
     - 2,150,799 um2
     - 2,151,986 um2
   * - slack, synthesis layout estimate
     - +0.007 ns
     - +0.03 ns
     - +0.02 ns
   * - setup slack of the data paths of clk, no wire
     - +0.623 ns
     - +0.272 ns
     - +0.843 ns
   * - setup slack of the data paths of clk, wire load 1k
     - -0.027 ns
     - -0.613 ns (10 endpoints miss)
     - +0.380 ns
   * - equivalence with the RTL
     - proved, unknowns free (exit 0)
     - not run
     - proved, unknowns free (exit 0)

The 16 more registers are the stall counter. The new settings cost
1,187 um2 of standard cells (0.13%). ``make ihp-synth`` took 55 s (115 s
of CPU on four threads), ``make ihp-sta`` a few seconds for each model.

8.2 Worst paths
---------------

On the settings of section 5 the worst data path, under either model, ran
from the ``cmp_ready`` port into the skid count. The stall counter reads
the port too, so its first gate now drives seven pins where it drove two
in release 1.2, and the path has eight cells, with a drive-1 NOR on eight
pins. With the wire load 1k it read as follows::

   Startpoint: cmp_ready (input port clocked by clk)
   Endpoint: u_out.count[0]$_DFFE_PP0P_
   Fanout      Cap     Slew    Delay     Time   Description
                            5.600    5.600 v input external delay
        7    0.037    0.239    0.283    5.894 v _071358_/Y (sg13g2_nand2b_2)
        3    0.025    0.089    0.275    6.169 v _080110_/X (sg13g2_and2_2)
        8    0.047    0.157    0.177    6.346 ^ _080113_/Y (sg13g2_inv_2)
        8    0.043    0.149    0.191    6.537 v _080121_/Y (sg13g2_inv_2)
        5    0.027    0.373    0.374    6.911 ^ _080540_/Y (sg13g2_nor2_1)
        8    0.045    0.582    0.666    7.577 ^ _080559_/Y (sg13g2_nor2b_1)
        5    0.027    0.264    0.408    7.985 v _080589_/Y (sg13g2_nor2_1)
        1    0.003    0.181    0.299    8.284 ^ _080592_/Y (sg13g2_a221oi_1)
                                     7.671   data required time
                                    -0.613   slack (VIOLATED)

The other nine misses were the rest of the skid count and its negated
copy (-0.588 to -0.213 ns) and ``u_pivot.scale_acc_q[37]`` (-0.094 ns).

On the new settings the worst data path with the wire load 1k is a
register path of the sequencer, 27 cells from the Jacobi state to the read
address::

   Startpoint: u_seq.jr_state[2]$_DFFE_PP0P_
   Endpoint: u_seq.rd1_addr[15]$_DFF_P_
        8    0.046    0.241    0.424    0.424 v u_seq.jr_state[2]$_DFFE_PP0P_/Q (sg13g2_dfrbpq_1)
        ...
        1    0.004    0.110    0.138    7.326 v _112175_/Y (sg13g2_nand3_1)
                                     7.707   data required time
                                     0.380   slack (MET)

The next are the lane's complex sum (``u_cmul.sum_re[63]``, +0.422 ns) and
the stall counter (``u_out.stall_count[7]``, +0.495 ns). The port path
into the skid count has +0.808 ns (``u_out.count[1]``). With no wire the
500 latest endpoints of clk are all capture registers of the banks behind
the macro read (+0.843 ns), which synthesis does not shorten.

8.3 Cause and fix
-----------------

Two settings of the synthesis script caused the miss, and neither lies in
the RTL.

- The constraints give no clock latency, and synthesis then takes the port
  delays as after clock tree synthesis: an input gains the depth of an
  estimated tree. The skid count sits behind the output unit's clock gate,
  so the estimate started ``cmp_ready`` at 4.353 ns where the constraints,
  and the reference's static timing with ideal clocks, put it at 5.6 ns.
  Synthesis therefore saw 1.25 ns of room on the port path that the timing
  does not give, and it left the wider fan-out of the stall counter on
  small cells. The script now sets a zero latency on every clock, so that
  synthesis times ideal clocks as the reference does. The port path then
  starts at 5.433 ns in the estimate; the 0.17 ns left is the tree that
  synthesis still estimates behind the clock gates.
- Synthesis keeps no margin of its own and aims at zero slack against its
  wire estimate (the platform's wire values over a rough placement). The
  1k model times some register paths later than that estimate, so the 1k
  figure lands on either side of zero with each new draw of the cells
  (release 1.1 +0.067 ns, release 1.2 -0.027 ns). With ideal clocks alone
  the release 1.3 netlist read -0.021 ns at ``u_pivot.scale_acc_q[37]``
  with the wire load 1k, where the estimate had met every path with
  0.046 ns to spare. The script now sets a late cell derate of 1.10 for
  synthesis, 5% above the 1.05 of the constraints, which the static timing
  keeps. On a path of 7.3 ns of cells that is about 0.37 ns, which covers
  the 0.067 ns seen between the two wire models and the 0.094 ns by which
  one draw moved the 1k figure between releases 1.1 and 1.2.

Each trial ran synthesis and both timings on the release 1.3 RTL in a
build folder of its own. They are listed below.

.. list-table:: Synthesis trials on the release 1.3 RTL
   :header-rows: 1

   * - settings
     - cells
     - standard-cell area
     - no wire
     - wire load 1k
   * - section 5
     - 65,020
     - 945,598 um2
     - +0.272 ns
     - -0.613 ns (``u_out.count[0]``)
   * - zero clock latency
     - 64,795
     - 944,406 um2
     - +0.843 ns
     - -0.021 ns (``u_pivot.scale_acc_q[37]``)
   * - zero clock latency, late derate 1.10 (chosen)
     - 65,087
     - 946,785 um2
     - +0.843 ns
     - +0.380 ns (``u_seq.rd1_addr[15]``)
   * - zero clock latency, 97% of the period as aim
     - 64,952
     - 945,824 um2
     - +0.843 ns
     - +0.219 ns (``u_pivot.scale_acc_q[37]``)
   * - tree depth figure 0 in place of a zero latency, late derate 1.10
     - 64,835
     - 947,461 um2
     - +0.843 ns
     - +0.287 ns (``u_pivot.scale_acc_q[37]``)

The derate was chosen over the shorter aim because it leaves 0.161 ns
more room for 961 um2 more area, and it is the form of margin that the
constraints already use. Setting the tree depth figure to 0 as well as
the zero latency gave the same netlist as the chosen row. The release 1.2
RTL (commit da7c640) synthesized with the new settings reads +0.315 ns
with the wire load 1k (``u_pivot.z_q[23]``) and +0.843 ns with no wire,
so the finding of section 7 closes with the same change. That netlist
was not proved.

The unbuffered reset net of section 5.2 still fails its recovery checks
(-27.423 ns with no wire, -41.631 ns with the wire load 1k) until a layout
builds its tree.

8.4 Equivalence and checks
--------------------------

``make ihp-equiv IHP_DIR=ihp-r13`` proved the netlist of the new settings
equal to the RTL in 24 s, under the settings of section 5.3::

   Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate
   of mode replace, with registers free (not paired one to one) ...

The committed ``signoff/cce_ihp.toml`` reads the netlist of the default
IHP folder, so ``make ihp-synth`` was run there with the committed script.
It gave the same netlist byte for byte (SHA-256 5b53eae61dc5...). The
sign-off subset was then run as CI runs it::

   signoff run signoff/cce_ihp.toml --only design,bench,size -j 4 --out build/ihp-r13-so
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 23 s
   PASS  bench        5 of 5 items passed, 40 s
   SIGNOFF PARTIAL cce_ihp (not signed off): 3 passed; not run: lock, ...

Size counted 65,079 cells without macros and 65,042 without buffers and
ties, and the bench ran 264 cycles a vector and 128 a rotation. The
netlist of the section 5 settings was not proved. Hold timing, gate-level
simulation, structure and crossing checks of the reference were not run.

9. Release 2.0 RTL
==================

Release 2.0, the 100 MHz grade of the sky130 block, keeps the release 1.3
RTL (commit ed45758) and moves only the sky130 constraints to 10.0 ns.
The IHP reference stays at 120 MHz (8.333 ns) with its own constraints
and the synthesis settings of section 8. ``make ihp-synth ihp-sta
ihp-equiv IHP_THREADS=4`` and ``make ihp-sta IHP_WIRE=1k`` were run on the
release 2.0 commit 65c49a9 in a clean clone. Synthesis gave the netlist
of section 8 byte for byte (SHA-256 5b53eae61dc5...), so every figure of
the last column of the table in section 8.1 holds for release 2.0:
65,087 cells with the macros, 946,785 um2 of standard cells, 2,151,986
um2 in all, and a worst data-path slack of clk of +0.843 ns with no wire
model and +0.380 ns with the 1k wire load. The equivalence checker proved
the netlist equal to the RTL::

   Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate
   of mode replace, with registers free (not paired one to one) ...

``signoff run signoff/cce_ihp.toml --only design,bench,size -j 4`` passed
(design 14 of 14, size 2 of 2, bench 5 of 5; 264 cycles a vector, 128 a
rotation, 65,079 cells without macros). The reset net is still
unbuffered (recovery -27.4 ns with no wire model, as in section 8), and
hold, gate-level simulation, structure and crossings were not run on the
reference.
