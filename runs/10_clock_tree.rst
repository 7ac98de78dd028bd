=====================================
10 Core clock tree below the trunk
=====================================

The trunk of runs 06 to 09 was kept. Everything below its taps was
rebuilt and judged on a scratch copy of run 08's layout (its third
rebuild, the netlist of 49,203 cells), from the tree stage to the final
database with sign-off extraction rules, before the closure layout was
built. Figures are the project's clock check at ss, both modes alike,
unless a row says otherwise.

Run 08's latest path shows where its 4.575 ns went::

   clk_root/A                      0.157
   clk_centre/Y                    0.689   root and route to the centre
   clk_tap_bank1_channel_r2/Y      1.463   hub and two trunk stages
   clk_tap_bank1_channel/A         2.512   three balance cells, 1.05 ns
   clk_tap_bank1_channel/Y         2.799
   u_seq ... /CLK                  4.575   five-level tree, 1.77 ns

The balance cells were there because the gated groups set the latest
mean (4.43 ns before balance): one gate drove up to 2,049 registers
through a six-level tree. The tree builder's trees were four to six
levels deep, 1.7 ns at ss even for the 34 registers of a band tap.

Each step below went through routing with no violation.

.. list-table:: Clock figures at ss, extracted, scratch copy of run 08
   :header-rows: 1

   * - step
     - insertion (ns)
     - skew (ns)
     - tree slew (ns)
   * - run 08, third rebuild
     - 4.575
     - 0.684
     - 0.526
   * - gates copied per 256 registers (median cut), clustered trees of
       28 pins and eight children
     - 3.233
     - 0.807
     - 0.576
   * - ECO balance on extracted wires, delay cells left where placed
     - 3.838 (late arrival)
     - not run
     - not run
   * - delay cells beside their pin, tree dont_touch, eight gate hubs
     - 3.237
     - 0.419
     - 0.603
   * - gate copies of at most 96 registers within 160 um
     - 3.234
     - 0.405
     - 0.533
   * - at most 14 gates a hub
     - 3.214
     - 0.425
     - 0.567
   * - gate hubs reach their gates through a tree of their own
     - 3.317
     - 0.509
     - 0.441

Three faults were found on the way. A median cut gave a gate's outlying
registers one wide part, so the cut is now at the middle of the box. A
macro's two clock pins lie on opposite edges, 700 um apart, and were
clustered at the macro's middle, which left one leaf with a 0.57 ns edge;
pins of a macro now cluster by the pin. The first ECO balance put its
delay cells where the timer inserted them, up to 300 um from the tap, and
a second round measured the first round's cells as absent and doubled
them. The cells now go beside the pin they drive, and one round is run.
Repair had also put a wire buffer behind a gate copy, which hid the
gate's registers from the balance, so every clock net is now dont_touch
after the tree.

The estimate at the tree stage priced the long trunk routes up to
0.26 ns slow and the short clock nets up to 0.18 ns fast against the
final extraction (a global-route estimate was off by -0.24 to +0.07 ns),
which is why the ECO stage balances once more. The smallest delay cell
is 0.29 ns at ss, so groups within that of the latest stay as they are.

Not checked on the scratch copy: sign-off itself, since the RTL had
changed since that netlist. The closure layout's figures are in the
next record.
