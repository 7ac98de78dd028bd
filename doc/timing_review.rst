=====================================
Chilkat-CCE sky130 timing review
=====================================

1. Layouts and views
====================

Chilkat-CCE is judged by sign-off at 12.5 ns on clk, and the flow's
stages repair on their own views of the same timing. This review reads
release 1.1's layout (commit 07f610a, the final
database of run 12, final DEF SHA-256 9979fe336f0f...) with the
parasitics of its sign-off run, and a release 1.2 base built by the flow
after the changes of sections 2 to 4 (section 5). Endpoints are compared in three views of the same database, each at ss,
tt and ff.

.. list-table:: Views compared
   :header-rows: 1

   * - view
     - parasitics
     - constraints and session
   * - sign-off
     - sign-off's extraction, one corner a process
     - functional SDC read between two reads of the parasitics, one
       corner a session, clocks propagated, on-chip variation
   * - ECO stage
     - the extraction of the ECO stage
     - functional SDC with scan_en free and its setup paths cut, read
       before the parasitics, three corners in one session
   * - route stage
     - estimates from the global routes
     - as the ECO stage

The figures come from scripts/timing_compare.tcl, which loads a
database in one of the views in the place-and-route tool and writes
every endpoint's slack and, for the worst 100 of each corner and side,
the slack, cell and wire delay of the data path, launch and capture
clock latency, reconvergence credit, uncertainty and check margin.
scripts/timing_compare.py compares two such views on the worst 100
endpoints of the sign-off view. In this timer, sign-off's view reads
release 1.1's worst setup at ss as +0.131 ns, 2 ps below sign-off's own
report (+0.133 ns), and every figure below is taken against that
view.

2. ECO stage against sign-off
=============================

2.1 Gap on release 1.1
----------------------

The ECO stage of release 1.1 read 30 failing endpoints at -0.102 ns at
ss, where sign-off read +0.133 ns on the same layout. The table below
gives the slack of the ECO stage's view minus sign-off's over sign-off's
worst 100 endpoints of each corner and side, before and after the change
of section 2.3. A negative figure is a view more pessimistic than
sign-off.

.. list-table:: ECO stage minus sign-off, slack over the worst 100 endpoints, ns
   :header-rows: 1

   * - corner, check
     - worst, sign-off
     - mean before
     - worst before
     - most optimistic before
     - mean after
     - worst after
     - most optimistic after
   * - ss setup
     - +0.131
     - -0.261
     - -0.431
     - -0.133
     - 0.000
     - 0.000
     - 0.000
   * - ss hold
     - +0.312
     - +0.050
     - -0.030
     - +0.111
     - +0.039
     - 0.000
     - +0.078
   * - tt setup
     - +3.954
     - -0.036
     - -0.099
     - +0.122
     - -0.023
     - -0.047
     - +0.042
   * - tt hold
     - +0.142
     - +0.018
     - -0.002
     - +0.053
     - +0.010
     - 0.000
     - +0.042
   * - ff setup
     - +4.645
     - +0.010
     - -0.029
     - +0.062
     - -0.001
     - -0.027
     - 0.000
   * - ff hold
     - +0.072
     - +0.009
     - -0.001
     - +0.033
     - +0.004
     - 0.000
     - +0.025

Before the change, the gap at ss setup lies in the cells, as the table
below shows for the same 100 endpoints. Derates (5% on cells and nets,
10% on the SRAM) and uncertainty (0.40 ns setup, 0.05 ns hold) are the
same in both views, and clock latencies differ by about 20 ps.

.. list-table:: ECO stage minus sign-off at ss setup before the change, mean over the worst 100 endpoints, ns
   :header-rows: 1

   * - slack
     - cell delay
     - wire delay
     - launch latency
     - capture latency
     - reconvergence credit
     - setup time
   * - -0.261
     - +0.285
     - -0.011
     - -0.012
     - -0.022
     - -0.005
     - -0.014

2.2 Cause
---------

The gap is the extraction. Three runs on release 1.1's database show
it:

* The place-and-route tool's timer, given sign-off's parasitics and
  sign-off's setup, reads +0.131 ns.
* The same setup, one corner a session with sign-off's cut resistances,
  on the place-and-route tool's own extraction from the same rules
  reads -0.102 ns, as the ECO stage did. The merged three-corner session,
  the SDC variant with scan_en free and the order of SDC and parasitics
  therefore do not cause it.
* The ECO stage's own setup with sign-off's parasitics matches sign-off
  on all 100 endpoints at ss setup.

The router's extraction gives more wire capacitance from the same
rules file, as the next table shows for ss. The extra load slows the
cells that drive it, which is why the gap shows as cell delay. Its
options (coupling threshold, context depth, search reach, resistance
limit, engine versions) were tried, and none brought the worst 100
endpoints within 0.1 ns of sign-off.

.. list-table:: Parasitics of release 1.1 at ss, 64,846 nets
   :header-rows: 1

   * - figure
     - router's extraction
     - sign-off's extraction
   * - total capacitance
     - 1,044.6 pF
     - 979.6 pF
   * - kept as coupling
     - 382.6 pF
     - 445.2 pF
   * - median ratio of a net's capacitance
     - 1.19
     - 1

Which extraction is nearer the silicon cannot be told without a field
solver, which was not run. The rules files are the kit's tables for the
open extractor, fitted to the reference extractor for that engine, and
sign-off, which decides the release, uses them with it. The ECO stage
therefore takes sign-off's view.

2.3 Change
----------

The ECO stage now writes a DEF of the layout at each extraction and runs
the open extractor that sign-off runs, one process a corner, with
sign-off's rules and cut resistances (flow/extract.tcl, called from
extract_corners in flow/common.tcl). Each extraction takes about 70 s
where the router's took 15 s. A corner whose file the timer refuses is
extracted once more, because one extraction of about thirty on a loaded
machine gave a file with two writes mixed. The remaining differences are in the
launch latency of port paths. The SDC takes each port's reference
register at the mean clock arrival, and the ECO stage, with three
corners loaded, picks one register for all of them where sign-off picks
one a corner. This makes the ECO stage read hold on input ports up to
0.025 ns better than sign-off at ff.

3. Repair margins
=================

The route stage repairs on estimates from the global routes, and the ECO
stage on the extraction of section 2.3. On release 1.1's routed layout
the estimates read setup at ss 0.160 ns worse than sign-off's extraction
on average over sign-off's worst 100 endpoints, but up to 0.169 ns better
on single endpoints, mostly by capture latency. Hold at ff read up to
0.071 ns better. Each margin below covers the largest measured optimism
of its view with about 0.03 ns to spare.

.. list-table:: Repair margins
   :header-rows: 1

   * - setting
     - release 1.1
     - release 1.2
     - measured optimism of the view
   * - route stage, setup
     - 0.30 ns
     - 0.20 ns
     - 0.169 ns
   * - route stage, hold
     - 0.10 ns
     - 0.10 ns
     - 0.071 ns
   * - route stage, slew and capacitance
     - 20%
     - 20%
     - not measured
   * - ECO stage, setup
     - 0.05 ns
     - 0.02 ns
     - 0.002 ns (timers)
   * - ECO stage, hold
     - 0.05 ns
     - 0.05 ns
     - 0.025 ns
   * - ECO stage, slew and capacitance
     - 10%
     - 10%
     - not measured

The slew and capacitance margins stay, because the views' slews were
not compared pin by pin.

4. Worst setup path of release 1.1
==================================

Release 1.1's worst setup at ss is +0.133 ns, from u_seq.jr_k[3] to
u_seq.rd1_addr[16]. Release 1.0's worst was +1.213 ns, in a lane, and
its path between the same two registers had +2.606 ns. The table below
takes both paths apart in sign-off's view of each release's layout.

.. list-table:: u_seq.jr_k[3] to u_seq.rd1_addr[16] at ss, ns
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
   * - launch latency (late), tap
     - 3.101, bank 1 channel
     - 3.349, bank 1 channel
   * - capture latency (early), tap
     - 2.809, centre south-west
     - 3.043, bank 1 channel
   * - reconvergence credit
     - 0.063
     - 0.209
   * - skew against the path
     - 0.229
     - 0.097
   * - data path, clock to D
     - 8.784
     - 11.383
   * - slack
     - +2.606
     - +0.133

Neither register of release 1.1 is behind a clock gate: both hang on
the bank 1 channel tap through clock-tree buffers alone, and the skew
against the path is smaller than in release 1.0. Of sign-off's worst 100
setup endpoints at ss, 49 have a gated launch and capture, 42 neither,
9 a free launch and a gated capture, and none a gated launch with a free
capture. The sequencer's clock gates did not cause the loss.

The loss is in the data path, which is 2.60 ns longer. Release 1.1's
path runs through a sum and four carries of fa_1 full adders (5.2 ns at
ss) that release 1.0's path to the same register did not have. The
setup repair of the tree and route stages did not shorten it, because
both repairs went by the worst end of the flow's view, a setup path from
scan_en to a scan output at about -1 ns that sign-off never times, and
the route stage took its repair back whole (its log: "The repair is
taken back (WNS -1.012, ...)"). The flow now cuts every setup path from
scan_en in all stages, as the ECO stage already did, and section 5 gives
the result.

5. Release 1.2 base
===================

5.1 Layouts
-----------

The base was built with make from a clean copy of commit 16b8040, which
holds the spare cells and revision tie cells of this release and the
changes of sections 2 to 4, with the extraction files of commit a028bc4
(build folder build/review3). Sign-off ran with --only slack, clocks
and electrical. The table below follows the worst setup slack at ss
through the stages, next to release 1.1. Each stage reads it in its own
view.

.. list-table:: Worst setup slack at ss by stage, ns
   :header-rows: 1

   * - stage and view
     - release 1.1
     - release 1.2 base
   * - clock tree, placement estimates
     - -0.951 (scan_en to scan_out[0])
     - +0.553
   * - route, global route estimates
     - -0.973 (scan_en to scan_out[0])
     - +1.186
   * - ECO before repair, ECO stage's extraction
     - -0.966
     - +1.225
   * - ECO after repair, ECO stage's extraction
     - -0.102
     - +1.185
   * - sign-off
     - +0.133
     - +1.186 (u_seq.wh_trace_high[16])
   * - sign-off, u_seq.rd1_addr[16]
     - +0.133
     - +1.614

Every stage now repairs the paths that sign-off times, and the worst
setup at ss rises from +0.133 to +1.186 ns. Hold at ff is +0.087 ns
(release 1.1: +0.072 ns). The ECO stage's last extraction equals
sign-off's parasitics (1,029.1 pF at ss on 66,131 nets), and its setup
at ss reads +1.185 ns against sign-off's +1.186 ns.

Sign-off's slack and electrical checks pass. Its clocks check fails on
the clock-pin slew at tt, 155.4 ps against 150 ps at spare_c39_dff0/CLK
and 15 more spare flop clock pins. The own clock check passes for clk
(insertion 3.401 ns, skew 0.454 ns, tree slew 0.432 ns at ss) and fails
for ring_clk on tree slew (0.884 ns at ss, 0.537 ns at tt), at the
forwarded ring clock. Both belong to the spare cells and the placement
of the forwarded clock, not to the timing setup reviewed here.

5.2 Slack at the points of the release 1.3 change
-------------------------------------------------

scripts/tap_slack.tcl reads a layout with sign-off's parasitics, one
corner a session as sign-off does, and writes the setup and hold slack
of every end at the points that release 1.3's change taps:

* the cmp_valid register and port of the output unit,
* the cmp_ready port and the first registers and gates it reaches,
* the register block's START register and its loads in the sequencer,
* the read data and status registers of the register block and the
  ring address registers with their loads.

Scan shift inputs are left out. scripts/tap_slack.py merges the corners
into one table. The table below is release 1.1's, with the number of
ends of each item and the worst slack in ns.

.. list-table:: Slack at the tap points on release 1.1, ns
   :header-rows: 1

   * - item
     - ends
     - setup ss
     - setup tt
     - setup ff
     - hold ss
     - hold tt
     - hold ff
   * - cmp_valid register
     - 1
     - 3.981
     - 5.210
     - 5.692
     - 0.511
     - 0.204
     - 0.098
   * - cmp_valid port
     - 1
     - 4.264
     - 5.377
     - 5.772
     - 1.279
     - 0.653
     - 0.390
   * - cmp_ready first gates
     - 53
     - 1.531
     - 3.969
     - 4.936
     - 0.511
     - 0.204
     - 0.098
   * - START register
     - 1
     - 6.559
     - 9.310
     - 10.366
     - 3.022
     - 1.508
     - 0.917
   * - START loads in the sequencer
     - 74
     - 6.713
     - 9.375
     - 10.347
     - 1.653
     - 0.806
     - 0.471
   * - read data registers
     - 32
     - 5.294
     - 8.702
     - 9.981
     - 0.996
     - 0.449
     - 0.244
   * - read status register
     - 1
     - 6.670
     - 9.425
     - 10.420
     - 1.122
     - 0.515
     - 0.294
   * - ring address registers
     - 8
     - 41.970
     - 45.914
     - 47.381
     - 1.178
     - 0.543
     - 0.310
   * - ring address loads
     - 143
     - 4.266
     - 8.367
     - 9.959
     - 1.178
     - 0.543
     - 0.310

The next table is the release 1.2 base of section 5.1, read with its
own sign-off parasitics. Hold into the cmp_valid register at ff, the
thinnest figure of release 1.1 at +0.098 ns, is +0.225 ns there.

.. list-table:: Slack at the tap points on the release 1.2 base, ns
   :header-rows: 1

   * - item
     - ends
     - setup ss
     - setup tt
     - setup ff
     - hold ss
     - hold tt
     - hold ff
   * - cmp_valid register
     - 1
     - 3.254
     - 4.876
     - 5.504
     - 0.825
     - 0.391
     - 0.225
   * - cmp_valid port
     - 1
     - 4.624
     - 5.387
     - 5.783
     - 1.568
     - 0.608
     - 0.366
   * - cmp_ready first gates
     - 53
     - 2.216
     - 4.320
     - 5.119
     - 0.825
     - 0.391
     - 0.225
   * - START register
     - 1
     - 6.569
     - 9.415
     - 10.445
     - 3.070
     - 1.534
     - 0.961
   * - START loads in the sequencer
     - 74
     - 7.497
     - 9.766
     - 10.600
     - 1.532
     - 0.777
     - 0.492
   * - read data registers
     - 32
     - 4.659
     - 8.353
     - 9.715
     - 1.028
     - 0.475
     - 0.271
   * - read status register
     - 1
     - 7.202
     - 9.650
     - 10.617
     - 1.241
     - 0.575
     - 0.333
   * - ring address registers
     - 8
     - 41.570
     - 45.528
     - 47.061
     - 1.156
     - 0.498
     - 0.260
   * - ring address loads
     - 143
     - 3.712
     - 8.019
     - 9.686
     - 1.210
     - 0.561
     - 0.321

5.3 Release 1.2 layout
----------------------

The release run (run 14, commit da7c640) built the base with the spare
sites of the planned change and the clock tree's bound on a tap's direct
sinks. Sign-off read setup +1.413 ns at ss and hold +0.071 ns at ff; the
ECO stage's last view read +1.412 ns and +0.089 ns on the same layout.
The slack at the tap points of the planned change, from
scripts/tap_slack.tcl on the release layout with the release run's
parasitics, is given below. The tightest are the cmp_ready paths
(+2.403 ns at ss) and the loads of the ring address registers
(+2.923 ns); the trial ECO's new paths met with +1.404 ns at ss (run
record 13, section 7).

.. list-table:: Slack at the tap points on the release 1.2 layout (run 14), ns
   :header-rows: 1

   * - item
     - ends
     - setup ss
     - setup tt
     - setup ff
     - hold ss
     - hold tt
     - hold ff
   * - cmp_valid register
     - 1
     - 3.332
     - 4.892
     - 5.501
     - 0.841
     - 0.391
     - 0.226
   * - cmp_valid port
     - 1
     - 4.577
     - 5.487
     - 5.844
     - 1.213
     - 0.578
     - 0.350
   * - cmp_ready first gates
     - 53
     - 2.403
     - 4.366
     - 5.138
     - 0.841
     - 0.391
     - 0.226
   * - START register
     - 1
     - 6.374
     - 9.394
     - 10.483
     - 3.113
     - 1.533
     - 0.955
   * - START loads in the sequencer
     - 74
     - 7.459
     - 9.829
     - 10.711
     - 1.720
     - 0.818
     - 0.485
   * - read data registers
     - 32
     - 4.526
     - 8.324
     - 9.948
     - 1.002
     - 0.455
     - 0.259
   * - read status register
     - 1
     - 6.804
     - 9.622
     - 10.615
     - 1.389
     - 0.665
     - 0.395
   * - ring address registers
     - 8
     - 42.781
     - 46.154
     - 47.479
     - 1.165
     - 0.537
     - 0.308
   * - ring address loads
     - 143
     - 2.923
     - 7.553
     - 9.412
     - 1.165
     - 0.537
     - 0.308

5.4 Release 1.3 layout
----------------------

Release 1.3 is the metal-only ECO of the change on release 1.2's layout
(floorplan document, section 11). The report stage (``make eco-reports``)
times the layout in one session for each corner and mode, loaded as
sign-off loads it, and the base in the same way. The table below gives
the worst slack of each group of the patch's paths on the release 1.3
layout, with the routed length of the worst setup path's nets. The
counter's paths from cmp_ready are the tightest, at +1.937 ns at ss, where
the trial on the same base read +1.474 ns in the same loading (+1.404 ns
in the trial's own three-corner session).

.. list-table:: Worst slack of the patch's paths on the release 1.3 layout, ns
   :header-rows: 1

   * - group
     - mode
     - setup ss
     - setup tt
     - setup ff
     - hold ss
     - hold tt
     - hold ff
     - setup path wire, um
   * - to the counter flops
     - func
     - +1.937
     - +4.154
     - +5.055
     - +1.299
     - +0.619
     - +0.358
     - 2,082
   * - to the counter flops
     - shift
     - +39.437
     - +41.654
     - +42.555
     - +1.299
     - +0.619
     - +0.358
     - 2,082
   * - from the counter flops
     - func
     - +5.150
     - +8.591
     - +9.958
     - +1.194
     - +0.566
     - +0.333
     - 1,154
   * - from the counter flops
     - shift
     - +42.650
     - +46.092
     - +47.458
     - +1.194
     - +0.566
     - +0.333
     - 1,154
   * - to the answer registers
     - func
     - +4.254
     - +8.137
     - +9.816
     - +1.321
     - +0.641
     - +0.376
     - 3,466
   * - to the answer registers
     - shift
     - +41.754
     - +45.637
     - +47.316
     - +1.321
     - +0.641
     - +0.376
     - 3,466
   * - to other new endpoints (scan inputs after the counter flops)
     - func
     - +9.940
     - +11.032
     - +11.448
     - +1.194
     - +0.566
     - +0.333
     - 203

The worst counter path runs from cmp_ready through the port buffer, a
buf_8 spare beside it (spare_c65_bufx0) and 1,198 um of net to the
counter site, then four gates of the site to spare_c43_dff7's D input.
The counter flops lie 30.8 um on average from the gates that drive their
D inputs (largest 92.7 um, spare_c43_dff7), where the trial's lay 40.9 um;
a gate that drives a counter flop now takes a drive-2 spare of the site.
The answer registers' D drivers lie within 29 um of them, except
u_regs.core_ok, whose patch buffer (spare_c04_buf0) is 724 um off, as in
the trial.

The design's worst paths are release 1.2's. Setup at ss reads +1.419 ns
on u_pivot.diag_sum_q[37] (release 1.2: +1.412 ns in the same loading),
hold at ff +0.072 ns on u_ingest.write_data[0] (+0.071 ns); at tt the
counter's path is the fourth worst setup end (+4.154 ns) behind three
scan lockup latches of the base (+3.952 ns). The clock nets keep their
wiring, but the rerouted signal nets beside them add coupling: the
latest clock arrival at ss rose from 3.442 to 3.460 ns, and the largest
change at one sink is +58.2 ps (the spare flops of clusters 02 and 04,
whose leaf nets gained under 0.5 fF). The change comes from higher in the
tree: the trunk nets of bank 0's tap (clk_tap_bank0_*) gained 12 to 16 fF
each from rerouted nets beside them, and 74 clock nets changed by more
than 0.1 fF, none of them in its wiring.

6. The 100 MHz grade: trial at 10.0 ns
======================================

6.1 What the shorter period costs
---------------------------------

Release 2.0 runs clk at 10.0 ns instead of 12.5 ns. Every check against
the next rising edge loses 2.5 ns of required time, ports, clock gate
enables, the reset's recovery and the max-delay bounds of the crossings
included, since the SDC sets those bounds to one core period. A path
from the SRAMs' read data, which starts on the falling edge, loses
1.25 ns. The port budgets stay as locked (5.0 ns on ``samp_*``, 5.6 ns
on ``cmp_*``), so the sample link keeps 4.6 ns and the compression link
4.0 ns inside the block at 10.0 ns.

6.2 Release 1.3 layout at 10.0 ns
---------------------------------

The release 1.3 layout (run 15) was timed twice in one loading of its
sign-off parasitics at ss: once at 12.5 ns, once with the same SDC at
10.0 ns (scripts/period_table.tcl). The endpoints are paired by name.
Of the 639 endpoints below +2.5 ns at 12.5 ns, 637 fall below zero at
10.0 ns, and one more that read +2.500 ns (-0.0003 ns at 10.0 ns). Two
lose less and still meet: a scan input at ``u_seq.fast1[78]`` (+0.91 ns,
its port delay is 40% of the period, so it loses 1.5 ns) and the lockup
latch ``scan_lockup_4_1`` (+1.15 ns, half a period). 638 endpoints fail
in ten groups, and each group lost exactly 2.5 ns at its worst endpoint.
No SRAM read capture is among them: at 10.0 ns every path from a read
data pin keeps more than 3 ns (section 6.5). The closest groups that still meet at
10.0 ns are the clock gate enables of the sequencer and the banks
(+0.17 ns), the ring address's max-delay bound into the configuration
registers (+0.20 ns) and the reset's recovery into the spare flops
(+0.21 ns).

The cause of each group was read from its worst path.

* Pivot unit (``u_pivot.diag_sum_q``, 92 endpoints, -1.08 ns): logic
  depth. The scaled accumulate runs through 41 cells within 80 um, all
  of its 9.1 ns in cells.
* Sequencer (``u_seq.rd1_addr`` and the read address registers, 157
  endpoints, -0.98 ns): logic depth, 15 cells of 9.15 ns from the
  Cholesky row count, within 156 um.
* Lanes (the complex multiply's sum registers, 313 endpoints,
  -0.96 ns): logic depth, 13 cells of 9.2 ns from the partial products
  within 127 um.
* Output unit's stall counter (on spare flops in release 1.3, 5
  endpoints, -0.57 ns): wire. The counter's site lies 1.2 mm from the
  ``cmp_ready`` pin, a placement fixed by the metal-only change.
* Crossbar, output unit, ingest and the sequencer's clock gate enables
  (54 endpoints, -0.47 to -0.42 ns): logic and wire mixed, 18 to 29
  cells of which 3 to 8 are repair buffers, over 390 to 510 um.
* Ports: ``samp_ready`` (-0.15 ns, 10 cells over 1.26 mm from the
  sequencer to the south edge) and ``cmp_ready`` into the output unit
  (16 endpoints, -0.12 ns, 8 cells with 5 repair buffers over 108 um).

6.3 Trial from the release 1.3 RTL
----------------------------------

The trial ran the flow from synthesis to the final stage on the release
1.3 RTL, unchanged, with the functional SDC at 10.0 ns, scan flops,
clock gates, the SDC's on-chip variation and uncertainty in, and no
other setting changed. Synthesis at 10.0 ns gave 51,451 cells against
48,186 at 12.5 ns (+3,281 logic cells) and estimated -2.42 ns by its own
wire model before any repair (-2.73 ns at 12.5 ns). The table below
gives each group of section 6.2 with its worst slack on the trial's
placed database (ideal clocks, wires estimated from the placement) and
after the clock tree and its repair (propagated clocks), timed at ss by
the same script. An entry "> +0.5" means that no endpoint of the group
was below +0.5 ns there.

.. include:: generated/period_trial_2v0.rst

The flow's own views gave the same picture. After global routing, the
route stage found 64 endpoints below its margin, the worst -0.625 ns at
``u_seq.fast0[13]``, and its repair closed them (+0.521 ns against its
margin). On extracted wires the ECO stage read +0.621 ns setup and
+0.097 ns hold before its repair, and +0.417 ns setup at ss and
+0.068 ns hold at ff after it, with no slew, capacitance or fanout miss.
The trial's final netlist holds 68,245 cells (release 1.3: 64,956).

6.4 Fixes
---------

Every group of section 6.2 closed in the trial by synthesis at the new
period and the flow's repair, with no RTL change. The deep-logic groups
(pivot, sequencer, lanes) were rebuilt by synthesis for 10.0 ns, and the
wire groups (the stall counter, ``samp_ready``, ``cmp_ready``) by
placement from the RTL, where the counter sits beside the output unit.
The pivot's accumulate split, the lanes' rebalancing and the address
look-ahead were therefore not made, and the RTL stays frozen at release
1.3's. The one group below zero after the tree in the table above is
the read port gate of the sequencer (-0.147 ns), which the route stage
closed.

6.5 SRAM read capture
---------------------

The read data's capture paths at 10.0 ns, with the Liberty's
clock-to-output and with the kit model's 3 ns, are given in "Chilkat-CCE
sky130 SRAM read timing", section 5. With the model's 3 ns scaled to ss
by the kit's views, the worst capture misses by 0.111 ns on release 1.3's
layout, so release 2.0 clocks the capture registers 0.25 ns after the
latest clock group (section 6 of that note, flow/settings/cts.tcl); 0.30 ns
put the own clock check's insertion over 3.5 ns.

6.6 Release 2.0 layout
----------------------

The release 2.0 layout (run 16, commit 760e4e0) was timed at 10.0 ns with
its sign-off parasitics at ss by the same script. The table below gives
each group of section 6.2 on it. The stall counter, which release 1.3
kept on spare flops 1.2 mm from its pin, is ``u_out.stall_count`` here,
beside the output unit: its paths from ``cmp_ready`` read +0.542 ns.
The worst endpoint of the layout is in the lanes' multiply, +0.274 ns,
and the worst path from ``cmp_ready`` ends at ``u_out.read_ptr[1]``,
+0.450 ns. The max-delay bounds of the crossings keep +1.82 ns, the
reset's recovery +1.12 ns and the clock gate enables +0.68 ns.

.. include:: generated/period_release_2v0.rst

6.7 Clock skew figures
----------------------

Sign-off's clock skew figure (``clock_skew_ns``) is the spread of the
clock latencies of the register clock pins of clk at ss, the latest less
the earliest. Each pin counts with the latency of the edge that clocks
it, midway between early and late. Clock gates and the macros' clock pins
are left out, and no launch and capture pairs of timed paths are formed,
so no pessimism is removed. Both modes read the same. On the release 2.0
layout (run 16) the figure is 0.708 ns. Its earliest pin is the scan
lockup latch ``scan_lockup_3_2``, which opens on the falling edge, and
the falling edge reaches it at 2.619 ns, 0.255 ns before the rising
edge does. Its latest pin is the read capture register
``g_bank[1].u_bank.cap0[32]``, 3.327 ns, behind
``g_bank[1].u_bank.u_cap0_gate.u_icg`` and so 0.25 ns late by plan. No
timed path joins the two. On release 1.3 (run 15) the figure is
0.566 ns, from the falling edge at ``scan_lockup_1_0`` (2.728 ns) to
``u_seq.ch_half`` (3.295 ns), which has no late branch.

The own clock check takes the rising edge at every register and macro
clock pin, so the lockup latches lie inside its range. Its spread is
0.507 ns, and its skew, which lets the 519 pins behind the read capture
gates lie up to 0.25 ns late, is 0.363 ns. Taken from sign-off's own
latencies, the lockup latches' falling edge adds 0.202 ns to the spread
(0.708 against 0.507 ns without them), and the late branches add
0.143 ns more (0.507 against 0.363 ns without either). The 0.6 ns target
is the own check's ("Chilkat-CCE sky130 floorplan and clocking",
section 6.1) and is met, with or without the planned lateness. Sign-off
holds no bar on ``clock_skew_ns``. The earlier falling edge moves only
the half-cycle paths into and out of the lockup latches, which sign-off
times. The worst of them meets setup by +1.439 ns at ss and hold by
+0.216 ns at ff (both into ``scan_lockup_0_2``), and those into
``scan_lockup_3_2`` meet by +3.197 ns and +1.037 ns at ss. The timer's
``report_clock_skew``, which takes the worst launch and capture pair,
reads 1.751 ns of setup skew at ss into the clock gate
``u_out_gate_u_icg_copy3`` (clock uncertainty included), a third
definition that neither figure uses.

The table below gives the figures at ss for both releases.

.. list-table:: Clock skew at ss, clk
   :header-rows: 1

   * - figure
     - release 1.3 (run 15)
     - release 2.0 (run 16)
   * - sign-off ``clock_skew_ns``
     - 0.566 ns
     - 0.708 ns
   * - earliest pin, latency
     - ``scan_lockup_1_0/GATE_N``, falling edge, 2.728 ns
     - ``scan_lockup_3_2/GATE_N``, falling edge, 2.619 ns
   * - latest pin, latency
     - ``u_seq.ch_half$_DFFE_PP0P_/CLK``, 3.295 ns
     - ``g_bank[1].u_bank.cap0[32]$_DFF_P_/CLK``, late branch,
       3.327 ns
   * - sign-off's latencies without the lockup latches
     - 0.519 ns
     - 0.507 ns
   * - sign-off's latencies without lockup latches and late branches
     - 0.490 ns (the branches were not late)
     - 0.363 ns
   * - own check, spread of every sink
     - 0.519 ns
     - 0.507 ns
   * - own check, skew with the planned lateness
     - 0.519 ns (no late branches)
     - 0.363 ns
   * - sinks (sign-off, own check)
     - 8,727, 8,743
     - 8,715, 8,731
   * - target 0.6 ns (own check)
     - met
     - met

The lines below were printed by ``scripts/clock_skew_pairs.py`` on
run 16's sign-off folder, timed in the functional mode at ss on its
layout and parasitics.

.. code-block:: text

   clock_skew_ns   0.708106   clock_latency_ns 3.002123
   spanned by the sink records of: func ss_100C_1v60 clk, shift ss_100C_1v60 clk
   earliest sinks   latency     rise     fall edge  pin
                     2.6194   2.8745   2.6194 fall  scan_lockup_3_2/GATE_N   [lockup latch]
   latest sinks     latency     rise     fall edge  pin
                     3.3275   3.3275   3.1854 rise  g_bank[1].u_bank.cap0[32]$_DFF_P_/CLK
                                                    [late gate g_bank[1].u_bank.u_cap0_gate.u_icg]
   all (the figure)                          8715   0.7081
   without lockup latches                    8658   0.5065
   without late capture branches             8196   0.5648
   without either                            8146   0.3632
   setup scan_lockup_3_2 -> g_bank[1].u_bank.cap0[32]$_DFF_P_: none
   hold  g_bank[1].u_bank.cap0[32]$_DFF_P_ -> scan_lockup_3_2: none

6.8 The 2:1 derivative
----------------------

Release 2.1's derivative (run 17, commit 01f78b3, level ``cce_2x1``)
meets every slack item at 10.0 ns: setup +0.309 ns at ss and hold
+0.084 ns at ff, against the strip's +0.274 ns and +0.073 ns in the same
run. Its sign-off clock skew figure is 0.552 ns at ss, from the falling
edge at the lockup latch ``scan_lockup_0_3`` (2.688 ns) to the late read
capture register ``g_bank[1].u_bank.cap0[24]`` (3.240 ns), again with no
timed path between them (``scripts/clock_skew_pairs.py`` on run 17's
folder). Without the lockup latches the spread is 0.436 ns, without them
and the planned 0.15 ns lateness 0.361 ns. The own check reads a skew of
0.405 ns and a spread of 0.480 ns over every sink at ss. Both figures are
lower than the strip's (0.708 and 0.507 ns) because the derivative's
capture branches are 0.10 ns less late. The table below gives both
levels.

.. list-table:: Clock skew at ss, clk (the strip read on run 16's folder, the same layout as run 17's)
   :header-rows: 1

   * - figure
     - strip
     - 2:1 derivative
   * - sign-off ``clock_skew_ns``
     - 0.708 ns
     - 0.552 ns
   * - earliest pin, latency
     - ``scan_lockup_3_2/GATE_N``, falling edge, 2.619 ns
     - ``scan_lockup_0_3/GATE_N``, falling edge, 2.688 ns
   * - latest pin, latency
     - ``g_bank[1].u_bank.cap0[32]``, late branch, 3.327 ns
     - ``g_bank[1].u_bank.cap0[24]``, late branch, 3.240 ns
   * - without lockup latches
     - 0.507 ns
     - 0.436 ns
   * - without lockup latches and late branches
     - 0.363 ns
     - 0.361 ns
   * - own check, spread of every sink
     - 0.507 ns
     - 0.480 ns
   * - own check, skew with the planned lateness
     - 0.363 ns (0.25 ns late)
     - 0.405 ns (0.15 ns late)

6.9 Release 2.1.1 layouts
-------------------------

Release 2.1.1 lays out both levels again from the RTL of commit 9ad4b57,
which mends the two faults of issue 31 with one flop and a few gates in
the pivot unit and two AND terms in the sequencer. The change was laid
out from the RTL at 8 threads, not as a metal-only ECO, and both levels
now balance their read capture branches 0.15 ns after the latest clock
group ("Chilkat-CCE sky130 floorplan and clocking", section 14). The
figures below come from sign-off's slack, clocks, electrical and frozen
groups run alone on the release layouts (strip final DEF f0eb7af2ac38,
derivative final DEF c1fe3d5c203e). Every item of the four groups passes
on both levels. The table gives the worst slack of each check in the
functional mode.

.. list-table:: Worst slack on the release 2.1.1 layouts at 10.0 ns, functional mode (ns)
   :header-rows: 1

   * - check
     - corner
     - strip
     - 2:1 derivative
   * - setup
     - ss_100C_1v60
     - +0.119
     - +0.662
   * - setup
     - tt_025C_1v80
     - +2.093
     - +2.288
   * - setup
     - ff_n40C_1v95
     - +2.809
     - +2.928
   * - hold
     - ss_100C_1v60
     - +0.319
     - +0.480
   * - hold
     - tt_025C_1v80
     - +0.142
     - +0.190
   * - hold
     - ff_n40C_1v95
     - +0.064
     - +0.087
   * - recovery
     - ss_100C_1v60
     - +0.036
     - +2.229
   * - recovery
     - tt_025C_1v80
     - +4.367
     - +5.609
   * - recovery
     - ff_n40C_1v95
     - +6.171
     - +7.002

The shift mode reads the same hold and at least +18.9 ns of setup on
both levels. The strip's worst setup at ss lies in lane 0's complex
multiply (``u_cmul.sum_im[54]``), and its worst hold at ff is the input
port ``samp_data[11]`` into ``u_ingest.write_data[11]``. The derivative's
worst setup at ss is again in a lane's multiply (lane 1,
``re_sum_r[33]``), and its worst hold at ff a scan input between two
ingest sample registers.

The strip's thinnest item is the reset's recovery at ss, +0.036 ns into
the spare flop ``spare_c31_dff1`` (release 2.0: +1.12 ns on the reset's
recovery, section 6.6). The core reset's synchronizer
(``u_core_reset.stage[1]``) is placed at the west end of the channel, at
x = 316 um on the bank 0 channel tap, and its net reaches the spare flop
of cluster 31 at x = 3,034 um through 33 repair buffers, 8.85 ns from
the synchronizer's output to the flop's reset pin. The same item reads
+2.229 ns on the derivative, whose core is 1,474 um narrower.

Sign-off's other clock items pass with margin on both levels: port skew
0.182 ns (strip) and 0.230 ns (derivative) against 0.5 ns at ss, and
the tree's slew at tt 142 ps and 130 ps against 150 ps. The own clock
check passes in both modes at every corner. At ss it reads an insertion
of 3.462 ns on the strip and 3.466 ns on the derivative, against the
3.5 ns budget.

``make clock-skew-pairs`` (scripts/clock_skew_pairs.py) was run on each
level's sign-off folder, in the functional mode at ss. On both levels
the earliest sink is a lockup latch at its falling edge and the latest a
read capture register behind a late gate, the same register at which the
read hold margin is smallest ("Chilkat-CCE sky130 SRAM read timing",
section 6.3), and no timed path joins the two. The derivative's
sign-off figure is 0.622 ns. Sign-off holds no bar on it, and the own
check's skew, which the 0.6 ns target applies to, is 0.398 ns. The table
below gives both levels.

.. list-table:: Clock skew at ss, clk, release 2.1.1 layouts
   :header-rows: 1

   * - figure
     - strip
     - 2:1 derivative
   * - sign-off ``clock_skew_ns``
     - 0.556 ns
     - 0.622 ns
   * - earliest pin, latency
     - ``scan_lockup_1_5/GATE_N``, falling edge, 2.742 ns
     - ``scan_lockup_1_1/GATE_N``, falling edge, 2.678 ns
   * - latest pin, latency
     - ``g_bank[1].u_bank.cap0[9]``, late branch, 3.297 ns
     - ``g_bank[1].u_bank.cap1[47]``, late branch, 3.301 ns
   * - without lockup latches
     - 0.439 ns
     - 0.471 ns
   * - without late branches
     - 0.547 ns
     - 0.549 ns
   * - without lockup latches and late branches
     - 0.431 ns
     - 0.398 ns
   * - own check, spread of every sink
     - 0.439 ns
     - 0.471 ns
   * - own check, skew with the planned lateness
     - 0.431 ns (0.15 ns late)
     - 0.398 ns (0.15 ns late)
   * - sinks (sign-off, own check)
     - 8,712, 8,728
     - 8,720, 8,736

The lines below were printed on the strip's sign-off folder.

.. code-block:: text

   clock_skew_ns   0.555575   clock_latency_ns 3.040802
   all (the figure)                                       8712   0.5556
   without lockup latches                                 8655   0.4391
   without late capture branches                          8193   0.5473
   without either                                         8143   0.4308
   late capture gates: 68, 519 clock pins behind them (519 of them among the sinks)
   setup scan_lockup_1_5 -> g_bank[1].u_bank.cap0[9]$_DFF_P_: none
   hold  scan_lockup_1_5 -> g_bank[1].u_bank.cap0[9]$_DFF_P_: none

7. Commands
===========

The figures of sections 2 to 5 were produced by the commands below,
from the project's root, where R stands for the build folder of run 12
and the place-and-route tool runs through the make environment.

.. code-block:: text

   COMPARE_VIEW=signoff COMPARE_CORNER=ss COMPARE_DB=$R/final.odb \
     COMPARE_SPEF=<sign-off parasitics>/ss_100C_1v60.spef COMPARE_OUT=OUT/so_ss \
     <tool> scripts/timing_compare.tcl          # and tt, ff
   COMPARE_VIEW=flow COMPARE_ROUTER_EXTRACTION=1 COMPARE_DB=$R/final.odb \
     COMPARE_OUT=OUT/before <tool> scripts/timing_compare.tcl
   COMPARE_VIEW=flow COMPARE_DB=$R/final.odb COMPARE_OUT=OUT/after \
     <tool> scripts/timing_compare.tcl
   COMPARE_VIEW=route COMPARE_DB=$R/route.odb COMPARE_OUT=OUT/route \
     <tool> scripts/timing_compare.tcl
   COMPARE_VIEW=signoff COMPARE_CORNER=ss COMPARE_DB=$R/route.odb \
     COMPARE_OUT=OUT/so_route_ss <tool> scripts/timing_compare.tcl
   python3 scripts/timing_compare.py --reference OUT/so_ss OUT/so_tt OUT/so_ff \
     --other OUT/before
   TAP_CORNER=ss TAP_DB=$R/final.odb TAP_SPEF=<sign-off parasitics>/ss_100C_1v60.spef \
     TAP_OUT=OUT/r11_ss.tsv <tool> scripts/tap_slack.tcl   # and tt, ff
   python3 scripts/tap_slack.py --rst OUT/r11_{ss,tt,ff}.summary.tsv
   signoff run signoff/cce.toml -D flow=build/review3 --only slack,clocks,electrical \
     --out build/review3-so -j 4
   make BUILD=build/review3 THREADS=1 check-clocks

Section 6 used the commands below, where R13 is run 15's build folder,
R20 run 16's and T the trial's, with the slow corner's Liberty and the SRAM's run-time
view in TABLE_LIB_SS and TABLE_SRAM_LIB.

.. code-block:: text

   TABLE_DB=R13/signoff/cce/layout/final.odb TABLE_SPEF=R13/.../ss_100C_1v60.spef \
     TABLE_PERIOD=12.5 TABLE_SLACK_MAX=3.0 TABLE_OUT=r13_12.5.json \
     <tool> scripts/period_table.tcl               # and TABLE_PERIOD=10.0
   TABLE_IDEAL=1 TABLE_DB=T/place.odb TABLE_SPEF= TABLE_PERIOD=10.0 \
     TABLE_SLACK_MAX=0.5 TABLE_OUT=t20_place.json <tool> scripts/period_table.tcl
   TABLE_DB=T/cts.odb TABLE_SPEF= TABLE_PERIOD=10.0 TABLE_SLACK_MAX=0.5 \
     TABLE_OUT=t20_cts.json <tool> scripts/period_table.tcl
   python3 scripts/period_table.py --old r13_12.5.json --new r13_10.0.json \
     --old-period 12.5 --new-period 10.0 --label "Release 1.3 layout" \
     --also "trial placed=t20_place.json:0.5" --also "trial after tree=t20_cts.json:0.5"
   TABLE_DB=R20/signoff/cce/layout/final.odb TABLE_SPEF=R20/.../ss_100C_1v60.spef \
     TABLE_PERIOD=10.0 TABLE_SLACK_MAX=3.0 TABLE_OUT=r20_10.0.json <tool> scripts/period_table.tcl
   python3 scripts/period_table.py ... --also "release 2.0 layout=r20_10.0.json:3.0"

8. Open items
=============

The following were not changed or not checked in this review.

* The final stage and the trial ECO's final stage extracted with the
  router's extraction when this review was written. Both now use
  extract_corners (commit 468f08e), and the ECO and final stamps list
  flow/extract.tcl; the power budget document gives the new margins.
* The ECO stage reads hold on input ports up to 0.025 ns better than
  sign-off at ff (section 2.3), inside its hold margin of 0.05 ns. The
  SDC helper's choice of reference register over three corners was not
  changed.
* Slew and capacitance in the flow's views were not compared with
  sign-off's pin by pin, so their margins stay.
* The sequencer's data path of section 4 is 2.6 ns longer than in
  release 1.0 by synthesis of the gated RTL. The repairs of the base
  shorten it (+1.614 ns at u_seq.rd1_addr[16]), but its source was not
  changed: the RTL is frozen and synthesis was outside this review.
* Each extraction of the ECO stage takes about 70 s, four to six times
  a run.
* Power, IR drop, DRC and the other sign-off checks were not run on the
  base of section 5.
* The strip's release 2.1.1 layout keeps +0.036 ns of recovery at ss
  into ``spare_c31_dff1`` (section 6.9). The core reset's net and the
  place of its synchronizer were not changed.
* Section 6.9 reads sign-off's slack, clocks, electrical and frozen
  groups run alone on the release 2.1.1 layouts. The full sign-off of
  both layouts is run 19's.
