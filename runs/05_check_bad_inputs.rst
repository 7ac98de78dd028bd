=====================================
05 The flow's checks on bad inputs
=====================================

Each check was run once on an input made wrong on purpose, to see it
fail. The bad inputs were built in a scratch folder and not committed.

check_floorplan.py on the placed DEF of run 02 with bank 0's real macro
mirrored (N written as FS)::

   FAIL  orientation R0 north, MX south 0:FS/FS 1:N/FS 2:N/FS 3:N/FS
   FAIL: orientation R0 north, MX south

It exited 1. On the unchanged DEF every target passed.

check_macro_hold.py on the routed layout with every capture register's
clock made 1.0 ns later (--extra-capture-latency 1.0), which models a
tree that clocks the capture registers well after their macros: see the
lines recorded below once the run is done.
