==============================================
03 Clock insertion behind the clock gates
==============================================

On the full design the free groups met their latency, but the gated
groups did not. Balancing raises every group to the latest, so the latest
group sets the insertion::

   _000517_ (ingest store)  2049 sinks  mean 4.18 ns
   _000514_ (lane)           991 sinks  mean 3.45 ns
   clk_tap_bank2_north_net    34 sinks  mean 2.01 ns

The store's gate sat 420 um from the root of its tree, which the tree
builder puts at the middle of the registers, and all five gates shared one
hub. Each gate now moves to the middle of its registers and has its own
branch from the centre; clusters grew from 24 sinks and 150 um to 30
sinks and 200 um.

.. list-table:: Group latency at ss, placement parasitics
   :header-rows: 1

   * - change
     - latest group (ns)
     - store group (ns)
   * - gates on one hub
     - 4.18
     - 4.18
   * - gates at their registers, own branches
     - 3.86
     - 3.40

The latest group is still over the 3.5 ns insertion target, so the target
stays open. The next steps are a wider split of the largest gated groups
(two tree roots under one gate) and a shorter hub at the centre.
