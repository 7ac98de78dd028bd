===================================
Release 1.3 change, kept as patches
===================================

This folder holds the change planned for release 1.3 (the OUT_STALLS
register at 0x06 and the revision 0x0002) as patches against main. The
build of main never reads them, so the RTL and the locked testbench of
this release stay as they are. The change, its cells and its taps are
described in "Chilkat-CCE change request for release 1.3".

The patches are listed below.

.. list-table:: Patches
   :header-rows: 1
   :widths: 18 82

   * - file
     - content
   * - ``rtl.patch``
     - ``cce_out``: the stall counter ``u_out.stall_count`` (16 bits, on
       ``clk``, reset like its neighbours, cleared by ``start``) with new
       ports ``root_clk``, ``start`` and ``stall_count``. ``cce_regs``:
       port ``out_stalls`` and its read at 0x06, ``BLOCK_ID`` 0x0CCE0002,
       which sets the ``VALUE`` of ``g_revision[0]`` to 0 and of
       ``g_revision[1]`` to 1. ``cce``: the wiring between them.
   * - ``tb.patch``
     - top testbench: the new ID value and an OUT_STALLS case

1. Applying
===========

A patched copy is made in a build folder, never in the checkout. From the
repository root:

.. code-block:: sh

   patch -p1 --dry-run < eco/r1v3/rtl.patch
   mkdir -p build/trial/src
   git archive HEAD | tar -x -C build/trial/src
   patch -p1 -d build/trial/src < eco/r1v3/rtl.patch
   patch -p1 -d build/trial/src < eco/r1v3/tb.patch

Synthesis and the top testbench then run inside the copy:

.. code-block:: sh

   cd build/trial/src
   make BUILD=build/synth THREADS=4 synth
   signoff run signoff/cce.toml --only design,bench --out build/so -j 4

With ``rtl.patch`` alone the locked testbench fails on the ID read
(0x0CCE0002 where 0x0CCE0001 is expected), which ``tb.patch`` changes.

2. Renewing a patch
===================

A patch is made again whenever main changes a file that it touches, by
editing a copy from ``git archive HEAD`` and writing the difference with
``diff -u`` and the labels ``a/rtl/FILE`` and ``b/rtl/FILE``.

3. Testbench patch and unit test
================================

Besides the top testbench (the ID value, the reset value of OUT_STALLS and
the new run ``+test=out_stalls +case=job_k4 +seed=9``), ``tb.patch`` adds
that run to the bench entry of ``design.json`` and sets the ID value read
by the ring and sequencer unit benches. The ring unit bench drives the
register block's new ``out_stalls`` port with a fixed count (0x5A3C) and
reads it at 0x06, where it expected a refusal before.

The two unit benches of the change (``cce_out_stalls_tb.sv`` and
``cce_regs_stalls_tb.sv``) have moved to ``tb/unit/`` beside the other
unit benches, and ``tb/unit/run.sh`` runs them in CI on main's RTL. They
are described in "Chilkat-CCE top-level testbench", section 10.
