============================================
07 First whole sign-off, every class of miss
============================================

The whole sign-off ran on the layout of 00:15 (synthesis of the RTL at
commit ba92661 with the sequencer's work in progress, 51,091 cells) to find
every class of miss at once, before the testbench passed. It took 70
minutes, most of it in DRC. Seventeen checks passed, among them slack in both modes at all
three corners (setup +0.776 ns, hold +0.097 ns), routing, antennas, the
grid, crossings and LVS. These failed::

   FAIL  bench      STATUS after the job is 00000702, expected 00100702
   FAIL  structure  1 combinational loops ... ring_clk_forward_r1 ...
                    nets with drivers that can fight: ring_clk_out
   FAIL  equiv, rtl outputs differ: ring_clk_out
   FAIL  electrical slew ss: u_macro/web0 1.166 ns (at most 1)
                    port_buffers: cmp_data[9], cmp_ready, ring_rst_n, samp_last, samp_valid ...
   FAIL  gatesim    watchdog: run not finished after 20000.0 us
   FAIL  clocks     port_skew func ss clk 0.638 ns (at most 0.5)
                    slew tt 200.36 ps (at most 150), 1870 of 8517 pins over
   ERROR power, ir  the workload fails on the final netlist
   ERROR coverage, mutants  no bench run passed
   ERROR goals      no bench figures (the bench failed)
   ERROR record     runs/signoff.csv has no row

Causes and fixes:

.. list-table:: Misses of the first sign-off
   :header-rows: 1

   * - check
     - cause
     - fix
   * - bench
     - the sequencer never drove STATUS.OUT_SHIFT, so synthesis dropped it
     - one assignment in the status record (commit bbb9d4f)
   * - gatesim, power, ir
     - the testbench then changed samp_last in the time step of the
       taking edge; the netlist's ingest flops saw both values (record
       ``gatesim_workload_hang.rst``)
     - inputs change 1 ps after the edge (commit 555c325)
   * - structure, equiv, rtl
     - the flow's forwarding of the ring clock made a loop and a second
       driver on ring_clk_out
     - plain buffer chain in the flow
   * - clocks, electrical
     - the tree's leaf nets and the SRAM web0 net are too slow at tt and
       ss; six ports reach logic without a buffer
     - tree and port buffering in the flow
   * - record
     - no recorded run yet
     - the final whole run is made with ``--record``

