=============================================
Gate-level workload hang in the sign-off run
=============================================

In the full sign-off run made just before commit 555c325, every
gate-level run of ``+test=workload`` stopped at the watchdog, on the
synthesized and the final netlist alike, from all ones and from three
random start states. The RTL run of the same sign-off finished the job at
2,216 us. The power and IR drop checks take their activity from the same
run on the final netlist and failed with it. The sign-off report gave::

   gatesim  synth/test=workload  fails from seed1, seed2, seed3, ones: %Error: cce_tb.sv:1748:
            Assertion failed in cce_tb.unnamedblk26: watchdog: run not finished after 20000.0 us
   gatesim  final/test=workload  (the same)
   power    the workload test=workload fails on the final netlist: ... watchdog: run not finished after 20000.0 us
   bench    run/test=workload  STATUS after the job is 00000702, expected 00100702

1. Cause
========

The bench of that run dropped ``samp_valid`` and ``samp_last`` in the same
time step as the rising edge that took the last beat of a vector, with a
nonblocking assignment after ``@(posedge clk)`` in an initial block. The
simulator runs such an assignment as a blocking one, and its build log of
the gate-level runs says so::

   %Warning-INITIALDLY: tb/cce_tb_samples.sv:145:28: Non-blocking assignment '<=' in initial/final block
                      : ... This will be executed as a blocking assignment '='!
     145 |                 samp_valid <= 1'b0;

This is a zero-delay race between the bench and the design, and the
simulator may order it either way. To find where the runs parted, the
synthesized netlist of that sign-off run was rebuilt with a copy of the
bench of that time and a probe that printed the ports and the registers
of the sequencer, register file, ingest, ring node and output unit 3/8 of
a period before every rising edge. The RTL run got the same probe, seed
and start. The first difference came at the edge at 6,981.25 ns, which
takes beat 15 of the first noise vector with ``samp_last`` high. The table
below gives the ingest registers after that edge.

.. list-table:: Ingest registers after the edge at 6,981.25 ns
   :header-rows: 1

   * - register
     - RTL
     - synthesized netlist
     - value of ``samp_last`` that the register's input implies
   * - ``beat``
     - 0
     - 0
     - either
   * - ``write_done``
     - 1
     - 1
     - high (the vector is complete)
   * - ``lost``
     - 0
     - 1
     - low (beat 15 without ``samp_last`` is late)
   * - ``storing``
     - 1
     - 0
     - RTL: low, while its ``late`` term took it high; netlist: either

In the netlist, flops of one edge took ``samp_last`` both high and low.
The RTL also raced (its ``storing`` flag) but without effect, because
beat 0 of the next vector sets that flag anyway. In the netlist ``lost``
was set, and it is cleared only by a beat with ``samp_last`` high. The
bench dropped every later ``samp_last`` at its own edge, so ``lost`` stayed
set to the watchdog: the link took and dropped every beat,
``acc_vectors`` stayed at 1 from 10,304 ns on, and the sequencer never
left the noise phase.

2. Fix
======

The bench now drops ``samp_valid`` and ``samp_last`` 1 ps after the taking
edge (commit 555c325, made after that sign-off run had built its
simulations), so no bench input changes at an edge of its clock. The
design needed no change for the hang.

The other suspected causes were ruled out by the runs of section 3. In
the workload run with the fixed bench, the probe traces of both netlists
from all ones and from three random starts equal the RTL run in every
sample from 700 ns on (the core reset ends between 416 and 429 ns), apart
from data registers without reset (``cmp_data``, ``core_rdata``,
``core_ok``, ``ring_addr``, ``ring_we``, ``ring_wdata``). So no control
register depends on its start state. Every compression word matched the
model, although the ingest store, lanes, pivot unit and output unit run
behind clock gates and every working word passes through the SRAM model,
whose read data is unknown from 1 ns after each rising edge. The ring
checker found no error, including its checks of ``ring_clk_out``. The
clock gate's latch is open while its clock is low and feeds only the
gate's AND, and the final netlist's lockup latches act only in scan
shift, so no flop takes a latch output on the edge that opens the latch.

3. Runs after the fix
=====================

Both netlists of the failed sign-off run (RTL before commit 02d41cb) were
simulated as the sign-off command does, with the bench of commit db028b6,
the kit's SRAM model, no delays, and each of the eight bench runs from
all ones and from random starts with seeds 1 to 3. The runs went three at
a time on a machine busy with other jobs. The table below gives the
outcome, which was the same from every start.

.. list-table:: Gate-level runs with the fixed bench
   :header-rows: 1

   * - run
     - simulated end (us)
     - checks
     - outcome
     - wall time per run, synthesized / final (s)
   * - ``workload``
     - 2,221.8
     - 1,855
     - STATUS OUT_SHIFT reads 0, model 16
     - 16 to 22 / 17 to 26
   * - ``stalls``
     - 1,763.3
     - 1,474
     - STATUS OUT_SHIFT reads 0, model 19
     - 19 to 22 / 19 to 23
   * - ``rounds``
     - 2,304.5
     - 2,428
     - STATUS OUT_SHIFT reads 0, model 17
     - 23 to 26 / 25 to 27
   * - ``reset_sweep``
     - 1,025.0
     - 1,163
     - pass
     - 7 to 8 / 6 to 7
   * - ``resets``
     - 1,788.8
     - 1,484
     - STATUS OUT_SHIFT reads 0, model 17
     - 16 to 21 / 17 to 21
   * - ``errors``
     - 200.9
     - 185
     - pass
     - 1.2 to 1.4 / 1.3 to 1.4
   * - ``aborts``
     - 4,692.3
     - 3,836
     - STATUS OUT_SHIFT reads 0, model 17
     - 31 to 39 / 48 to 58
   * - ``pivots``
     - 1,222.2
     - 1,045
     - pass
     - 13 to 14 / 11 to 15

No run hung. The one remaining error is the OUT_SHIFT field, which the RTL
of these netlists left unassigned in the status record, so synthesis
removed the ``out_shift`` register. Commit bbb9d4f assigns it. The RTL of
commit 81f7c65 passed all eight runs, with the quiet SRAM model, from all
ones and from random starts with seeds 1 to 3 (``+verilator+rand+reset+2``).

Not checked: the netlists in ``build/flow`` at the time of writing were
synthesized before commit bbb9d4f and still have no ``out_shift`` register,
so a sign-off run on them will fail the STATUS check again. No gate-level
run has been made of a netlist of the current RTL, and the power and IR
drop checks have not been rerun.
