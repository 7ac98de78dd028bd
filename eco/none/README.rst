===========================
Empty metal-only change
===========================

This folder holds a change that changes nothing. It is used for the
no-change run of the metal-only ECO stages on a new base: with it,
``make eco-release`` must give back the base layout with every cell, net
and mask layer as it was, so that a fault of the stages is not mistaken
for part of the next real change.

1. Files
========

The folder has the form of a change folder such as ``eco/r1v3``, with a
settings file of its own, as listed in the table below.

===================  ==========================================================
File                 Content
===================  ==========================================================
``patch_logic.sv``   Module ``cce_eco_none``, with no ports and no logic
``settings.tcl``     No taps, no sinks, no counter, and the revision kept at
                     release 2.0's value (0x0002); ``metal_change none``
===================  ==========================================================

The patch stage takes the module named ``cce_eco_`` followed by the
folder's name. The folder's ``settings.tcl`` replaces the values of
``flow/metal/settings.tcl``, which still hold release 1.3's taps, sinks,
counter and revision step (0x0001 to 0x0002).

2. Run
======

The run takes the release 2.0 base and the netlist synthesized from
main's RTL, which equals release 2.0's. Make's ``-k`` lets the mask and
spare reports run after the path report has stopped (section 3)::

    make -k eco-release ECO_DIR=eco/none ECO_BUILD=build/eco_none THREADS=4

With ``metal_change none`` the difference stage passes only when the
equivalence checker proves the two netlists equal and no register is
added or removed. The patch then has no cells, the map stage plans no pin
change and switches no revision bit, and the route stage routes no net.

3. Expected result
==================

The ECO's final DEF must hold the base's components and nets unchanged,
with the same routed wires, and every GDS layer must hold the base's
shapes. A difference in any of them comes from the stages themselves.

The path report of ``make eco-reports`` needs at least one pin change in
the plan, so it stops on this change (FLW 410), and the clock report,
which runs after it, is not made either.
