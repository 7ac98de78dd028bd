======================================
09 Second whole sign-off, with --record
======================================

The layout of commit f4b3966 (RTL of commit d7d8cf7, 49,195 cells after
synthesis) was copied to a frozen folder and judged whole with
``signoff run signoff/cce.toml -D flow=build/frozen --record`` at commit
cb673ea, while the flow went on. Against run 07 the bench, gatesim,
structure, equivalence, rtl, electrical, port skew and power checks now
pass::

   PASS  bench        12 of 12    PASS  gatesim    16 of 16
   PASS  equiv         6 of 6     PASS  rtl         6 of 6
   PASS  slack        42 of 42    PASS  electrical 19 of 19
   PASS  power         4 of 4     figures: power 131.5 mW (macros 67.5, estimate)
   PASS  routing, antenna, grid, macros, placement, lvs, coverage
   FAIL  clocks  slew/func/tt_025C_1v80: 167.14 ps (at most 150), 1281 of 8571 pins over
   FAIL  crossings  other/rst_n matches no crossing (shift now holds both resets)
   FAIL  mutants  25 of 30 caught (at least 26)
   ERROR ir  power.sources: ['met5', 5045.4, 65.28] lies on no wire of VDD

Three of the four misses were mended after the run, without a change to
the layout:

.. list-table:: Misses of run 09 and what followed
   :header-rows: 1

   * - check
     - cause
     - fix and result
   * - ir
     - the feed points were typed for an earlier, wider die
     - points generated from the final DEF (commit 448df50); on the same
       layout ``--only crossings,power,ir`` gives 0.90% (16.2 mV) of drop
   * - crossings
     - the shift-mode reset entry matched nothing once the shift SDC held
       both resets
     - entry removed (commit 448df50); crossings 5 of 5 on the same layout
   * - mutants
     - the ring node read the core's held answer at one phase only, since
       ring_clk was exactly four clk periods, so an inverted OK bit
       survived
     - a run with a drifting ring clock (commit 6da3758); on commit
       a0750ff mutants 26 of 30 and 18 of 20 in control logic, pass
   * - clocks
     - the last stage below each clock gate spans up to 800 um
     - open; bounded leaf trees (run 08) cleared it on a later layout but
       moved the slow-corner insertion from 4.18 to 4.58 ns and left one
       setup path 25 ps short, so that layout was not judged whole

DRC found no marker (68 minutes) and the goals passed (vector 264 cycles,
rotation 128). The run's last line::

   SIGNOFF FAIL cce (not signed off): 25 passed; failed: mutants, crossings, ir, clocks

The flow's own checks on the same layout: floorplan and scan targets pass,
the SRAM read hold at the capturing edge passes at every corner (worst
margin 0.40 ns at ss, an estimate on the model's 1.0 ns output hold), scan
shift passes on all eight chains, no control output is unknown after reset,
and the core clock misses at ss: insertion 4.18 ns (3.5), skew 0.71 ns
(0.6), tree slew 0.53 ns (0.5).
