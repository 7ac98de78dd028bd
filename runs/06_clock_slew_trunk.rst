===========================================
06 Routed clock measurements, current RTL
===========================================

The current RTL (51,099 cells after synthesis) went through the flow to
GDS with no router violations. check_clocks.py then measured every
register and macro clock pin on the extracted layout, in both modes and
at every corner::

   func ss clk  8266 sinks  insertion 4.485  skew 0.983  slew 0.916  FAIL
   func tt clk               insertion 2.463  skew 0.469  slew 0.562  FAIL slew
   clk_gate_0/A 0.915891  driven through wire27247/X

The worst slews sat on the clock gates' branches: routing repair had put
a wire buffer into a trunk net. The trunk nets are now dont_touch after
the balance step, and the gates hang on a hub of their own instead of the
centre inverter.

.. list-table:: Core clock at ss, extracted, func and shift alike
   :header-rows: 1

   * - layout
     - insertion (ns)
     - skew (ns)
     - worst clock-tree slew (ns)
   * - gate branches on the centre inverter
     - 4.679
     - 0.578
     - 0.902
   * - plus later repair into the trunk
     - 4.485
     - 0.983
     - 0.916
   * - trunk dont_touch, gates on their own hub
     - 4.275
     - 0.782
     - 0.619

On the RTL of 49,462 cells, routed with the same flow, the figures were
4.229 ns insertion, 0.811 ns skew and 0.596 ns slew for the core clock at
ss, and the ring clock's forwarded route reached 0.510 ns of slew.

The typical and fast corners pass all three limits, and the ring clock
passes everywhere (1.663 ns insertion, 0.043 ns skew at ss). At ss the
core clock misses insertion (3.5 ns), skew (0.6 ns) and the SDC's 0.5 ns
clock-path slew. The remaining slews are on the last stage of each gate
branch, which spans up to 800 um; the earliest sink is a bank 3 capture
register (3.29 ns) and the latest a lockup latch (4.07 ns). These misses
stay open; the next attempt is a trunk spacing of 600 um and a split of
the largest gated groups.

check_macro_hold.py passed at every corner, with a worst margin of
0.576 ns at ss on the first layout and 0.423 ns on the second
(g_bank[1].u_bank.cap0[63]) against the model's 1.0 ns.
