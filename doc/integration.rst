Scawtite-TRG integration notes
==============================

Scawtite-TRG is delivered as a hard block of the acquisition chip. It is a 2:1
rectangle whose size is set by the first synthesis (about 2,630 x 1,315 um of
core in the specification's estimate, see the README). Its pins lie on three
edges: the sample bus on the south edge facing the ADC deserializer, the
trigger and the readout stream on the north edge facing the timebase and the
acquisition memory, and AXI4-Lite, clocks, resets and scan on the west edge.
It uses Metal1 to TopMetal1 and leaves TopMetal2 to the chip. The ports and
registers are specified in *Scawtite-TRG interface*, and the design behind
them in *Scawtite-TRG specification*.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 16 16 68

   * - Port
     - Frequency
     - What the chip must provide
   * - ``clk_sample``
     - 115 MHz
     - The deserializer's word clock. The sample bus is launched on it.
   * - ``clk_lite``
     - 57.5 MHz
     - ``clk_sample`` divided by two, with rising edges aligned at the two pins
       within 50 ps.
   * - ``clk_readout``
     - 100 MHz
     - Any source. It is asynchronous to the other two.

The block times every path between ``clk_sample`` and ``clk_lite`` as
synchronous, with ``clk_lite`` defined as a divided clock on its own pin. Any
skew between the two pins therefore adds directly to the paths between the
domains. Keep it within 50 ps, the hold uncertainty that the block is signed
off with. A larger skew must be added to the block's uncertainty and the block
timed again.

Port delays count from the mean clock arrival at the block's registers, so the
chip balances its neighbours' clocks to that arrival. The clock insertion
delay of each tree is in the Liberty model (not produced yet).

In scan shift drive all three clock ports from one 50 MHz source. The chains
cross between clock trees through lockup latches, so the skew between the
three pins needs no tighter control than half a shift period.

Resets
------

Each reset port is active low and passes through a two-stage synchronizer in
its own domain, which asserts and releases the reset on that domain's clock.
At power-up, assert all three resets together with every clock running, and
hold each one for at least four cycles of its own clock.

.. list-table::
   :header-rows: 1

   * - Reset
     - Clock
     - Shortest assertion
   * - ``rst_sample_n``
     - ``clk_sample``
     - 4 cycles, 34.8 ns
   * - ``rst_lite_n``
     - ``clk_lite``
     - 4 cycles, 69.6 ns
   * - ``rst_readout_n``
     - ``clk_readout``
     - 4 cycles, 40 ns

The four cycles let each other domain see a reset before the counts that cross
to it are cleared. The resets can be released in any order. The AXI4-Lite port
accepts its first access in the first ``clk_lite`` cycle after both the lite
and the sample domain are out of reset, and the sample word that counts as
word 0 follows the release of ``rst_sample_n`` as the interface specification
states. After power-up each reset can be asserted alone, also in mid-traffic,
with the effects that the interface specification gives. In normal operation
tie ``scan_en`` and ``scan_mode`` to 0. With ``scan_mode`` at 1 the reset
ports act on the flip-flops without their synchronizers.

Port timing
-----------

The input and output delays of the interface specification are the chip's
share of each cycle. The block's share is what is left after the setup
uncertainty, and it covers the path from the pin to the first flip-flop, or
from the last flip-flop to the pin.

.. list-table::
   :header-rows: 1

   * - Interface
     - Clock
     - Chip (ns)
     - Block (ns)
   * - sample bus in
     - ``clk_sample``
     - 3.9
     - 8.695 - 3.9 - 0.261 = 4.53
   * - trigger out
     - ``clk_sample``
     - 4.35
     - 8.695 - 4.35 - 0.261 = 4.08
   * - AXI4-Stream out, ``m_axis_tready`` in
     - ``clk_readout``
     - 4.0
     - 10.0 - 4.0 - 0.3 = 5.7
   * - AXI4-Lite in and out
     - ``clk_lite``
     - 8.7
     - 17.391 - 8.7 - 0.522 = 8.17

Both minimum delays are 0 ns. An input must not change before the clock
reaches the block's registers, and a neighbour that captures an output must
need no hold time beyond that arrival. The drivers and loads assumed for the
neighbours are listed in *Scawtite-TRG specification*, section "Port
environment". A neighbour that drives more weakly, or a route that loads more,
must be checked against the block's timing model.

Pins and layers
---------------

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Count
     - Layer
   * - south
     - ``smp_data``, ``smp_valid``
     - 257
     - Metal4
   * - north
     - ``trig_*``, ``m_axis_*``
     - 185
     - Metal4
   * - west
     - ``s_axil_*``, ``clk_*``, ``rst_*_n``, ``scan_*``
     - 130
     - Metal3

The north and south pins lie within the western 1,200 um of their edges,
above and below the block's logic. The south pins follow channel order, with
channel 0 at the west. On the north edge the trigger pins lie west of the
stream pins. The exact order and positions are in the pin order file and the
LEF (both not produced yet). Signals inside the block use Metal1 to Metal5,
and the abstract blocks Metal1 to TopMetal1 over the whole block. The chip can
cross the block on TopMetal2 only.

Power grid
----------

The block has one supply pair, ``VDD`` and ``VSS``, at 1.2 V nominal. Inside
the block the grid uses Metal1 rails, Metal5 straps from east to west and
TopMetal1 straps from north to south, which are the block's supply pins. The
SRAMs' array supply is joined to ``VDD`` inside the block.

The chip's TopMetal2 straps are expected to cross the block from east to west
at a 150 um pitch, and the chip places TopVia2 wherever they meet the block's
TopMetal1 straps. The pitch and width of the TopMetal1 straps are set by the
block's power-grid script and appear in the LEF (not produced yet).

The static IR-drop limit is 3% per rail, and the drops of the two levels add.
The limit is therefore shared.

.. list-table::
   :header-rows: 1

   * - Level
     - Share
     - At 1.2 V
     - Measured from
   * - block
     - 2%
     - 24 mV
     - the TopMetal1 straps to the cell rails
   * - chip
     - 1%
     - 12 mV
     - the supply pads to the block's TopMetal1 straps

The block's power at the sustained workload, and its IR report, are not
produced yet.

Hand-off views
--------------

The Makefile builds every view of both the frozen and the ECO database. None
of them is produced yet.

.. list-table::
   :header-rows: 1
   :widths: 24 56 20

   * - View
     - Contents
     - Status
   * - GDS
     - the routed block merged with the SRAM layouts
     - not produced yet
   * - LEF
     - abstract with pins, supply straps and obstructions
     - not produced yet
   * - Liberty
     - timing model at the slow, typical and fast corners, each written in a
       session of its own
     - not produced yet
   * - netlist
     - gate-level Verilog with the scan chains stitched
     - not produced yet
   * - SPEF
     - extracted parasitics at each corner
     - not produced yet
   * - SDC
     - the block's constraints by mode, for timing the block in the chip
     - not produced yet
   * - pin order
     - every pin with its edge, layer and position
     - not produced yet
   * - reports
     - timing and IR reports at sign-off
     - not produced yet

The kit's late update
---------------------

The kit's late update lands after the block is signed off. It bans the
AND-OR-invert cells with four or more inputs and the two longest delay cells,
and raises Metal1 to Metal5 wire capacitance by 10%. The block is updated by
an ECO on the frozen database, which keeps the outline, the pins and the SRAM
placement. The ECO's LEF and pin order therefore match the frozen ones, and
its netlist, SPEF, Liberty and reports replace the frozen ones. Apply the same
don't-use list and the same capacitance scaling at the chip level, so that the
block's timing model and the chip's extraction agree.
