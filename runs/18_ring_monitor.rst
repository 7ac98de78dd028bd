=========================================================
18 Unknown read data on the ring, top testbench runs
=========================================================

The ring monitor of the top testbench excused an unknown byte in DATA3 to
DATA0 of every read frame to the node, although the only reason for it is a
MEM_DATA read of a memory word never written. The locked monitor of commit
3c3bb07 excuses it only in frames whose address byte is 0x11 (MEM_DATA). A
copy of that commit (the release 2.1 RTL with the new monitor) was run with
``tools/bench_sim.sh`` in the team simulator (four states) and in
Verilator, and with the sign-off command's bench check::

   signoff run signoff/cce.toml --only bench -j 4

1. Runs on the release 2.1 RTL
==============================

Every run of ``bench.json`` ended with BENCH PASS in both simulators and
in the sign-off check. The table below gives the outcome and time of each
simulator. The script adds ``+period_ns=12.5``, and the sign-off check
applies 10.0 ns, so the four-state runs were also made at 10.0 ns with the
script's own command.

.. list-table:: Top testbench on commit 3c3bb07
   :header-rows: 1

   * - simulator
     - clk period (ns)
     - runs passed
     - time of the runs (s)
   * - team simulator, four states
     - 12.5
     - 9 of 9
     - 25.6
   * - team simulator, four states
     - 10.0
     - 9 of 9
     - 27
   * - Verilator
     - 12.5
     - 9 of 9
     - 26.0 (build 51)
   * - sign-off bench check (Verilator)
     - 10.0
     - 13 of 13 items
     - 29

The sign-off check printed::

   PASS  bench        13 of 13 items passed, 29 s
   figures: bench_vector_cycles=264 bench_rotation_cycles=128

Note that the sign-off check and Verilator simulate in two states, so an
unknown never reaches the monitor there. Only the four-state runs test the
restored check.

2. Fault
========

``tests/faults/status_unknown.patch`` drops the reset of the SAT_OTHER
flop (STATUS bit 5) in ``rtl/cce_seq.sv``. START clears the flag, so STATUS
reads 0x000000X0 from reset to the first START. Two runs read STATUS in
that time, both comparing it with 0: ``errors`` (the register reset
values) and ``reset_sweep`` (the values after each core reset). With the
restored monitor both runs fail, and the monitor stops the byte at the
node's output::

   ERROR: tb/cce_tb_ring.sv:83: 4199.9 ns: ring: unknown output (frame 1 data X0)
   ERROR: tb/cce_tb_ring.sv:83: 4350.9 ns: ring: frame 2 came out with 7 of 8 bytes
   ERROR: tb/cce_tb.sv:170: 4350.9 ns: read 02 (data 00000000) answered ff, expected 01
   278618.8 ns: 281 checks, 6 errors (bench 2, ring 4, cmp 0)
   BENCH FAIL

The other seven runs pass, because they read STATUS only after a START.
The monitor of commit 3c3bb07~1 does not let this fault through either.
The same two runs fail on the testbench's own compare, with no error from
the monitor::

   ERROR: tb/cce_tb.sv:170: 4350.9 ns: register 02 is 000000X0, expected 00000000
   278618.8 ns: 281 checks, 2 errors (bench 2, ring 0, cmp 0)
   ERROR: tb/cce_tb.sv:170: 35880.5 ns: STATUS after core reset at edge -1 plus 0.39 of a write is 000000X0, expected 00000000
   1025030.5 ns: 1163 checks, 88 errors (bench 88, ring 0, cmp 0)

In Verilator all nine runs pass on the faulty copy. The following table
gives the outcome of each run on the faulty copy.

.. list-table:: Faulty copy, STATUS.SAT_OTHER without reset
   :header-rows: 1

   * - simulator and monitor
     - runs passed
     - failing runs (errors: bench, ring)
   * - four states, restored monitor
     - 7 of 9
     - ``errors`` (2, 4), ``reset_sweep`` (88, 176)
   * - four states, previous monitor
     - 7 of 9
     - ``errors`` (2, 0), ``reset_sweep`` (88, 0)
   * - Verilator, restored monitor
     - 9 of 9
     - none

3. What remains unchecked
=========================

If a STATUS field loses its reset, the register reset checks catch it with
either monitor. The restored check adds cover for reads that the testbench
does not compare, such as the STATUS polls of ``wait_idle`` and
``wait_phase`` during a job. No fault that makes such a read unknown was
run, so that cover was not seen to fail.

On commit 9ad4b57, whose RTL holds the mends of the pivot unit's
saturation flag and the held vector release, ``tools/bench_sim.sh`` passed
all nine runs with the restored monitor in the team simulator (28.6 s)
and in Verilator (16.9 s) at 12.5 ns, and the sign-off bench check of
run 19 passed on both levels (13 of 13 items).
