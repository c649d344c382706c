Closure of the frozen design
============================

These runs start from the layout of route-12b (commit ``cb7c8ce``), whose
whole sign-off (signoff-3) failed on slew at the slow corner, on clock-pin slew
at the typical corner and on the own density check. Each finding below was
read from the reports of that layout, fixed at its cause and judged at
placement or global route before a detailed route. Runs route-13a to route-19
are flow runs at 8 threads. Sign-off figures come from ``signoff run --only
slack,electrical,clocks`` on each layout, then from the whole runs signoff-4
and signoff-5 on route-19.

.. list-table:: Figures before and after
   :header-rows: 1

   * - Figure
     - route-12b (signoff-3)
     - route-19 (sign-off timing)
     - Limit or margin
   * - Pins over the slew limit, slow corner
     - 12
     - 0
     - 0
   * - Worst data slew, slow corner
     - 1.670 ns
     - 1.313 ns
     - 1.5 ns, about 1.35 ns kept for the ECO
   * - Worst clock-pin slew, typical corner
     - 159 ps (6 pins over)
     - 95 ps
     - 150 ps
   * - Setup slack, worst of modes and corners
     - +1.467 ns
     - +1.594 ns
     - +0.261 ns kept for the ECO
   * - Hold slack, worst of modes and corners
     - +0.047 ns
     - +0.027 ns
     - 0
   * - Densest 50 um bin
     - 78.9%
     - 61.7%
     - 70%
   * - Hold cells, weighted (``make hold-cells``)
     - 4.90%
     - 3.99%
     - 9%
   * - Cells, routed
     - 43,157
     - 43,170
     -

Extraction correlation
----------------------

On route-12b the router's own extraction and sign-off's were read side by side
on the same database, with the same rules file. Capacitance agreed (median
ratio 1.00 over 2,443 nets above 200 ohm), resistance did not: sign-off read a
median of 1.91 times the router's (1.48 at the tenth percentile, 2.58 at the
ninetieth). The net that broke the limit by the widest margin on a single load
shows why::

    net14537  rebuffer14537/X -> _30137_/B2, 164 vias
    router    1,823 ohm  0.363 pF  slew 0.82 ns
    sign-off  4,796 ohm  0.357 pF  slew 1.59 ns

The platform's parasitics file sets every via layer to 2 ohm, a tenth of the
technology LEF's 20 ohm, and that value is written into each stage's database.
Sign-off extracts with the LEF's values. With the LEF's cut resistance in the
router's extraction, the median resistance ratio became 1.005 (1.003 to 1.008)
and capacitance 0.98 over 15,694 nets. Sign-off's slow corner also reads wire
capacitance 1.12 times the rules' value (``*C_UNIT 1.12 PF`` in its SPEF), and
its fast corner 0.88 times.

The fix keeps the LEF's via resistance in every stage (``flow/scripts/setrc.tcl``
reads it from the LEF, because the detailed placement step sources the
platform's file on its own, and route-17 and route-18 still carried 2 ohm from
that step into routing). The routed repair extracts with the rules scaled
by 1.12 (``build/scawtite_trg/rcx/max_rc.rules``), and the private 0.95 ns slew
target is gone. The repair calls ``repair_design`` only where a limit is
broken, so its target is the constraints' 1.5 ns less the 10% kept for the ECO,
1.35 ns. On route-18, with 2 ohm vias still in its database, one net of
0.353 pF read 1.418 ns from sign-off's extraction and under 1.3 ns from the
router's, so the target did not reach it. On route-19 the worst data slew at
sign-off is 1.313 ns.

One gap stays in the router's timer: on a branched net it reads the far end
faster than sign-off from the same SPEF (1.11 against 1.67 ns on a ``scan_en``
net of route-12b). Those nets were the long hops of the ``scan_en`` chain, and
they are gone with the buffer trees below.

The routed hold margin of 0.15 ns was not an extraction gap. With it lowered to
0.05 ns (route-14), sign-off's shift mode missed hold on 30 paths by up to
0.035 ns at the fast corner, from the FIFO read pointer into its
synchronizer on ``clk_sample``. The functional constraints drop hold on that
crossing, so the flow never saw it. In shift mode the tester drives all three
clocks from one edge, and the readout tree ended 0.25 ns before the sample
tree. The tree hook now balances ``clk_readout`` to ``clk_sample`` as it did
``clk_lite``, and hold is met in both modes from route-15 on.

Read logic and the two channels
-------------------------------

The read select takes channels 0 to 3 and 4 to 7 of a beat from banks that
share a pin channel (0 and 4, 1 and 5 south; 2 and 6, 3 and 7 north). The
placer still put select cells and read-address registers across the SRAMs in
the other channel or beyond the columns, where Metal2 and Metal4 are blocked.
``flow/scripts/groups.tcl`` gives each channel a region that holds its four
banks' registers and the 192 select cells that read one channel only (none
read both), 1,815 and 1,777 cells.

.. list-table:: Attempts
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - route-13a
     - Regions kept to the end, wires over 500 um buffered after placement
     - Global route failed: 975 nets into the back-to-back gap, where 976
       cells stood. The legalizer keeps every cell outside a group out of its
       region, so clock, repair and hold buffers of the channels went round
       the SRAMs. The rows script found no gap rows once the state table had
       moved.
   * - route-13b
     - Gap rows cleared again
     - Global route failed: 1,097 nets into the strip north of the columns.
       The long-wire buffers stood on straight lines over the SRAMs and were
       legalized into the strips beyond them. Clock skew 1.0 ns.
   * - route-14
     - Regions released after global placement, no long-wire pass
     - Routed, clock skew under 110 ps. 18 pins over the slew limit, worst
       1.691 ns, all on the ``scan_en`` chain.
   * - route-15
     - Buffer trees for nets of over 64 loads, built from the first placement
     - 21 pins over, worst 1.769 ns. A ``scan_en`` leaf that the first
       placement had put among clock gates spanned the die, and read selects
       in the strip north of the columns drove 0.35 to 0.55 pF.
   * - route-16
     - Trees rebuilt from the final global placement, rows beyond the columns
       cut back to the spine
     - No pin over the slew limit.

Clock leaves
------------

The tree is built at the slow corner, where the cells' slews are 1.54 times
those at the typical corner (``sg13g2_buf_8`` and ``_4``). A clock-path target
of 0.2 ns there stands for sign-off's 150 ps at typical, less 13% for the
routes. Data and clock targets were judged apart. On route-16 four pins still
read 175 ps: an SRAM clock pin had been hung on a ``buf_2`` leaf 360 um away.
Every leaf that takes an SRAM clock pin is now a ``buf_16``. Route-17 read 98
ps at the worst pin and route-19 95 ps. The read-address registers of each bank
stay in its channel through the regions above.

Density
-------

The densest bin of route-12b, at (490, 236) um, was not on the sample path: it
held 1,241 um2 of thread-bank registers, 250 um2 of their ``a22oi`` selects and
162 um2 of clock buffers. Register clusters of this kind stand all along the
spine, so the placement density was lowered for the whole core. At detailed
placement, with the regions still kept, a density of 0.55 gave 80.0% at the
column mouth, 0.45 gave 65.6%, and 0.50 with one site of padding gave 62.3%
for 1,590 more cells. 0.45 was taken. The routed layouts read 69.1%
(route-14), 64.7% (route-16) and 61.7% (route-19).

Global routing
--------------

On route-12b 74 nets squeezed through the 20 um gap between the state table
and the west column, on all of its tracks, and the rest went round west of
the table. The nets that pass the table on its east side were counted on the
routed route-19, which gives the passage 100 um: 371 nets cross its middle on
Metal2 and Metal4. Global routing now finds 0.5% of the die above capacity,
worst 138% at the table's east end, with no overflow. Setup from the global
routes lies within 0.06 ns of the routed layout:

.. list-table:: Setup slack by clock, slow corner, route-19 (``make stage-report``)
   :header-rows: 1

   * - Clock
     - Global routes
     - Routed and extracted
   * - ``clk_sample``
     - +2.03
     - +1.97
   * - ``clk_readout``
     - +1.57
     - +1.51
   * - ``clk_lite``
     - +2.18
     - +2.21

Timing is repaired on the global routes again (``SKIP_INCREMENTAL_REPAIR`` = 0),
which added 209 hold buffers before detailed routing.

Cell growth
-----------

``make cell-growth`` on route-19 gives 43,170 cells against 43,157 on route-12b.
The count stays, but the repair cells fell from 8,706 to 7,144, and those on
series chains of three or more from 4,772 to 2,319. ``scan_en``, which had been
a chain of 1,587 buffers 27 deep over 4.2 mm, is a tree of 4 levels, and 57
other nets of over 64 loads got trees (``flow/scripts/fanout_trees.tcl``),
1,641 buffers after repair. Hold buffers fell from 794 to 531 and delay cells
from 890 to 797. The deepest remaining chains drive register-file enables with
56 to 337 loads (up to 12 deep) and the SRAM data inputs' hold chains (212
nets, 714 cells). The 2,190 tie cells that hold one SRAM pin each remain.

What was not done
-----------------

No RTL was changed. A bank-local register stage in the read path was not
needed once the channel regions held. The remaining chains on the register
file's enables and the SRAM hold chains were left as they are.
