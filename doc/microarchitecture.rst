============================================
Chilkat-CCE microarchitecture and unit ports
============================================

1. Scope
========

This chapter fixes the unit boundaries, the memory map and the arithmetic
primitives that every unit shares. The function of each phase is given in
"Chilkat-CCE function and numbers" and by the reference model
(``model/cce_model.py``). Where the two chapters disagree, the reference model
decides and both documents are corrected.

2. Units and files
==================

Each unit is one module in one file under ``rtl/``. Kit-dependent wrappers
stand in ``rtl/sky130/`` and ``rtl/ihp/`` and have the same ports in both.

.. list-table:: Units
   :header-rows: 1

   * - module
     - clock
     - content
   * - ``cce``
     - clk, ring_clk
     - top level, parameter ``LANES`` (2 only)
   * - ``cce_pkg``
     - none
     - widths, lane command, tags, phase and error codes
   * - ``cce_ingest``
     - clk, store_clk
     - sample link, framing check, double-buffered vector store
   * - ``cce_lane``, ``cce_cmul``
     - lane clock, clk
     - one complex product a cycle, accumulate, round, saturate
   * - ``cce_pivot``
     - clk
     - iterative CORDIC and reciprocal square root
   * - ``cce_xbar``
     - clk
     - registered paths between lanes, pivot unit and banks
   * - ``cce_bank``
     - clk
     - two ``cce_sram_512x32`` macros, address, write and capture registers
   * - ``cce_seq``
     - clk
     - phase state machine, address generation, schedules
   * - ``cce_out``
     - output unit clock, clk
     - top-K selection, back substitution control, skid buffer, cmp link,
       link stall counter
   * - ``cce_regs``
     - clk
     - configuration and status registers, memory window
   * - ``cce_revision_bit``
     - none
     - one bit of the ID revision, a constant kept as hierarchy
   * - ``cce_ring``
     - ring_clk
     - register ring node
   * - ``cce_sync``
     - any
     - two-flop synchronizer, no reset on the first stage's data
   * - ``cce_reset_sync``
     - any
     - asynchronous assert, synchronous release, test-mode bypass
   * - ``cce_sram_512x32``
     - clk
     - kit macro wrapper (``rtl/sky130``, ``rtl/ihp``)
   * - ``cce_clkgate``
     - clk
     - kit clock-gate wrapper (``rtl/sky130``, ``rtl/ihp``)

3. Wrapper ports
================

3.1 Memory
----------

``cce_sram_512x32`` has a read/write port 0 and a read port 1. A read on
either port at rising edge *n* gives data in the cycle that ends at edge
*n+1*, and only then. A write takes address and data at the edge. A read
and a write of one address in one cycle never happen by schedule, and
``cce_bank`` asserts it.

.. list-table:: Memory wrapper ports
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - clock of both ports
   * - ``p0_en``, ``p0_we``
     - in
     - 1
     - port 0 access, write when ``p0_we`` is high
   * - ``p0_addr``, ``p0_wdata``
     - in
     - 9, 32
     - port 0 address and write data
   * - ``p0_rdata``
     - out
     - 32
     - port 0 read data
   * - ``p1_en``, ``p1_addr``
     - in
     - 1, 9
     - port 1 read
   * - ``p1_rdata``
     - out
     - 32
     - port 1 read data

3.2 Clock gate, synchronizer and reset synchronizer
---------------------------------------------------

.. code-block:: systemverilog

   module cce_clkgate (input logic clk, enable, test_enable, output logic gclk);
   module cce_sync #(parameter int WIDTH = 1)
       (input logic clk, rst_n, input logic [WIDTH-1:0] d, output logic [WIDTH-1:0] q);
   module cce_reset_sync
       (input logic clk, rst_n_in, test_mode, output logic rst_n_out);

``test_enable`` of every clock gate is ``scan_en``. Section 11 lists the
gates and the registers behind them. ``cce_reset_sync``
asserts ``rst_n_out`` asynchronously with ``rst_n_in`` and releases it after
two rising edges of its clock; in test mode ``rst_n_out`` follows
``rst_n_in`` directly, so the tester controls the reset.

4. Memory map of a bank
=======================

Bank *b* (0 to 3) holds the columns *j* with *j* mod 4 = *b*, column
*j* = *b* + 4 *m* for *m* = 0 to 7. Its macro 0 holds real parts and macro 1
imaginary parts of matrix elements, at the same address. Matrix elements are
32-bit two's complement.

.. list-table:: Regions of a bank (word addresses, each macro)
   :header-rows: 1

   * - region
     - base
     - size
     - content
   * - U
     - 0
     - 120 + 8 *b*
     - upper triangle (i <= j) of the working matrix: R, then C, then W
   * - L
     - 120 + 8 *b*
     - 144 - 8 *b*
     - lower triangle (i >= j) of the Cholesky factor L
   * - V
     - 264
     - 128
     - eigenvector columns, one complex element a word
   * - S
     - 392
     - 120
     - spare: whitening temporaries and reciprocal table

Element addresses:

- U: (i, j), i <= j: ``off_u(m) + i`` with ``off_u(m) = m (b + 1) + 2 m (m - 1)``.
- L: (i, j), i >= j: ``120 + 8 b + off_l(m) + (i - j)`` with
  ``off_l(m) = m (32 - b) - 2 m (m - 1)``.
- V: element (r, j) is one word ``{Im[15:0], Re[15:0]}`` (Q1.15) at
  ``264 + 16 m + (r mod 16)``, in macro 0 for r < 16 and macro 1 for r >= 16.
- During whitening the lower triangle of Z uses the L layout shifted to
  base 264 (V and S regions, which are free then); the temporary column of
  Z is kept at 448 + i of the bank that holds the column. The reciprocal
  table (one word per pivot) is at 480 + k/4 of bank k mod 4, macro 0.

The sequencer places the other working words of each phase as the table
below gives. Z(i, j) with i >= j lies at ``264 + off_l(m) + (i - j)``, the
factor layout without its 120 + 8 *b* offset. During back substitution the
four chains of a group keep their X columns apart, so that the two lanes
never read X from the same bank in one cycle.

.. list-table:: Working words of the sequencer
   :header-rows: 1

   * - phase
     - words
     - content
   * - Cholesky
     - L (k, k)
     - R(k, k) as accumulated, copied before step 0; the rank rule reads it
   * - Cholesky
     - 480 + k/4 of bank k mod 4, macro 0
     - reciprocal word ``{8'b0, rsq_shift[5:0], rsq_mant[17:0]}``
   * - whitening
     - 448 + i of bank j mod 4
     - Z(i, j), i < j, while column j is formed
   * - output
     - 448 + 8 n + c/4 of bank (c + 2 (n div 2)) mod 4
     - X(c) of chain n (0 to 3) of the running group of four ranks

5. Lane arithmetic
==================

A lane forms one complex product a cycle and sums one or two products into
a result. The operation is exact up to the final rounding and saturation.

Operands as the lane receives them:

- A: complex, 24-bit two's complement parts.
- B: complex, 18-bit two's complement parts, each in [-2^17, 2^17 - 1].
- Z: complex, 32-bit parts (the addend, or zero).

Result of one lane operation with products k = 1 (and 2):

.. code-block:: text

   S  = sum_k A_k * (b_conj ? conj(B_k) : B_k)          exact complex integer
   S  = s_conj ? conj(S) : S
   S  = negate ? -S : S
   T  = floor((S + 2^(sh-1)) / 2^sh)  per part, sh in 0..31 (T = S for sh = 0)
   Y  = Z + T                                            exact
   out = clamp(Y, -2^(w-1), 2^(w-1) - 1) per part, w = 32 (element) or 16 (vector)
   sat = any part clamped

The multipliers use the three-multiplier form with pre-adds one bit wider:
with A = a + jb and B = c + jd, k1 = c (a + b) (25 x 18), k2 = a (d - c) and
k3 = b (c + d) (24 x 19), Re = k1 - k3, Im = k1 + k2. Conjugating B swaps the
sign of d before the pre-adds. With c = d = -2^17 a conjugated pre-add
reaches +2^18, so the pre-add registers are 20 bits wide.

Operand formatting is done where an operand leaves its source, exactly:

.. list-table:: Operand formats
   :header-rows: 1

   * - name
     - used as
     - rule
   * - ``SAMPLE``
     - A or B
     - 16-bit sample part, sign-extended
   * - ``ELEM8``
     - A
     - 32-bit element part shifted right by 8 (floor)
   * - ``ELEM0``
     - A
     - 32-bit element part taken whole; only where it is known to fit 24 bits
   * - ``VEC``
     - A
     - 16-bit eigenvector part shifted left by 8
   * - ``ELEMB``
     - B
     - 32-bit element part shifted right by 14 (floor)
   * - ``COEF``
     - B
     - pivot-unit coefficient, Q2.16
   * - ``RECIP``
     - B
     - reciprocal square-root mantissa, real, unsigned Q1.16 below 2^17
   * - ``ELEM8C``
     - A
     - ``ELEM8`` with the imaginary part bitwise inverted (-1 - floor(Im / 2^8))
   * - ``COEFN``
     - B
     - pivot coefficient negated, exact because every part is within 2^16
   * - ``ONE``
     - B
     - the constant 2^16 + j0

6. Pivot unit
=============

.. code-block:: systemverilog

   module cce_pivot (
       input  logic        clk, rst_n,  // clk is the root clock
       input  logic        unit_enable, // pivot_gate of the sequencer
       input  logic        test_enable, // scan_en
       input  logic        start,       // one cycle; operands sampled with it
       input  logic        op_rsqrt,    // 0: rotation, 1: reciprocal square root
       input  logic [31:0] app, aqq,    // real diagonal elements (signed)
       input  logic [63:0] apq,         // {Im, Re} off-diagonal element
       output logic        busy, done,  // done: one cycle, results held to next start
       output logic [35:0] coef_c,      // {Im, Re}, Q2.16, Im = 0
       output logic [35:0] coef_s,      // {Im, Re}, Q2.16
       output logic [31:0] diag_p, diag_q,
       output logic [31:0] mag,         // |apq|, unsigned
       output logic        sat,         // a rotation result was clamped
       output logic [17:0] rsq_mant,    // Q1.16
       output logic [5:0]  rsq_shift,   // product shift to use with rsq_mant
       output logic        rsq_bad      // operand below 2^12, zero or negative
   );

The specification ("Chilkat-CCE function and numbers", section 6) gives
the algorithm, iteration count, widths and rounding of each result, and
the rotation convention; the reference model implements it bit for bit.
``mag`` feeds the convergence test. ``sat`` is cleared when a rotation
starts. It is valid with ``done``, high if any of the rotation's results
was clamped, and holds until the next rotation starts. A reciprocal square
root leaves it unchanged. The sequencer adds it to ``sat_other`` when it
takes the rotation's results, at the start of the rotation that applies
them. A result is ready in at most 110 cycles from ``start`` (76 for a
rotation), so the next rotation's coefficients are ready before the lanes
finish the current one. The operands are sampled with ``start``. The unit gates its
own register groups from ``clk`` (section 11). ``unit_enable`` is high in
the Cholesky and Jacobi phases and while the unit is busy, and every gate
of the unit opens only while it is high.

7. Timing of one lane operation
===============================

Counted in rising edges from the edge at which the macro takes the read
address (edge 0): edge 1 capture register at the macro, edge 2 lane input
register (crossbar out), edges 3 to 6 lane stages (operand format and
pre-add, two multiplier stages, sum, round and saturate), edge 7 crossbar
return register at the bank, edge 8 macro write. A two-product result is
written at most 9 edges after the earlier of its reads. ``cce_bank`` asserts
that every element write follows the element's last read by at most 9
edges in the rotation phase.

7.1 Issue pipeline
------------------

The sequencer issues a product of each lane and the bank reads that feed
it in one cycle, from edge -3 to edge -2. Its read registers drive the
banks' address registers (edge -1), and its operation registers reach the
crossbar selects and the lane command in the cycle before edge 2, beside
the capture registers. Sample addresses reach the ingest one cycle
earlier. A direct write of the sequencer (pivot results, reciprocal word,
copied diagonal, identity of V) enters the crossbar return register like a
lane result. No bank has more than one writer in a cycle, a read and a
write of one word never meet, and port 0 never takes a read and a write
together; ``cce_bank`` and ``cce_xbar`` assert all three.

The lane carries the destination of its result in the tag, which the
crossbar decodes.

.. list-table:: Result tag
   :header-rows: 1

   * - bits
     - meaning
   * - 8:0
     - word
   * - 10:9
     - bank
   * - 12:11
     - macro write mask; 00 sends the result to the sequencer only
   * - 13
     - late: the crossbar holds the result one cycle before its bank
   * - 14
     - rotation element (latency checked); in other phases a result that the
       sequencer collects (trace, X magnitude, last output word)
   * - 15
     - V word (16 + 16 bit packed into the masked macro); with mask 00 an
       output word for ``cce_out``

7.2 Rotation schedule
---------------------

A rotation takes 127 issue cycles with two lanes. The first three read the
pivot elements of the next rotation; 30 pairs of W and then 32 pairs of V
follow, two cycles each. Both lanes take the two reads of a pair, x_p and
then x_q: lane 0 forms the new x_p, lane 1 the new x_q, and lane 1's result
is held one cycle in the crossbar, so each element is written exactly 9
edges after its own last read and the pair's writes use one bank port in
consecutive cycles. Rows r and r + 16 of one V word are two pairs that
follow each other. The three cycles without lane reads leave three write
slots 12 cycles later, which take the new diagonal values and the zero of
the running rotation.

The pivot operands enter their registers through a bypass that replaces
them with every write-back to the same word in the 9 cycles after their
read. The pivot unit starts 14 cycles into the rotation, when the last
window has closed, and is done within 124 cycles. In the round order of the
specification two consecutive rotations never share a column, so no pivot
element of the next rotation is in flight when it is read and the bypass
only guards the order.

7.3 Chains
----------

Whitening and back substitution run four dependent chains in lockstep, two
on each lane, in frames of five cycles: a lane serves its first chain in
cycles 0 and 1 and its second in cycles 2 and 3. A chain's running value
goes from the lane's output register straight to the same lane's addend or
A operand, five cycles after the product that made it, so no partial sum
is stored. Each chain works on one column of a group of four (one column
in each bank) or on one rank of a group of four ranks.

The rotation schedule and the chains are written for two lanes, which is
why ``LANES`` is refused at elaboration for any other value. Back
substitution has at most 16 ranks in four groups, so the sequencer indexes
the rank table with the low two bits of the group and asserts that the top
bit is clear.

8. Register interface between the clock domains
===============================================

``cce_ring`` (ring_clk) and ``cce_regs`` (clk) exchange one access at a time
by a four-phase request/acknowledge handshake through ``cce_sync``. Address,
write data, write flag and read data are held stable while the request or
acknowledge is up, have no reset, and are only sampled in the receiving
domain after the synchronized handshake edge.

9. Configuration and status seen by the sequencer
=================================================

``cce_regs`` gives the sequencer its configuration (``cfg_t``), one-cycle
start, abort and continue pulses, and memory-window reads, and takes the
sequencer's status (``status_t``). The register map is in "Chilkat-CCE
ports and registers".

.. code-block:: systemverilog

   module cce_regs (
       input  logic                 clk, rst_n,          // root clock
       input  logic                 test_enable,         // scan_en
       // ring side of the crossing (ring_clk domain signals, held)
       input  logic                 ring_req,            // toggles are not used: level, four-phase
       input  logic                 ring_we,
       input  logic [7:0]           ring_addr,
       input  logic [31:0]          ring_wdata,
       output logic                 core_ack,
       output logic [31:0]          core_rdata,
       output logic                 core_ok,             // 0: access refused (busy window)
       // sequencer side
       output cce_pkg::cfg_t        cfg,
       output logic                 start, abort, resume,
       input  cce_pkg::status_t     status,
       input  logic [15:0]          out_stalls,          // link stall count of cce_out, read at 0x06
       output logic                 mem_req,             // memory-window read, held until mem_ack
       output logic [11:0]          mem_addr,            // {bank[1:0], macro, word[8:0]}
       input  logic                 mem_ack,
       input  logic [31:0]          mem_rdata
   );

The sequencer answers a memory-window read only while no job runs or while
it is halted at a round boundary, and returns ``mem_ack`` within 8 cycles.

Bits 15:0 of the ID register (the revision) come from the instances
``g_revision[i].u_bit`` of ``cce_revision_bit``, one per bit. Synthesis
keeps each as one tie cell of its own that drives only that bit's read
logic, so the revision can be switched by metal alone. Release 1.3 has
revision ``0x0002`` (``BLOCK_ID`` ``0x0CCE0002``). Against the ``0x0001``
of the earlier releases, bit 0 is tied low and bit 1 high.

OUT_STALLS at 0x06 is one more term of the read multiplexer that serves
the status registers, with ``out_stalls`` in bits 15:0 and zeros above.
The term is loaded into ``core_rdata`` at every accepted access to 0x06,
and a read is answered OK. Address 0x06 is not a configuration address,
so a write to it is refused, and the ring node drops the read data of a
write frame. The read path adds no register of its own.

10. Lane, ingest and output unit ports
======================================

.. code-block:: systemverilog

   module cce_lane (
       input  logic                 clk,                 // lane clock, behind the lane gate
       input  logic                 root_clk,            // root clock, for the group gates
       input  logic                 test_enable,         // scan_en
       input  logic                 rst_n,
       input  logic                 in_valid,
       input  cce_pkg::lane_op_t    in_op,
       input  logic [47:0]          in_a,                // {Im, Re}, 24 bit each
       input  logic [35:0]          in_b,                // {Im, Re}, 18 bit each
       input  logic [63:0]          in_z,                // {Im, Re}, 32 bit each
       output logic                 out_valid,
       output cce_pkg::lane_tag_t   out_tag,
       output logic [63:0]          out_data,            // {Im, Re}; 16-bit results sign-extended
       output logic                 out_sat,
       output logic                 busy                 // a product in a stage or the output register
   );

The sequencer's lane command reaches the lane through ``cce_xbar``, which
replaces the shift field by the reciprocal word's ``rsq_shift`` when B is a
``RECIP`` operand. The lane gate in the top level opens on ``in_valid`` or
the lane's ``busy`` and clocks the command pipeline and the multiplier.
The operand, Z, addend and result registers take ``root_clk`` through
gates of their own, whose enables lie within the lane gate's.

The lane registers its inputs (edge 2) and gives the result four edges later
(edge 6) in ``out_*`` registers. In a two-product sum the first product has
``first`` set and ``last`` clear, the second follows in the next cycle with
``first`` clear and ``last`` set, and carries the addend, shift and tag; the
result appears with the second product's timing. A one-product operation has
both set.

.. code-block:: systemverilog

   module cce_ingest #(parameter int PORTS = 4) (
       input  logic                 clk, rst_n,          // root clock
       input  logic                 test_enable,         // scan_en
       input  logic                 store_clk,           // clock of the vector store
       output logic                 store_enable,        // enable of the store's gate
       input  logic                 samp_valid, samp_last,
       input  logic [63:0]          samp_data,
       output logic                 samp_ready,
       input  logic                 take,                // a job phase wants vectors
       input  logic                 clear,               // start, stop or phase end: drop every stored beat
       output logic                 vec_ready,           // a whole vector waits in the read half
       input  logic                 vec_release,         // the sequencer is done with it
       input  logic [PORTS*5-1:0]   rd_coil,             // per port: coil index
       output logic [PORTS*32-1:0]  rd_sample,           // per port: {Q, I}, one cycle after rd_coil
       output logic                 frame_error          // samp_last on a wrong beat (one cycle)
   );

While ``take`` is low the link is ready and beats are discarded, so samples
offered between jobs never enter a later job. ``clear`` empties both halves.
A stop (an abort or an error) clears the store while the last
accumulation step of a vector can still be in the sequencer's side
pipeline. The sequencer therefore holds ``vec_release`` low while it is
stopping, and the release of a dropped vector never reaches the ingest.
The link side runs on ``clk``. Only the store runs on ``store_clk``, whose
gate in the top level opens on ``store_enable`` in the cycle after a beat
is staged for it.

.. code-block:: systemverilog

   module cce_out #(parameter int DEPTH = 16, LATENCY = 9) (
       input  logic                 clk, rst_n,          // output unit clock, behind its gate
       input  logic                 root_clk,            // root clock, for the stall counter
       output logic                 unit_enable,         // enable of the unit's gate
       input  logic                 word_valid,          // T word from the sequencer
       input  logic [31:0]          word_data,           // {Im, Re}
       input  logic                 word_last,
       output logic [4:0]           space,               // free skid-buffer entries less words in flight
       input  logic                 clear,
       output logic                 cmp_valid, cmp_last,
       output logic [31:0]          cmp_data,
       input  logic                 cmp_ready,
       input  logic                 start,               // start pulse of cce_regs
       output logic [15:0]          stall_count,         // to cce_regs as out_stalls
       // top-K selection: one pass over the 32 diagonal values a rank
       input  logic                 sel_start,
       input  logic                 sel_valid,
       input  logic [4:0]           sel_index,
       input  logic [31:0]          sel_value,
       input  logic                 sel_end,             // the pass is over
       output logic [4:0]           sel_best,            // largest value not chosen yet, lower index on ties
       output logic                 sel_done
   );

The sequencer issues a read for an output word only while ``space`` is not
zero, so ``cmp_ready`` never stalls a macro read.

The link stall counter ``stall_count`` (16 bits) is the only register of
``cce_out`` on ``root_clk``, which the top level connects to the root
clock ``clk`` without a gate. The counter clears when the ``start`` pulse
is high. Otherwise it adds 1 at every edge at which ``cmp_valid`` is high
and ``cmp_ready`` low, and it holds at ``0xFFFF`` instead of wrapping. Its
reset is the unit's asynchronous core reset. The counter cannot sit behind
the unit's gate, because that gate is closed between jobs when the start
pulse comes, and the clear would be lost. Like the skid buffer's pop, its
enable takes ``cmp_ready`` from the port, which arrives late in the cycle.

11. Clock gating
================

Every clock gate is a ``cce_clkgate`` on the root clock ``clk``, with
``test_enable`` tied to ``scan_en``, so that every register is clocked
during scan shift. The gate samples its enable while ``clk`` is low, so a
group behind a gate loads at a rising edge only if its enable was high in
the cycle before that edge. Each enable covers every cycle in which the
group's next value can differ from the value it holds, so a closed gate
changes no result. No gate drives another. The lane's group gates and the
pivot unit's gates take the root clock, and their enables lie within those
of the lane gate and of ``unit_enable``.

The table below gives the clock and gate ports of each unit.

.. list-table:: Clock and gate ports
   :header-rows: 1

   * - unit
     - clock inputs
     - gate ports
   * - ``cce_bank``, ``cce_xbar``, ``cce_regs``, ``cce_seq``
     - ``clk``
     - ``test_enable``
   * - ``cce_ingest``
     - ``clk``, ``store_clk``
     - ``test_enable``; ``store_enable`` (out) to the store gate
   * - ``cce_lane``
     - ``clk`` (lane gate), ``root_clk``
     - ``test_enable``; ``busy`` (out) to the lane gate
   * - ``cce_pivot``
     - ``clk``
     - ``test_enable``, ``unit_enable``
   * - ``cce_out``
     - ``clk`` (output unit gate), ``root_clk`` (stall counter)
     - ``unit_enable`` (out) to its gate
   * - ``cce_seq``
     - ``clk``
     - ``pivot_gate`` (out) to the pivot unit's ``unit_enable``

The design has 57 clock gates. The table below lists them with the
register bits behind each, both as declared in the release 2.0 RTL and
as counted in its synthesized netlist. A row of ``cce_lane`` or
``cce_bank`` stands for each of the two lanes or four banks, and the
counts of the three crossbar operand gates are given in the order 0, 1, 2.
A memory counts bit by bit. The counts come from
``scripts/count_registers.py``, which traces the clock pin of every
flip-flop through buffers and inverters to its gate or clock port. The
generated table "Register bits of the release 2.0 netlist" lists them by
gate and by unit.

.. list-table:: Clock gates
   :header-rows: 1
   :widths: 10 20 30 8 8 24

   * - unit
     - gate
     - registers
     - declared
     - counted
     - open when
   * - ``cce``
     - ``g_lane[l].u_gate`` (one a lane)
     - lane valid flags, ``op_pre``, ``op_mul``, ``op_sum``, ``half``,
       ``scaled_live``, ``out_valid``, ``out_sat``, and the multiplier
       (``cce_cmul``, 469)
     - 591
     - 574
     - the sequencer issues a product to the lane, or a product is in a
       lane stage or the output register (``busy``)
   * - ``cce``
     - ``u_ingest_gate``
     - vector store ``sample``
     - 2,048
     - 2,048
     - a beat was staged for the store at the edge before
       (``store_enable``)
   * - ``cce``
     - ``u_out_gate``
     - every register of ``cce_out`` except ``stall_count``,
       ``count_negated`` included
     - 662
     - 662
     - clear, a word arrives, words are muted after a clear, the skid
       buffer or the output register holds a word, or a selection pass
       signal is high (``unit_enable``)
   * - ``cce_lane``
     - ``u_operand_gate``
     - ``op_in``, ``a_in``, ``b_in``
     - 112
     - 112
     - a product enters the lane (``in_valid``)
   * - ``cce_lane``
     - ``u_z_in_gate``
     - ``z_in``
     - 64
     - 64
     - a product enters that is the last of its operation and adds Z
   * - ``cce_lane``
     - ``u_z_pre_gate``
     - ``z_pre``
     - 64
     - 64
     - the input stage holds the last product of an operation that adds Z
   * - ``cce_lane``
     - ``u_scaled_gate``
     - ``scaled_re``, ``scaled_im``
     - 128
     - 128
     - the pre-add stage holds the last product of an operation that adds
       Z, or holds a product while the scaled Z is not yet zero again
   * - ``cce_lane``
     - ``u_result_gate``
     - ``out_tag``, ``out_data``
     - 80
     - 80
     - the sum stage holds the last product of an operation
   * - ``cce_bank``
     - ``u_port0_gate``
     - ``wb_addr``, ``wb_data``
     - 73
     - 73
     - a write or a port 0 read reaches the bank
   * - ``cce_bank``
     - ``u_cap1_gate``
     - ``cap1``
     - 64
     - 64
     - port 1 read data is due (the read was taken at the edge before)
   * - ``cce_bank``
     - ``u_cap0_gate``
     - ``cap0``
     - 64
     - 64
     - port 0 read data is due
   * - ``cce_xbar``
     - ``u_coef_gate``
     - ``coef_c``, ``coef_s``
     - 72
     - 72
     - ``coef_load``
   * - ``cce_xbar``
     - ``u_peek_gate``
     - ``peek``
     - 64
     - 64
     - ``peek_load``
   * - ``cce_xbar``
     - ``g_pivot[o].u_operand_gate`` (three)
     - ``pv_word``, ``pv_window``, ``pv_early``, ``pv_value`` of operand o
     - 80
     - 48, 48, 80
     - the operand is loaded (``pv_load``) or its bypass window is open
   * - ``cce_xbar``
     - ``g_late[l].u_late_gate`` (one a lane)
     - ``late_tag``, ``late_data``
     - 80
     - 78
     - lane l gives a result tagged late
   * - ``cce_regs``
     - ``u_access_gate``
     - ``cfg``, ``mem_addr``, ``core_rdata``, ``core_ok``
     - 128
     - 128
     - a ring access is accepted, or the memory window answers
   * - ``cce_ingest``
     - ``u_write_gate``
     - ``write_target``, ``write_beat``, ``write_data``
     - 69
     - 69
     - a beat is accepted and kept for the store
   * - ``cce_ingest``
     - ``u_read_gate``
     - ``rd_sample``
     - 128
     - 128
     - a coil select or the read half differs from its value of the cycle
       before, or the store was written at the edge before
   * - ``cce_pivot``
     - ``u_unit_gate``
     - ``state_q``, ``step_q``, ``rotating_q``, ``done``
     - 11
     - 11
     - ``unit_enable``
   * - ``cce_pivot``
     - ``u_cordic_gate``
     - ``x_q``, ``y_q``, ``z_q``, ``atan_q``
     - 122
     - 122
     - a rotation starts, or the unit is in a CORDIC pass or its set-up
   * - ``cce_pivot``
     - ``u_scale_gate``
     - ``scale_acc_q``, ``scale_kind_q``, ``scale_term_q``,
       ``scale_run_q``, ``term_minus_q``, ``term_shift_q``, ``term_last_q``
     - 52
     - 52
     - the constant scaler is loaded (start of a rotation or a set-up
       state) or has terms left
   * - ``cce_pivot``
     - ``u_hold_gate``
     - ``sum_q``, ``scale_value_q``, ``phi_q``, ``negative_q``,
       ``diag_sum_q``, ``mag``, ``diag_p``, ``diag_q``, ``coef_c``,
       ``coef_s``
     - 302
     - 299
     - the scaler is loaded, at the first step of the second rotation pass,
       or in the finishing state
   * - ``cce_pivot``
     - ``u_root_gate``
     - ``norm_q``, ``pairs_q``, ``rem_q``, ``quot_q``, ``count_q``,
       ``root_rem_q``, ``root_q``, ``rsq_mant``, ``rsq_shift``, ``rsq_bad``
     - 176
     - 173
     - a reciprocal square root starts, or the unit normalizes, divides or
       takes the root
   * - ``cce_seq``
     - ``u_slow_gate``
     - ``slow0`` to ``slow3``: addend selects and sample coils of both
       slots, and the side fields
     - 140
     - 110
     - a schedule that may set these fields is live at issue or in any of
       the four stages (accumulation, chains, memory window reads, the
       Cholesky phase, selection and words of the output phase)
   * - ``cce_seq``
     - ``u_rd0_gate``
     - ``rd0_addr``
     - 36
     - 36
     - a port 0 read is issued, or was issued in the cycle before
   * - ``cce_seq``
     - ``u_pv_where_gate``
     - ``pv_stage_where``, ``pv_where``
     - 22
     - 22
     - a pivot read is issued, or was issued in one of the two cycles
       before
   * - ``cce_seq``
     - ``u_dw_gate``
     - ``dw_bank``, ``dw_mask``, ``dw_addr``, ``dw_data``
     - 77
     - 77
     - a direct write is issued, or was issued in the cycle before (the
       fields return to zero)
   * - ``cce_seq``
     - ``u_acc_gate``
     - ``acc_second``, ``acc_word``, ``acc_row``, ``acc_col``,
       ``acc_vectors``
     - 56
     - 56
     - an accumulation step, or the walk returns to its start after a
       dropped vector or at the end of the phase
   * - ``cce_seq``
     - ``u_ch_check_gate``
     - ``ch_pivot``, ``ch_limit``
     - 64
     - 64
     - the limit word of a Cholesky pivot check arrives
   * - ``cce_seq``
     - ``u_ce_factor_gate``
     - ``ce_k_second``, ``ce_factor_bank``, ``ce_factor_word``
     - 27
     - 27
     - the chain engine takes its next factor index
   * - ``cce_seq``
     - ``u_ce_row_gate``
     - ``ce_row_base_u``, ``ce_row_base_z``
     - 18
     - 18
     - the chain engine starts or takes its next row
   * - ``cce_seq``
     - ``u_wh_diag_gate``
     - ``wh_diag_sum``
     - 37
     - 37
     - a lane gives a flagged result in the whitening phase, or did so in
       the cycle before (the register returns to zero)
   * - ``cce_seq``
     - ``u_wh_trace_gate``
     - ``wh_trace_low``, ``wh_trace_high``, ``wh_carry``
     - 38
     - 38
     - a W pass starts or runs in the whitening phase
   * - ``cce_seq``
     - ``u_jr_peak_gate``
     - ``jr_peak``
     - 32
     - 32
     - a pivot magnitude above the peak arrives, the last rotation of a
       sweep ends, or the peak is not zero outside the Jacobi phase
   * - ``cce_seq``
     - ``u_jr_high_gate``
     - upper half of the Jacobi cycle count, rotation count
     - 32
     - 32
     - a job starts, the lower half of the cycle count wraps, or a
       rotation ends
   * - ``cce_seq``
     - ``u_os_part_gate``
     - ``os_part_q``
     - 32
     - 32
     - a lane gives a flagged result in the output phase or did so in the
       cycle before, or a selection of the output phase is at its first
       cycle
   * - ``cce_seq``
     - ``u_os_peak_gate``
     - ``os_peak``
     - 32
     - 32
     - a part above the peak in the measuring pass, or the peak is not zero
       outside the output phase or while stopping
   * - ``cce_seq``
     - ``u_out_index_gate``
     - ``out_index``
     - 80
     - 80
     - a selection pass ends in the output phase
   * - ``cce_seq``
     - ``u_mem_rdata_gate``
     - ``mem_rdata``
     - 32
     - 32
     - a memory window word arrives

Eleven of the sequencer's gates (slow, rd0, pv_where, dw, acc, wh_diag,
wh_trace, jr_peak, jr_high, os_part, os_peak) are also open during reset
and at the first edge after it. Their registers then take their reset
values at a clock edge, also in a simulator that starts with the reset
already low, and the registers without a reset keep the unknown value that
they had on the free clock.

The synthesized netlist of the release 2.1.1 RTL holds 8,750 register
bits, counted with ``scripts/count_registers.py``
(``doc/generated/registers_2v1v1.rst``): release 2.0's 8,749 and the
pivot unit's ``sat``, behind its hold gate. Of these, 7,734 are behind a
gate. The 749 that remain on ``clk`` without a gate are 624 in the
sequencer (the operation fields of the slots, read enables and port 1
addresses, and the state of the schedules), 15 in each bank (read
enables, ``wb_en``, the port 1 address), 36 in the ingest (link state,
the previous coil selects and read half), 16 in the output unit
(``stall_count``), 9 in the register block (handshake, control pulses and
the request synchronizer), 2 in the crossbar (``late_valid``) and 2 in
the core reset synchronizer. The register ring node's 267 run on
``ring_clk``, which has no gate.

The release 2.0 RTL declares 8,891 bits, 7,871 of them behind a gate
and 753 on ``clk`` without one (release 2.1.1 adds ``sat``, behind a
gate). Synthesis removes the other 142 because
they drive nothing: no logic reads them, or only an assertion does. The
table below lists them. The lanes lose 17 bits each, the sequencer 34,
the pivot unit 6 and the crossbar 68. Each bank also holds 180 registers
of read history that only its schedule assertions read. Synthesis removes them as well,
and they are left out of both figures.

.. list-table:: Register bits removed by synthesis
   :header-rows: 1
   :widths: 12 42 8 38

   * - unit
     - registers (clock)
     - bits
     - reason
   * - ``cce_seq``
     - ``coil_a`` and ``coil_b`` of both slots in stage 3
       (``u_slow_gate``)
     - 20
     - the sample coils address the ingest in stage 2 and are not read
       after it
   * - ``cce_seq``
     - ``vec_first`` and ``vec_last`` in stage 3 (``u_slow_gate``)
     - 2
     - the vector bounds are read in stage 2
   * - ``cce_seq``
     - ``z_sel[2]`` of both slots in the four stages (``u_slow_gate``)
     - 8
     - read only by the assertion ``a_addend_port``
   * - ``cce_seq``
     - ``a_sel[2]`` of lane 0 in the four stages (``clk``)
     - 4
     - read only by the assertion ``a_lane0_port``, because the crossbar
       takes lane 0's A operand from port 1 alone
   * - ``cce_lane`` (each)
     - ``b_conj``, ``s_conj`` and ``negate`` in ``op_pre``, ``op_mul``
       and ``op_sum``, ``add_z`` in ``op_mul`` and ``op_sum``, ``first``
       in ``op_sum`` (``g_lane[l].u_gate``)
     - 12
     - no later stage reads these fields
   * - ``cce_cmul`` (each)
     - ``one_a``, ``two_a`` and ``neg_a`` of digit 9 in product tree 0
       (``g_lane[l].u_gate``)
     - 3
     - never loaded, because tree 0 has nine Booth digits
   * - ``cce_cmul`` (each)
     - bit 24 of ``mcand_a`` in trees 1 and 2 (``g_lane[l].u_gate``)
     - 2
     - these trees read a multiplicand of 24 bits
   * - ``cce_pivot``
     - ``diag_sum_q[2:0]`` (``u_hold_gate``)
     - 3
     - only ``diag_sum_q >>> 3`` is read
   * - ``cce_pivot``
     - ``root_rem_q[20:19]`` (``u_root_gate``)
     - 2
     - shifted out when the next remainder is formed
   * - ``cce_pivot``
     - ``rsq_bad`` (``u_root_gate``)
     - 1
     - the port is left open in ``cce``
   * - ``cce_xbar``
     - bits 63:32 of ``pv_value`` for operands 0 and 1
       (``g_pivot[0]`` and ``g_pivot[1]``, ``u_operand_gate``)
     - 64
     - only the real parts (``pv_app``, ``pv_aqq``) are read
   * - ``cce_xbar``
     - bits 13 and 14 of ``late_tag`` in each lane
       (``g_late[l].u_late_gate``)
     - 4
     - bit 13 is not read from the held tag, and bit 14 feeds only
       ``wr_check``, which only a bank assertion reads
