=========================================================
Chilkat-CCE 2:1 derivative integration datasheet (sky130)
=========================================================

1. Block
========

``cce`` in its 2:1 form (level ``cce_2x1``) is the same flat hard block on
sky130_fd_sc_hd as the strip of *Chilkat-CCE integration datasheet
(sky130)*, laid out for a slot of the strip's area in a 2:1 shape, between
the receiver bank to the south and the reconstruction engine to the north,
with the register ring in on the west and out on the east. Both levels
lay out one synthesized netlist, that of release 2.1.1 from the RTL of
commit 9ad4b57: function, ports, register map, resets, scan
ports, kit wrappers and the ID ``0x0CCE0002`` are the strip's, and the
core runs on ``clk`` at 100 MHz (10.0 ns) and the ring node on
``ring_clk`` at 20 MHz, asynchronous to ``clk``. This datasheet gives what
differs: outline, pins, hand-off files, clock figures, port timing, power
straps, scan chains and the SRAM read margins. Sections 7 and 9 are the
strip's and are repeated for completeness.

Every table below marked as written by a script is generated from the
derivative's layout and its reports, and its title names the generator and
the layout by the first digits of the final DEF's SHA-256. The tables are
refreshed with ``make LEVEL=cce_2x1 handoff handoff-check handoff-tables``.
The tables below come from release 2.1.1's derivative layout (commit
310e0ba, run 19), whose sign-off passed, with the hand-off made from that
run's build folder at the same commit (READBACK PASS).
The floorplan, macro arrangement and clock tree are described in
*Chilkat-CCE sky130 floorplan and clocking*, section 13. The state of each
check is given in *Chilkat-CCE*, section 2.

The die, the core and every pin's layer, rectangle and place are fixed
for the slot (signoff/outline_2x1.def). Every edge keeps the strip's pins
in the strip's order and spacing. The layout carries 1,800 spare cells in
45 grid clusters (instances named ``spare_c<NN>_<kind><K>``, inputs tied,
outputs open, flops in the scan chains) and one tie cell for each of the
ID register's revision bits, so that a late change can be made in metal
alone. Every register lies within 439 um of a cluster's middle. The
hand-off's SDC gives the core clock at 10.0 ns, and the port
budgets of section 5 are the strip's.

The outline of the layout is summarized in the table below.

.. begin generated outline
.. Written by a script; do not edit by hand.

.. table:: Outline (scripts/pin_map.py, final.def c1fe3d5c203e)

   =======================  =====================================================
   figure                   value
   =======================  =====================================================
   die                      3562.64 x 1778.64 um, origin at the south-west corner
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

``make LEVEL=cce_2x1 handoff`` writes the folder ``build/handoff_2x1`` from the committed
sources and the final layout. The folder is never committed. Its
``manifest.txt`` gives each file with its SHA-256, its generator, the commit
it was built from and the layout's DEF checksum. The files are listed
below.

.. begin generated files
.. Written by a script; do not edit by hand.

.. table:: Hand-off files (scripts/handoff_tables.py, build/handoff_2x1/manifest.txt)

   =============================  ==========================================================================  =================================================================================
   file                           content                                                                     generator
   =============================  ==========================================================================  =================================================================================
   cce.gds                        layout GDS                                                                  final stage of the flow (flow/final.tcl, flow/gds.py), copied
   cce.lef                        abstract                                                                    flow/handoff_views.tcl (write_abstract_lef)
   cce.v                          gate netlist                                                                flow/handoff_views.tcl (write_verilog -remove_cells)
   cce_ff.lib                     timing view, functional mode                                                flow/handoff_liberty.tcl (write_timing_model), one corner a session
   cce_ff.spef                    parasitics                                                                  sign-off extraction of the same layout (build/signoff/cce_2x1/parasitics), copied
   cce_func.sdc                   constraints, resolved on the layout                                         flow/handoff_sdc.tcl (write_sdc)
   cce_lvs.v                      netlist with every cell and supply, for LVS                                 flow/handoff_views.tcl (write_verilog -include_pwr_gnd)
   cce_pins.rpt                   pin table: every signal pin's edge, layer and place, and the supply straps  scripts/pin_map.py
   cce_scan_chains.json           order of every scan chain, scan_in first                                    scripts/scan_chains.py trace
   cce_scan_chains.rpt            scan chains of the gate netlist                                             scripts/scan_chains.py trace
   cce_shift.sdc                  constraints, resolved on the layout                                         flow/handoff_sdc.tcl (write_sdc)
   cce_ss.lib                     timing view, functional mode                                                flow/handoff_liberty.tcl (write_timing_model), one corner a session
   cce_ss.spef                    parasitics                                                                  sign-off extraction of the same layout (build/signoff/cce_2x1/parasitics), copied
   cce_tt.lib                     timing view, functional mode                                                flow/handoff_liberty.tcl (write_timing_model), one corner a session
   cce_tt.spef                    parasitics                                                                  sign-off extraction of the same layout (build/signoff/cce_2x1/parasitics), copied
   ihp/cce_ihp.sdc                IHP reference constraints, resolved                                         flow/handoff_ihp_sdc.tcl (write_sdc)
   ihp/cce_ihp.v                  IHP reference netlist                                                       make ihp-synth (tools/synth_ihp.tcl), copied
   rtl/ihp/cce_clkgate.sv         kit wrapper                                                                 committed source, copied
   rtl/ihp/cce_sram_512x32.sv     kit wrapper                                                                 committed source, copied
   rtl/sky130/cce_clkgate.sv      kit wrapper                                                                 committed source, copied
   rtl/sky130/cce_sram_512x32.sv  kit wrapper                                                                 committed source, copied
   =============================  ==========================================================================  =================================================================================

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

.. table:: Read-back against sign-off (scripts/handoff_tables.py, final.def c1fe3d5c203e, build/signoff/cce_2x1/report.json)

   =====  ======  =====  ==============  =============  ===============  ======
   mode   corner  check  read-back (ns)  sign-off (ns)  difference (ns)  result
   =====  ======  =====  ==============  =============  ===============  ======
   func   ss      setup  0.6617          0.6617         +0.0000          pass
   func   ff      hold   0.0875          0.0875         +0.0000          pass
   shift  ss      setup  21.3321         21.3321        +0.0000          pass
   shift  ff      hold   0.0875          0.0875         +0.0000          pass
   =====  ======  =====  ==============  =============  ===============  ======

.. end generated readback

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

.. table:: South edge pins (scripts/pin_map.py, final.def c1fe3d5c203e)

   =============  ===  =====  ========  ======  ===================
   port           dir  layer  x (um)    y (um)  width x height (um)
   =============  ===  =====  ========  ======  ===================
   rst_n          in   met2   1557.790  0.242   0.140 x 0.485
   samp_last      in   met2   1558.710  0.242   0.140 x 0.485
   samp_ready     out  met2   1559.630  0.242   0.140 x 0.485
   samp_valid     in   met2   1560.550  0.242   0.140 x 0.485
   samp_data[11]  in   met2   1585.390  0.242   0.140 x 0.485
   samp_data[2]   in   met2   1586.310  0.242   0.140 x 0.485
   samp_data[34]  in   met2   1588.150  0.242   0.140 x 0.485
   samp_data[44]  in   met2   1589.070  0.242   0.140 x 0.485
   samp_data[37]  in   met2   1590.910  0.242   0.140 x 0.485
   samp_data[5]   in   met2   1591.830  0.242   0.140 x 0.485
   samp_data[9]   in   met2   1595.510  0.242   0.140 x 0.485
   samp_data[1]   in   met2   1596.430  0.242   0.140 x 0.485
   samp_data[12]  in   met2   1597.350  0.242   0.140 x 0.485
   samp_data[33]  in   met2   1599.190  0.242   0.140 x 0.485
   samp_data[43]  in   met2   1600.110  0.242   0.140 x 0.485
   samp_data[10]  in   met2   1601.950  0.242   0.140 x 0.485
   samp_data[41]  in   met2   1606.550  0.242   0.140 x 0.485
   samp_data[8]   in   met2   1607.470  0.242   0.140 x 0.485
   samp_data[40]  in   met2   1613.910  0.242   0.140 x 0.485
   samp_data[42]  in   met2   1616.670  0.242   0.140 x 0.485
   samp_data[7]   in   met2   1617.590  0.242   0.140 x 0.485
   samp_data[39]  in   met2   1624.030  0.242   0.140 x 0.485
   samp_data[0]   in   met2   1684.750  0.242   0.140 x 0.485
   samp_data[32]  in   met2   1698.550  0.242   0.140 x 0.485
   samp_data[4]   in   met2   1714.190  0.242   0.140 x 0.485
   samp_data[36]  in   met2   1716.030  0.242   0.140 x 0.485
   samp_data[35]  in   met2   1722.470  0.242   0.140 x 0.485
   samp_data[3]   in   met2   1727.990  0.242   0.140 x 0.485
   samp_data[6]   in   met2   1734.430  0.242   0.140 x 0.485
   samp_data[38]  in   met2   1739.950  0.242   0.140 x 0.485
   samp_data[14]  in   met2   1748.230  0.242   0.140 x 0.485
   samp_data[46]  in   met2   1755.590  0.242   0.140 x 0.485
   samp_data[60]  in   met2   1776.750  0.242   0.140 x 0.485
   samp_data[28]  in   met2   1784.110  0.242   0.140 x 0.485
   samp_data[17]  in   met2   1794.230  0.242   0.140 x 0.485
   samp_data[49]  in   met2   1807.110  0.242   0.140 x 0.485
   samp_data[18]  in   met2   1808.950  0.242   0.140 x 0.485
   samp_data[50]  in   met2   1824.590  0.242   0.140 x 0.485
   samp_data[29]  in   met2   1910.150  0.242   0.140 x 0.485
   samp_data[59]  in   met2   1918.430  0.242   0.140 x 0.485
   samp_data[13]  in   met2   1923.030  0.242   0.140 x 0.485
   samp_data[27]  in   met2   1929.470  0.242   0.140 x 0.485
   samp_data[45]  in   met2   1936.830  0.242   0.140 x 0.485
   samp_data[61]  in   met2   1944.190  0.242   0.140 x 0.485
   clk            in   met2   1947.410  1.000   0.280 x 2.000
   samp_data[62]  in   met2   1952.470  0.242   0.140 x 0.485
   samp_data[30]  in   met2   1957.990  0.242   0.140 x 0.485
   samp_data[24]  in   met2   1959.830  0.242   0.140 x 0.485
   samp_data[53]  in   met2   1967.190  0.242   0.140 x 0.485
   samp_data[56]  in   met2   1968.110  0.242   0.140 x 0.485
   samp_data[15]  in   met2   1971.790  0.242   0.140 x 0.485
   samp_data[21]  in   met2   1973.630  0.242   0.140 x 0.485
   samp_data[51]  in   met2   1982.830  0.242   0.140 x 0.485
   samp_data[20]  in   met2   1983.750  0.242   0.140 x 0.485
   samp_data[52]  in   met2   1985.590  0.242   0.140 x 0.485
   samp_data[54]  in   met2   1987.430  0.242   0.140 x 0.485
   samp_data[55]  in   met2   1990.190  0.242   0.140 x 0.485
   samp_data[47]  in   met2   1991.110  0.242   0.140 x 0.485
   samp_data[16]  in   met2   1993.870  0.242   0.140 x 0.485
   samp_data[23]  in   met2   1994.790  0.242   0.140 x 0.485
   samp_data[19]  in   met2   1995.710  0.242   0.140 x 0.485
   samp_data[48]  in   met2   1998.470  0.242   0.140 x 0.485
   samp_data[31]  in   met2   1999.390  0.242   0.140 x 0.485
   samp_data[25]  in   met2   2000.310  0.242   0.140 x 0.485
   samp_data[22]  in   met2   2001.230  0.242   0.140 x 0.485
   samp_data[57]  in   met2   2002.150  0.242   0.140 x 0.485
   samp_data[26]  in   met2   2003.070  0.242   0.140 x 0.485
   samp_data[58]  in   met2   2003.990  0.242   0.140 x 0.485
   samp_data[63]  in   met2   2004.910  0.242   0.140 x 0.485
   =============  ===  =====  ========  ======  ===================

.. end generated pins-south

The north edge carries the compression link.

.. begin generated pins-north
.. Written by a script; do not edit by hand.

.. table:: North edge pins (scripts/pin_map.py, final.def c1fe3d5c203e)

   ============  ===  =====  ========  ========  ===================
   port          dir  layer  x (um)    y (um)    width x height (um)
   ============  ===  =====  ========  ========  ===================
   cmp_ready     in   met2   1557.790  1778.398  0.140 x 0.485
   cmp_last      out  met2   1558.710  1778.398  0.140 x 0.485
   cmp_valid     out  met2   1559.630  1778.398  0.140 x 0.485
   cmp_data[25]  out  met2   1560.550  1778.398  0.140 x 0.485
   cmp_data[11]  out  met2   1561.470  1778.398  0.140 x 0.485
   cmp_data[27]  out  met2   1562.390  1778.398  0.140 x 0.485
   cmp_data[16]  out  met2   1563.310  1778.398  0.140 x 0.485
   cmp_data[22]  out  met2   1564.230  1778.398  0.140 x 0.485
   cmp_data[4]   out  met2   1565.150  1778.398  0.140 x 0.485
   cmp_data[30]  out  met2   1566.070  1778.398  0.140 x 0.485
   cmp_data[19]  out  met2   1566.990  1778.398  0.140 x 0.485
   cmp_data[3]   out  met2   1567.910  1778.398  0.140 x 0.485
   cmp_data[24]  out  met2   1568.830  1778.398  0.140 x 0.485
   cmp_data[28]  out  met2   1569.750  1778.398  0.140 x 0.485
   cmp_data[9]   out  met2   1570.670  1778.398  0.140 x 0.485
   cmp_data[23]  out  met2   1578.950  1778.398  0.140 x 0.485
   cmp_data[20]  out  met2   1585.390  1778.398  0.140 x 0.485
   cmp_data[7]   out  met2   1591.830  1778.398  0.140 x 0.485
   cmp_data[1]   out  met2   1593.670  1778.398  0.140 x 0.485
   cmp_data[31]  out  met2   1601.950  1778.398  0.140 x 0.485
   cmp_data[2]   out  met2   1602.870  1778.398  0.140 x 0.485
   cmp_data[21]  out  met2   1612.990  1778.398  0.140 x 0.485
   cmp_data[17]  out  met2   1618.510  1778.398  0.140 x 0.485
   cmp_data[13]  out  met2   1622.190  1778.398  0.140 x 0.485
   cmp_data[29]  out  met2   1632.310  1778.398  0.140 x 0.485
   cmp_data[26]  out  met2   1633.230  1778.398  0.140 x 0.485
   cmp_data[8]   out  met2   1638.750  1778.398  0.140 x 0.485
   cmp_data[0]   out  met2   1642.430  1778.398  0.140 x 0.485
   cmp_data[15]  out  met2   1647.950  1778.398  0.140 x 0.485
   cmp_data[18]  out  met2   1648.870  1778.398  0.140 x 0.485
   cmp_data[6]   out  met2   1655.310  1778.398  0.140 x 0.485
   cmp_data[10]  out  met2   1656.230  1778.398  0.140 x 0.485
   cmp_data[5]   out  met2   1657.150  1778.398  0.140 x 0.485
   cmp_data[14]  out  met2   1658.070  1778.398  0.140 x 0.485
   cmp_data[12]  out  met2   1658.990  1778.398  0.140 x 0.485
   ============  ===  =====  ========  ========  ===================

.. end generated pins-north

The west edge carries the ring input with its clock and reset, the scan
inputs and the test controls.

.. begin generated pins-west
.. Written by a script; do not edit by hand.

.. table:: West edge pins (scripts/pin_map.py, final.def c1fe3d5c203e)

   ===============  ===  =====  ======  ========  ===================
   port             dir  layer  x (um)  y (um)    width x height (um)
   ===============  ===  =====  ======  ========  ===================
   test_mode        in   met3   0.400   776.900   0.800 x 0.300
   ring_rst_n       in   met3   0.400   794.580   0.800 x 0.300
   ring_in_frame    in   met3   0.400   812.260   0.800 x 0.300
   ring_in_data[6]  in   met3   0.400   813.620   0.800 x 0.300
   ring_in_data[1]  in   met3   0.400   814.980   0.800 x 0.300
   ring_in_data[7]  in   met3   0.400   816.340   0.800 x 0.300
   ring_in_data[5]  in   met3   0.400   817.700   0.800 x 0.300
   ring_in_data[0]  in   met3   0.400   819.060   0.800 x 0.300
   ring_in_data[2]  in   met3   0.400   820.420   0.800 x 0.300
   ring_in_data[4]  in   met3   0.400   821.780   0.800 x 0.300
   ring_in_data[3]  in   met3   0.400   823.140   0.800 x 0.300
   ring_clk         in   met3   0.400   844.900   0.800 x 0.300
   scan_en          in   met3   0.400   850.340   0.800 x 0.300
   scan_in[7]       in   met3   0.400   1467.780  0.800 x 0.300
   scan_in[6]       in   met3   0.400   1469.140  0.800 x 0.300
   scan_in[5]       in   met3   0.400   1478.660  0.800 x 0.300
   scan_in[4]       in   met3   0.400   1480.020  0.800 x 0.300
   scan_in[3]       in   met3   0.400   1481.380  0.800 x 0.300
   scan_in[2]       in   met3   0.400   1482.740  0.800 x 0.300
   scan_in[1]       in   met3   0.400   1484.100  0.800 x 0.300
   scan_in[0]       in   met3   0.400   1485.460  0.800 x 0.300
   ===============  ===  =====  ======  ========  ===================

.. end generated pins-west

The east edge carries the ring output with its forwarded clock and the
scan outputs.

.. begin generated pins-east
.. Written by a script; do not edit by hand.

.. table:: East edge pins (scripts/pin_map.py, final.def c1fe3d5c203e)

   ================  ===  =====  ========  =======  ===================
   port              dir  layer  x (um)    y (um)   width x height (um)
   ================  ===  =====  ========  =======  ===================
   ring_clk_out      out  met3   3562.240  817.700  0.800 x 0.300
   ring_out_frame    out  met3   3562.240  888.420  0.800 x 0.300
   ring_out_data[0]  out  met3   3562.240  892.500  0.800 x 0.300
   ring_out_data[7]  out  met3   3562.240  904.740  0.800 x 0.300
   ring_out_data[1]  out  met3   3562.240  906.100  0.800 x 0.300
   ring_out_data[6]  out  met3   3562.240  907.460  0.800 x 0.300
   ring_out_data[5]  out  met3   3562.240  908.820  0.800 x 0.300
   ring_out_data[2]  out  met3   3562.240  910.180  0.800 x 0.300
   ring_out_data[3]  out  met3   3562.240  911.540  0.800 x 0.300
   ring_out_data[4]  out  met3   3562.240  912.900  0.800 x 0.300
   scan_out[5]       out  met3   3562.240  982.260  0.800 x 0.300
   scan_out[1]       out  met3   3562.240  983.620  0.800 x 0.300
   scan_out[2]       out  met3   3562.240  984.980  0.800 x 0.300
   scan_out[3]       out  met3   3562.240  986.340  0.800 x 0.300
   scan_out[6]       out  met3   3562.240  987.700  0.800 x 0.300
   scan_out[4]       out  met3   3562.240  989.060  0.800 x 0.300
   scan_out[0]       out  met3   3562.240  990.420  0.800 x 0.300
   scan_out[7]       out  met3   3562.240  991.780  0.800 x 0.300
   ================  ===  =====  ========  =======  ===================

.. end generated pins-east

4. Clocks
=========

4.1 Core clock
--------------

The core clock enters on the south edge, 166 um east of its middle. The latency from
the ``clk`` pin to the register clock pins at each corner is given below.
The mean latency is the sign-off's figure, taken midway between early and
late arrival over every register, and the port budgets of section 5 are
taken at the register nearest it. The latest latency, skew and tree slew
come from the project's clock check (``make check-clocks``).

.. begin generated clocks
.. Written by a script; do not edit by hand.

.. table:: Clock latency at the register pins, functional mode (scripts/handoff_tables.py, final.def c1fe3d5c203e, build/signoff/cce_2x1/report.json)

   ========  ============  =====  =================  ===================  =========  ==============
   clock     corner        sinks  mean latency (ns)  latest latency (ns)  skew (ns)  tree slew (ns)
   ========  ============  =====  =================  ===================  =========  ==============
   clk       ss_100C_1v60  8736   3.084              3.466                0.398      0.481
   clk       tt_025C_1v80  8736   1.726              1.944                0.258      0.285
   clk       ff_n40C_1v95  8736   1.160              1.322                0.186      0.197
   ring_clk  ss_100C_1v60  267    1.176              1.245                0.017      0.316
   ring_clk  tt_025C_1v80  267    0.665              0.705                0.012      0.196
   ring_clk  ff_n40C_1v95  267    0.453              0.480                0.008      0.135
   ========  ============  =====  =================  ===================  =========  ==============

.. end generated clocks

The chip should balance the registers that drive or capture the sample and
compression links to the block's mean latency at each corner. The clock
check's own targets at ss are 3.5 ns of latency and 0.6 ns of skew. The
capture registers of the SRAM read data, inside the block, are clocked
up to 0.15 ns later than the rest on purpose, as in the strip. The skew
above leaves that planned lateness out, and the spread of all register
pins at ss is 0.471 ns.

4.2 Forwarded ring clock
------------------------

``ring_clk_out`` is the ring node's clock branch, buffered along the
channel to the east edge, and is in phase with ``ring_clk``. The ring
output registers launch at the rising edge of ``ring_clk`` and the next
node captures at the following rising edge of ``ring_clk_out``. The output
budget is 20 ns against ``ring_clk_out`` at the east pins, which leaves
50 - 20 - 0.4 = 29.6 ns for the output path. An inverted clock would leave
4.6 ns for a path across the whole block. The arrivals at the east pins
after a rising edge at the ``ring_clk`` pin are given below, with the
sign-off's 5% derate and the SDC's 15 fF load.

.. begin generated forwarding
.. Written by a script; do not edit by hand.

.. table:: Forwarded ring clock and ring data at the east pins (scripts/handoff_tables.py, final.def c1fe3d5c203e)

   ============  ================================  ==============================  ==================================
   corner        ring_clk_out after ring_clk (ns)  ring_out_* after ring_clk (ns)  ring_out_* after ring_clk_out (ns)
   ============  ================================  ==============================  ==================================
   ss_100C_1v60  3.98 to 4.40                      5.53 to 7.25                    1.13 to 3.27
   ff_n40C_1v95  1.48 to 1.63                      1.94 to 2.52                    0.31 to 1.04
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

.. table:: Port budgets (scripts/handoff_tables.py, final.def c1fe3d5c203e)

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

.. table:: Supply straps (scripts/pin_map.py, final.def c1fe3d5c203e)

   ===  =====  ======  ==========  =============  ==============  ==========  ===================
   net  layer  straps  width (um)  lowest y (um)  highest y (um)  pitch (um)  reach
   ===  =====  ======  ==========  =============  ==============  ==========  ===================
   VDD  met5   32      3.20        65.28          1751.68         54.40       west and east edges
   VSS  met5   32      3.20        38.08          1724.48         54.40       west and east edges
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

.. table:: Static drop (scripts/handoff_tables.py, final.def c1fe3d5c203e, build/signoff/cce_2x1/report.json)

   ===  ========  =========  ===========================  =========  ==============  =====================
   net  drop (%)  drop (mV)  worst point                  limit (%)  share of limit  left for the chip (%)
   ===  ========  =========  ===========================  =========  ==============  =====================
   VDD  0.53      9.6        clk_centre (1782.5, 889.44)  3          18%             2.47 (44 mV)
   VSS  0.54      9.6        _071412_ (1800.67, 892.16)   3          18%             2.46 (44 mV)
   ===  ========  =========  ===========================  =========  ==============  =====================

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

.. table:: Scan chains (scripts/handoff_tables.py, final.def c1fe3d5c203e)

   =====  ==========  ===========  ========  ===========  =====  ==============  ========================
   chain  input       output       clock     shift (MHz)  flops  lockup latches  scan_out against scan_in
   =====  ==========  ===========  ========  ===========  =====  ==============  ========================
   0      scan_in[0]  scan_out[0]  clk       20           1237   12              not inverted
   1      scan_in[1]  scan_out[1]  clk       20           1238   10              not inverted
   2      scan_in[2]  scan_out[2]  clk       20           1237   14              not inverted
   3      scan_in[3]  scan_out[3]  clk       20           1238   6               not inverted
   4      scan_in[4]  scan_out[4]  clk       20           1237   0               not inverted
   5      scan_in[5]  scan_out[5]  clk       20           1238   9               not inverted
   6      scan_in[6]  scan_out[6]  clk       20           1238   6               not inverted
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
  kit's model gives 3 ns. The derivative meets that 3 ns scaled to ss by
  the kit's views (+0.077 ns) because its read capture registers are
  clocked 0.15 ns late ("Chilkat-CCE sky130 SRAM read timing", section
  6.3).
- The Liberty of the SRAM gives only falling-edge arcs on ``dout``. The read
  hold at the capturing rising edge uses the output hold of the macro's
  simulation model, 1.0 ns, a value the model itself calls arbitrary. The
  margins of the project's check (``make check-macro-hold``) are listed
  below.

.. begin generated macro-hold
.. Written by a script; do not edit by hand.

.. table:: SRAM read hold margin (scripts/handoff_tables.py, final.def c1fe3d5c203e)

   ============  =================  =================  ===================================  ====================
   corner        capture registers  worst margin (ns)  worst register                       hold after rise (ns)
   ============  =================  =================  ===================================  ====================
   ss_100C_1v60  512                0.372              g_bank[1].u_bank.cap1[47]$_DFF_P_/D  1.0
   tt_025C_1v80  512                0.628              g_bank[1].u_bank.cap1[55]$_DFF_P_/D  1.0
   ff_n40C_1v95  512                0.737              g_bank[1].u_bank.cap1[46]$_DFF_P_/D  1.0
   ============  =================  =================  ===================================  ====================

.. end generated macro-hold

- The IHP kit marks sg13g2_slgcp_1, the clock gate of the IHP wrapper, as
  not for use by synthesis (``dont_use`` in its Liberty). Its other clock
  gate, sg13g2_lgcp_1, carries the same mark in all six corner libraries,
  so the kit has no clock gate meant for synthesis. The reference netlist
  keeps the five instantiated gates, and their timing carries that caveat.
- The timing views and SDC files are of the layout named in the tables,
  the release layout.
