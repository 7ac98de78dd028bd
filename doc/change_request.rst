==============================================
Chilkat-CCE change request for release 1.3
==============================================

This chapter is the request for the change that release 1.3 makes. The
integrator asks for a count of the cycles in which the compression link
stalls, read over the register ring, and for a new revision in the ID
register. The RTL of release 1.3 carries the change, applied from the
patch ``eco/r1v3/rtl.patch`` unchanged, and the layout takes it as a
metal-only ECO on the release 1.2 layout, with its spare cells and
revision tie cells. The register map of release 1.3 is given in
"Chilkat-CCE ports and registers", section 4.

1. Registers
============

The change adds one register and changes the reset value of another. The
table below gives both in the form of the register map.

.. list-table:: Changed and new registers
   :header-rows: 1
   :widths: 8 16 8 12 56

   * - addr
     - name
     - access
     - reset
     - content
   * - ``0x00``
     - ID
     - R
     - ``0x0CCE0002``
     - bits 31:16 the block (``0x0CCE``), bits 15:0 the revision (was
       ``0x0001``)
   * - ``0x06``
     - OUT_STALLS
     - R
     - 0
     - bits 15:0: ``clk`` cycles of the last job in which ``cmp_valid`` was
       high and ``cmp_ready`` low, saturating at ``0xFFFF``; bits 31:16
       read 0

OUT_STALLS follows the access rules of JACOBI_CYCLES. A read is answered
OK with the count of the cycle in which the access is accepted, and a
write is REFUSED and changes nothing. In releases 1.0 to 1.2 address 0x06
is unlisted, so both a read and a write of it are refused.

2. Behaviour
============

The counter looks at the compression link at every rising edge of
``clk``. The table below gives its next value for each event, in order of
precedence.

.. list-table:: OUT_STALLS events
   :header-rows: 1
   :widths: 40 60

   * - event at the edge
     - OUT_STALLS after the edge
   * - core reset
     - 0
   * - start pulse (CONTROL written with START, accepted)
     - 0
   * - ``cmp_valid`` high, ``cmp_ready`` low, count below ``0xFFFF``
     - count + 1
   * - ``cmp_valid`` high, ``cmp_ready`` low, count ``0xFFFF``
     - ``0xFFFF``
   * - any other cycle (a word transferred, link idle, abort, job end)
     - unchanged

The count of a job therefore stays readable after DONE, ERROR or an abort
until the next START. It saturates after 65,535 stalled cycles, which take
0.82 ms at 80 MHz, so a test that reaches saturation holds ``cmp_ready``
low at least that long.

3. RTL change
=============

The counter is the register ``u_out.stall_count`` in the output unit. It
runs on the free root clock ``clk``, because the output unit's gate is
closed between jobs when START comes, and because the ECO can only use
spare flops, which are not behind a gate. It takes the asynchronous core
reset of the output unit's other registers. The table below lists the
changes by unit.

.. list-table:: RTL changes
   :header-rows: 1
   :widths: 14 86

   * - unit
     - change
   * - ``cce_out``
     - inputs ``root_clk`` and ``start``, output ``stall_count[15:0]``;
       16 registers with enable, synchronous clear and saturation
   * - ``cce_regs``
     - input ``out_stalls[15:0]``, read term at 0x06; ``BLOCK_ID`` becomes
       ``0x0CCE0002``, which sets the ``VALUE`` of ``g_revision[0].u_bit``
       to 0 and of ``g_revision[1].u_bit`` to 1
   * - ``cce``
     - ``clk`` and ``start`` to the output unit, ``out_stalls`` to the
       register block

Synthesis of the patched RTL keeps the 16 new registers under their own
names. Its cell count moves with the seed by more than the change itself,
as the table below shows.

.. list-table:: Synthesized cells, base and patched RTL
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - seed
     - base cells
     - patched cells
     - difference
     - registers
   * - 0 (the flow's)
     - 49,162
     - 48,186
     - -976
     - +16
   * - 1
     - 48,476
     - 48,658
     - +182
     - +16
   * - 2
     - 48,562
     - 48,626
     - +64
     - +16
   * - 3
     - 48,521
     - 48,591
     - +70
     - +16

4. Mapping to cells
===================

4.1 Cells by type
-----------------

The mapping uses only the spare kinds of the base and the two revision tie
cells. The table below gives the cells that the change needs, with drive 2
gates of sky130_fd_sc_hd. It was proved equal to the RTL counter and to the
read term (as the difference it makes to the answer registers' D inputs)
with Yosys's equivalence passes, and a mapping with one gate input moved
was seen to fail.

.. list-table:: Cells of the change
   :header-rows: 1
   :widths: 26 12 12 12 12 14 12

   * - kind
     - counter
     - read path
     - revision
     - total
     - long nets
     - cell
   * - flop (scan, with reset)
     - 16
     - 0
     - 0
     - 16
     - 0
     - ``sdfrtp``
   * - inverter
     - 15
     - 1
     - 0
     - 16
     - 0
     - ``inv_2``
   * - NAND2
     - 31
     - 4
     - 0
     - 35
     - 0
     - ``nand2_2``
   * - NOR2
     - 24
     - 6
     - 0
     - 30
     - 0
     - ``nor2_2``
   * - AND-OR (A1.A2+B1)
     - 0
     - 17
     - 0
     - 17
     - 0
     - ``a21o_2``
   * - OR-AND
     - 0
     - 0
     - 0
     - 0
     - 0
     -
   * - XOR2
     - 16
     - 0
     - 0
     - 16
     - 0
     - ``xor2_2``
   * - mux2
     - 0
     - 0
     - 0
     - 0
     - 0
     -
   * - buffer
     - 1
     - 1
     - 0
     - 2
     - 2 or 17
     - ``buf_2``; ``buf_8`` on long nets
   * - tie
     - 0
     - 0
     - 2 rewired
     - 0
     - 0
     - ``conb_1``

The counter needs 87 gates and 16 flops, the read path 29 gates, and the
revision only the output of two tie cells moved from HI to LO (bit 0) and
from LO to HI (bit 1). The long-net buffers depend on where the counter is
placed (section 6). The synthesis tool, given the same kinds and the
counter alone, built a smaller counter for area (74 gates: 10 inverters,
16 NAND2, 21 NOR2, 7 AOI, 17 OAI, 3 XOR2) but with 21 levels from a
register and 11 after ``cmp_ready``, so this request keeps the mapping
below.

4.2 Counter
-----------

The counter is a ripple of nibbles, and ``cmp_ready`` enters last. The
table below gives its terms in the order of their depth, q being
``stall_count``.

.. list-table:: Counter terms
   :header-rows: 1
   :widths: 24 46 18 12

   * - term
     - function
     - cells
     - level
   * - nibble all-ones ``all_k``
     - q[4k+3:4k] all ones, with the low pair's NAND kept
     - 2 NAND2, 1 NOR2 (x4)
     - 2
   * - nibble prefixes
     - q[4k+1:4k] and q[4k+2:4k] all ones
     - 1 NAND2, 2 INV (x4)
     - 2 to 4
   * - group prefixes
     - nibbles 0 to 1, 0 to 2 all ones
     - 2 NAND2, 2 INV
     - 3 to 6
   * - saturation ``sat_n``
     - not all 16 bits one
     - 1 NAND2
     - 7
   * - offered
     - ``cmp_valid`` and not saturated, then with the group prefix of
       nibbles 1 to 3
     - 4 NAND2, 1 INV
     - 8 to 10
   * - nibble enables ``en_k``
     - offered for nibble k and ``cmp_ready`` low
     - 4 NOR2, 4 INV
     - 11 to 12
   * - toggles
     - ``en_k`` and the bits below in the nibble (bit 4k takes
       ``en_k`` itself)
     - 12 NAND2
     - 12
   * - sum and clear
     - q[i] xor toggle, forced to 0 by ``start``
     - 16 XOR2, 16 NOR2, 1 BUF
     - 13 to 14

The carry and saturation logic is thus 14 levels deep from a counter
register to a D input, of which ``cmp_ready`` passes 4 and ``start`` 2.

4.3 Read path
-------------

The base answers an accepted access to 0x06 with read data 0 and the OK
bit 0, so the change only ORs a term into the D inputs of the answer
registers ``core_rdata[15:0]`` and ``core_ok``. The term ``hit`` is an
accepted access (access state idle and the synchronized request high) at
address 0x06, and is formed in 5 levels from the ring address and access
state registers (4 NOR2 for the zero bits and the idle state, then 2 NAND2,
1 NOR2, 1 NAND2 with the request, and 1 NOR2 with the NAND2 of address
bits 2 and 1). One AND-OR per data bit adds ``hit`` and
``out_stalls[i]`` to the old D net, and one more adds ``hit`` and the
inverted ``ring_we`` to the OK bit's D net. A write to 0x06 still loads the
count into the read data, as the RTL does, and stays refused.

5. Depth and delay
==================

The delays below were measured with the open timer at the slow corner
(ss_100C_1v60) on the mapped cells, with an input slew of 0.15 ns, ideal
clocks, 0.4 ns uncertainty, 5.6 ns input delay on ``cmp_ready`` and
0.7 ns on ``start`` and ``cmp_valid``. The first column counts pin loads
alone. The second adds 10 fF to every net as an estimate of the ECO's
wires (some 50 um each), which the trial ECO's extraction replaces.

.. list-table:: Paths of the change at ss, 12.5 ns
   :header-rows: 1
   :widths: 40 10 17 17 16

   * - path
     - levels
     - delay, pin loads (ns)
     - delay, +10 fF a net (ns)
     - slack, +10 fF (ns)
   * - counter register to counter D (incl. clock to Q)
     - 14
     - 2.74
     - 4.14
     - 7.63
   * - ``cmp_ready`` to counter D
     - 4
     - 0.88
     - 1.41
     - 4.75
   * - ``start`` to counter D
     - 2
     - 0.75
     - 0.92
     - 10.14
   * - ring address or access state to answer D
     - 7
     - 1.50
     - 2.48
     - open
   * - old answer D net through its AND-OR
     - 1
     - 0.36
     - 0.47
     - open
   * - ``out_stalls`` to answer D
     - 1
     - 0.40
     - 0.51
     - open

A gate on the counter's longest path takes 0.13 ns on average with pin
loads and 0.23 ns with 10 fF more, so the carry and saturation logic
uses about a third of the cycle, clock to Q included. The answer registers' D inputs keep
their own slack less the AND-OR, which the timing review of the base
gives. A long net is another matter. At an estimated 0.2 fF/um a net of
1.35 mm carries 0.27 pF, which a ``buf_2`` drives in 1.62 ns, a ``buf_4``
in 1.03 ns, a ``buf_8`` in 0.64 ns and a ``nand2_2`` in 1.70 ns.

6. Placement and tapped nets
============================

A metal change can join an existing net anywhere along its route. The
table below lists the nets that the change taps, and where their drivers
and loads stood in the release 1.1 layout. Release 1.2 places its cells
anew inside the same outline, so these places are estimates for it.

.. list-table:: Tapped nets
   :header-rows: 1
   :widths: 30 24 24 22

   * - net
     - driver or pin
     - place in release 1.1 (um)
     - used by
   * - ``cmp_valid``
     - ``u_out.cmp_valid`` register Q
     - 2139, 1104
     - counter (offered)
   * - ``cmp_ready``
     - port on the north edge, after its input buffer
     - pin 2129, 1259; buffer 2128, 1238
     - counter (nibble enables)
   * - ``start``
     - ``u_regs.start`` register Q (the start pulse)
     - 1334, 555
     - counter (clear)
   * - core reset
     - a branch of the core reset net, as at ``cmp_valid``'s register
     - near the counter
     - counter flops' RESET_B
   * - ``ring_addr[7:0]``, ``ring_we``
     - ``u_ring`` address and write flag registers, which reach the
       register block's read multiplexer
     - 287 to 300, 552 to 582
     - read path (``hit``, OK bit)
   * - ``access_state[1:0]``
     - ``u_regs.access_state`` registers
     - 1401 to 1404, 617 to 626
     - read path (``hit``)
   * - ``request``
     - ``u_regs.u_request_sync`` output register
     - 678, 612
     - read path (``hit``)
   * - D of ``core_rdata[15:0]``, ``core_ok``
     - answer registers, D pin cut from its net
     - 1277 to 1340, 585 to 661
     - read path (AND-OR)
   * - revision bits 0 and 1
     - ``u_regs.g_revision[0]`` and ``[1]`` tie cells
     - register block
     - ID

The counter belongs to the output unit, and its flops are on the free
``clk`` branch of the spares they use. Used spare flops stay in their scan
chains. Only their D input, and RESET_B where the base ties it off, are
joined to the change. The read
path sits in the register block beside the answer registers, and the
revision bits are there too. The start pulse comes from the register block,
where the sequencer takes its START.

The output unit and the register block's answer registers stood 1.35 mm
apart (Manhattan) in release 1.1, so one group of nets has to cross that
distance. The table below compares the two places for the counter.

.. list-table:: Long nets by place of the counter
   :header-rows: 1
   :widths: 34 36 30

   * - counter beside
     - nets that cross about 1.35 mm
     - buffers on them
   * - the output unit
     - ``start`` and ``out_stalls[15:0]``
     - 17 (``buf_8``)
   * - the register block
     - ``cmp_valid`` and ``cmp_ready``
     - 2 (``buf_8``)

Beside the register block the counter needs the fewest cells, and
``cmp_ready``'s 4.75 ns of slack leaves room for its long net of some
1.5 mm from the pin. Both places need the clusters there to hold the
counter's flops and gates.

7. Open points
==============

The following are not settled by this chapter:

- the place of the counter, which the ECO decides from the spares near
  each unit (settled in section 8);
- the slack of the answer registers' D inputs and of ``cmp_ready`` on the
  release 1.2 base, which the timing review gives;
- the wire delays, which above are estimates (10 fF a net, 0.2 fF/um);
  section 8 gives the extracted figures.

The top testbench of release 1.3 reads the new ID and checks OUT_STALLS
against sections 1 and 2 in its run ``out_stalls`` (case ``job_k4``).

8. What was made
================

Release 1.3 makes the change as a metal-only ECO on release 1.2's layout
(floorplan document, section 11). The RTL and the top testbench carry it
from commit ed45758. The layout keeps every cell, place and fill cell of
release 1.2 and its met5 grid, and the change uses spare cells and two
revision tie cells. The figures below come from the release 1.3 sign-off
run (run record 15), whose layout equals the build used for the
timing review (final DEF SHA-256 b8063aece108).

.. list-table:: Cells of the change on release 1.3
   :header-rows: 1
   :widths: 40 60

   * - item
     - release 1.3
   * - spares used
     - 158 of 2,084: 16 sdfrtp_2 (counter, in cluster 43 of the counter
       site), 108 gates (nand2, nor2, o21ai, a21oi, a21o, xor2, inv_2)
       and 34 buffers (33 buf_8, 1 buf_2); no spare diode
   * - revision
     - tie cells of bits 0 and 1 moved to their other output pin;
       the ID reads 0x0CCE0002 from the netlist's tie cells
   * - cells added, removed, moved or resized
     - none (sign-off's frozen check)
   * - nets changed
     - 562: 142 new, 95 with changed pins and 325 moved by the router;
       no clock net
   * - masks that differ
     - mcon, met1 to met4 and via to via3; the front end, li1 (merged),
       via4 and met5 are unchanged

The counter sits in the counter site beside START, its flops 30.8 um on
average from the gates that drive them. Its paths from ``cmp_ready`` are
the tightest of the change, at +1.937 ns of setup at ss; the answer
registers' paths have +4.254 ns (timing review document, section 5.4).
The estimates of section 5 are replaced by these extracted figures.
