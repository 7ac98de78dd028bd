================================================
08 Forwarded clock, scan gates, port buffers, trees
================================================

The flow's share of the misses of run 07 was mended and the layout was
rebuilt from synthesis of the committed RTL (49,203 cells). Each rebuild
below went from the first changed stage to GDS with no router violations
and no antenna violations.

The forwarding of the ring clock disconnected ring_clk_out from its net
and left that net, still named ring_clk_out, on the input of the repeater
chain. A netlist written from the layout joins a port and a net of the
same name, so the chain closed a loop through the port and the port had
two drivers::

   fail loop: 1 combinational loops ... (_087645_, ring_clk_forward_r1, ...)
   fail drivers: ... ring_clk_out

The forward buffer now drives a new net into a chain of clkbuf_8 cells
along the channel, and the last one drives the port's own net. The chain
does not invert, so the port follows ring_clk as in the RTL.

In shift mode the reset synchronizers are bypassed, and rst_n reached the
ring node's core-ready synchronizer as unclocked data. Both resets are now
held released in shift mode, as the tester does. ring_clk_out stays
listed by check_setup because it has no output delay. It is the source of
a generated clock and is timed as a clock, so the placed-design check now
reports it as a forwarded clock port instead of a finding.

The scan step drives each scan_out through an AND2 with scan_en. Every
port is buffered after the scan stitch, and slew is repaired with a 20%
margin after global route, both before and after hold repair. The band
taps drove their 34 capture registers each without a tree, which gave
the capture registers up to 188 ps of clock-pin slew at tt. Every group
of more than 16 sinks now gets a leaf tree. Setup after global route is
repaired with a 0.30 ns margin, because sign-off extraction left eight
sequencer paths 0.27 ns short at ss on the first rebuild.

Sign-off was run with ``--only timing,structure,equiv`` on the second
rebuild (commit f4b3966)::

   PASS  structure    7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        42 of 42 items passed
   FAIL  clocks       14 of 16 items passed
         fail slew/func/tt_025C_1v80: 167.14 ps (at most 150),
         u_ingest.sample[0][14][14]$_DFFE_PP_/CLK; 1281 of 8571 pins over
   figures: setup_slack_ns=0.85505 hold_slack_ns=0.12009

The figures before and after are listed below. Run 07 is the layout of
the first whole sign-off, and the flow's figures are check_clocks.py's
at ss.

.. list-table:: Sign-off and flow figures
   :header-rows: 1

   * - figure
     - run 07
     - second rebuild
   * - loops, fighting drivers
     - 1, 1 (ring_clk_out)
     - 0, 0
   * - outputs unequal to synthesis and RTL
     - ring_clk_out
     - none
   * - unconstrained endpoints, placed check
     - 1 func, 2 shift
     - 0
   * - slew over the limit at ss
     - 3 pins, worst 1.166 ns
     - none
   * - ports without a buffer
     - 6
     - 0
   * - port register skew, func ss
     - 0.638 ns
     - within 0.5 ns
   * - clock-pin slew at tt, worst
     - 200.36 ps, 1870 pins over
     - 167.14 ps, 1281 pins over
   * - clk insertion at ss
     - 4.229 ns
     - 4.176 ns
   * - clk skew at ss
     - 0.811 ns
     - 0.705 ns
   * - clk clock-tree slew at ss
     - 0.596 ns
     - 0.526 ns (clk_gate_0/A)
   * - ring_clk clock-tree slew at ss
     - 0.510 ns
     - 0.344 ns
   * - setup, hold slack
     - +0.776, +0.097 ns
     - +0.855, +0.120 ns

The remaining tt slew sat in the larger leaf trees (1,912 of the flow's
over-limit pins were on the ingest store). The tree builder spent up to
0.31 ns of skew inside the gated trees, because nothing bounded it. Its
leaf trees are now bounded at 0.18 ns of clock-pin slew and 0.10 ns of
skew at ss (commit b636af7). This made the trees deeper, and the latest
group rose from 4.05 to 4.43 ns at ss before balance. The third rebuild,
from the clock tree on, is the layout now in the build folder. Sign-off
with the same three checks gave::

   PASS  structure    7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   FAIL  electrical   17 of 19 items passed
         fail slew/func/ss_100C_1v60: 1 pins over; worst load_slew20014/A 1.251 ns (at most 1)
   FAIL  slack        41 of 42 items passed
         fail setup/func/ss_100C_1v60: -0.024915 ns (at least 0),
         u_seq.ce_row[2]$_DFFE_PP0P_/Q to u_seq.rd1_addr[25]$_DFF_P_/D; 1 of 17551 endpoints miss
   PASS  clocks       16 of 16 items passed
   figures: setup_slack_ns=-0.024915 hold_slack_ns=0.13005

The bound clears sign-off's clock checks. One slew pin on the reset tree
(a buf_12 in a chain of slew buffers) and one sequencer path, 25 ps
short, fail instead. Both are open. The flow's own figures at ss for the
third rebuild are listed below.

.. list-table:: Core and ring clock at ss, third rebuild
   :header-rows: 1

   * - clock
     - insertion (ns)
     - skew (ns)
     - clock-tree slew (ns)
   * - clk
     - 4.575
     - 0.684
     - 0.526
   * - ring_clk
     - 1.346
     - 0.019
     - 0.313

check_floorplan.py, check_macro_hold.py (worst margin 0.192 ns at ss),
the placed-design checks, the scan shift check and the reset X check on
the RTL and the layout netlist all passed on the third rebuild.

Two other changes were tried on the same placed design and dropped,
because both made the latest group later. Copying each clock gate of
more than 500 sinks and splitting its registers by x moved the latest
group from 3.93 to 4.47 ns. A trunk spacing of 600 um with clusters of 16
sinks within 100 um moved it to 4.10 ns.

The core clock still misses the flow's insertion (3.5 ns), skew (0.6 ns)
and clock-tree slew (0.5 ns) limits at ss, and these stay open. The
latest groups are the clock gates' trees, which reach 1.6 to 2.5 ns below
the gate, on top of a trunk of about 2 ns. Balancing then raises every
other group to them. The worst clock-tree slew is on the input of the
last inverter of each gate branch, which spans up to 800 um.

The flow's own timing reports show a setup miss of about 19.8 ns from
scan_en through the gate of scan_out[7]. It appears only in the flow's
analysis, where scan_en is left free to give shift paths hold repair.
Sign-off holds scan_en at 0 or 1 in each mode, so the path does not
exist there. It is also open.
