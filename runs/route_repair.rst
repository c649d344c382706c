Timing repair after routing
===========================

Repair at global route
----------------------

The flow's timing at global route read setup -3.66 ns and hold -0.89 ns, with
clock nets in the crowded strips beside the bank columns read up to 1 ns late
(3.06 ns against 1.43 ns once routed). Hold repair there, with a 0.15 ns
margin, strung nine delay cells on one path, and routed setup on
``clk_readout`` fell to -0.19 ns. Repair at global route is skipped. Timing is
repaired after the clock tree and again after detailed routing, on extracted
wires.

First sign-off timing on the routed layout
------------------------------------------

.. list-table::
   :header-rows: 1

   * - Failure
     - Before
     - Fix
     - After
   * - ports with no buffer
     - 8 (``scan_in``)
     - an own buffer on each, kept from repair
     - 0
   * - pins over the 1.5 ns slew limit
     - 67
     - post-route repair aims at 0.95 ns, because sign-off reads long nets 1.5
       to 1.6 times slower than the router's estimate
     - 3
   * - clock pin slew at typical
     - 26 pins, 236 ps
     - changed with the routed repair, not by a single setting
     - pass
   * - hold at the fast corner
     - -0.118 ns, 68 endpoints
     - routed hold margin from 0.03 to 0.15 ns
     - +0.016 ns

The three slew misses left are on long nets between the two pin channels that
go round the banks, where the placer put read multiplexers of one column in the
other column's channel. They are open.

Global route had no hard overflow, but 6,431 tracks over the derated capacity
on 2,457 edges, worst 137% in the gap beside the state table, 0.9% of the die
above 100%. Raising the capacity of the strips beside the columns changed
nothing, and keeping the window manager's registers in the spine made global
routing fail (GRT-0116 at 481%). Detailed routing converged with 0 violations.
