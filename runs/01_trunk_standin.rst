====================================================
01 Clock trunk on the bring-up netlist (scratch only)
====================================================

Before the full RTL elaborated, the flow scripts were tried on a scratch
netlist of 14,000 cells with the real port list, the eight macros in the
real bank hierarchy, four clock gates and a ring node. The netlist was
never committed. This run decided the shape of the clock trunk.

A trunk of clkbuf_16 buffers, one per segment, gave 2.6 to 2.9 ns at the
taps alone at ss. The centre buffer drove 0.63 pF over 2.3 mm and left a
0.65 ns slew::

   clk_centre/Y (clkinv_16)   cap 0.58  slew 0.62  delay 0.55
   clk_tap_bank0/Y            at 8.60 (6.25 fall edge + 2.35)

A clkbuf_16 costs 0.22 ns even unloaded at ss, against 0.08 ns for a
clkinv_16 (Liberty, 0.1 ns input slew). The trunk was rebuilt from
clkinv_16 stages at most 800 um apart, with hubs at the centre so that no
stage drives more than about 0.2 pF. Band taps reached through the gaps
serve the port 1 registers, and a tap with 48 sinks or fewer drives them
itself, which removed three tree levels from each band group.

.. list-table:: Latency of the bank 0 band group at ss, mean over its sinks
   :header-rows: 1

   * - trunk
     - tap (ns)
     - group mean (ns)
   * - clkbuf_16, one tap per column
     - 2.34
     - 3.95
   * - clkinv_16, 800 um, band taps, direct drive
     - 1.64
     - 2.34

The first balance loop overshot: it chose delay cells by guessed delays
that were too short and raised the latest group from 2.98 to 4.29 ns.
The loop now only inserts a cell whose delay, taken from an upper
estimate, fits inside the deficit. Not checked here: routed timing, since
the scratch netlist's logic is not the design's.
