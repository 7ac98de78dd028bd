==============================================
Scan shift and four-state reset checks
==============================================

Both checks ran on two layout netlists: the one the final stage writes
(``build/flow/final.v``, routed) and one that the router wrote from
``build/flow/cts.def``. The RTL took only the reset check. Every run used
the kit's functional cell models with a 1 ns delay on flops and latches, in
the simulator's four states. The commands were ``make check-scan``,
``make check-xprop`` and their fault targets, with ``SCAN_NETLIST`` or
``XPROP_NETLIST`` set to the CTS DEF for the second netlist.

1. Scan shift
=============

Each chain was traced back from its ``scan_out`` through buffers and
inverters to ``scan_in``. The simulation then shifted 1,242 cycles of a
seeded random pattern (longest chain plus 64) through all eight chains at
50 ns, with ``scan_en`` and ``test_mode`` high and both resets held high.
The SRAM macros were black boxes with their outputs tied low. Every
``scan_out`` matched its ``scan_in`` delayed by exactly the traced length
in every cycle checked. The table below gives the chains of the final
netlist. The CTS netlist has the same lengths and latches.

.. list-table:: Chains of the final netlist
   :header-rows: 1

   * - chain
     - clock
     - flops
     - lockup latches
     - cycles checked
     - result
   * - 0
     - clk
     - 1177
     - 1
     - 65
     - pass
   * - 1, 2
     - clk
     - 1178
     - 0
     - 64
     - pass
   * - 3 to 6
     - clk
     - 1178
     - 1
     - 64
     - pass
   * - 7
     - ring_clk
     - 267
     - 0
     - 975
     - pass

Every one of the 8,512 flops is a scan flop on exactly one chain, which
agrees with the placed floorplan check. The last lines of the run on the
final netlist were::

   SCAN PASS  8 chains, 1242 shift cycles
   scan check  build/simchecks/scan/netlist.v, 1242 cycles, four states, 3.7 s

2. Scan faults
==============

``make check-scan-faults`` writes two faulty copies of the final netlist
into ``build/simchecks/scan_faults`` and passes only if the check fails on
each with the expected message. In the first copy, the scan enable of one
flop of chain 2 is tied low, so the flop takes its functional data in
shift::

   chain 2: scan enable of \u_xbar.pv_value[186]$_DFFE_PP_ tied low
   2         1178       64  FAIL  first wrong cycle 1178: expected 0, got x
   SCAN FAIL  1 of 8 chains shift wrong

In the second copy, the scan inputs of two flops of chain 3 are swapped.
Chain 3 then shortens to 785 flops and the rest close on themselves. A
shorter chain still shifts correctly, so the trace's count of flops on no
chain is what catches the fault, before any simulation::

   chain 3: scan inputs of \u_ingest.sample[0][11][3]$_DFFE_PP_ and \u_ingest.sample[0][6][12]$_DFFE_PP_ swapped
   SCAN FAIL  393 of 8512 scan flops on no chain, first \u_ingest.sample[0][0][13]$_DFFE_PP_ (a closed loop of 393 flops)
   PASS  the scan check failed on both faulty netlists

3. Reset
========

The testbench runs in functional mode with every input idle and
``cmp_ready`` high. Registers start unknown. Both resets are unknown at
time 0 and fall at 1 ns, before the first clock edge, because the design's
assertions are not disabled while the reset is unknown. They stay low for
400 ns, the minimum of both in the specification, with ``clk`` at 12.5 ns
and ``ring_clk`` at 50 ns running, and then 400 ``clk`` cycles follow.
Every control output is sampled in the middle of both phases of its clock
from 2 ns on. ``cmp_data`` is data and is checked only while ``cmp_valid``
is high, so it may stay unknown otherwise. The SRAM model drives its read
data unknown after every edge, as expected.

.. list-table:: Reset check results
   :header-rows: 1

   * - design
     - result
     - unknown outputs
     - run time (s)
   * - RTL
     - pass
     - none
     - 0.3
   * - final netlist
     - fail
     - ``scan_out[6:0]``
     - 0.6
   * - CTS netlist
     - fail
     - ``scan_out[6:0]``
     - 1.3
   * - RTL copy without the ``cmp_last`` reset (``make check-xprop-faults``)
     - fail, as required
     - ``cmp_last``
     - 0.9

The run time of the CTS netlist includes writing it from the DEF. The
netlist runs reported::

   XPROP  scan_out is unknown (0xxxxxxx) at 9.4 ns
   XPROP FAIL  1 unknown control outputs

In functional mode each ``scan_out`` carries the last flop of its chain.
Chains 0 to 6 end on data registers without reset (for example
``\g_bank[0].u_bank.cap0[25]``, which captures SRAM read data, and
``\u_out.cmp_data[28]``), and all seven were still unknown after the 400
cycles. Chain 7 ends on ``ring_out_frame``, which is reset. The RTL ties
``scan_out`` low, as the interface specification states, so the netlist
differs from the RTL at these pins in functional mode. ``samp_ready``,
``cmp_valid``, ``cmp_last``, ``ring_clk_out``, ``ring_out_frame`` and
``ring_out_data`` were known from the first sample on in the RTL and in
both netlists.

The fix belongs to the scan step and was not made here. An AND of each
chain's last flop with ``scan_en`` ahead of ``scan_out`` (eight cells)
holds the pins low in functional mode, as in the RTL. Ending each chain on
a flop with reset would also make them known, but they would still toggle
with the data. Until one of them is made, ``make check-xprop`` fails on
the netlist.

4. Not covered
==============

The scan check covers shift only: no capture cycle and no test patterns.
Wires have no delay and flops switch 1 ns after their clock, so hold
across the lockup latches and skew in shift are left to timing sign-off.
The SRAM macros are black boxes in shift. Only one pattern seed was run.
The reset check applies both resets together, from an unknown start
state, and not each reset alone or from a random state.
