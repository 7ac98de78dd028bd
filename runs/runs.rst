=========
Flow runs
=========

Each run that decided something is listed below with the furthest stage
it reached. Slacks are the flow's own figures at ss in the functional
mode (setup) and at ff (hold), with scan_en free and estimated or
extracted parasitics; none is a sign-off figure. Area is the standard
cell and macro area from the layout tool's report, without fill.

.. list-table:: Runs
   :header-rows: 1

   * - run
     - stage
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area (um2)
   * - 01 scratch netlist, clock trunk
     - clock tree
     - 0.000
     - 0.000
     - +0.100
     - not run
     - not run
     - 2,530,430
   * - 02 first full placement
     - placement
     - 0.000
     - 0.000
     - -0.004
     - not run
     - not run
     - 2,964,819
   * - 03 gated clock branches
     - clock tree
     - 0.000
     - 0.000
     - +0.102
     - not run
     - not run
     - 2,968,380
   * - 04a bands 80 um
     - global route
     - 
     - 
     - 
     - 235% peak, stopped
     - not run
     - 2,969,267
   * - 04b bands 30 um, lower reserve
     - GDS
     - 0.000 (-0.942 before repair)
     - 0.000 (-23.953)
     - +0.099
     - 1978 tracks over reserve, none over capacity
     - 0
     - 2,969,267
   * - 06 RTL of 49,462 cells, trunk dont_touch
     - GDS
     - 0.000 (+0.205 at global route)
     - 0.000
     - +0.110
     - 959 tracks over reserve, none over capacity
     - 0
     - 2,959,317
   * - 08 RTL of 49,203 cells, forwarding, scan gates, port buffers
     - GDS
     - -19.304 (scan_en to scan_out[7], flow analysis only)
     - -26.451
     - +0.123
     - 362 congested edges in the report, none left at detailed route
     - 0
     - 2,952,397
   * - 08 leaf trees bounded in slew and skew
     - GDS
     - -19.798 (scan_en to scan_out[7], flow analysis only)
     - -33.100
     - +0.138
     - 352 congested edges in the report, none left at detailed route
     - 0
     - 2,959,952
   * - 07 first whole sign-off (layout of 00:15)
     - sign-off
     - +0.776 (sign-off, all modes and corners)
     - 0.000
     - +0.097
     - none left at detailed route
     - 0 (KLayout deck)
     - cells 629,860 (sign-off figure, macros apart)
   * - 09 second whole sign-off (layout of f4b3966)
     - sign-off
     - +0.855 (sign-off, all modes and corners)
     - 0.000
     - +0.120
     - none left at detailed route
     - 0 (KLayout deck)
     - cells 626,247 (sign-off figure, macros apart)
   * - 10 clock tree below the trunk (scratch copy of run 08's netlist)
     - GDS
     - flow's own clock check only
     - 
     - 
     - none left at detailed route
     - 0
     - not recorded
   * - 11 release sign-off (commit 52b5dc6)
     - sign-off
     - +1.213 (sign-off, all modes and corners)
     - 0.000
     - +0.079
     - none left at detailed route
     - 0 (KLayout deck)
     - cells 638,743 (sign-off figure, macros apart)
   * - 12 release 1.1 sign-off (commit 07f610a)
     - sign-off
     - +0.133 (sign-off, all modes and corners)
     - 0.000
     - +0.072
     - none left at detailed route
     - 0 (KLayout deck)
     - cells 614,857 (sign-off figure, macros apart)
   * - 13 trial metal-only ECO of release 1.3 on the first spare base
     - sign-off, trial configuration
     - -5.642 (sign-off of the trial, ss)
     - not recorded
     - +0.043
     - none left at detailed route
     - 0 (KLayout deck)
     - patch of 135 spares, no cell added
   * - 14 release 1.2 sign-off (commit da7c640)
     - sign-off
     - +1.413 (sign-off, all modes and corners)
     - 0.000
     - +0.071
     - none left at detailed route
     - 0 (KLayout deck)
     - cells 646,609 (sign-off figure, macros apart), 2,084 spares
   * - 15 release 1.3 sign-off, metal-only ECO on release 1.2 (commit
       a3c8d27)
     - sign-off
     - +1.419 (sign-off, all modes and corners)
     - 0.000
     - +0.072
     - none left at detailed route
     - 0 (KLayout deck)
     - 158 spares used, no cell added, moved or resized; 562 nets
       rerouted, no clock net

   * - 16 release 2.0 sign-off, the 100 MHz grade from the RTL (commit
       760e4e0)
     - sign-off
     - +0.274 (sign-off, all modes and corners, 10.0 ns)
     - 0.000
     - +0.073
     - none left at detailed route
     - 0 (KLayout deck)
     - cells 655,908 (macros apart), 1,760 spares

   * - 17 release 2.1 sign-off, the strip as in 2.0 and the 2:1
       derivative from the RTL (commit 01f78b3)
     - sign-off
     - strip +0.274, derivative +0.309 (sign-off, all modes and corners,
       10.0 ns)
     - 0.000
     - strip +0.073, derivative +0.084
     - none left at detailed route
     - 0 (KLayout deck), both levels
     - cells 655,908 and 648,341 (macros apart), 1,760 and 1,880 spares

   * - 18 top testbench with the restored ring monitor (commits 3c3bb07
       and 9ad4b57)
     - simulation
     - not run
     - not run
     - not run
     - not run
     - not run
     - none; 9 of 9 runs in both simulators and the sign-off bench
       check, a STATUS reset fault caught

   * - 19 release 2.1.1 sign-off, both levels from the RTL of 9ad4b57
       (commit 310e0ba)
     - sign-off
     - strip +0.036 (recovery; register setup +0.119), derivative
       +0.662 (sign-off, all modes and corners, 10.0 ns)
     - 0.000
     - strip +0.064, derivative +0.087
     - none left at detailed route
     - 0 (KLayout deck), both levels
     - cells 653,337 and 648,045 (macros apart), 1,720 and 1,800 spares

Records 07, 09, 11, 12, 14, 15, 16, 17 and 19 are whole sign-off runs; their slack is sign-off's, with
extracted parasitics at every mode and corner.
