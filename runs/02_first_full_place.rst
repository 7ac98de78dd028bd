================================================
02 First synthesis and placement of the full RTL
================================================

The full RTL (two lanes) synthesized to 51,388 cells, 8,512 of them flops,
498 buffers and 5 clock gates, for 2,758,096 um2 with the macros. That is
above the plan's estimate of 35,000 cells and inside the locked ceiling of
70,000. The synthesis estimate met 12.5 ns with 0.35 ns to spare.

The floorplan sized the die to 5049.12 x 1262.28 um (4.000) and the core
to 45% with the scan flops in (46.1% with taps). Placement with the scan
swap, the stitch, the read capture registers at their pins and repair took
40 s::

   Scan: 8245 core flops in 7 chains, 267 ring flops in chain 7, 5 lockup latches
   Placement: 512 read capture registers fixed beside their pins
   wns max 0.000   tns max 0.000   worst slack max 1.253   worst slack min -0.004

These slacks are at ss in the functional mode, with scan_en free, ideal
clocks and placement parasitics. check_floorplan.py passed every target
(utilization 47.5%, chains of 1177 and 1178 flops, chain 7 of 267).

The placed check first found 20 supply pins open: the five lockup latches
were made after the grid's global connection. The place step now connects
supplies again after the stitch. Its first version also read check_setup's
findings into a variable, which stays empty in the open timer, so it could
not fail; it now takes them from the session's output.

Not run at this stage: global routing, so no overflow figure; the first
one came with run 04.
