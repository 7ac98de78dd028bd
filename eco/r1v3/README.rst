==============================
Release 1.3 metal-only change
==============================

This folder holds the patch logic of release 1.3's metal-only ECO on
release 1.2's layout. Both current bases, release 2.0's strip and release
2.1's derivative, already hold this change, so the ECO stages refuse it
there at the difference stage; ``eco/none`` is the empty change for a
no-change run, and a new change goes in a folder of its own. The change itself (the OUT_STALLS register at 0x06
and the revision 0x0002) is in main's RTL and top testbench since commit
ed45758, which applied the former ``rtl.patch`` and ``tb.patch`` of this
folder unchanged; the patches were removed after that. The change, its
cells and its taps are described in "Chilkat-CCE change request for
release 1.3".

1. Patch logic
==============

``patch_logic.sv`` (module ``cce_eco_r1v3``) is the change written on the
base's existing nets: register outputs, the buffered ``cmp_ready`` input
and the old D nets of the answer registers go in, and the counter's next
state and the new D nets of the answer registers come out. The ECO's patch
stage (``make eco-patch``, ``flow/metal.mk``) synthesizes it on the masters
of the base's spare gates alone, and the map stage wires the result onto
the spares. The difference stage (``make eco-diff``) lists the registers
whose next state differs between the base's netlist and the release 1.3
netlist.

2. Unit benches
===============

The two unit benches of the change (``cce_out_stalls_tb.sv`` and
``cce_regs_stalls_tb.sv``) have moved to ``tb/unit/`` beside the other
unit benches, and ``tb/unit/run.sh`` runs them in CI on main's RTL. They
are described in "Chilkat-CCE top-level testbench", section 10.

3. After release 2.0
====================

From release 2.0 on, the ECO's base is release 2.0's layout, which was
laid out from the RTL that already holds this change. This folder stays as
the form that the next metal-only change's patch logic takes, and
``make eco-release`` does not apply it to the new base.
