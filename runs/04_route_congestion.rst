=========================================
04 Global route across the inner banks
=========================================

The first global route of the full design stopped with congestion at the
edge between bank 1's column and the centre region::

   GRT-1285 1506 nets must cross the edge of the area from (1455.9, 96.6)
            to (1966.5, 752.1) um, but ... the router counts 1008 tracks
   GRT-9012 3% of the die asks for more than detailed routing can fill,
            up to 235% near (1932.0, 483.0) um

Everything that the west banks exchange with the centre (capture data,
write-back, addresses) crosses bank 1's column, where the macros block
met1 to met4 and only the channel and the two bands carry horizontal
wires. Three changes followed, each judged at global route.

.. list-table:: Horizontal cut past bank 1's column
   :header-rows: 1

   * - change
     - channel (um)
     - nets
     - tracks
     - peak demand
   * - first floorplan, bands 80 um, layer reserve 0.45/0.35/0.2/0.15
     - 239
     - 1506
     - 1008
     - 235%
   * - bands 60 um, reserve 0.25/0.2/0.1/0.1
     - 280
     - 1245
     - 1184
     - 156%
   * - soft blockages over the gaps between the banks of a half
     - 280
     - 1299
     - 1199
     - 207%
   * - bands 30 um, reserve 0.15/0.15/0.05/0.05
     - 336
     - passed
     - 
     - 

The blockages did not lower the count, which showed that the crossing
nets belong to the banks themselves, not to centre logic spilled into the
gaps; they stay, since they keep the gaps' wires free. With 30 um bands
the capture registers still sit in the first row beside their pins.
Global routing then passed with 1518 gcell edges over the reserved
capacity by 1978 tracks, all with free tracks left, and the router
finished with no violations::

   DRT-0199   Number of violations = 0.
   ANT-0002   Found 0 net violations.

Before repair at global route the worst setup slack was -0.942 ns (TNS
-23.953 ns); after repair the estimate read +0.203 ns setup and +0.099 ns
hold. These are the flow's own figures on estimated parasitics, not
sign-off.
