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
