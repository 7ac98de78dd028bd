==========================================
Chilkat-CCE integration datasheet (sky130)
==========================================

1. Block
========

``cce`` is a flat hard block on sky130_fd_sc_hd for the strip between the
receiver bank to the south and the reconstruction engine to the north. Its
die is a 4:1 rectangle with eight 512 x 32 SRAM macros inside. Release
2.1.1, the latest of releases 2.x, is the 100 MHz grade: the core runs on
``clk`` at 100 MHz (10.0 ns) and the register ring node on ``ring_clk`` at
20 MHz, asynchronous to ``clk``. Release 1.3 is the 80 MHz grade, in the
same slot, with the same ports, registers and ID. Its RTL predates the
two mends of release 2.1.1, so a clamped rotation result of the pivot unit
does not set SAT_OTHER there, and a stop can send the ingest a vector
release after emptying it. Ports, registers and link rules are
given in *Chilkat-CCE ports and registers*, and the floorplan, grid and
clock tree in *Chilkat-CCE sky130 floorplan and clocking*.

Every table below marked as written by a script is generated from the
layout and its reports, and its title names the generator and the layout
by the first digits of the final DEF's SHA-256. The tables are refreshed
for a new layout with ``make handoff handoff-check handoff-tables``, with
``HANDOFF_SIGNOFF`` naming the output folder of the sign-off run that judged
the layout and ``HANDOFF_IR`` that of the run with the drop check. The
tables below come from the release 2.1.1 layout, signed off by run 19 on
commit 310e0ba, and from the hand-off made from that run's build folder.
The state of each check is given in *Chilkat-CCE*, section 2.

From release 1.2 on, the die, the core and every pin's layer, rectangle
and place are fixed figures, equal to release 1.1's hand-off, and a new
release keeps them. Release 2.1.1 is laid out anew inside them from the
RTL of commit 9ad4b57. The layout carries 1,720 spare cells in 43 clusters
(instances named ``spare_c<NN>_<kind><K>``, inputs tied, outputs open,
flops in the scan chains) and one tie cell for each of the ID register's
revision bits, so that a late change can be made in metal alone
(*Chilkat-CCE sky130 floorplan and clocking*, sections 9, 10 and 12). The
spares appear in the hand-off netlist.

The hand-off's SDC gives the core clock at 10.0 ns. The port budgets of
section 5 are those of release 1.3, because they are the neighbours'
own paths. The ID register reads ``0x0CCE0002`` and OUT_STALLS sits at
0x06, as in release 1.3, whose metal-only change on release 1.2 is
described in *Chilkat-CCE change request for release 1.3*.

The outline of the layout is summarized in the table below.

.. begin generated outline
.. Written by a script; do not edit by hand.

.. table:: Outline (scripts/pin_map.py, final.def f0eb7af2ac38)

   =======================  =====================================================
   figure                   value
   =======================  =====================================================
   die                      5036.48 x 1259.12 um, origin at the south-west corner
   signal pins, south edge  69
   signal pins, north edge  35
   signal pins, west edge   21
   signal pins, east edge   18
   =======================  =====================================================

.. end generated outline

2. Hand-off views
=================

2.1 Files
---------

``make handoff`` writes the folder ``build/handoff`` from the committed
sources and the final layout. The folder is never committed. Its
``manifest.txt`` gives each file with its SHA-256, its generator, the commit
it was built from and the layout's DEF checksum. The files are listed
below.

.. begin generated files
.. Written by a script; do not edit by hand.

.. table:: Hand-off files (scripts/handoff_tables.py, build/handoff/manifest.txt)

   =============================  ==========================================================================  =============================================================================
   file                           content                                                                     generator
   =============================  ==========================================================================  =============================================================================
   cce.gds                        layout GDS                                                                  final stage of the flow (flow/final.tcl, flow/gds.py), copied
   cce.lef                        abstract                                                                    flow/handoff_views.tcl (write_abstract_lef)
   cce.v                          gate netlist                                                                flow/handoff_views.tcl (write_verilog -remove_cells)
   cce_ff.lib                     timing view, functional mode                                                flow/handoff_liberty.tcl (write_timing_model), one corner a session
   cce_ff.spef                    parasitics                                                                  sign-off extraction of the same layout (build/signoff/cce/parasitics), copied
   cce_func.sdc                   constraints, resolved on the layout                                         flow/handoff_sdc.tcl (write_sdc)
   cce_lvs.v                      netlist with every cell and supply, for LVS                                 flow/handoff_views.tcl (write_verilog -include_pwr_gnd)
   cce_pins.rpt                   pin table: every signal pin's edge, layer and place, and the supply straps  scripts/pin_map.py
   cce_scan_chains.json           order of every scan chain, scan_in first                                    scripts/scan_chains.py trace
   cce_scan_chains.rpt            scan chains of the gate netlist                                             scripts/scan_chains.py trace
   cce_shift.sdc                  constraints, resolved on the layout                                         flow/handoff_sdc.tcl (write_sdc)
   cce_ss.lib                     timing view, functional mode                                                flow/handoff_liberty.tcl (write_timing_model), one corner a session
   cce_ss.spef                    parasitics                                                                  sign-off extraction of the same layout (build/signoff/cce/parasitics), copied
   cce_tt.lib                     timing view, functional mode                                                flow/handoff_liberty.tcl (write_timing_model), one corner a session
   cce_tt.spef                    parasitics                                                                  sign-off extraction of the same layout (build/signoff/cce/parasitics), copied
   ihp/cce_ihp.sdc                IHP reference constraints, resolved                                         flow/handoff_ihp_sdc.tcl (write_sdc)
   ihp/cce_ihp.v                  IHP reference netlist                                                       make ihp-synth (tools/synth_ihp.tcl), copied
   rtl/ihp/cce_clkgate.sv         kit wrapper                                                                 committed source, copied
   rtl/ihp/cce_sram_512x32.sv     kit wrapper                                                                 committed source, copied
   rtl/sky130/cce_clkgate.sv      kit wrapper                                                                 committed source, copied
   rtl/sky130/cce_sram_512x32.sv  kit wrapper                                                                 committed source, copied
   =============================  ==========================================================================  =============================================================================

.. end generated files

The gate netlist ``cce.v`` leaves out the fill, decap and tap cells, which
have no logic function. The antenna diodes stay in it, because they sit on
signal nets that the SPEF names. ``cce_lvs.v`` holds every cell with its
supply pins, and the manifest counts the cells of each master that only it
contains.

The parasitics are the sign-off's own extraction of the same layout, and
the build fails if the sign-off report names another DEF. The router's
extraction reads about 5% more wire capacitance, and on the layout of
final.def 85e19b2e63ec setup at ss taken from it was 0.33 to 0.35 ns short
of the sign-off's figures (``HANDOFF_EXTRACTION=flow`` builds such a folder).

Each timing view is written by write_timing_model in a session with only
its corner's Liberty loaded, from the functional constraints without port
drivers, so that the fast view keeps its own clock-to-output times. The
views cover the functional mode only, so the scan ports carry no arcs in
them. write_timing_model leaves out exceptions given with ``-through`` or
``-to``, which can make the views tighter than the block.

Each SDC is the mode's constraints resolved on the final layout with all
three corners loaded. The port budgets then refer to one register near the
clock tree's mean latency at every corner, and the file needs none of the
project's helper scripts. The input drivers name no library, so that each
corner takes its own buf_4.

2.2 Read-back
-------------

``make handoff-check`` reads the folder back as an integrator would. LEF
and the three Liberty views are loaded in one session, which fails on any
error or on a pin that differs between them. The open timer then reads the
netlist, one corner's SPEF and one mode's SDC per session, with the kit's
Liberty of that corner, and gives the worst setup slack at ss and the worst
hold slack at ff of each mode. Each must agree with the figure of the
sign-off run on the same layout within 20 ps. The results are given
below.

.. begin generated readback
.. Written by a script; do not edit by hand.

.. table:: Read-back against sign-off (scripts/handoff_tables.py, final.def f0eb7af2ac38, build/signoff/cce/report.json)

   =====  ======  =====  ==============  =============  ===============  ======
   mode   corner  check  read-back (ns)  sign-off (ns)  difference (ns)  result
   =====  ======  =====  ==============  =============  ===============  ======
   func   ss      setup  0.0364          0.0364         -0.0000          pass
   func   ff      hold   0.0640          0.0642         -0.0002          pass
   shift  ss      setup  18.8939         18.8939        -0.0000          pass
   shift  ff      hold   0.0640          0.0642         -0.0002          pass
   =====  ======  =====  ==============  =============  ===============  ======

.. end generated readback

The functional setup figure at ss is the reset recovery check of a spare
flop (``spare_c31_dff1``). The worst register setup slack there is
+0.119 ns.

The check has been seen to fail on a bad input. ``make
handoff-check-faults`` copies the folder with the ss SPEF cut to half its
length and passes only if the read-back fails with the timer's syntax
error on that file.

3. Pins
=======

Signal pins are on met2 on the north and south edges and on met3 on the
west and east edges. The abstract obstructs every layer over the whole die,
so the chip routes no wire across the block. The coordinates below are the
centres of the pin shapes, measured from the die's south-west corner, and
the tables are written by ``scripts/pin_map.py`` from the final DEF. The
south edge carries the core clock, the core reset and the sample link.

.. begin generated pins-south
.. Written by a script; do not edit by hand.

.. table:: South edge pins (scripts/pin_map.py, final.def f0eb7af2ac38)

   =============  ===  =====  ========  ======  ===================
   port           dir  layer  x (um)    y (um)  width x height (um)
   =============  ===  =====  ========  ======  ===================
   rst_n          in   met2   2128.650  0.242   0.140 x 0.485
   samp_last      in   met2   2129.570  0.242   0.140 x 0.485
   samp_ready     out  met2   2130.490  0.242   0.140 x 0.485
   samp_valid     in   met2   2131.410  0.242   0.140 x 0.485
   samp_data[11]  in   met2   2156.250  0.242   0.140 x 0.485
   samp_data[2]   in   met2   2157.170  0.242   0.140 x 0.485
   samp_data[34]  in   met2   2159.010  0.242   0.140 x 0.485
   samp_data[44]  in   met2   2159.930  0.242   0.140 x 0.485
   samp_data[37]  in   met2   2161.770  0.242   0.140 x 0.485
   samp_data[5]   in   met2   2162.690  0.242   0.140 x 0.485
   samp_data[9]   in   met2   2166.370  0.242   0.140 x 0.485
   samp_data[1]   in   met2   2167.290  0.242   0.140 x 0.485
   samp_data[12]  in   met2   2168.210  0.242   0.140 x 0.485
   samp_data[33]  in   met2   2170.050  0.242   0.140 x 0.485
   samp_data[43]  in   met2   2170.970  0.242   0.140 x 0.485
   samp_data[10]  in   met2   2172.810  0.242   0.140 x 0.485
   samp_data[41]  in   met2   2177.410  0.242   0.140 x 0.485
   samp_data[8]   in   met2   2178.330  0.242   0.140 x 0.485
   samp_data[40]  in   met2   2184.770  0.242   0.140 x 0.485
   samp_data[42]  in   met2   2187.530  0.242   0.140 x 0.485
   samp_data[7]   in   met2   2188.450  0.242   0.140 x 0.485
   samp_data[39]  in   met2   2194.890  0.242   0.140 x 0.485
   samp_data[0]   in   met2   2255.610  0.242   0.140 x 0.485
   samp_data[32]  in   met2   2269.410  0.242   0.140 x 0.485
   samp_data[4]   in   met2   2285.050  0.242   0.140 x 0.485
   samp_data[36]  in   met2   2286.890  0.242   0.140 x 0.485
   samp_data[35]  in   met2   2293.330  0.242   0.140 x 0.485
   samp_data[3]   in   met2   2298.850  0.242   0.140 x 0.485
   samp_data[6]   in   met2   2305.290  0.242   0.140 x 0.485
   samp_data[38]  in   met2   2310.810  0.242   0.140 x 0.485
   samp_data[14]  in   met2   2319.090  0.242   0.140 x 0.485
   samp_data[46]  in   met2   2326.450  0.242   0.140 x 0.485
   samp_data[60]  in   met2   2347.610  0.242   0.140 x 0.485
   samp_data[28]  in   met2   2354.970  0.242   0.140 x 0.485
   samp_data[17]  in   met2   2365.090  0.242   0.140 x 0.485
   samp_data[49]  in   met2   2377.970  0.242   0.140 x 0.485
   samp_data[18]  in   met2   2379.810  0.242   0.140 x 0.485
   samp_data[50]  in   met2   2395.450  0.242   0.140 x 0.485
   samp_data[29]  in   met2   2481.010  0.242   0.140 x 0.485
   samp_data[59]  in   met2   2489.290  0.242   0.140 x 0.485
   samp_data[13]  in   met2   2493.890  0.242   0.140 x 0.485
   samp_data[27]  in   met2   2500.330  0.242   0.140 x 0.485
   samp_data[45]  in   met2   2507.690  0.242   0.140 x 0.485
   samp_data[61]  in   met2   2515.050  0.242   0.140 x 0.485
   clk            in   met2   2518.270  1.000   0.280 x 2.000
   samp_data[62]  in   met2   2523.330  0.242   0.140 x 0.485
   samp_data[30]  in   met2   2528.850  0.242   0.140 x 0.485
   samp_data[24]  in   met2   2530.690  0.242   0.140 x 0.485
   samp_data[53]  in   met2   2538.050  0.242   0.140 x 0.485
   samp_data[56]  in   met2   2538.970  0.242   0.140 x 0.485
   samp_data[15]  in   met2   2542.650  0.242   0.140 x 0.485
   samp_data[21]  in   met2   2544.490  0.242   0.140 x 0.485
   samp_data[51]  in   met2   2553.690  0.242   0.140 x 0.485
   samp_data[20]  in   met2   2554.610  0.242   0.140 x 0.485
   samp_data[52]  in   met2   2556.450  0.242   0.140 x 0.485
   samp_data[54]  in   met2   2558.290  0.242   0.140 x 0.485
   samp_data[55]  in   met2   2561.050  0.242   0.140 x 0.485
   samp_data[47]  in   met2   2561.970  0.242   0.140 x 0.485
   samp_data[16]  in   met2   2564.730  0.242   0.140 x 0.485
   samp_data[23]  in   met2   2565.650  0.242   0.140 x 0.485
   samp_data[19]  in   met2   2566.570  0.242   0.140 x 0.485
   samp_data[48]  in   met2   2569.330  0.242   0.140 x 0.485
   samp_data[31]  in   met2   2570.250  0.242   0.140 x 0.485
   samp_data[25]  in   met2   2571.170  0.242   0.140 x 0.485
   samp_data[22]  in   met2   2572.090  0.242   0.140 x 0.485
   samp_data[57]  in   met2   2573.010  0.242   0.140 x 0.485
   samp_data[26]  in   met2   2573.930  0.242   0.140 x 0.485
   samp_data[58]  in   met2   2574.850  0.242   0.140 x 0.485
   samp_data[63]  in   met2   2575.770  0.242   0.140 x 0.485
   =============  ===  =====  ========  ======  ===================

.. end generated pins-south

The north edge carries the compression link.

.. begin generated pins-north
.. Written by a script; do not edit by hand.

.. table:: North edge pins (scripts/pin_map.py, final.def f0eb7af2ac38)

   ============  ===  =====  ========  ========  ===================
   port          dir  layer  x (um)    y (um)    width x height (um)
   ============  ===  =====  ========  ========  ===================
   cmp_ready     in   met2   2128.650  1258.878  0.140 x 0.485
   cmp_last      out  met2   2129.570  1258.878  0.140 x 0.485
   cmp_valid     out  met2   2130.490  1258.878  0.140 x 0.485
   cmp_data[25]  out  met2   2131.410  1258.878  0.140 x 0.485
   cmp_data[11]  out  met2   2132.330  1258.878  0.140 x 0.485
   cmp_data[27]  out  met2   2133.250  1258.878  0.140 x 0.485
   cmp_data[16]  out  met2   2134.170  1258.878  0.140 x 0.485
   cmp_data[22]  out  met2   2135.090  1258.878  0.140 x 0.485
   cmp_data[4]   out  met2   2136.010  1258.878  0.140 x 0.485
   cmp_data[30]  out  met2   2136.930  1258.878  0.140 x 0.485
   cmp_data[19]  out  met2   2137.850  1258.878  0.140 x 0.485
   cmp_data[3]   out  met2   2138.770  1258.878  0.140 x 0.485
   cmp_data[24]  out  met2   2139.690  1258.878  0.140 x 0.485
   cmp_data[28]  out  met2   2140.610  1258.878  0.140 x 0.485
   cmp_data[9]   out  met2   2141.530  1258.878  0.140 x 0.485
   cmp_data[23]  out  met2   2149.810  1258.878  0.140 x 0.485
   cmp_data[20]  out  met2   2156.250  1258.878  0.140 x 0.485
   cmp_data[7]   out  met2   2162.690  1258.878  0.140 x 0.485
   cmp_data[1]   out  met2   2164.530  1258.878  0.140 x 0.485
   cmp_data[31]  out  met2   2172.810  1258.878  0.140 x 0.485
   cmp_data[2]   out  met2   2173.730  1258.878  0.140 x 0.485
   cmp_data[21]  out  met2   2183.850  1258.878  0.140 x 0.485
   cmp_data[17]  out  met2   2189.370  1258.878  0.140 x 0.485
   cmp_data[13]  out  met2   2193.050  1258.878  0.140 x 0.485
   cmp_data[29]  out  met2   2203.170  1258.878  0.140 x 0.485
   cmp_data[26]  out  met2   2204.090  1258.878  0.140 x 0.485
   cmp_data[8]   out  met2   2209.610  1258.878  0.140 x 0.485
   cmp_data[0]   out  met2   2213.290  1258.878  0.140 x 0.485
   cmp_data[15]  out  met2   2218.810  1258.878  0.140 x 0.485
   cmp_data[18]  out  met2   2219.730  1258.878  0.140 x 0.485
   cmp_data[6]   out  met2   2226.170  1258.878  0.140 x 0.485
   cmp_data[10]  out  met2   2227.090  1258.878  0.140 x 0.485
   cmp_data[5]   out  met2   2228.010  1258.878  0.140 x 0.485
   cmp_data[14]  out  met2   2228.930  1258.878  0.140 x 0.485
   cmp_data[12]  out  met2   2229.850  1258.878  0.140 x 0.485
   ============  ===  =====  ========  ========  ===================

.. end generated pins-north

The west edge carries the ring input with its clock and reset, the scan
inputs and the test controls.

.. begin generated pins-west
.. Written by a script; do not edit by hand.

.. table:: West edge pins (scripts/pin_map.py, final.def f0eb7af2ac38)

   ===============  ===  =====  ======  ========  ===================
   port             dir  layer  x (um)  y (um)    width x height (um)
   ===============  ===  =====  ======  ========  ===================
   test_mode        in   met3   0.400   517.140   0.800 x 0.300
   ring_rst_n       in   met3   0.400   534.820   0.800 x 0.300
   ring_in_frame    in   met3   0.400   552.500   0.800 x 0.300
   ring_in_data[6]  in   met3   0.400   553.860   0.800 x 0.300
   ring_in_data[1]  in   met3   0.400   555.220   0.800 x 0.300
   ring_in_data[7]  in   met3   0.400   556.580   0.800 x 0.300
   ring_in_data[5]  in   met3   0.400   557.940   0.800 x 0.300
   ring_in_data[0]  in   met3   0.400   559.300   0.800 x 0.300
   ring_in_data[2]  in   met3   0.400   560.660   0.800 x 0.300
   ring_in_data[4]  in   met3   0.400   562.020   0.800 x 0.300
   ring_in_data[3]  in   met3   0.400   563.380   0.800 x 0.300
   ring_clk         in   met3   0.400   585.140   0.800 x 0.300
   scan_en          in   met3   0.400   590.580   0.800 x 0.300
   scan_in[7]       in   met3   0.400   1208.020  0.800 x 0.300
   scan_in[6]       in   met3   0.400   1209.380  0.800 x 0.300
   scan_in[5]       in   met3   0.400   1218.900  0.800 x 0.300
   scan_in[4]       in   met3   0.400   1220.260  0.800 x 0.300
   scan_in[3]       in   met3   0.400   1221.620  0.800 x 0.300
   scan_in[2]       in   met3   0.400   1222.980  0.800 x 0.300
   scan_in[1]       in   met3   0.400   1224.340  0.800 x 0.300
   scan_in[0]       in   met3   0.400   1225.700  0.800 x 0.300
   ===============  ===  =====  ======  ========  ===================

.. end generated pins-west

The east edge carries the ring output with its forwarded clock and the
scan outputs.

.. begin generated pins-east
.. Written by a script; do not edit by hand.

.. table:: East edge pins (scripts/pin_map.py, final.def f0eb7af2ac38)

   ================  ===  =====  ========  =======  ===================
   port              dir  layer  x (um)    y (um)   width x height (um)
   ================  ===  =====  ========  =======  ===================
   ring_clk_out      out  met3   5036.080  557.940  0.800 x 0.300
   ring_out_frame    out  met3   5036.080  628.660  0.800 x 0.300
   ring_out_data[0]  out  met3   5036.080  632.740  0.800 x 0.300
   ring_out_data[7]  out  met3   5036.080  644.980  0.800 x 0.300
   ring_out_data[1]  out  met3   5036.080  646.340  0.800 x 0.300
   ring_out_data[6]  out  met3   5036.080  647.700  0.800 x 0.300
   ring_out_data[5]  out  met3   5036.080  649.060  0.800 x 0.300
   ring_out_data[2]  out  met3   5036.080  650.420  0.800 x 0.300
   ring_out_data[3]  out  met3   5036.080  651.780  0.800 x 0.300
   ring_out_data[4]  out  met3   5036.080  653.140  0.800 x 0.300
   scan_out[5]       out  met3   5036.080  722.500  0.800 x 0.300
   scan_out[1]       out  met3   5036.080  723.860  0.800 x 0.300
   scan_out[2]       out  met3   5036.080  725.220  0.800 x 0.300
   scan_out[3]       out  met3   5036.080  726.580  0.800 x 0.300
   scan_out[6]       out  met3   5036.080  727.940  0.800 x 0.300
   scan_out[4]       out  met3   5036.080  729.300  0.800 x 0.300
   scan_out[0]       out  met3   5036.080  730.660  0.800 x 0.300
   scan_out[7]       out  met3   5036.080  732.020  0.800 x 0.300
   ================  ===  =====  ========  =======  ===================

.. end generated pins-east

4. Clocks
=========

4.1 Core clock
--------------

The core clock enters at the centre of the south edge. The latency from
the ``clk`` pin to the register clock pins at each corner is given below.
The mean latency is the sign-off's figure, taken midway between early and
late arrival over every register, and the port budgets of section 5 are
taken at the register nearest it. The latest latency, skew and tree slew
come from the project's clock check (``make check-clocks``).

.. begin generated clocks
.. Written by a script; do not edit by hand.

.. table:: Clock latency at the register pins, functional mode (scripts/handoff_tables.py, final.def f0eb7af2ac38, build/signoff/cce/report.json)

   ========  ============  =====  =================  ===================  =========  ==============
   clock     corner        sinks  mean latency (ns)  latest latency (ns)  skew (ns)  tree slew (ns)
   ========  ============  =====  =================  ===================  =========  ==============
   clk       ss_100C_1v60  8728   3.041              3.462                0.431      0.442
   clk       tt_025C_1v80  8728   1.689              1.971                0.294      0.278
   clk       ff_n40C_1v95  8728   1.131              1.330                0.210      0.204
   ring_clk  ss_100C_1v60  267    1.142              1.205                0.011      0.320
   ring_clk  tt_025C_1v80  267    0.647              0.684                0.008      0.199
   ring_clk  ff_n40C_1v95  267    0.444              0.469                0.006      0.142
   ========  ============  =====  =================  ===================  =========  ==============

.. end generated clocks

The chip should balance the registers that drive or capture the sample and
compression links to the block's mean latency at each corner. The clock
check's own targets at ss are 3.5 ns of latency and 0.6 ns of skew. The
capture registers of the SRAM read data, inside the block, are clocked
up to 0.15 ns later than the rest on purpose. The skew above leaves that
planned lateness out, and the spread of all register pins at ss is
0.439 ns.

4.2 Forwarded ring clock
------------------------

``ring_clk_out`` is the ring node's clock branch, buffered along the centre
channel to the east edge, and is in phase with ``ring_clk``. The ring
output registers launch at the rising edge of ``ring_clk`` and the next
node captures at the following rising edge of ``ring_clk_out``. The output
budget is 20 ns against ``ring_clk_out`` at the east pins, which leaves
50 - 20 - 0.4 = 29.6 ns for the output path. An inverted clock would leave
4.6 ns for a path across the whole strip. The arrivals at the east pins
after a rising edge at the ``ring_clk`` pin are given below, with the
sign-off's 5% derate and the SDC's 15 fF load.

.. begin generated forwarding
.. Written by a script; do not edit by hand.

.. table:: Forwarded ring clock and ring data at the east pins (scripts/handoff_tables.py, final.def f0eb7af2ac38)

   ============  ================================  ==============================  ==================================
   corner        ring_clk_out after ring_clk (ns)  ring_out_* after ring_clk (ns)  ring_out_* after ring_clk_out (ns)
   ============  ================================  ==============================  ==================================
   ss_100C_1v60  5.24 to 5.79                      7.52 to 16.02                   1.73 to 10.78
   ff_n40C_1v95  1.93 to 2.14                      2.63 to 5.48                    0.49 to 3.55
   ============  ================================  ==============================  ==================================

.. end generated forwarding

The last column is the window in which ``ring_out_data`` and
``ring_out_frame`` change after the rising edge of ``ring_clk_out``. The
next node has its lower end for hold, less its own hold time and the skew
between the two nodes' clock pins, and 50 ns less its upper end for setup.

5. Port budgets
===============

The budgets of each mode are those of the resolved SDC files and are given
below. A budget is the time outside the block, so the block meets every
path within the rest of the period. Core-clock budgets are taken at the
register nearest the clock tree's mean latency (section 4.1). The ring
budgets are taken at the ``ring_clk`` and ``ring_clk_out`` pins. The
asynchronous resets are bounded from the pin to every register they reach.

.. begin generated budgets
.. Written by a script; do not edit by hand.

.. table:: Port budgets (scripts/handoff_tables.py, final.def f0eb7af2ac38)

   ======================================  ==================  ============  =============  ===================  ====================
   ports                                   budget              clock         edge taken at  func min / max (ns)  shift min / max (ns)
   ======================================  ==================  ============  =============  ===================  ====================
   cmp_ready                               input delay         clk           mean latency   0 / 5.6              0 / 5.6
   ring_in_data[7:0], ring_in_frame        input delay         ring_clk      pin            0 / 20               0 / 20
   samp_data[63:0], samp_last, samp_valid  input delay         clk           mean latency   0 / 5                0 / 5
   scan_en, scan_in[6:0], test_mode        input delay         clk           mean latency   0 / 4                0 / 20
   scan_in[7]                              input delay         ring_clk      mean latency   0 / 20               0 / 20
   cmp_data[31:0], cmp_last, cmp_valid     output delay        clk           mean latency   0 / 5.6              0 / 5.6
   ring_out_data[7:0], ring_out_frame      output delay        ring_clk_out  pin            0 / 20               0 / 20
   samp_ready                              output delay        clk           mean latency   0 / 5                0 / 5
   scan_out[6:0]                           output delay        clk           mean latency   0 / 4                0 / 20
   scan_out[7]                             output delay        ring_clk      mean latency   0 / 20               0 / 20
   ring_rst_n                              max delay from pin  -             -              50                   50
   rst_n                                   max delay from pin  -             -              10                   50
   ======================================  ==================  ============  =============  ===================  ====================

.. end generated budgets

The test controls are static in each mode and are held as below. In
functional mode both are low. In scan shift the tester holds both high and
holds both resets released.

.. begin generated static
.. Written by a script; do not edit by hand.

.. table:: Static test ports (scripts/handoff_tables.py, resolved SDC)

   ==========  ========  =====
   port        func      shift
   ==========  ========  =====
   ring_rst_n  not held  1
   rst_n       not held  1
   scan_en     0         1
   test_mode   0         1
   ==========  ========  =====

.. end generated static

Every input, the clocks included, is driven by a buf_4 of the corner's
library, and every output carries 15 fF, as listed below.

.. begin generated environment
.. Written by a script; do not edit by hand.

.. table:: Drivers and loads (scripts/handoff_tables.py, resolved SDC)

   =======================  ==========================  =====
   ports                    driver or load              ports
   =======================  ==========================  =====
   inputs, clocks included  sky130_fd_sc_hd__buf_4 (X)  90
   outputs                  15 fF                       53
   =======================  ==========================  =====

.. end generated environment

6. Power
========

The block's supplies are ``VDD`` and ``VSS``. Each is a set of horizontal
met5 straps that run the whole width of the die, over the met4 straps and
the macros' met4 rings, and reach the die's west and east edges. The chip's
met5 grid meets the block there, at both ends of every strap. Signals use
met1 to met4 only. The straps are listed below.

.. begin generated straps
.. Written by a script; do not edit by hand.

.. table:: Supply straps (scripts/pin_map.py, final.def f0eb7af2ac38)

   ===  =====  ======  ==========  =============  ==============  ==========  ===================
   net  layer  straps  width (um)  lowest y (um)  highest y (um)  pitch (um)  reach
   ===  =====  ======  ==========  =============  ==============  ==========  ===================
   VDD  met5   22      3.20        65.28          1207.68         54.40       west and east edges
   VSS  met5   23      3.20        38.08          1234.88         54.40       west and east edges
   ===  =====  ======  ==========  =============  ==============  ==========  ===================

.. end generated straps

The static drop is judged by the sign-off with ideal sources at both ends
of every strap. The drop limit of the requirements is 3% of the supply per
rail, which the chip shares between its grid and the block. The block's
drop, its share of that limit and what it leaves for the chip's grid down
to the strap ends are given below. The macro power in that analysis is the
specification's estimate of 4 mW each.

.. begin generated ir
.. Written by a script; do not edit by hand.

.. table:: Static drop (scripts/handoff_tables.py, final.def f0eb7af2ac38, build/signoff/cce/report.json)

   ===  ========  =========  ======================================  =========  ==============  =====================
   net  drop (%)  drop (mV)  worst point                             limit (%)  share of limit  left for the chip (%)
   ===  ========  =========  ======================================  =========  ==============  =====================
   VDD  0.94      17.0       clk_gate_hub_north_2 (2657.88, 981.92)  3          31%             2.06 (37 mV)
   VSS  0.88      15.9       clk_leaf_468 (2573.24, 990.08)          3          29%             2.12 (38 mV)
   ===  ========  =========  ======================================  =========  ==============  =====================

.. end generated ir

The drop was measured by the sign-off of run 19 on the release 2.1.1
layout, which the table's title names.

7. Resets
=========

Each clock domain has its own active-low reset, asserted asynchronously
and released through a two-flop synchronizer of its own. The minimum
lengths are given below.

.. list-table:: Minimum reset lengths
   :header-rows: 1

   * - reset
     - minimum low time
     - condition
   * - ``rst_n``
     - 400 ns
     - ``clk`` running
   * - ``ring_rst_n``
     - 400 ns
     - ``ring_clk`` running
   * - both together
     - 400 ns
     - both clocks running

At power-up both resets are asserted together with both clocks running and
may be released in either order. The ring master must not issue an access
to this node until 250 ns after ``rst_n`` rises, since until then the node
answers NOT_READY. After ``ring_rst_n`` rises, a frame that starts in the
fourth ``ring_clk`` cycle or later is served, and one that starts in the
first three may be dropped whole. Either reset may also be asserted alone
while the other domain runs, with the behaviour given in *Chilkat-CCE ports
and registers*, section 9.

With ``test_mode`` high both synchronizers are bypassed and the pins drive
the resets directly.

8. Scan
=======

Every flop is a scan flop on one of eight chains. Chains 0 to 6 hold the
core clock's flops and chain 7 the ring clock's. Chain i runs from
``scan_in[i]`` to ``scan_out[i]``. For a shift, ``scan_en`` and
``test_mode`` are held high and both resets high, and both clocks run at
the shift mode's period. The chains are listed below, with the shift
frequency of the scan SDC and the polarity at ``scan_out`` against the bit
shifted in.

.. begin generated scan
.. Written by a script; do not edit by hand.

.. table:: Scan chains (scripts/handoff_tables.py, final.def f0eb7af2ac38)

   =====  ==========  ===========  ========  ===========  =====  ==============  ========================
   chain  input       output       clock     shift (MHz)  flops  lockup latches  scan_out against scan_in
   =====  ==========  ===========  ========  ===========  =====  ==============  ========================
   0      scan_in[0]  scan_out[0]  clk       20           1236   11              not inverted
   1      scan_in[1]  scan_out[1]  clk       20           1236   11              not inverted
   2      scan_in[2]  scan_out[2]  clk       20           1237   10              not inverted
   3      scan_in[3]  scan_out[3]  clk       20           1236   15              not inverted
   4      scan_in[4]  scan_out[4]  clk       20           1237   2               not inverted
   5      scan_in[5]  scan_out[5]  clk       20           1236   0               not inverted
   6      scan_in[6]  scan_out[6]  clk       20           1237   8               not inverted
   7      scan_in[7]  scan_out[7]  ring_clk  20           267    0               not inverted
   =====  ==========  ===========  ========  ===========  =====  ==============  ========================

.. end generated scan

Within the core clock's chains the flops are grouped by clock gate,
ordered west to east and in alternating 200 um columns within a group, and
cut into equal lengths. A dlxtn lockup latch, clocked by the launching
flop's clock, joins two clock gates' branches. No chain ends on the first
stage of a synchronizer. The order of every chain, from ``scan_in``, is in
``cce_scan_chains.json`` of the hand-off folder.

The last flop of each chain drives its ``scan_out`` through an AND2 with
``scan_en``, so every ``scan_out`` is 0 while ``scan_en`` is low. A shift
through all eight chains with a random pattern matched at every ``scan_out``
in the project's simulation (*Scan shift and four-state reset checks*,
section 1). No capture mode is constrained, so at-speed capture is not
timed.

9. Kit wrappers
===============

The RTL is the same for both kits except two wrappers, which instantiate
the kit's cells. The IHP reference netlist of the hand-off folder is
synthesized with the IHP wrappers at 120 MHz (``make ihp-synth``) and has
no layout. The wrappers are listed below.

.. list-table:: Wrappers that change with the kit
   :header-rows: 1

   * - wrapper
     - sky130 (``rtl/sky130``)
     - IHP SG13G2 (``rtl/ihp``)
   * - ``cce_sram_512x32``
     - sky130_sram_2kbyte_1rw1r_32x512_8, one read-write and one read port
     - RM_IHPSG13_2P_512x32_c2_bm_bist, port A read-write, port B read, delay
       inputs tied high, self-test port unused
   * - ``cce_clkgate``
     - sky130_fd_sc_hd__sdlclkp_4
     - sg13g2_slgcp_1

10. Caveats
===========

- The SRAM has a typical timing view only. Every path through a macro is
  timed with it at every corner, with a 10% derate either way, so those
  figures are estimates.
- The Liberty's clock-to-output of the SRAM is a formula estimate, and the
  kit's model gives 3 ns. Release 2.1.1 meets that 3 ns scaled to ss by
  the kit's views (+0.089 ns) because its read capture registers are
  clocked 0.15 ns late ("Chilkat-CCE sky130 SRAM read timing", section
  6.3).
- The Liberty of the SRAM gives only falling-edge arcs on ``dout``. The read
  hold at the capturing rising edge uses the output hold of the macro's
  simulation model, 1.0 ns, a value the model itself calls arbitrary. The
  margins of the project's check (``make check-macro-hold``) are listed
  below.

.. begin generated macro-hold
.. Written by a script; do not edit by hand.

.. table:: SRAM read hold margin (scripts/handoff_tables.py, final.def f0eb7af2ac38)

   ============  =================  =================  ==================================  ====================
   corner        capture registers  worst margin (ns)  worst register                      hold after rise (ns)
   ============  =================  =================  ==================================  ====================
   ss_100C_1v60  512                0.557              g_bank[1].u_bank.cap0[9]$_DFF_P_/D  1.0
   tt_025C_1v80  512                0.742              g_bank[1].u_bank.cap0[9]$_DFF_P_/D  1.0
   ff_n40C_1v95  512                0.819              g_bank[1].u_bank.cap0[9]$_DFF_P_/D  1.0
   ============  =================  =================  ==================================  ====================

.. end generated macro-hold

- The IHP kit marks sg13g2_slgcp_1, the clock gate of the IHP wrapper, as
  not for use by synthesis (``dont_use`` in its Liberty). Its other clock
  gate, sg13g2_lgcp_1, carries the same mark in all six corner libraries,
  so the kit has no clock gate meant for synthesis. The reference netlist
  keeps the five instantiated gates, and their timing carries that caveat.
- The timing views and SDC files are of the layout named in the tables,
  the release layout.
