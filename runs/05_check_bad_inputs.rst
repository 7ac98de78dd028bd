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

check_macro_hold.py on the routed layout of run 06 with every capture
register's clock made 1.0 ns later (--extra-capture-latency 1.0), which
models a tree that clocks the capture registers well after their
macros::

   ss    512   -0.577  g_bank[1].u_bank.cap0[63]$_DFFE_PP_/D
   tt    512   -0.346  g_bank[1].u_bank.cap0[62]$_DFFE_PP_/D
   ff    512   -0.243  g_bank[1].u_bank.cap0[27]$_DFFE_PP_/D
   FAIL: ss g_bank[1].u_bank.cap0[63]$_DFFE_PP_/D short by 0.577 ns; ...

It exited 1. Without the added latency the same layout passes with
0.423 ns to spare at ss.

Two faults of the checks themselves were found on the way. The hold check
first demanded 512 capture registers and failed on a netlist where
synthesis had dropped four unread capture bits; it now judges every read
data pin that has a load, and follows the buffers that repair adds. The
clock check first counted an antenna diode on a clock net as a sink,
which read as 1.75 ns of skew; diodes are now left out of the sinks.
