=====================================
Chilkat-CCE integration notes (sky130)
=====================================

1. Block
========

``cce`` is a flat hard block for the strip between the receiver bank to
the south and the reconstruction engine to the north. Its die is a 4:1
rectangle of about 5,038 x 1,260 um with eight SRAM macros inside. The
ports, register map and link rules are in ``doc/interface.rst``, the
function in ``doc/specification.rst``, and the floorplan, power grid and
clock tree in ``doc/floorplan.rst``.

2. Hand-off views
=================

``make all`` builds the layout from the committed sources, and the views
below come from it. Nothing in the table is committed, because every file
is rebuilt by ``make``.

.. list-table:: Hand-off views
   :header-rows: 1

   * - view
     - file under ``build/flow``
     - target
   * - GDS
     - ``final.gds``
     - ``make final``
   * - DEF and netlist
     - ``final.def``, ``final.v``
     - ``make final``
   * - abstract
     - ``views/cce.lef``
     - ``make views``
   * - timing views, one per corner
     - ``views/cce_ss.lib``, ``views/cce_tt.lib``, ``views/cce_ff.lib``
     - ``make views``
   * - parasitics
     - ``spef/*.spef``
     - ``make final``
   * - constraints
     - ``constraints/cce_func.sdc``, ``constraints/cce_shift.sdc``
     - committed

Each timing view is written in a session with one corner loaded, from the
constraints without the drivers that name the slow library, so that the
fast view keeps its own clock-to-output times.

3. Placement at the top
=======================

The sample link (``samp_*``) leaves the centre of the south edge and the
compression link (``cmp_*``) the centre of the north edge. ``clk`` and
``rst_n`` enter at the centre of the south edge. The ring enters on the
west edge and leaves on the east edge with its forwarded clock, so blocks
on the ring abut in a chain. Scan inputs are on the west edge and scan
outputs on the east edge.

Signals use met1 to met4 only. The block's supplies ``vccd1`` and
``vssd1`` are horizontal met5 straps over the whole core, which the chip's
grid joins from above. The static drop inside the block is part of the
3% budget per rail that the chip shares between its levels.

4. Clocks and modes
===================

.. list-table:: Clocks
   :header-rows: 1

   * - clock
     - functional mode
     - scan shift
     - relation
   * - ``clk``
     - 12.5 ns
     - 50 ns
     - asynchronous to the ring clock
   * - ``ring_clk``
     - 50 ns
     - 50 ns
     - asynchronous to ``clk``
   * - ``ring_clk_out``
     - generated, in phase with ``ring_clk``
     - the same
     - forwarded to the next ring node

In functional mode ``scan_en`` and ``test_mode`` are held low. In scan
shift both are high, both clocks run at 20 MHz, and the reset
synchronizers are bypassed so that the tester controls both resets. The
eight scan chains (seven on ``clk``, one on ``ring_clk``) end in an AND
gate with ``scan_en``, so ``scan_out`` is low in functional mode.

5. What is signed off
=====================

The sign-off state of each check is in the README and in
``signoff/pending``, and the run records are in ``runs/``. Timing of paths
into and out of the SRAMs rests on the macros' typical-only views with a
10% derate, so those figures are estimates.
