==========================================
Chilkat-CCE sky130 floorplan and clocking
==========================================

1. Outline
==========

The block is a strip between the receiver bank to the south and the
reconstruction engine to the north. Its die is a 4:1 rectangle with the
long edges north and south, and the core sits inside it with a margin of
about 10 um. The die is sized first, because a 4:1 core with a margin of
more than 8 um gives a die outside 4:1 by more than 1%.

With a die of width 4h and height h and a margin m, the core area is
(4h - 2m)(h - 2m). It must hold the standard cells after scan insertion
and the eight macros at the starting utilization u = 0.45, so h is the
positive root of

.. code-block:: text

   4 h^2 - 10 m h + 4 m^2 - (A_cells + A_macros) / u = 0

This sizing was used up to release 1.1, whose hand-off layout then fixed
the outline: from release 1.2 on, the die and core are the figures of
section 9 and no longer follow the netlist. The table below gives the
release 1.1 sizing that they come from.

.. list-table:: Outline of release 1.1, fixed from release 1.2 on
   :header-rows: 1

   * - figure
     - value
   * - die
     - 5036.48 x 1259.12 um (4.000)
   * - core
     - 5015.84 x 1234.88 um, from (10.12, 10.88)
   * - starting utilization u
     - 0.45

The core edges lie on the site (0.46 um) and row (2.72 um) grid, and taps,
the clock tree, repair and spare cells come on top of the starting
utilization.

2. Macro placement
==================

Each bank has two macros at the same x: the real part (macro 0) in the
north row, unrotated (R0), and the imaginary part (macro 1) in the south
row, mirrored about x (MX). Neither is rotated, because the macros' supply
pins are vertical met4 stripes that the horizontal met5 straps must cross.
Port 0 (din0, dout0 and most of addr0) lies on the macro's bottom edge in
R0 and its top edge in MX, so both rows face port 0 onto the centre
channel. Port 1's read data (dout1) faces the band between each row and
the core edge.

Banks 0 and 1 lie west of the centre region and banks 2 and 3 east of it.
Banks 0 and 3 are flush with the core's short edges, since rows shorter
than 14 um beside a macro would get no tap. Banks 1 and 2 border the
centre region, so that the crossbar paths from the nearer banks are short;
the gap between the two banks of a half takes what the strip leaves over.
The flow finds the macros by their master and reads the bank and macro
index from the instance name (g_bank[b] and g_macro[m]).

The table below derives the widths across the strip.

.. list-table:: Widths along x
   :header-rows: 1

   * - region
     - rule
     - width (um)
   * - macro column
     - macro width
     - 683.1
   * - centre region
     - lanes, pivot unit, sequencer, ingest and output unit at about 40%
       local density
     - 1100
   * - gap between the banks of a half
     - (core width - 4 x 683.1 - 1100) / 2, at least 60
     - 597.1

Heights follow from the core height. Across a macro column only the
bands and the centre channel carry horizontal wires, since the macros
block met1 to met4, and everything that the west banks exchange with the
centre region must pass bank 1's column (bank 2's in the east). The bands
are therefore kept to 30 um, which still holds the port 1 capture
registers in the first row beside their pins, and the centre channel
takes the rest (runs 04). The macro's top edge sits 0.8 um above a
multiple of 6.9 um, where the pins on the track grid route cleanly.

.. list-table:: Heights along y
   :header-rows: 1

   * - region
     - rule
     - height (um)
   * - north and south bands
     - at least 30, then the track grid
     - 33.3 and 35.7
   * - macro rows
     - macro height
     - 2 x 416.54
   * - centre channel
     - the rest, at least 60
     - 335.6

Rows stop 6 um short of every macro, which keeps the pins reachable and
the macro's supply ring clear. The gaps between the two banks of a half
carry soft placement blockages, so that centre logic does not spread
into them and their wires stay free. The ring node is fenced into the west end
of the centre channel (300 um long) next to the ring clock pin, so that
its clock tree stays local.

3. Read capture registers
=========================

The macro's read data comes after the falling edge and is valid for one
cycle. At ss and 12.5 ns, 6.25 - 0.58 (0.529 ns with the 10% derate) -
0.4 - setup - skew leaves about 4.3 ns from dout to the capture register;
at 10.0 ns the half cycle is 5.0 ns and about 3.0 ns remain. dout may
load no more than 27.5 fF. The Liberty's clock-to-output is a formula
estimate, and the kit's model gives 3 ns. The capture registers'
branches are therefore balanced after the latest clock group (section
6.1), as "Chilkat-CCE sky130 SRAM read timing" derives, by 0.15 ns on
both levels since release 2.1.1 (section 14). Release 2.0 used 0.25 ns
(section 12.1). After the first global placement every capture
register is moved to the first row outside the macro's halo, centred on
its data pin, and fixed there. The read data then leaves the macro on a
wire of a few microns, and the register's output carries the crossbar
path toward the lanes.

4. Pins
=======

Pins are on met2 (north and south edges) and met3 (west and east edges).
The core clock pin is at the centre of the south edge. The table below
gives the edge and range of each group. Up to release 1.1 the pin placer
chose each pin's place within its range; from release 1.2 on, every pin
has the fixed layer and rectangle of section 9.

.. list-table:: Pin plan
   :header-rows: 1

   * - ports
     - edge
     - range
   * - clk, rst_n, samp_*
     - south
     - centre +- 400 um
   * - cmp_*
     - north
     - centre +- 400 um
   * - ring_clk, ring_rst_n, ring_in_*, scan_in*, scan_en, test_mode
     - west
     - full height less 20 um at each end
   * - ring_clk_out, ring_out_*, scan_out*
     - east
     - full height less 20 um at each end

5. Power grid
=============

The grid has met1 rails on every row, vertical met4 straps over the cell
area and horizontal met5 straps over the whole core. The met5 straps cross
the macros' vertical met4 vccd1 and vssd1 rings, where vias join them, and
reach the die's west and east edges as the block's supply pins for the
chip's grid. Signals use met1 to met4 only.

.. list-table:: Straps
   :header-rows: 1

   * - layer
     - direction
     - width (um)
     - pitch (um)
   * - met1
     - horizontal, rails
     - 0.48
     - 2.72
   * - met4
     - vertical, cell area only
     - 1.6
     - 54.4
   * - met5
     - horizontal, whole core
     - 3.2
     - 54.4

The static drop is budgeted as follows. With an estimated 100 mW at the
typical corner (logic plus 4 mW for each of the eight macros), the supply
carries about 56 mA. The 22 met5 straps of each net are fed at both ends,
each carrying about 2.5 mA over 5.03 mm at about 0.009 ohm/um, so the
worst drop in a strap is I R / 8, about 14 mV (0.8% of 1.8 V). The met4
straps, rails and vias add about as much again, well inside 3% per rail.
Sign-off models the chip's feed points as sources at both ends of each
met5 strap, not as the whole strap set.

6. Clock tree
=============

6.1 Core clock
--------------

The clock enters at the centre of the south edge. A root inverter drives
a repeated route up to the centre channel, where the centre inverter
feeds four hubs: west and east along the channel, north and south into
the centre region. Every trunk stage is a clkinv_16, at most 800 um from
the last, and each route has an even number of them. The trunk runs on
met3 and met4, the layers of every clock net.

.. list-table:: Taps of the trunk
   :header-rows: 1

   * - tap
     - place
     - sinks
   * - clk_tap_nw, _ne, _sw, _se
     - quarter points of the centre region's north and south halves
     - free registers of the centre region
   * - clk_tap_bank<b>_channel
     - middle of the macro column, in the channel
     - port 0 registers of bank column b in the channel
   * - clk_tap_bank<b>_north, _south
     - middle of the column, in the band, reached through the gap on the
       side toward the centre
     - macro clock pins and port 1 registers of the column
   * - clk_gate_hub_north_<c>, _south_<c>
     - four columns across each half of the centre region
     - clock gates of the centre region, nearest first
   * - clk_tap_bank<b>_<place>_gates
     - beside the tap whose input it shares
     - clock gates outside the centre region

Each clock gate of the RTL is split by the flow. Its registers are cut
at the middle of the longer side of their box until each part holds at
most 96 registers within 160 um, and each part gets its own copy of the
gate at its middle, on the same enable and test enable. The 57 gates of
the RTL become about 270 copies, none of which spans more than 160 um.
Signoff's equivalence check proves the copies. A gate copy in the centre
region hangs on the nearest gate hub. One outside it hangs on a twin of
its macro column's tap, an inverter on the tap's input net, so that a
delay cell put in front of the tap for the tap's own registers leaves
the gated branches alone. A twin reaches its gates through one level of
buffers over at most eight gates within 300 um.

Below every tap and gate copy the flow builds a clustered tree: one leaf
buffer per cluster of at most 28 clock pins within 120 um, and above
them clkbuf_16 buffers over at most six children within 300 um, so that
the largest group is two levels deep. A gate copy always drives leaf
buffers, never registers. Each leaf buffer that drives registers alone
takes the smallest of clkbuf_4, clkbuf_8 and clkbuf_16 whose edge stays
within 0.16 ns at ss, which keeps the clock pins below 150 ps at tt
(0.18 ns gave 141 ps). The ring clock's tree is left to the tree
builder.

The groups are balanced twice. After the tree is built, the mean latency
of every group is measured at ss on estimated wires, and delay cells go
in front of the early groups' taps or gates until all lie within 0.20 ns
of the latest. With about 270 gate copies a tolerance of 0.12 ns took
more than 500 delay cells, each of which toggles at every edge. In front
of a tap's clkinv_16 only cells of drive 2 or more are used. The estimate prices the long trunk routes up to 0.26 ns
slow and the short clock nets up to 0.18 ns fast against extraction, so
the ECO stage measures the groups again on extracted wires and puts the
delay cell whose delay comes nearest to each remaining deficit beside
the tap or gate. Every clock net is then marked dont_touch, so later
repairs leave the tree as built.

The targets at ss are at most 3.5 ns of insertion and 0.6 ns of skew over
every register and macro clock pin, and the SDC's 0.5 ns slew limit on
every pin of the tree. Skew is taken between arrivals midway between
early and late. The macro read hold condition of section 7 also binds the
tree.

The budget below splits the insertion of the latest path at ss. The
measured figures are read off the extracted layout of run 08 (its third
rebuild, 4.575 ns) and of the closure layout. The layout of run 09
(4.176 ns) was not kept; it had the same trunk and gate branches as run
08 with the tree builder's leaf trees unbounded.

.. list-table:: Insertion budget of the latest path at ss, ns
   :header-rows: 1

   * - stage
     - budget
     - run 08
     - closure layout
   * - clock pin to root input
     - 0.20
     - 0.16
     - 0.16
   * - root and route up to the centre inverter (615 um, two stages)
     - 0.55
     - 0.53
     - 0.50
   * - hub driving four to six routes
     - 0.35
     - 0.32
     - 0.32
   * - channel and band route to the farthest tap (four stages)
     - 1.05
     - 0.45 (nearer tap)
     - not on the path (centre tap)
   * - tap inverter
     - 0.15
     - 0.29
     - 0.31
   * - balance delay on the latest path
     - 0.30
     - 1.05
     - 0.72
   * - clock gate (gated groups only, in place of route and tap)
     - 0.50
     - not on the path
     - not on the path
   * - tree below the tap or gate
     - 0.80
     - 1.77 (five levels)
     - 1.23 (three levels)
   * - total
     - 3.40
     - 4.575
     - 3.236

In run 08 the latest path ran to the bank 1 channel tap, whose 618 pins
had a five-level tree from the tree builder, and carried 1.05 ns of
balance delay because the gated groups set the latest mean (4.43 ns
before balance). A single gate drove up to 2,049 registers, and its
tree was six levels deep. On the closure layout the latest path runs to
the north-west centre tap, whose 743 pins spread far enough to need a
third level, and carries the two balance cells that lifted it to the
gated groups. The far bank taps reach their band registers at about
3.2 ns through four trunk stages and two tree levels.

The project's clock check gave the figures below on the closure layout
of release 1.0 and on the release 1.1 layout (run 12), in both modes
alike. The gates of release 1.1 put a clock gate on most paths, which
the budget above allows for. The latest path of run 12 ends below the
register block's gate, on the twin of the bank 1 channel tap, and
insertion stays 0.11 ns inside the target.

.. list-table:: Core clock on the released layouts, extracted
   :header-rows: 1

   * - corner
     - insertion (ns), 1.0 / 1.1
     - skew (ns), 1.0 / 1.1
     - tree slew (ns), 1.0 / 1.1
   * - ss_100C_1v60
     - 3.236 / 3.391
     - 0.386 / 0.466
     - 0.457 / 0.478
   * - tt_025C_1v80
     - 1.865 / 1.911
     - 0.241 / 0.266
     - 0.272 / 0.279
   * - ff_n40C_1v95
     - 1.267 / 1.292
     - 0.187 / 0.193
     - 0.200 / 0.198

6.2 Ring clock
--------------

The ring clock's tree stays inside the ring node at the west end of the
channel. ring_clk_out leaves from that branch: its buffer sits at the ring
node and drives the east pin through a repeated route along the channel,
as the ring output data does, so both arrive at the east edge together.

7. SRAM read hold at the capturing edge
=======================================

The macro's dout goes invalid after the rising edge that follows the
read, which is the edge at which the capture register loads. The timing
analysis launches dout from the falling edge, so its hold check cannot
see this. The flow's own check requires at every corner, for every
capture register

.. code-block:: text

   capture clock (late) - macro clock (early) + register hold + 0.05 < hold after rise

The Liberty has only falling-edge arcs on dout, so the hold after the
rising edge comes from the macro's simulation model (1.0 ns, a value the
model itself calls arbitrary). The figure is therefore an estimate.

8. Scan
=======

Every flop is swapped for its scan twin after the floorplan. After the
first global placement the flops are stitched by location into eight
chains. Chains 0 to 6 take the core clock's flops, grouped by clock gate,
ordered west to east and in alternating 200 um columns within a group,
and cut into equal lengths. Chain 7 takes the ring clock's flops. A
dlxtn lockup latch, clocked by the launching flop's clock, joins two
clock gates' branches. No chain ends on a synchronizer's first stage.
scan_en reaches every scan enable through a buffer tree built by repair.

The last flop of a chain drives its scan_out port through an AND2 cell
with scan_en, one cell per chain (scan_out_gate_0 to scan_out_gate_7).
The last flop may have no reset, so without the gate the port would be
unknown in functional mode until the first clock. With the gate every
scan_out is 0 while scan_en is low, as the RTL has it.

9. Fixed outline and pins
=========================

From release 1.2 on, the die, the core and every signal pin are fixed
figures that belong to the integrator. They are release 1.1's hand-off
layout, and they no longer follow the synthesized cell area of section 1.
The table below gives them.

.. list-table:: Fixed outline
   :header-rows: 1

   * - figure
     - value
   * - die
     - 5036.48 x 1259.12 um, from (0, 0)
   * - core
     - (10.12, 10.88) to (5025.96, 1245.76) um, 454 rows of 10904 sites
   * - signal pins
     - 143

Pins stay on the edges and layers of section 4. Each is one rectangle on
the die edge, as the following table lists by edge.

.. list-table:: Fixed pin shapes
   :header-rows: 1

   * - edge
     - layer
     - rectangle, um
     - pins
   * - south
     - met2
     - 0.28 x 2.0 (clk)
     - 1
   * - south
     - met2
     - 0.14 x 0.485
     - 68
   * - north
     - met2
     - 0.14 x 0.485
     - 35
   * - west
     - met3
     - 0.8 x 0.3
     - 21
   * - east
     - met3
     - 0.8 x 0.3
     - 18

The figures are generated by scripts/outline_table.py from release 1.1's
final DEF (SHA-256 9979fe336f0f...) into two committed files: the
floorplan's table flow/settings/outline.tcl and sign-off's start layout
signoff/outline_1v1.def. Each names the DEF by its SHA-256. The build
reads only these files, and `make outline-table OUTLINE_DEF=FILE` writes
them again from another hand-off. The floorplan creates every pin with
exactly its listed layer and rectangle, and it stops with an error if a
port of the netlist has no entry or an entry has no port. The macro
columns and rows follow from the core as in section 2, and the met5 feed
points of sign-off's drop analysis are those of release 1.1.

Sign-off's frozen check holds pins, pin order and outline against the
start layout. A pin moved 5 um along its edge in a copy of the final DEF
is seen to fail it (fault moved_pin).

10. Spare cells
===============

From release 1.2 on, the base layout carries spare cells, so that a late
change can be made in metal alone. Spares are placed by the flow after the
first global placement (flow/spares.tcl) and, for the planned release 1.3
change, in spare sites beside the registers that the change taps
(flow/spare_sites.tcl). doc/generated/spares.rst, written by
scripts/spare_map.py from the release layout, lists every cluster with its
place, its cells by kind and the units within reach.

10.1 Grid clusters
------------------

Grid clusters lie on a 12 x 3 grid of about 418 x 412 um over the core,
each on the free footprint nearest its grid cell's middle (not on macros,
their halos, the ring node's fence or the macro gap blockages). More are
added near the output unit and the register block until eight lie within
reach of each. Every grid cluster has the same mix, given in the
following table.

.. list-table:: Mix of one grid cluster (40 cells, 332.8 um2 with its two tie cells)
   :header-rows: 1

   * - kind
     - cell
     - count
   * - scan flop with reset
     - sdfrtp_1
     - 4
   * - inverter
     - inv_2
     - 4
   * - NAND, NOR
     - nand2_1, nor2_1
     - 4, 6
   * - AND-OR-invert, OR-AND-invert
     - a21oi_1, o21ai_1
     - 3, 3
   * - AND-OR
     - a21o_1
     - 2
   * - XOR, mux
     - xor2_1, mux2_1
     - 4, 2
   * - buffers of two drives
     - buf_2, buf_8
     - 1, 1
   * - hold delay
     - dlygate4sd3_1
     - 2
   * - antenna diode
     - diode_2
     - 2
   * - tie
     - conb_1
     - 2

The reach is set by slew rather than delay. Extracted wires of release
1.1 give 10.2 fF and 162 ohm per 100 um on met2 and 13.4 fF and 27 ohm on
met3; the wire's own RC is under 1 ps per 100 um, and the driver's load
delay counts (about 0.11 ns per 100 um for an sdfrtp_1 output, 0.035 ns
for buf_2 and 0.27 ns for the rising edge of nor2_1 at ss). A path of a
spare flop, a wire of 450 um, four spare gate levels, a second wire of
450 um and a spare flop meets 12.5 ns at ss with 6.9 to 7.9 ns of slack
(1.0 ns of uncertainty and skew allowed), so timing does not bound the
reach. The SDC's 1.0 ns slew limit does: an sdfrtp_1 output drives about
470 um within it, a nor2_1 about 150 um. The reach is therefore 450 um,
and legs longer than 150 um go through a spare buffer. Every register of
the release layout lies within 410 um of a cluster's middle.

10.2 Spare sites of the planned change
--------------------------------------

The change request of release 1.3 (change request document) needs a
16-bit counter of 14 logic levels and an AND-OR gate on each answer
register's D input. A trial ECO on grid clusters alone spread the counter
over eleven clusters and missed setup at ss by 5.6 ns (run record 13).
Spare sites hold the change's cells twice over, each site kind with a
fixed mix, as the table below gives.

.. list-table:: Spare sites
   :header-rows: 1

   * - site
     - place
     - mix
   * - counter site, four parts with a tie pair each
     - beside START (u_regs.start), leaning toward the output unit,
       placed with the grid clusters
     - 32 sdfrtp_2, 60 nand2_2, 70 nor2_2, 24 o21ai_2, 8 a21oi_2,
       16 xor2_2, 24 inv_2, 16 buf_8, 4 buf_2, 2 dlygate4sd3_1,
       2 diode_2
   * - answer sites
     - beside each group of answer registers (u_regs.core_rdata[15:0],
       u_regs.core_ok), placed after the timing-driven placement
     - two a21o_1 for each register, one buf_2, a tie pair
   * - tap sites
     - beside each register that the read decode taps (access state,
       request synchronizer, ring address and write flag)
     - one buf_8 for each register, a tie pair
   * - link sites
     - beside the cmp_valid register and the cmp_ready input buffer
     - one buf_8 each, a tie pair

The counter's flops are of drive 2, since a count bit drives its scan
successor, up to five gates and a buffer. The timing-driven placement
moves START after the counter site is placed, by about 100 um in the
trial layouts.

10.3 Connections and protection
-------------------------------

Every gate input of a cluster is tied to one of its two tie cells (net
spare_cNN_lo or spare_cNN_hi), and gate outputs stay open. A spare flop
has D tied low, SCE on scan_en, RESET_B on the register block's reset net
and CLK on the root clock as a free register, and is stitched into scan
chains 0 to 6 by location, so that the scan check and the shift simulation
run through it and a flop that an ECO uses stays scanned. The clock pins
hang on free leaves of the core tree rather than on a gated branch: the
register block's gated branch sets the worst insertion, and the free
leaves near each cluster have room. A tap or gate whose sinks spread over
more than 250 um drives them through leaf buffers, since a band tap that
drove four spare flops over 900 um of net gave them 155 ps of clock-pin
slew at tt.

Spare gates, tie cells and tie nets are dont_touch from placement on, and
the flops from the route stage on (the clock tree builder moves their
clock pins). The placement stage checks that each cluster keeps its two
tie cells, and the final stage checks every spare against the record
written at placement (master, place, orientation, protection and ties);
that check was seen to fail on a moved, a resized, a re-tied and a removed
spare.

10.4 Revision bits
------------------

The ID register's bits 15:0 (revision) come each from a tie cell of its
own, u_regs.g_revision[i].u_bit._1_ (conb_1), whose single load is the ID
read logic. Bit i uses the HI or LO output, and a metal change moves the
net to the cell's other output. The tie cells and their nets are held from
placement on. The RTL keeps each bit in a kept instance of
cce_revision_bit, so that no kit cell appears in the RTL.

11. Metal-only ECO of release 1.3
=================================

Release 1.3 is release 1.2's layout with metal changed only. Every cell,
placement, fill cell and tap, the met5 grid and the clock tree's cells
stay as release 1.2 has them, and the change of "Chilkat-CCE change
request for release 1.3" is wired onto spare cells and two revision tie
cells. The stages are in ``flow/metal.mk`` and ``flow/metal/``.

11.1 Base
---------

The base is release 1.2's layout, made again from commit da7c640 (not
from a tag, which a new checkout may lack) in ``build/base`` by that
commit's own flow, at 8 threads whatever the caller gives, one stage at a
time. After each stage its file is compared with release 1.2's SHA-256
(``flow/settings/base_1v2.sha256``) and the build stops at the first one
that differs, so that the ECO is laid on the released layout or on none.
The final DEF must read 93c25f690c03. A checkout without the commit (a
shallow clone) stops with a message that a full clone is needed. The
check was seen to fail on a copy of the base folder with one byte of
place.def changed (it names place.def and passes synth.v and
floorplan.def), and the full-clone message was seen in a clone made with
``--depth 1``. The base's own content stamps redo a stage only when its
inputs change. The rebuilt base's GDS carries other time stamps than
release 1.2's hand-off GDS (SHA-256 d6bb1c127973), and a comparison of
merged shapes found all 53 layers of the two the same.

11.2 Stages
-----------

The stages below run in ``build/flow``, each with its own content stamp.

.. list-table:: Stages of the metal-only ECO
   :header-rows: 1
   :widths: 18 82

   * - stage
     - work
   * - synthesis
     - the release 1.3 RTL, as for a full layout; the reference of the
       difference and the netlist that sign-off's equivalence reads
   * - difference
     - the base's netlist against the release 1.3 netlist, register by
       register; the 16 registers of ``u_out.stall_count`` are added and
       the ID's read logic and the answer registers' D nets differ
   * - patch
     - ``eco/r1v3/patch_logic.sv`` synthesized on the masters of the base's
       spare gates alone
   * - map
     - the patch's cells onto free spares and the revision onto the tie
       pins (``scripts/eco_map.py``): the counter's flops into one site, the
       gates of its next state near them, a gate that drives a counter
       flop onto a spare of drive 2, the answer gates beside their
       registers; the changed nets lose their wires
   * - route
     - the changed nets routed with the clock nets held (11.3), antennas
       by metal bridges and then by spare diodes
   * - final
     - the spares left checked against release 1.2's record, the final
       database, DEF and netlist, extraction by sign-off's extractor and a
       GDS written without time stamps
   * - reports
     - the patch's paths and the design's worst paths beside the base's,
       every clock sink's latency against the base, the clock nets'
       wiring, the masks that differ, the spares left, the revision read
       back from the tie cells

11.3 Held clock wiring
----------------------

The router moves regular nets near its work to make way, clock nets
included, and neither FIXED wires nor dont_touch stop it. For the route,
every clock net (a net whose driver the timer finds in a clock network;
the tree builder leaves most of them typed SIGNAL) is turned into a
special net with its shapes as special wires. The router then treats
them as obstructions. The other nets keep their wires and may be moved
to make way. After the route the clock nets' DEF entries are taken from
the patched DEF unchanged, and the report stage fails if any clock net's
wiring differs from the base.

Three other ways were tried on this change. Holding every unchanged net
left the new nets too few tracks over the used spares, so they detoured
(46.8 mm of wire against 37.1 mm) and 38 pins broke the slew limit.
Letting go the signal nets over the used spares moved 1,356 base nets,
some to twice their length, with as many slew misses. A session read from
DEF with a full global route sent the counter's nets around the held
clock wires and missed setup by 0.36 ns. The incremental global route of
the stage keeps the base's routes and leads the new nets straight.

11.4 Spares after the ECO
-------------------------

Release 1.3 used 158 of the 2,084 spares and left 1,926, listed by kind,
cluster and unit in doc/generated/spare_reserve_1v3.rst, with the map of
doc/generated/spares_1v3.rst marking the used ones (both written by
``make eco-spares`` from run 15's layout). The counter site gave 96 of
its cells (its 16 flops of drive 2 among them), the answer, tap and link
sites 30 (the 16 a21o_1 gates among them), and seven grid clusters 32
gates and buffers. The table
below gives what the next change has within the 450 um reach of the
middle of the units it most likely touches.

.. list-table:: Free spares near each unit after release 1.3
   :header-rows: 1

   * - unit
     - clusters in reach
     - free spares
     - free flops
   * - u_regs (register block)
     - 19
     - 467
     - 48
   * - u_out (output unit)
     - 10
     - 304
     - 32
   * - u_seq (sequencer)
     - 8
     - 303
     - 32
   * - u_xbar (crossbar)
     - 5
     - 210
     - 24
   * - u_pivot (pivot unit)
     - 6
     - 170
     - 18
   * - u_ingest (ingest)
     - 2
     - 83
     - 8
   * - u_ring (register ring)
     - 13
     - 71
     - 8

12. Release 2.0 layout
======================

Release 2.0 is the 100 MHz grade (core clock 10.0 ns) and is laid out
from the RTL by ``make all``, in release 1.1's outline with its pins and
pin order (section 9). The floorplan, macro places, grid, trunk and tap
plan are those of sections 1 to 8. The layout keeps the grid clusters of
section 10.1 and no spare sites, since no change is planned. The
metal-only ECO stages of section 11 stand behind ``make eco-release``
with a build folder of their own, and ``make all`` and ``make signoff``
leave them out.

12.1 Read capture branches
--------------------------

The capture registers of the SRAM read data (the banks' ``cap0`` and
``cap1`` gates and their copies, 512 registers and the lockup latches on
their branches) are balanced after the latest clock group by an offset,
in the tree stage and again in the ECO stage's balance on extracted
wires (``clock_late_gates`` and ``clock_late_offset`` in
flow/settings/cts.tcl). This gives the read the margin that "Chilkat-CCE
sky130 SRAM read timing" asks for when the kit model's 3 ns
clock-to-output is scaled to ss. Release 2.0 used 0.25 ns, because an
offset of 0.30 ns put those branches at 3.508 ns of insertion at ss,
past the 3.5 ns budget. Since release 2.1.1 both levels use 0.15 ns
(section 14). The own clock check marks every sink behind these gates by
walking the tree, and lets them lie up to the offset after the rest at
the late end of the skew. At the early end they count as they are. The spread
over all sinks is reported beside it.

The table below gives the own check's figures on the release 2.0 layout
in the functional mode (the shift mode reads the same).

.. list-table:: Core clock on the release 2.0 layout, extracted
   :header-rows: 1

   * - corner
     - insertion (ns)
     - skew (ns)
     - spread (ns)
     - tree slew (ns)
   * - ss_100C_1v60
     - 3.494
     - 0.363
     - 0.507
     - 0.465
   * - tt_025C_1v80
     - 1.943
     - 0.260
     - 0.280
     - 0.283
   * - ff_n40C_1v95
     - 1.309
     - 0.197
     - 0.197
     - 0.205

The read hold at the capturing edge (section 7) falls from 0.712 ns on
release 1.3 to 0.432 ns at ss, 0.681 ns at tt and 0.785 ns at ff, at
``g_bank[1].u_bank.cap0``.

12.2 Spares
-----------

The layout holds 1,760 spare cells in 44 grid clusters, 14,644 um2 or
2.2% of the standard-cell area, and none is used. Every unit has at
least one cluster within the 450 um reach of the middle of its
registers, the output unit and the register block eight or more
(doc/generated/spare_reserve_2v0.rst, and the map of every cluster in
doc/generated/spares_2v0.rst, both written by the scripts of ``make
check-spares`` from run 16's layout). Every register lies within 412 um
of a cluster's middle.
At 10.0 ns the path of section 10.1 through two 450 um legs and four
spare gate levels keeps 4.4 to 5.4 ns of slack at ss, so slew still sets
the reach.

13. The 2:1 derivative
======================

Release 2.1 adds a second layout of the release 2.0 netlist, level
``cce_2x1``, for a slot of the strip's area in a 2:1 shape, with the
receiver bank to the south, the reconstruction engine to the north, the
register ring in on the west and out on the east. The strip, level
``cce``, stays as released. ``make LEVEL=cce_2x1`` selects the
derivative's settings in flow/settings_2x1, which are read after the
strip's and hold only what differs.

13.1 Outline and pins
---------------------

The die keeps the strip's core margins and area on the site and row
grid: a core of 7,700 sites by 645 rows (3,542.0 x 1,754.4 um) in a die
of 3,562.64 x 1,778.64 um, 6,336,654 um2 and an aspect of 2.003, against
the strip's 6,341,533 um2. scripts/outline_derive.py writes the outline
table flow/settings_2x1/outline.tcl from the strip's. Every pin keeps its
edge, layer, shape, order and spacing. The west and east pins keep their
offsets from the core's middle height, so the ring pins face the
channel. The north and south pins keep their offsets from the core's
middle and then move 166 um east together, so that the sample link's 69
pins (447 um) and the compression link's 35 pins are centred on the
core, where the links' logic lies, and the clock pin sits 166 um east of
the middle.

13.2 Macro arrangement trials
-----------------------------

Four bank columns of 683.1 um need 2,732 um of the 3,542 um core, which
leaves 810 um for the strip's centre region and the two gaps between the
banks of a half. The strip's 1,100 um centre region therefore does not
fit, and a column of four stacked macros (1,666 um) leaves 88 um for the
read ports' capture rows. Two arrangements that keep every macro
unrotated, with port 0 facing the channel and port 1 the band at the
core edge, were laid out:

* A, the strip's arrangement: banks 0 and 3 flush with the core's short
  edges, 61 um gaps between the banks of a half, and a 688 um centre
  region between banks 1 and 2 (``fp_centre_width`` 688).
* B, columns spread evenly: three equal gaps of 270 um
  (``fp_centre_width`` 269), each blocked beside the macro rows only
  (``fp_gap_blockage rows``), so that the channel stays whole.

Both have the same outline, pins, macro rows (853 um channel, 30 um
bands), power grid, spares and clock tree settings (section 13.4), and
the same netlist. Each ran the flow through placement and the clock tree
at 10.0 ns with scan flops, clock gates, the SDC's on-chip variation and
0.4 ns uncertainty, and then scripts/trial_route.tcl (``make
trial-route``), which runs the route stage's global route and its repair
and stops before detailed routing. The strip's figures come from the
same script on release 2.0's clock tree database. The crossbar nets are
those with a pin on a register of ``u_xbar``, measured by half-perimeter
after the repair. The latest clock arrival is the timer's at ss on
global-route parasitics; on the strip it reads 3.561 ns, against 3.494 ns
from the own clock check on its extracted layout.

.. include:: generated/trial_2x1_figures.rst

The table below gives each group of the timing review's trial table
(section 6.2 there) at global route before repair, with its worst slack,
failing endpoints and their total. An entry "> +0.5" means that no
endpoint of the group was below +0.5 ns.

.. include:: generated/trial_2x1_groups.rst

The pictures are runs/trial_2x1_a.png and runs/trial_2x1_b.png. In both
the logic gathers in the channel within about 1,100 um of the middle,
west of the middle in the first trials, when the pins kept the strip's
offsets, and around it once the links were centred.

13.3 Choice
-----------

B is taken. It meets setup at global route before repair (+0.073 ns,
against -0.023 ns for A and -0.381 ns for the strip), its crossbar's
longest net is 76 um shorter and its mean 2.4 um shorter, its wire is
the shortest, and its latest clock arrival is 60 ps earlier. A has 4
fewer gcell edges over the adjusted capacity, and both have free tracks
on every edge. In B the centre region is 270 um wide, so the link pins
lie partly over banks 1 and 2 and their wires reach the channel along
the 30 um bands and through the centre gap; global routing shows no
overflow there.

13.4 Clock tree
---------------

The derivative keeps the strip's tree (section 6): a root, a centre
inverter at the middle of the channel, hubs, taps, gate hubs, clustered
leaf trees and the balance of every group to the latest, with the read
capture branches late behind it (section 12.1). Its spans differ. The
root lies 873 um below the channel's middle instead of 620 um, and the
logic spreads over about 2,200 um of the channel instead of the strip's
1,100 um centre region. The tree was planned against a budget of 3.5 ns
at ss, about 3.2 ns for the latest group at the tree stage and the
planned 0.25 ns on top. The settings in flow/settings_2x1/cts.tcl were
set one cause at a time, from the tree stage's group latencies and the
clock paths of its latest groups:

.. list-table:: Tree plan of the derivative, at ss
   :header-rows: 1

   * - step
     - latest group at the tree stage
     - cause found in the clock paths
   * - the strip's settings
     - 3.99 ns
     - a column tap took 722 sinks and the channel's gates hung on
       column twins
   * - taps and gate hubs over the channel (``cts_region channel``)
     - 3.73 ns
     - the hub of each half drove 10 routes, 0.73 pF, 0.77 ns of slew
   * - region over the logic's 2,200 um, gate hubs on parents beside
       the centre at the hubs' parity, root below the pin, 1,100 um
       trunk steps, gate hubs driving up to 10 gates
     - 3.23 ns
     - the hubs drove six routes each, 0.54 to 0.57 ns of slew at ss
       on extracted wires
   * - a hub for each column and each quarter's taps, and a twin of the
       centre inverter
     - 3.18 ns
     - none; every clock net under 0.5 ns of slew

With that tree the own clock check read an insertion of 3.461 ns at ss on
the extracted layout. Holding the input ports' buffers through repair
(section 13.5) moved the placement, and the insertion rose to 3.516 ns,
set by the read capture branches, which then lay 0.25 ns after the
latest group. The lateness was derived for the strip: there the kit
model's 3 ns scaled to ss missed by 0.111 ns without it ("Chilkat-CCE
sky130 SRAM read timing", section 6). On the derivative's layout with
0.25 ns the same read met by +0.353 ns, so the derivative took 0.15 ns
(``clock_late_offset`` in flow/settings_2x1/cts.tcl). On the release 2.1
layout the read then met by +0.137 ns (break-even clock-to-output
3.910 ns), less than the strip's +0.257 ns, and the read hold at the
capturing edge was 0.371 ns at ss (scripts/sram_read.py on the release
layout). The own clock check read an insertion of 3.402 ns, a skew of
0.405 ns (spread 0.480 ns) and a tree slew of 0.436 ns at ss, every
corner and mode passing, with 98 ps of margin on the insertion against
the strip's 6 ps. Section 14 gives the figures of the release 2.1.1
layout.

13.5 Grid, ports, spares, ring node and scan
--------------------------------------------

The power grid is the strip's (section 5) on the derivative's die: met5
straps at the strip's pitch across the whole width, fed by the chip at
both ends of every strap on the west and east edges. The sign-off's
feed points in signoff/cce_2x1.toml are generated by
scripts/power_sources.py from the derivative's DEF. The ring node's fence
sits at the west end of the channel, beside the ring pins, which face
the channel, and the forwarded ring clock leaves it along the channel to
the east pins, as in the strip. The spare clusters lie on the strip's
grid of about 418 x 412 um over the derivative's core, and the scan
chains are stitched by location as in the strip (section 8).

In the derivative, repair removed the input buffer of ``ring_rst_n`` and
put the reset synchronizer's flops on the port's net, which sign-off's
port buffer rule fails. The input ports' buffers are therefore held
through every later repair (``pl_hold_port_buffers`` in
flow/settings_2x1/place.tcl). Output buffers stay free: held, the buffer
of ``ring_out_data[0]`` could not be moved or sized toward its pin and
left 1.59 ns of slew there.

14. Clock tree of the release 2.1.1 layouts
===========================================

Release 2.1.1 lays out both levels again from the RTL of issue 31, at
8 threads, with the floorplan, trunk and tap plan of sections 6, 12 and
13 unchanged. On the strip the new placement puts 526 registers of the
sequencer on the bank 1 channel tap, against 326 in release 2.0, and
their tree needs three leaf levels. The tree stage balanced that group
on estimated wires, but on extracted wires it is the latest group, with
a mean of 3.380 ns at the ECO stage's balance against 3.234 ns in
release 2.0. The capture branches, 0.25 ns after it, then reached
3.617 ns of insertion at ss, at ``g_bank[1].u_bank.cap0[41]``, and the
own clock check failed its 3.5 ns budget.

Two changes were tried from the same placement. The table below gives
the tree stage's and the ECO stage's latest group and the own check at
ss for each.

.. list-table:: Strip trials on the release 2.1.1 placement, at ss
   :header-rows: 1

   * - capture offset
     - balance tolerance
     - latest group, tree stage
     - latest group, ECO stage
     - insertion
     - skew
     - spread
     - own check
   * - 0.25 ns
     - 0.20 ns
     - 3.102 ns
     - 3.380 ns
     - 3.617 ns
     - 0.443 ns
     - 0.556 ns
     - fails
   * - 0.25 ns
     - 0.40 ns
     - 3.111 ns
     - 3.335 ns
     - 3.520 ns
     - 0.393 ns
     - 0.481 ns
     - fails
   * - 0.15 ns
     - 0.20 ns
     - 3.102 ns
     - 3.339 ns
     - 3.462 ns
     - 0.431 ns
     - 0.439 ns
     - passes

A wider balance tolerance leaves fewer delay cells in front of the early
groups but does not move the latest group far enough. The strip
therefore takes 0.15 ns, the derivative's offset since release 2.1
(``clock_late_offset`` in flow/settings/cts.tcl), and keeps the
tolerance at 0.20 ns. With 0.15 ns the read meets the kit model's 3 ns
scaled to ss by +0.089 ns on the strip and +0.077 ns on the derivative,
and the read hold keeps 0.557 and 0.372 ns at ss ("Chilkat-CCE sky130
SRAM read timing", section 6.3). The derivative's latest group at the
ECO stage is 3.365 ns.

The own check's figures on both release layouts are given below, in the
functional mode (the shift mode reads the same). Every corner passes on
both levels.

.. list-table:: Core clock on the release 2.1.1 layouts, extracted
   :header-rows: 1

   * - corner
     - insertion (ns), strip / 2:1
     - skew (ns), strip / 2:1
     - spread (ns), strip / 2:1
     - tree slew (ns), strip / 2:1
   * - ss_100C_1v60
     - 3.462 / 3.466
     - 0.431 / 0.398
     - 0.439 / 0.471
     - 0.442 / 0.481
   * - tt_025C_1v80
     - 1.971 / 1.944
     - 0.294 / 0.258
     - 0.294 / 0.260
     - 0.278 / 0.285
   * - ff_n40C_1v95
     - 1.330 / 1.322
     - 0.210 / 0.186
     - 0.210 / 0.186
     - 0.204 / 0.197

The insertion keeps 38 ps of margin on the strip and 34 ps on the
derivative. The ring clock reads 1.205 and 1.245 ns of insertion at ss,
with at most 17 ps of skew.
