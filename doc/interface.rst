=================================
Chilkat-CCE ports and registers
=================================

1. Overview
===========

The block takes 32-coil sample vectors on the sample link (south edge),
computes the coil compression matrix and sends it on the compression link
(north edge). It is configured, started and watched through a node on the
register ring (west to east). The core runs on ``clk``, at 80 MHz or
100 MHz by speed grade ("Chilkat-CCE function and numbers", section 8.7).
The ring node runs on ``ring_clk`` (20 MHz), which is asynchronous to
``clk``.

2. Ports
========

All ports are listed in the table below. Inputs are sampled and outputs
change at the rising edge of the clock named in the table.

.. list-table:: Top-level ports of ``cce``
   :header-rows: 1
   :widths: 18 6 6 10 60

   * - port
     - dir
     - width
     - clock
     - function
   * - ``clk``
     - in
     - 1
     - 
     - core clock, 12.5 ns or 10.0 ns by grade (50 ns in scan shift)
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low, asserted asynchronously, released through a synchronizer
   * - ``samp_valid``
     - in
     - 1
     - clk
     - sample beat offered
   * - ``samp_last``
     - in
     - 1
     - clk
     - last beat of a vector (beat 15)
   * - ``samp_data``
     - in
     - 64
     - clk
     - ``{Q1, I1, Q0, I0}``, 16 bit each, Q1.15, coils 2b and 2b+1 on beat b
   * - ``samp_ready``
     - out
     - 1
     - clk
     - sample beat accepted
   * - ``cmp_valid``
     - out
     - 1
     - clk
     - compression word offered
   * - ``cmp_last``
     - out
     - 1
     - clk
     - last word of the matrix
   * - ``cmp_data``
     - out
     - 32
     - clk
     - ``{Im, Re}``, 16 bit each, Q1.15
   * - ``cmp_ready``
     - in
     - 1
     - clk
     - compression word accepted
   * - ``ring_clk``
     - in
     - 1
     - 
     - ring clock, 50 ns, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - ring node reset, active low, asserted asynchronously, released through a synchronizer
   * - ``ring_in_data``
     - in
     - 8
     - ring_clk
     - ring byte from the previous node
   * - ``ring_in_frame``
     - in
     - 1
     - ring_clk
     - high for every byte of a frame
   * - ``ring_clk_out``
     - out
     - 1
     - 
     - forwarded ring clock, in phase with ``ring_clk``
   * - ``ring_out_data``
     - out
     - 8
     - ring_clk_out
     - ring byte to the next node
   * - ``ring_out_frame``
     - out
     - 1
     - ring_clk_out
     - high for every byte of a frame
   * - ``scan_en``
     - in
     - 1
     - static
     - scan shift enable, also the test enable of every clock gate
   * - ``test_mode``
     - in
     - 1
     - static
     - bypasses both reset synchronizers
   * - ``scan_in``
     - in
     - 8
     - clk, ring_clk
     - scan chain inputs (chain 7 is the ring domain)
   * - ``scan_out``
     - out
     - 8
     - clk, ring_clk
     - scan chain outputs, held low in the RTL

In functional mode ``scan_en`` and ``test_mode`` are low.

3. Register ring
================

3.1 Frames
----------

A frame is eight bytes on ``ring_in_data``, one a ``ring_clk`` cycle, with
``ring_in_frame`` high for exactly those eight cycles. Frames are separated by
at least 16 cycles with ``ring_in_frame`` low, so a frame starts at most every
24 cycles (1.2 us).

.. list-table:: Frame bytes
   :header-rows: 1
   :widths: 8 14 78

   * - byte
     - name
     - content
   * - 0
     - NODE
     - node number of the target; this block is node ``0x0C``
   * - 1
     - COMMAND
     - bit 0: 1 write, 0 read; bits 7:1 are ignored and pass unchanged
   * - 2
     - ADDRESS
     - register address (section 4)
   * - 3
     - DATA3
     - data bits 31:24
   * - 4
     - DATA2
     - data bits 23:16
   * - 5
     - DATA1
     - data bits 15:8
   * - 6
     - DATA0
     - data bits 7:0
   * - 7
     - STATUS
     - answer of the target node; the ring master sends ``0x00``

The node copies every byte to ``ring_out_data`` and ``ring_out_frame`` 12
``ring_clk`` cycles later: a byte on ``ring_in_data`` in cycle *n* is on
``ring_out_data`` in cycle *n* + 12. The latency is the same for every frame
and every idle cycle. Between frames ``ring_out_data`` is ``0x00``.

A frame whose NODE byte is not ``0x0C`` passes unchanged. In a frame for this
node the node replaces bytes as follows and passes the rest unchanged:

- read: DATA3 to DATA0 carry the register value if the status is OK and
  ``0x00`` otherwise, and STATUS carries the status;
- write: DATA3 to DATA0 pass unchanged and STATUS carries the status.

A frame of another length passes with its own length and the same latency.
Bytes after the eighth pass unchanged. In a shorter frame for this node, a
read is issued once its ADDRESS byte has arrived and a write once its DATA0
byte has arrived. The DATA bytes that a shorter read frame has carry their
bytes of the answer as in a full frame, and the rest of the answer, STATUS
included, is lost with the missing bytes. No register has a side effect on
read other than MEM_DATA (section 4), so a cut read frame changes nothing
else.

.. list-table:: Status codes
   :header-rows: 1
   :widths: 10 16 74

   * - code
     - name
     - meaning
   * - ``0x00``
     - none
     - no node answered (the byte the master sent)
   * - ``0x01``
     - OK
     - the access was performed
   * - ``0x02``
     - NOT_READY
     - the access was not performed: the core is in reset, or the previous
       access to this node has not finished
   * - ``0x03``
     - REFUSED
     - the core declined the access and nothing changed (section 5)

3.2 Access timing
-----------------

The node issues the access to the core at the ``ring_clk`` edge that ends
the cycle after the byte that completes it arrives: the ADDRESS byte for a
read, the DATA0 byte for a write. The core's answer must arrive within 10
``ring_clk`` cycles of that edge to be placed in the frame. At 80 MHz the
worst case is 7 cycles (a memory window read), so a NOT_READY answer never
comes from a slow core while ``clk`` runs at its period.

One access is in flight at a time. A new access can be issued no earlier
than 16 ``ring_clk`` cycles after the previous one, when the previous
answer has left the node, and only once the previous handshake has returned
to idle, which takes at most 11 cycles after its issue at 80 MHz. With the
frame spacing of section 3.1 consecutive accesses to this node never meet.
An access that arrives earlier is answered NOT_READY and not performed.

3.3 Crossing to the core
------------------------

The ring node and the register file exchange one access by a four-phase
request and acknowledge, each passed through a two-flop synchronizer.
Address, write flag and write data are held stable from before the request
rises until the acknowledge has fallen. Read data and the OK bit are held
from before the acknowledge rises until the next request. These holding
registers have no reset, so a reset of either side never turns an access
into one with cleared values.

3.4 Forwarded clock
-------------------

``ring_clk_out`` is the ring node's own clock branch, buffered to the east
edge, and is in phase with ``ring_clk``. The ring output registers launch at
the rising edge, and the next node captures at the following rising edge of
``ring_clk_out``, which leaves 50 - 20 - 0.4 = 29.6 ns for the output path
against the 20 ns output budget. Because the output registers and
``ring_clk_out`` are driven by the same branch, their insertion delays cancel
in that budget. An inverted clock would leave 25 - 20 - 0.4 = 4.6 ns for a
path that crosses the whole strip. Hold at the east pins is met by the
register's clock-to-output delay and is repaired by the router if needed.

4. Register map
===============

Registers are 32 bits wide and addressed by an 8-bit register number.
Unlisted bits read 0 and are ignored on write. All registers reset to the
values in the table at core reset.

.. list-table:: Registers
   :header-rows: 1
   :widths: 8 16 8 10 58

   * - addr
     - name
     - access
     - reset
     - content
   * - ``0x00``
     - ID
     - R
     - ``0x0CCE0002``
     - bits 31:16 block identifier ``0x0CCE``, bits 15:0 revision
   * - ``0x01``
     - CONTROL
     - W
     - 0
     - bit 0 START, bit 1 ABORT, bit 2 RESUME; reads 0
   * - ``0x02``
     - STATUS
     - R
     - 0
     - job state, below
   * - ``0x03``
     - PROGRESS
     - R
     - 0
     - Jacobi progress, below
   * - ``0x04``
     - JACOBI_CYCLES
     - R
     - 0
     - clk cycles spent in the Jacobi phase of the last job, halted cycles
       not counted; cleared by START
   * - ``0x05``
     - ROTATIONS
     - R
     - 0
     - bits 15:0: rotations applied in the last job; cleared by START
   * - ``0x06``
     - OUT_STALLS
     - R
     - 0
     - bits 15:0: clk cycles in which the compression link stalled, below
   * - ``0x08``
     - NOISE_COUNT
     - RW
     - 0
     - bits 15:0: N_noise, vectors of the noise scan
   * - ``0x09``
     - CAL_COUNT
     - RW
     - 0
     - bits 15:0: N_cal, vectors of the calibration lines
   * - ``0x0A``
     - JOB_CONFIG
     - RW
     - 0
     - job settings, below
   * - ``0x0B``
     - THRESHOLD
     - RW
     - 0
     - the Jacobi phase stops after a sweep whose largest pivot magnitude is
       below this value (unsigned)
   * - ``0x10``
     - MEM_ADDRESS
     - RW
     - 0
     - bits 8:0 word, bit 9 macro (0 real, 1 imaginary), bits 11:10 bank
   * - ``0x11``
     - MEM_DATA
     - R
     - 
     - the macro word at MEM_ADDRESS; a read that is OK then adds 1 to the word field (bits 8:0 wrap, bank and macro unchanged)

Each bit of the ID revision (bits 15:0) is driven by a tie cell of its own,
so a later revision can be set by a change of the metal layers alone.
The revision is ``0x0002`` in release 1.3. Releases 1.0 to 1.2 have
revision ``0x0001`` and no OUT_STALLS, and refuse both a read and a write
of address ``0x06``, so software checks the revision before it reads the
stall count.

OUT_STALLS counts the ``clk`` cycles in which the compression link holds a
word that is not taken. At every rising edge of ``clk`` the count takes the
first value of the table below whose event holds.

.. list-table:: OUT_STALLS at a clk edge
   :header-rows: 1
   :widths: 46 54

   * - event at the edge
     - OUT_STALLS after the edge
   * - core reset
     - 0
   * - start pulse (CONTROL written with START set and ABORT clear, and
       answered OK)
     - 0
   * - ``cmp_valid`` high, ``cmp_ready`` low, count below ``0xFFFF``
     - count + 1
   * - ``cmp_valid`` high, ``cmp_ready`` low, count ``0xFFFF``
     - ``0xFFFF``
   * - any other cycle (a word transferred, link idle, abort, job end)
     - unchanged

The count therefore covers the stalls since the last accepted START. It
stays readable after DONE, ERROR or an abort until the next START, and a
refused START leaves it unchanged. A ring reset does not touch it. The
count saturates after 65,535 stalled cycles (0.82 ms at 80 MHz, 0.66 ms
at 100 MHz). Bits 31:16 read 0.

The fields of JOB_CONFIG are listed below. Their arithmetic meaning is
given in the specification.

.. list-table:: JOB_CONFIG fields
   :header-rows: 1
   :widths: 12 16 72

   * - bits
     - field
     - meaning
   * - 3:0
     - PRODUCT_SHIFT
     - right shift of each accumulated product
   * - 12:8
     - RANK_MARGIN
     - m: a Cholesky pivot below its original diagonal times 2^-m is rejected
   * - 20:16
     - K
     - rows of the compression matrix, 4 to 16
   * - 27:24
     - MAX_SWEEPS
     - most Jacobi sweeps
   * - 31
     - ROUND_HALT
     - halt after every Jacobi round until RESUME

The fields of STATUS and PROGRESS are listed below. All fields of one read
come from the same ``clk`` cycle.

.. list-table:: STATUS and PROGRESS fields
   :header-rows: 1
   :widths: 12 12 16 60

   * - register
     - bits
     - field
     - meaning
   * - STATUS
     - 0
     - BUSY
     - a job runs (also while halted)
   * - STATUS
     - 1
     - DONE
     - the last job ended normally; cleared by START
   * - STATUS
     - 2
     - ERROR
     - the last job ended with an error; cleared by START
   * - STATUS
     - 3
     - HALTED
     - the job waits at a Jacobi round boundary for RESUME
   * - STATUS
     - 4
     - SAT_ACCUM
     - a sum saturated in an accumulation phase; sticky, cleared by START
   * - STATUS
     - 5
     - SAT_OTHER
     - a result saturated in any other phase, a clamped rotation result
       of the pivot unit included ("Chilkat-CCE function and numbers",
       section 7); sticky, cleared by START. In the 80 MHz grade (release
       1.3) a clamped pivot result does not set it ("Chilkat-CCE
       function and numbers", section 8.7)
   * - STATUS
     - 11:8
     - PHASE
     - 0 idle, 1 noise, 2 Cholesky, 3 calibration, 4 whitening, 5 Jacobi,
       6 output, 7 done, 8 error
   * - STATUS
     - 15:12
     - ERR_CODE
     - 0 none, 1 N_noise below 32, 2 pivot rejected, 3 aborted,
       4 bad configuration, 5 sample framing; reads 0 while BUSY
   * - STATUS
     - 20:16
     - OUT_SHIFT
     - output exponent of the last job: T = word x 2^-(44 - OUT_SHIFT);
       cleared by START, set when the measuring pass of the output phase
       ends
   * - PROGRESS
     - 7:0
     - SWEEPS
     - Jacobi sweeps completed; kept from the last job until the next
       job's whitening phase
   * - PROGRESS
     - 12:8
     - ROUND
     - Jacobi round within the sweep (0 to 30); 0 outside the Jacobi phase
   * - PROGRESS
     - 20:16
     - SCALE
     - whitening scale s modulo 32 (s reaches 38, "Chilkat-CCE function
       and numbers", section 5.4); cleared by START, set when the
       whitening phase ends
   * - PROGRESS
     - 28:24
     - PIVOT_INDEX
     - index of the last Cholesky pivot taken, or of the rejected one

While the job is halted, SWEEPS and ROUND give the next round to run, so
after round 30 SWEEPS has counted the finished sweep and ROUND reads 0.

5. Register access rules
========================

The core answers each access with OK or REFUSED. A refused access changes
nothing. The table below gives the answer for every access.

.. list-table:: Answers of the register file
   :header-rows: 1
   :widths: 30 24 46

   * - access
     - condition
     - answer and effect
   * - read ID, STATUS, PROGRESS, JACOBI_CYCLES, ROTATIONS, OUT_STALLS,
       CONTROL
     - any
     - OK; CONTROL reads 0
   * - read NOISE_COUNT, CAL_COUNT, JOB_CONFIG, THRESHOLD, MEM_ADDRESS
     - any
     - OK, the register value
   * - write NOISE_COUNT, CAL_COUNT, JOB_CONFIG, THRESHOLD
     - BUSY low
     - OK, the register takes the value
   * - write NOISE_COUNT, CAL_COUNT, JOB_CONFIG, THRESHOLD
     - BUSY high
     - REFUSED; a running job never sees its configuration change
   * - write MEM_ADDRESS
     - any
     - OK
   * - read MEM_DATA
     - BUSY low, or HALTED high
     - OK, the macro word
   * - read MEM_DATA
     - BUSY high and HALTED low
     - REFUSED, and the word field does not advance
   * - write CONTROL with ABORT set
     - any
     - OK; an abort pulse (START and RESUME bits of the same write are ignored)
   * - write CONTROL with START set, ABORT clear
     - BUSY low
     - OK; a start pulse
   * - write CONTROL with START set, ABORT clear
     - BUSY high
     - REFUSED
   * - write CONTROL with RESUME only
     - any
     - OK; a resume pulse, which only acts while HALTED is high
   * - write CONTROL with no bit set
     - any
     - OK, no effect
   * - write ID, STATUS, PROGRESS, JACOBI_CYCLES, ROTATIONS, OUT_STALLS,
       MEM_DATA
     - any
     - REFUSED
   * - any access to an unlisted address
     - any
     - REFUSED

The register file acts on an access within 16 ``clk`` cycles of its issue,
so a write's effect (a start, for example) is visible to every later frame.
BUSY rises in the cycle after the start pulse.

6. Sample link
==============

A beat is transferred at a rising ``clk`` edge at which ``samp_valid`` and
``samp_ready`` are both high. The source holds ``samp_valid``,
``samp_data`` and ``samp_last`` until the beat is transferred, and
``samp_valid`` must not depend on ``samp_ready``.

A vector is 16 beats. Beat b carries coil 2b in bits 31:0 and coil 2b+1 in
bits 63:32, each as ``{Q, I}``. ``samp_last`` is high on beat 15 only. After
core reset, and after every beat transferred with ``samp_last`` high, the
next beat is beat 0.

The noise phase takes N_noise vectors and the calibration phase N_cal
vectors, each starting from a beat 0 transferred in that phase. Beats of a
vector begun before the phase started are discarded, but their framing is
checked (section 8.2). While a phase takes vectors, ``samp_ready`` is low
whenever the double-buffered store is full. After the phase's last vector
the store goes on taking the beats of the following vectors until it is
full, and then holds ``samp_ready`` low. The beats that it holds are
dropped when the phase ends. At all other times, in other phases and
between jobs, ``samp_ready`` is high and beats are discarded. The source
therefore starts the calibration lines once STATUS shows the calibration
phase.

``samp_ready`` is low during core reset.

7. Compression link
===================

A word is transferred at a rising ``clk`` edge at which ``cmp_valid`` and
``cmp_ready`` are both high. Once ``cmp_valid`` is high, it stays high with
``cmp_data`` and ``cmp_last`` unchanged until the word is transferred. The
only exception is an abort (section 8).

In the output phase the block sends the K x 32 matrix T row by row, rows in
descending eigenvalue order and coils 0 to 31 within a row. Word k x 32 + c
is T[k][c], and ``cmp_last`` is high on the last word only. ``cmp_ready``
may be low for any number of cycles in any pattern; the block waits and
never drops or repeats a word. The job ends (DONE) after the last word has
been transferred.

``cmp_valid`` is low during core reset and outside the output phase.
The cycles in which ``cmp_valid`` is high and ``cmp_ready`` low are counted
in OUT_STALLS (section 4).

8. Requests that meet
=====================

8.1 Register accesses
---------------------

The ring carries one access at a time (section 3.2), so two ring accesses
never meet on one register. A read and a write of one address cannot arrive
together, and an access in flight is answered before the next is issued.

Configuration registers are written only by the ring and only while BUSY
is low, so the sequencer reads a constant configuration during a job. A
STATUS, PROGRESS, JACOBI_CYCLES, ROTATIONS or OUT_STALLS read while the
job or the link updates them returns the values of one ``clk`` cycle, the
cycle in which the register file accepts the access. A memory window read
meets no job access, because it is refused while the job runs and is not
halted.
While halted, the memory holds the state at the end of the last round.

8.2 Jobs
--------

The job reacts to each event as the table below gives.

.. list-table:: Job events
   :header-rows: 1
   :widths: 32 68

   * - event
     - outcome
   * - START with N_noise below 32
     - the job ends at once: BUSY low, ERROR high, ERR_CODE 1, PHASE 8
   * - START with K outside 4 to 16 or N_cal of 0 (N_noise of 32 or more)
     - the job ends at once with ERR_CODE 4
   * - START while BUSY
     - REFUSED; the running job is unaffected
   * - ABORT while idle, done or in error
     - no effect
   * - ABORT in the noise or calibration phase
     - the stored beats are dropped, the job ends with ERR_CODE 3 and PHASE 8
   * - ABORT in the Cholesky, whitening or Jacobi phase, or while halted
     - the pipeline drains and the job ends with ERR_CODE 3 and PHASE 8
   * - ABORT in the output phase
     - the skid buffer is emptied and ``cmp_valid`` falls at the second
       ``clk`` edge after the abort pulse, so a word offered until that
       edge may be taken. The job ends with ERR_CODE 3
   * - abort pulse in the cycle of the last word's transfer or in the cycle
       before
     - the whole matrix has gone out with ``cmp_last``, and the job still
       ends with ERR_CODE 3
   * - ``samp_last`` early (on a beat below 15) or late (low on beat 15), on
       a beat transferred while PHASE reads 1 or 3, in any vector (also one
       begun before the phase or sent after its last vector)
     - the job ends with ERR_CODE 5, and the link goes on discarding beats.
       A beat transferred at the edge that ends the phase is not checked
   * - an ABORT and an error (pivot rejection or framing error)
     - the first to act sets ERR_CODE, and the ABORT wins in the same cycle
   * - a saturated sum or result, a clamped rotation result of the pivot
       unit included
     - the value is clamped, SAT_ACCUM or SAT_OTHER is set, and the job
       continues. In the 80 MHz grade (release 1.3) a clamped pivot result
       sets neither ("Chilkat-CCE function and numbers", section 8.7)
   * - a Cholesky pivot below its original diagonal times 2^-m
     - the job ends with ERR_CODE 2, PIVOT_INDEX holding the pivot, and no
       word on the compression link
   * - a pivot element still in the rotate-and-update pipeline
     - the pivot unit takes it from the write-back path; the result is that
       of the sequential rotation order of the specification (section 5.5),
       so the timing is not visible at the ports
   * - RESUME while not halted
     - no effect

After an abort or an error the job stops once no operation has been
issued for 20 cycles and the pivot unit is idle. BUSY is therefore low at
most 78 ``clk`` cycles after the abort pulse or the error, which covers a
rotation of 76 cycles that the pivot unit began in the cycle of the pulse.
The abort pulse comes at the third or fourth ``clk`` edge after the ring
node issues the write. A read in the next frame is issued 20 ``ring_clk``
cycles (1 us, 80 or 100 ``clk`` cycles) after the write and returns STATUS
as it is after the second ``clk`` edge from its own issue at the earliest.
At the nominal periods that read therefore shows BUSY low in both grades,
with 20 cycles to spare at 100 MHz and none at 80 MHz. An abort never
sends a partial matrix that ends with ``cmp_last``.

9. Resets
=========

Each clock domain has its own reset, asserted asynchronously and released
after two rising edges of its clock by its own synchronizer. With
``test_mode`` high both synchronizers are bypassed and the pins drive the
resets directly.

.. list-table:: Minimum reset lengths
   :header-rows: 1
   :widths: 14 18 68

   * - reset
     - minimum low time
     - what it must cover
   * - ``rst_n``
     - 400 ns, with ``clk`` running
     - the ring node sees the core in reset (at most 3 ``ring_clk`` cycles)
       and withdraws a pending request (1 cycle) before the core's request
       synchronizer leaves reset, so a request from before the reset is never
       taken after it
   * - ``ring_rst_n``
     - 400 ns, with ``ring_clk`` running
     - the core finishes an access whose request the reset cut (at most 17
       ``clk`` cycles) and drops its acknowledge before the node leaves reset
   * - both
     - 400 ns, both clocks running
     - as above

9.1 Core reset alone
--------------------

While ``rst_n`` is low, and for at most 250 ns after it rises, the ring node
passes every frame with its normal latency and answers accesses to this block
NOT_READY without performing them. Every register returns to its reset
value, the job stops, ``samp_ready`` and ``cmp_valid`` are low and the
compression link is cut off without ``cmp_last``. An access in flight when
``rst_n`` falls is either completed with its own address and data, and
answered with the core's answer, or answered NOT_READY. An access issued
more than 250 ns after ``rst_n`` rises is served normally.

9.2 Ring reset alone
--------------------

While ``ring_rst_n`` is low the ring outputs are idle (``ring_out_frame``
low, ``ring_out_data`` 0x00), bytes arriving are dropped, and the core keeps
running: a job continues and both links work. A frame passing through the
node when the reset asserts ends early at the output. An access in flight
when the reset asserts is completed by the core with its own address and
data, or not at all, and its answer is lost.

After the reset the node takes a frame only if ``ring_in_frame`` was low in
the cycle before its first byte while the node was out of reset. Counting
the cycle that begins at the first rising edge of ``ring_clk`` after
``ring_rst_n`` rises as cycle 1, a frame whose first byte arrives in cycle 1
or 2 is dropped whole, and one that starts in cycle 4 or later is served
normally. A frame that starts in cycle 3 is either dropped whole or served,
depending on when the synchronizer resolves. A frame is never taken from
its middle.
