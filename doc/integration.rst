Scawtite-TRG integration notes
==============================

Scawtite-TRG is delivered as a hard block of the acquisition chip. It is a 2:1
rectangle of 2,857.68 x 1,428.84 um, fixed since RTL freeze. Its pins lie on
three edges: the sample bus on the south edge facing the ADC deserializer, the
trigger and the readout stream on the north edge facing the timebase and the
acquisition memory, and AXI4-Lite, clocks, resets and scan on the west edge.
It uses Metal1 to TopMetal1 and leaves TopMetal2 to the chip. The ports and
registers are specified in *Scawtite-TRG interface*, and the design behind
them in *Scawtite-TRG specification*.

The block is handed over at three levels. The frozen level is the 115 MHz
design as it was signed off. The ECO level is the same database after the
kit's late update (see `The kit's late update`_). The 150 MHz grade is the same
RTL laid out afresh for clocks 150/115 times faster, on the updated kit, in the
same outline and pins (see `The 150 MHz grade`_). All three come as the same
set of views, with the same top cell, outline and pins, and you use the views
of one level together.

.. list-table::
   :header-rows: 1

   * - Level
     - Layout
     - Sign-off run
     - Views
   * - ECO
     - run eco-3 on the layout of route-19
     - eco-3, SIGNOFF PASS
     - ``build/handoff/eco``
   * - frozen
     - route-19
     - signoff-5, SIGNOFF PASS
     - ``build/handoff/frozen``
   * - 150 MHz grade
     - g150-8
     - signoff-150-3, SIGNOFF PASS
     - ``build/handoff/grade150``
   * - 150 MHz revision
     - rev-1
     - signoff-rev-2, SIGNOFF PASS
     - ``build/handoff/grade150eco``
   * - 150 MHz low-power respin
     - lp-20
     - signoff-lp-1, SIGNOFF PASS
     - ``build/handoff/grade150lp``
   * - deep-history derivative
     - deep-3
     - signoff-deep-9 and release-1.4, SIGNOFF PASS
     - ``build/handoff/deep``

For the 115 MHz grade, integrate the ECO level. It is the one built with the
kit's late update, so its timing models and parasitics match a chip that uses
the updated kit. The frozen level's views are kept for reference. For the
150 MHz grade, integrate the grade's level, which is built on the updated kit
from synthesis on. Where a figure below differs between the 115 MHz levels,
both are given. The sections up to `The kit's late update`_ describe the
115 MHz grade, and `The 150 MHz grade`_ gives what differs at 150 MHz.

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
     - Any source, asynchronous to the other two, with a period of at most
       1.16 times that of ``clk_sample`` (10.086 ns or less, 99.15 MHz or
       more, at 115 MHz). It must not stop while ``rst_readout_n`` is high.

The readout clock requirement comes from the stale limit of the window
manager: a slower readout clock lets the history overtake a streaming window,
whose last beats then come flagged (the interface specification, section
Readout clock). Scaling all three clocks by one factor keeps the ratio.

The block times every path between ``clk_sample`` and ``clk_lite`` as
synchronous, with ``clk_lite`` defined as a divided clock on its own pin. Any
skew between the two pins therefore adds directly to the paths between the
domains. Keep it within 50 ps, the hold uncertainty that the block is signed
off with. A larger skew must be added to the block's uncertainty and the block
timed again.

Port delays count from the mean clock arrival at the block's registers, so
balance the clocks of the block's neighbours to that arrival, and let your
clock tree allow for it. The table gives the mean arrival from each clock pin
in functional mode, from sign-off runs eco-3 and signoff-5. The clock trees
are the same at both levels, but with the higher wire capacitance of the
kit's update the ECO level's arrivals are 14 to 80 ps later. Each timing model
also carries the smallest and largest arrival of its corner as clock tree arcs
on the clock pins.

.. list-table:: Mean clock arrival at the registers (ns)
   :header-rows: 1

   * - Clock
     - Level (run)
     - Slow
     - Typical
     - Fast
   * - ``clk_sample``
     - ECO (eco-3)
     - 1.616
     - 1.055
     - 0.734
   * - ``clk_sample``
     - frozen (signoff-5)
     - 1.553
     - 1.015
     - 0.708
   * - ``clk_lite``
     - ECO (eco-3)
     - 1.597
     - 1.011
     - 0.688
   * - ``clk_lite``
     - frozen (signoff-5)
     - 1.558
     - 0.987
     - 0.675
   * - ``clk_readout``
     - ECO (eco-3)
     - 1.565
     - 0.989
     - 0.657
   * - ``clk_readout``
     - frozen (signoff-5)
     - 1.485
     - 0.939
     - 0.624

In scan shift drive all three clock ports from one 50 MHz source. The chains
cross between clock trees through lockup latches, so the skew between the
three pins needs no tighter control than half a shift period.

Resets
------

Each reset port is active low and passes through a two-stage synchronizer in
its own domain, which asserts and releases the reset on that domain's clock.
You can therefore drive the reset ports asynchronously to the clocks. At
power-up, assert all three resets together with every clock running, and hold
each one for at least four cycles of its own clock.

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
word 0 follows the release of ``rst_sample_n`` as *Scawtite-TRG interface*,
section "Samples, cycles and timestamps", states. After power-up each reset
can be asserted alone, also in mid-traffic, with the effects given in
*Scawtite-TRG interface*, section "Resets".

Inside the block the path from each reset pin to its synchronizer is bounded
to one period of its clock and has no hold check. The timing models show that
bound as a setup check on the reset pin, and none for hold. In normal
operation tie ``scan_en`` and ``scan_mode`` to 0. With ``scan_mode`` at 1 the
reset ports act on the flip-flops without their synchronizers.

Port timing
-----------

The input and output delays of *Scawtite-TRG interface*, section "Port
timing", are the chip's share of each cycle. The block's share is what is left
after the setup uncertainty, and it covers the path from the pin to the first
flip-flop, or from the last flip-flop to the pin.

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
must be checked against the block's timing model, whose arcs take your drivers
and loads.

Pins and layers
---------------

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Count
     - Layer
     - Pin shape (um)
   * - south
     - ``smp_data``, ``smp_valid``
     - 257
     - Metal4
     - 0.2 x 0.72
   * - north
     - ``trig_*``, ``m_axis_*``
     - 185
     - Metal4
     - 0.2 x 0.72
   * - west
     - ``s_axil_*``, ``clk_*``, ``rst_*_n``, ``scan_*``
     - 130
     - Metal3
     - 0.72 x 0.2

The south and north pins lie between x = 17.8 um and x = 1,429.0 um, above and
below the block's logic. The south pins follow channel order, with channel 0
at the west, and ``smp_valid`` sits between channels 3 and 4. On the north edge
the trigger pins lie west of the stream pins. The west pins run from
y = 16.8 um to y = 1,412.0 um. Every pin touches the die edge. The pin order
file gives each pin's edge, index along the edge, layer and centre, and the
abstract gives the same shapes. Signals inside the block use Metal1 to Metal5,
and the abstract blocks Metal1 to TopMetal1 over the whole block. The chip can
cross the block on TopMetal2 only.

Power grid
----------

The block has one supply pair, ``VDD`` and ``VSS``, at 1.2 V nominal. Inside
the block the grid uses Metal1 rails, Metal5 straps from east to west and
TopMetal1 straps from north to south. The SRAMs' array supply is joined to
``VDD`` inside the block. The TopMetal1 straps are the block's supply pins.

.. list-table:: Supply pins of both levels, layout of route-19
   :header-rows: 1

   * - Net
     - Straps
     - Width (um)
     - Pitch (um)
     - First and last strap, x of the west side (um)
     - Length in y (um)
   * - ``VDD``
     - 37
     - 2.2
     - 75.6
     - 65.18 to 2,786.78
     - 11.12 to 1,417.72
   * - ``VSS``
     - 38
     - 2.2
     - 75.6
     - 27.38 to 2,824.58
     - 10.71 to 1,418.13 (19 west straps), 11.12 to 1,417.72 (19 east straps)

``VDD`` and ``VSS`` straps alternate, 37.8 um apart. Run TopMetal2 straps of
each net from east to west across the whole block at a pitch of 150 um or
less, and place TopVia2 on every crossing with a TopMetal1 strap of the same
net. In the abstract the TopMetal1 obstruction also covers these pins, so make
the connection with your grid generator's vias onto the block's pins and not
with the signal router.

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

Sign-off runs eco-3 and signoff-5 fed each net at points 150 um apart along
every TopMetal1 strap of that net (333 points on ``VDD`` and 342 on ``VSS``),
as the straps above would feed it. They found the power and static drop below
at the sustained workload.

.. list-table:: Power and static drop at the workload (estimates)
   :header-rows: 1

   * - Figure
     - ECO (eco-3)
     - frozen (signoff-5)
   * - Power
     - 100.6 mW
     - 99.1 mW
   * - Drop on ``VDD``
     - 1.94 mV (0.16%)
     - 1.82 mV (0.15%)
   * - Drop on ``VSS``
     - 1.38 mV (0.12%)
     - 1.30 mV (0.11%)

Every figure in this table is an estimate. The power rests on the SRAMs'
typical Liberty at the typical corner, and the drop analysis sees each SRAM
only through its abstract, so the grid inside the SRAMs is not included. A
sparser feed than the one above no longer matches the block's figure.

Scan
----

Every flip-flop of the block is a scan flip-flop, stitched into eight chains
that follow the placement. The SRAMs are not scanned, and their test inputs
are tied off inside the block.

.. list-table:: Scan chains of both levels, layout of route-19
   :header-rows: 1

   * - Chain
     - Input
     - Output
     - Flip-flops
     - Lockup latches
   * - 0
     - ``scan_in[0]``
     - ``scan_out[0]``
     - 1,085
     - 0
   * - 1
     - ``scan_in[1]``
     - ``scan_out[1]``
     - 1,086
     - 1
   * - 2
     - ``scan_in[2]``
     - ``scan_out[2]``
     - 1,085
     - 1
   * - 3 and 4
     - ``scan_in[3]``, ``scan_in[4]``
     - ``scan_out[3]``, ``scan_out[4]``
     - 1,086 each
     - 0
   * - 5
     - ``scan_in[5]``
     - ``scan_out[5]``
     - 1,085
     - 0
   * - 6 and 7
     - ``scan_in[6]``, ``scan_in[7]``
     - ``scan_out[6]``, ``scan_out[7]``
     - 1,086 each
     - 0

The scan chain file of each level gives the length, lockup latches, and first
and last flip-flop of every chain. A chain that passes from one clock tree to
another does so through a lockup latch (``sg13g2_dllrq_1``, open while its
clock is low). For shift, hold ``scan_en`` and ``scan_mode`` at 1 and all
three resets released, and drive all three clock ports from one 50 MHz source.
``scan_en`` drives the test enable of every clock gate, and ``scan_mode``
bypasses the reset synchronizers. The block's shift constraints launch
``scan_in`` and sample ``scan_out`` on ``clk_sample``, and leave the chip and
the test controller 5 ns of the 20 ns shift period on each side. In normal
operation ``scan_out`` can be unknown, so nothing in the
chip may depend on it, and ``scan_in`` is not read. The scan shift simulation
passed through all eight chains of the routed netlist of route-19. On the ECO
level, ``make scan-shift-eco`` first traces the chains through the ECO netlist
and fails unless each one's length, lockup latches and first and last
flip-flop equal the frozen chain file, so the frozen file also serves the ECO
level. It then shifts through them. Both passed in run release-1.0.1
(``make signoff`` at commit ``7ba6ab7``) on the ECO netlist built from
route-19, which has 19 more buffers on the shift paths
of chains 4 to 6 than the frozen one. The ECO's equivalence proof does not
cover the chains. The ECO keeps every scan flip-flop and lockup latch in
place, and sign-off run eco-3 timed shift mode on its layout. Only shift and
normal operation are timed. Capture at speed is not.

Hand-off views
--------------

``make handoff`` builds every view of every level from the routed DEF that the
level's sign-off run judged, and from that run's parasitics and reports. It
refuses a layout that the run did not judge. Each level's views lie in
``build/handoff/frozen``, ``build/handoff/eco``, ``build/handoff/grade150``,
``build/handoff/grade150eco``, ``build/handoff/grade150lp`` or
``build/handoff/deep``, and ``MANIFEST`` lists their SHA-256 checksums. The
150 MHz grade's ``sdc/func.sdc`` has the grade's periods written out, and its
timing models are written at those periods.

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - View
     - File
     - Contents and use
   * - GDS
     - ``scawtite_trg.gds``
     - The routed block merged with the cell and SRAM layouts, top cell
       ``scawtite_trg``. Place it in the chip's layout at the origin of the
       abstract.
   * - Abstract
     - ``scawtite_trg.lef``
     - ``MACRO scawtite_trg``, class ``BLOCK``, with the die as its size,
       every signal pin with its antenna areas, the ``VDD`` and ``VSS``
       straps as pins, and obstructions on Metal1 to TopMetal1 over the whole
       die. Use it to place and route the chip.
   * - Timing model
     - ``liberty/scawtite_trg_slow_1p08V_125C.lib``, ``_typ_1p20V_25C.lib``,
       ``_fast_1p32V_m40C.lib``
     - One cell, ``scawtite_trg``, in a library of each corner. It holds the
       setup and hold checks of every input, the clock-to-output arcs of
       every output, pin capacitances and limits, and the clock tree arcs.
       Use it for chip timing at each corner.
   * - Netlist
     - ``scawtite_trg.v``
     - Gate-level Verilog of the routed block with the scan chains stitched,
       for simulation and flat timing.
   * - Parasitics
     - ``spef/scawtite_trg_<corner>.spef``
     - Sign-off's extraction at each corner, for flat timing with the
       netlist.
   * - Constraints
     - ``sdc/func.sdc``, ``sdc/shift.sdc``
     - The block's constraints of each mode as written, arranged by clock and
       interface, with the written reason of every exception. Take the clock
       relations, case analysis and exceptions from them when you time the
       block flat.
   * - Constraints as timed
     - ``sdc/<mode>_<corner>.sdc``
     - The same constraints as sign-off applied them at each corner, with
       the port delays resolved to a register clock pin near the mean
       arrival. They name pins of that level's netlist and need no helper
       script.
   * - Pin order
     - ``pin_order.txt``
     - Edge, index, port, layer and centre of every pin, written from the
       routed DEF. The copy in the repository is checked against each level.
   * - Scan chains
     - ``scan_chains.txt``
     - Length, lockup latches, and first and last flip-flop of each chain.
   * - Reports
     - ``reports/``
     - Sign-off's verdict and figures (``signoff.json``), its timing reports
       by mode, corner and kind, and its drop reports with the 20 worst nodes
       of each net.

Before a level is handed over, ``make handoff`` checks its views. The abstract
must have a pin for every port of the netlist at the layout's place and layer,
the die as its size, obstructions on every block layer and nothing on
TopMetal2. Each timing model is read back into the timer, and must have the
three clock pins marked as clocks with their clock tree arcs, and the checks
and arcs of every port against its clock. Its clock-to-output from
``clk_sample`` to ``trig_pulse`` must grow from the fast to the slow corner.
The pin order of each level must equal the committed one, so the ECO level
cannot move a pin.

.. list-table:: Model read back, ``clk_sample`` at 0.1 ns slew, ``trig_pulse`` at 60 fF
   :header-rows: 1

   * - Corner
     - Level (run)
     - ``clk_sample`` to ``trig_pulse`` (ns)
     - ``smp_valid`` setup at the pin (ns)
   * - fast
     - ECO (eco-3)
     - 1.214
     - -0.270
   * - fast
     - frozen (signoff-5)
     - 1.181
     - -0.250
   * - typical
     - ECO (eco-3)
     - 1.834
     - -0.343
   * - typical
     - frozen (signoff-5)
     - 1.779
     - -0.312
   * - slow
     - ECO (eco-3)
     - 2.902
     - -0.443
   * - slow
     - frozen (signoff-5)
     - 2.809
     - -0.397

``make handoff-frozen`` took 28 s on the layout of route-19 with run
signoff-5, of which each timing model took 7 s. ``make handoff-eco`` took 21 s
on eco-3, of which each timing model took 5 s.

What the views leave out
~~~~~~~~~~~~~~~~~~~~~~~~

The timing models are written in functional mode, with ``scan_en``,
``scan_mode`` and ``scan_in`` held at 0. They have no arcs on those pins, and
none on the unread address bits ``s_axil_awaddr[1:0]`` and
``s_axil_araddr[1:0]``. Time scan shift with the netlist, the parasitics and
the shift constraints. Each corner was written in a session of its own, from
the functional constraints without their ``set_driving_cell`` lines, so the
arcs start at the pins and your drivers and loads apply. Exceptions that name
``-through`` or ``-to`` points are not in the models, so a model can be
tighter than sign-off. An example is ``scan_out``, which the block bounds to
one period and never checks for hold. The arcs include the block's on-chip
variation of 0.95 and 1.05, so don't derate the block's cell again. Clock
uncertainty is left to you, except in the minimum period of ``clk_sample``
and ``clk_readout``, which includes the block's setup uncertainty. Every
output has a late arc and an early arc, the early one under ``sdf_cond``. The
fast model pairs the cells at -40 C with the SRAMs' fast view at -55 C, which
is the kit's only fast SRAM view. The area in the models is not the outline.
Take the outline from the abstract.

The three SPEF files of the ECO level are three extractions. Their rules
carry the kit update's capacitance, 1.1 times the nominal value on Metal1 to
Metal5, scaled once more by 1.12 at the slow corner and 0.88 at the fast one,
and every header gives a capacitance unit of 1 pF. The frozen level's three
files hold one extraction at the kit's nominal rules, and the corner is set
by the capacitance unit in each header (1.12 pF at slow, 1 pF at typical and
0.88 pF at fast). If you use them, check that your reader applies a unit that
is not a power of ten. Coupling capacitances are kept at both levels.

The netlist has no supply pins and leaves out the cells without logic, which
are the fill cells and the 74 antenna diodes (``sg13g2_antennanp``) of
route-19, which the ECO keeps. For LVS, write a netlist from the layout or let
your LVS ignore them. The flow adds no metal fill to the GDS, and the kit's
density rules were not checked on it, so check density over the block in the
chip's layout.
Sign-off checked DRC and LVS with the SRAMs as black boxes, and left the kit's
extra DRC rules out.

The kit's late update
---------------------

The kit's late update lands after the block is signed off. It bans the
AND-OR-invert cells with four or more inputs and the two longest delay cells,
and raises Metal1 to Metal5 wire capacitance by 10%. The block is updated by
an ECO on the frozen database, which keeps the outline, the pins and the SRAM
placement, and its pin order is checked against the committed one. Every view
of the ECO level replaces the frozen one. The abstract keeps its pins and
obstructions and can differ only in the pins' antenna areas. Apply the same
don't-use list and the same capacitance scaling at the chip level, so that the
block's timing model and the chip's extraction agree.

The 150 MHz grade
-----------------

The 150 MHz grade drops into the 115 MHz grade's place. Its outline, ports,
pin places, pin layers and pin order are those of the 115 MHz grade's routed
layout, and its sign-off holds it to them, so the chip's floorplan, pin
routing and supply straps serve both grades. The RTL, the registers and the
behaviour at the ports are the same. Its views lie in ``build/handoff/grade150``
and replace the ECO level's as a set.

Clocks
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 16 68

   * - Port
     - Frequency
     - What the chip must provide
   * - ``clk_sample``
     - 150 MHz
     - The deserializer's word clock, 6.666 ns.
   * - ``clk_lite``
     - 75 MHz
     - ``clk_sample`` divided by two, 13.332 ns, with rising edges aligned at
       the two pins within 50 ps.
   * - ``clk_readout``
     - 130.4 MHz
     - 7.667 ns nominal. Any source, asynchronous to the other two, with a
       period of 7.732 ns or less (129.3 MHz or more). It must not stop
       while ``rst_readout_n`` is high.

The readout limit is the same requirement as at 115 MHz, a readout period of
at most 1.16 sample periods. At 6.666 ns that is 7.732 ns, since 7.733 ns is
1.1601 sample periods, and the testbench refuses it at its start. The block is
signed off at 7.667 ns. Shift mode stays at 20 ns on every clock port. Each
reset must still be held for four cycles of its own clock, which at the
grade's clocks is 26.7 ns for ``rst_sample_n``, 53.3 ns for ``rst_lite_n``
and 30.7 ns for ``rst_readout_n``.

.. list-table:: Mean clock arrival at the registers (ns), run signoff-150-3
   :header-rows: 1

   * - Clock
     - Slow
     - Typical
     - Fast
   * - ``clk_sample``
     - 1.556
     - 0.985
     - 0.660
   * - ``clk_lite``
     - 1.578
     - 1.000
     - 0.679
   * - ``clk_readout``
     - 1.785
     - 1.141
     - 0.769

Port timing
~~~~~~~~~~~

The chip's share of each cycle is the same as at 115 MHz, because the
neighbours and their wires stay the same. The block's share shrinks with the
period.

.. list-table::
   :header-rows: 1

   * - Interface
     - Clock
     - Chip (ns)
     - Block (ns)
   * - sample bus in
     - ``clk_sample``
     - 3.9
     - 6.666 - 3.9 - 0.2 = 2.57
   * - trigger out
     - ``clk_sample``
     - 4.35
     - 6.666 - 4.35 - 0.2 = 2.12
   * - AXI4-Stream out, ``m_axis_tready`` in
     - ``clk_readout``
     - 4.0
     - 7.667 - 4.0 - 0.23 = 3.44
   * - AXI4-Lite in and out
     - ``clk_lite``
     - 8.7
     - 13.332 - 8.7 - 0.4 = 4.23

Hand-off views
~~~~~~~~~~~~~~

``make handoff`` writes the grade's views like those of the other levels. Its
``sdc/func.sdc`` has the grade's periods, uncertainties and path bounds
written out, and is checked against the clocks that its sign-off run timed at
every corner. The timing models are written at those clocks, each corner in a
session of its own.

.. list-table:: Model read back, ``clk_sample`` at 0.1 ns slew, ``trig_pulse`` at 60 fF, run release-1.1
   :header-rows: 1

   * - Corner
     - ``clk_sample`` to ``trig_pulse`` (ns)
     - ``smp_valid`` setup at the pin (ns)
   * - fast
     - 1.060
     - -0.334
   * - typical
     - 1.615
     - -0.470
   * - slow
     - 2.581
     - -0.692

Power and drop
~~~~~~~~~~~~~~

Sign-off run signoff-150-3 fed the grid as for the 115 MHz levels (see
`Power grid`_) and ran the sustained workload at the grade's clocks.

.. list-table:: Power and static drop at the workload (estimates)
   :header-rows: 1

   * - Figure
     - 150 MHz grade (signoff-150-3)
   * - Power
     - 131.3 mW
   * - Drop on ``VDD``
     - 1.38 mV (0.12%)
   * - Drop on ``VSS``
     - 1.48 mV (0.12%)

The same caveats as at 115 MHz apply: the power rests on the SRAMs' typical
Liberty, and the drop analysis does not see the grid inside the SRAMs.

Scan
~~~~

The grade has its own eight chains, stitched from its own placement, with
1,085 or 1,086 flip-flops each (8,685 in all) and lockup latches in chains 1
and 2. Each chain keeps its ports ``scan_in[n]`` and ``scan_out[n]``, so
the test controller's hookup and shift timing are those of the 115 MHz grade.
The chain file of the grade's views lists each chain's first and last
flip-flop. Use that file, not the 115 MHz grade's, with the grade's netlist.

Spare cells
~~~~~~~~~~~

For a later metal-only ECO the grade's layout holds 224 spare cells in 16
clusters of 14, placed after global placement beside the logic that is most
likely to change: four at the window manager, four at the thread step, three
at the AXI4-Lite registers and five spread over the rest. In each cluster every
gate input is tied low through one of three ``sg13g2_tielo``, the flip-flop's
``RESET_B`` is tied high, outputs are open, and the flip-flop's clock pin hangs
on the clock tree of the registers around it. Spare gates and tie cells are
marked don't-touch in the database, so no repair step removed or resized them,
and they are counted in the cell count and the hold-cell share. The spare
flip-flops are not in the scan chains. Before you use a spare, clear its
don't-touch mark and cut its inputs from the tie net.

The tables below are written by ``make spare-table-150``
(``flow/scripts/spare_table.py``) from the grade's routed DEF of run g150-8.

.. table:: Spare cells by cell

   ===============  =====
   Cell             Count
   ===============  =====
   sg13g2_a21oi_1   16
   sg13g2_dfrbpq_1  16
   sg13g2_inv_1     32
   sg13g2_mux2_1    16
   sg13g2_nand2_1   32
   sg13g2_nor2_1    32
   sg13g2_tiehi     16
   sg13g2_tielo     48
   sg13g2_xor2_1    16
   Total            224
   ===============  =====

.. table:: Spare clusters

   =======  ======  ======  ==============  =====  =====
   Cluster  X (um)  Y (um)  Nearest module  Cells  Flops
   =======  ======  ======  ==============  =====  =====
   0        1083.4  861.8   window_manager  14     1
   1        1334.2  1299.8  window_manager  14     1
   2        1320.7  943.4   window_manager  14     1
   3        1319.5  584.0   window_manager  14     1
   4        190.8   1033.8  thread_step     14     1
   5        448.6   851.3   thread_step     14     1
   6        524.5   1291.7  thread_step     14     1
   7        569.2   1067.0  thread_step     14     1
   8        189.3   595.9   axil_regs       14     1
   9        575.9   550.0   axil_regs       14     1
   10       1154.2  441.4   axil_regs       14     1
   11       301.1   1159.9  thread_bank     14     1
   12       408.5   220.0   event_line      14     1
   13       1146.9  251.4   event_gen       14     1
   14       984.5   1117.3  window_queue    14     1
   15       2239.8  974.4   history[6]      14     1
   =======  ======  ======  ==============  =====  =====

Metal-only revision of the 150 MHz grade
----------------------------------------

The revision ``scawtite_trg_150_eco`` is the 150 MHz grade with its three drop
counts stopping at ``0xFFFF`` instead of wrapping (*Scawtite-TRG interface*,
section "Registers"). ``DROP_QUEUE``, ``DROP_REPLACED`` and ``DROP_STALE`` read
``0xFFFF`` from 65,535 drops on, until the reset that clears them. Nothing else
at the ports or registers changes, and the clocks, port budgets, arrivals,
power and drop of the grade stand. Its views lie in
``build/handoff/grade150eco`` and replace the grade's as a set.

The revision changes no base layer. Its cells, their places and the fill are
the grade's, sign-off's ``frozen`` check holds the base layers, pins, pin order
and outline to the grade's routed layout, and TopVia1 and TopMetal1 are
unchanged. If a wafer lot of the grade has been held after the base layers,
you can finish it as the revision with new masks for Metal1 to Metal5 and
Via1 to Via4. The table compares the two GDS files layer by layer. It is
written by ``make mask-changes`` (``flow/handoff/mask_changes.py``), which
XORs every datatype of each layer, pins and labels included.

.. table:: Masks changed by the revision

   ==========  =======  =============================================  =========  ======================================
   Layer       Class    GDS layers                                     Result     Differences
   ==========  =======  =============================================  =========  ======================================
   Metal1      routing  drawing 8/0, pin 8/2, text 8/25, res 8/29      changed    drawing 8/0: 178 shapes, 38.858 um2
   Metal2      routing  drawing 10/0, pin 10/2, text 10/25, res 10/29  changed    drawing 10/0: 1220 shapes, 166.088 um2
   Metal3      routing  drawing 30/0, pin 30/2, text 30/25, res 30/29  changed    drawing 30/0: 588 shapes, 475.353 um2
   Metal4      routing  drawing 50/0, pin 50/2, text 50/25             changed    drawing 50/0: 387 shapes, 434.070 um2
   Metal5      routing  drawing 67/0                                   changed    drawing 67/0: 75 shapes, 210.889 um2
   Via1        routing  drawing 19/0                                   changed    drawing 19/0: 148 shapes, 2.213 um2
   Via2        routing  drawing 29/0                                   changed    drawing 29/0: 311 shapes, 6.884 um2
   Via3        routing  drawing 49/0                                   changed    drawing 49/0: 85 shapes, 3.069 um2
   Via4        routing  drawing 66/0                                   changed    drawing 66/0: 45 shapes, 1.625 um2
   TopVia1     top      drawing 125/0                                  unchanged  none
   TopMetal1   top      drawing 126/0, pin 126/2, text 126/25          unchanged  none
   Activ       base     drawing 1/0                                    unchanged  none
   Cont        base     drawing 6/0                                    unchanged  none
   DigiBnd     base     drawing 16/0                                   unchanged  none
   GatPoly     base     drawing 5/0                                    unchanged  none
   NWell       base     drawing 31/0                                   unchanged  none
   prBoundary  base     boundary 189/4                                 unchanged  none
   pSD         base     drawing 14/0                                   unchanged  none
   Recog       base     diode 99/31                                    unchanged  none
   SRAM        base     drawing 25/0                                   unchanged  none
   TEXT        base     drawing 63/0                                   unchanged  none
   ==========  =======  =============================================  =========  ======================================

The change is made from nine spare gates in clusters 0, 2 and 3, with the
inputs that stay low still on their tie cells. The tables below are written by
``make spare-use-doc`` (``flow/scripts/spare_table.py``) from the revision's
routed DEF, compared with the grade's.

.. Spare use tables, written by make spare-use-doc

The tables below are written by ``make spare-use-table`` (``flow/scripts/spare_table.py``) from the
revision's routed DEF, compared with the grade's. A spare is used when an input is on a net
other than a tie net, and left otherwise. A spare flip-flop's clock pin stays on its clock tree and
does not count. Changed pins are those on another net than in the grade.

.. table:: Spare use by cluster

   =======  =====  ====  ====
   Cluster  Cells  Used  Left
   =======  =====  ====  ====
   0        14     4     10
   1        14     0     14
   2        14     2     12
   3        14     6     8
   4        14     0     14
   5        14     0     14
   6        14     0     14
   7        14     0     14
   8        14     0     14
   9        14     0     14
   10       14     0     14
   11       14     0     14
   12       14     0     14
   13       14     0     14
   14       14     0     14
   15       14     0     14
   Total    224    12    212
   =======  =====  ====  ====

.. table:: Spare cells used and left

   =================  ===============  =======  =================================================================================================  ============  ====
   Spare              Cell             Cluster  Nets                                                                                               Changed pins  Use
   =================  ===============  =======  =================================================================================================  ============  ====
   spare_0_a21oi_0    sg13g2_a21oi_1   0        A1 ``spare_0_low_0``, A2 ``spare_0_low_1``, B1 ``spare_0_low_2``, Y open                           none          left
   spare_0_dfrbpq_0   sg13g2_dfrbpq_1  0        CLK ``clknet_leaf_25_clk_readout``, D ``spare_0_low_0``, RESET_B ``spare_0_high``, Q open          none          left
   spare_0_inv_0      sg13g2_inv_1     0        A ``spare_0_low_2``, Y open                                                                        none          left
   spare_0_inv_1      sg13g2_inv_1     0        A ``spare_0_low_0``, Y open                                                                        none          left
   spare_0_mux2_0     sg13g2_mux2_1    0        A0 ``_01919_``, A1 ``spare_0_low_2``, S ``saturate_queue_full``, X ``saturate_queue_full_gated``   A0, S, X      used
   spare_0_nand2_0    sg13g2_nand2_1   0        A ``status.queue_drop_count[14]``, B ``status.queue_drop_count[15]``, Y ``saturate_queue_top_n``   A, B, Y       used
   spare_0_nand2_1    sg13g2_nand2_1   0        A ``spare_0_low_2``, B ``spare_0_low_0``, Y open                                                   none          left
   spare_0_nor2_0     sg13g2_nor2_1    0        A ``_05725_``, B ``saturate_queue_top_n``, Y ``saturate_queue_full``                               A, B, Y       used
   spare_0_nor2_1     sg13g2_nor2_1    0        A ``spare_0_low_0``, B ``spare_0_low_1``, Y open                                                   none          left
   spare_0_tiehi_0    sg13g2_tiehi     0        L_HI ``spare_0_high``                                                                              none          left
   spare_0_tielo_0    sg13g2_tielo     0        L_LO ``spare_0_low_0``                                                                             none          left
   spare_0_tielo_1    sg13g2_tielo     0        L_LO ``spare_0_low_1``                                                                             none          left
   spare_0_tielo_2    sg13g2_tielo     0        L_LO ``spare_0_low_2``                                                                             none          used
   spare_0_xor2_0     sg13g2_xor2_1    0        A ``spare_0_low_2``, B ``spare_0_low_1``, X open                                                   none          left
   spare_1_a21oi_0    sg13g2_a21oi_1   1        A1 ``spare_1_low_0``, A2 ``spare_1_low_1``, B1 ``spare_1_low_2``, Y open                           none          left
   spare_1_dfrbpq_0   sg13g2_dfrbpq_1  1        CLK ``clknet_leaf_86_clk_readout``, D ``spare_1_low_0``, RESET_B ``spare_1_high``, Q open          none          left
   spare_1_inv_0      sg13g2_inv_1     1        A ``spare_1_low_2``, Y open                                                                        none          left
   spare_1_inv_1      sg13g2_inv_1     1        A ``spare_1_low_0``, Y open                                                                        none          left
   spare_1_mux2_0     sg13g2_mux2_1    1        A0 ``spare_1_low_1``, A1 ``spare_1_low_2``, S ``spare_1_low_0``, X open                            none          left
   spare_1_nand2_0    sg13g2_nand2_1   1        A ``spare_1_low_0``, B ``spare_1_low_1``, Y open                                                   none          left
   spare_1_nand2_1    sg13g2_nand2_1   1        A ``spare_1_low_2``, B ``spare_1_low_0``, Y open                                                   none          left
   spare_1_nor2_0     sg13g2_nor2_1    1        A ``spare_1_low_1``, B ``spare_1_low_2``, Y open                                                   none          left
   spare_1_nor2_1     sg13g2_nor2_1    1        A ``spare_1_low_0``, B ``spare_1_low_1``, Y open                                                   none          left
   spare_1_tiehi_0    sg13g2_tiehi     1        L_HI ``spare_1_high``                                                                              none          left
   spare_1_tielo_0    sg13g2_tielo     1        L_LO ``spare_1_low_0``                                                                             none          left
   spare_1_tielo_1    sg13g2_tielo     1        L_LO ``spare_1_low_1``                                                                             none          left
   spare_1_tielo_2    sg13g2_tielo     1        L_LO ``spare_1_low_2``                                                                             none          left
   spare_1_xor2_0     sg13g2_xor2_1    1        A ``spare_1_low_2``, B ``spare_1_low_1``, X open                                                   none          left
   spare_2_a21oi_0    sg13g2_a21oi_1   2        A1 ``spare_2_low_0``, A2 ``spare_2_low_1``, B1 ``spare_2_low_2``, Y open                           none          left
   spare_2_dfrbpq_0   sg13g2_dfrbpq_1  2        CLK ``clknet_leaf_67_clk_readout``, D ``spare_2_low_0``, RESET_B ``spare_2_high``, Q open          none          left
   spare_2_inv_0      sg13g2_inv_1     2        A ``spare_2_low_2``, Y open                                                                        none          left
   spare_2_inv_1      sg13g2_inv_1     2        A ``spare_2_low_0``, Y open                                                                        none          left
   spare_2_mux2_0     sg13g2_mux2_1    2        A0 ``spare_2_low_1``, A1 ``_09035_``, S ``saturate_stale_hold_n``, X ``saturate_stale_gated``      A1, S, X      used
   spare_2_nand2_0    sg13g2_nand2_1   2        A ``spare_2_low_0``, B ``spare_2_low_1``, Y open                                                   none          left
   spare_2_nand2_1    sg13g2_nand2_1   2        A ``spare_2_low_2``, B ``spare_2_low_0``, Y open                                                   none          left
   spare_2_nor2_0     sg13g2_nor2_1    2        A ``spare_2_low_1``, B ``spare_2_low_2``, Y open                                                   none          left
   spare_2_nor2_1     sg13g2_nor2_1    2        A ``spare_2_low_0``, B ``spare_2_low_1``, Y open                                                   none          left
   spare_2_tiehi_0    sg13g2_tiehi     2        L_HI ``spare_2_high``                                                                              none          left
   spare_2_tielo_0    sg13g2_tielo     2        L_LO ``spare_2_low_0``                                                                             none          left
   spare_2_tielo_1    sg13g2_tielo     2        L_LO ``spare_2_low_1``                                                                             none          used
   spare_2_tielo_2    sg13g2_tielo     2        L_LO ``spare_2_low_2``                                                                             none          left
   spare_2_xor2_0     sg13g2_xor2_1    2        A ``spare_2_low_2``, B ``spare_2_low_1``, X open                                                   none          left
   spare_3_a21oi_0    sg13g2_a21oi_1   3        A1 ``spare_3_low_0``, A2 ``spare_3_low_1``, B1 ``spare_3_low_2``, Y open                           none          left
   spare_3_dfrbpq_0   sg13g2_dfrbpq_1  3        CLK ``clknet_leaf_45_clk_readout``, D ``spare_3_low_0``, RESET_B ``spare_3_high``, Q open          none          left
   spare_3_inv_0      sg13g2_inv_1     3        A ``saturate_stale_hold``, Y ``saturate_stale_hold_n``                                             A, Y          used
   spare_3_inv_1      sg13g2_inv_1     3        A ``spare_3_low_0``, Y open                                                                        none          left
   spare_3_mux2_0     sg13g2_mux2_1    3        A0 ``_08845_``, A1 ``spare_3_low_2``, S ``saturate_replaced_full``, X ``saturate_replaced_gated``  A0, S, X      used
   spare_3_nand2_0    sg13g2_nand2_1   3        A ``_09439_``, B ``window_manager.stale_count[15]``, Y ``saturate_stale_full_n``                   A, B, Y       used
   spare_3_nand2_1    sg13g2_nand2_1   3        A ``spare_3_low_2``, B ``spare_3_low_0``, Y open                                                   none          left
   spare_3_nor2_0     sg13g2_nor2_1    3        A ``_09029_``, B ``_04561_``, Y ``saturate_replaced_full``                                         A, B, Y       used
   spare_3_nor2_1     sg13g2_nor2_1    3        A ``saturate_stale_full_n``, B ``treeinv__01146__net``, Y ``saturate_stale_hold``                  A, B, Y       used
   spare_3_tiehi_0    sg13g2_tiehi     3        L_HI ``spare_3_high``                                                                              none          left
   spare_3_tielo_0    sg13g2_tielo     3        L_LO ``spare_3_low_0``                                                                             none          left
   spare_3_tielo_1    sg13g2_tielo     3        L_LO ``spare_3_low_1``                                                                             none          left
   spare_3_tielo_2    sg13g2_tielo     3        L_LO ``spare_3_low_2``                                                                             none          used
   spare_3_xor2_0     sg13g2_xor2_1    3        A ``spare_3_low_2``, B ``spare_3_low_1``, X open                                                   none          left
   spare_4_a21oi_0    sg13g2_a21oi_1   4        A1 ``spare_4_low_0``, A2 ``spare_4_low_1``, B1 ``spare_4_low_2``, Y open                           none          left
   spare_4_dfrbpq_0   sg13g2_dfrbpq_1  4        CLK ``clknet_leaf_51_clk_sample``, D ``spare_4_low_0``, RESET_B ``spare_4_high``, Q open           none          left
   spare_4_inv_0      sg13g2_inv_1     4        A ``spare_4_low_2``, Y open                                                                        none          left
   spare_4_inv_1      sg13g2_inv_1     4        A ``spare_4_low_0``, Y open                                                                        none          left
   spare_4_mux2_0     sg13g2_mux2_1    4        A0 ``spare_4_low_1``, A1 ``spare_4_low_2``, S ``spare_4_low_0``, X open                            none          left
   spare_4_nand2_0    sg13g2_nand2_1   4        A ``spare_4_low_0``, B ``spare_4_low_1``, Y open                                                   none          left
   spare_4_nand2_1    sg13g2_nand2_1   4        A ``spare_4_low_2``, B ``spare_4_low_0``, Y open                                                   none          left
   spare_4_nor2_0     sg13g2_nor2_1    4        A ``spare_4_low_1``, B ``spare_4_low_2``, Y open                                                   none          left
   spare_4_nor2_1     sg13g2_nor2_1    4        A ``spare_4_low_0``, B ``spare_4_low_1``, Y open                                                   none          left
   spare_4_tiehi_0    sg13g2_tiehi     4        L_HI ``spare_4_high``                                                                              none          left
   spare_4_tielo_0    sg13g2_tielo     4        L_LO ``spare_4_low_0``                                                                             none          left
   spare_4_tielo_1    sg13g2_tielo     4        L_LO ``spare_4_low_1``                                                                             none          left
   spare_4_tielo_2    sg13g2_tielo     4        L_LO ``spare_4_low_2``                                                                             none          left
   spare_4_xor2_0     sg13g2_xor2_1    4        A ``spare_4_low_2``, B ``spare_4_low_1``, X open                                                   none          left
   spare_5_a21oi_0    sg13g2_a21oi_1   5        A1 ``spare_5_low_0``, A2 ``spare_5_low_1``, B1 ``spare_5_low_2``, Y open                           none          left
   spare_5_dfrbpq_0   sg13g2_dfrbpq_1  5        CLK ``clknet_leaf_38_clk_sample``, D ``spare_5_low_0``, RESET_B ``spare_5_high``, Q open           none          left
   spare_5_inv_0      sg13g2_inv_1     5        A ``spare_5_low_2``, Y open                                                                        none          left
   spare_5_inv_1      sg13g2_inv_1     5        A ``spare_5_low_0``, Y open                                                                        none          left
   spare_5_mux2_0     sg13g2_mux2_1    5        A0 ``spare_5_low_1``, A1 ``spare_5_low_2``, S ``spare_5_low_0``, X open                            none          left
   spare_5_nand2_0    sg13g2_nand2_1   5        A ``spare_5_low_0``, B ``spare_5_low_1``, Y open                                                   none          left
   spare_5_nand2_1    sg13g2_nand2_1   5        A ``spare_5_low_2``, B ``spare_5_low_0``, Y open                                                   none          left
   spare_5_nor2_0     sg13g2_nor2_1    5        A ``spare_5_low_1``, B ``spare_5_low_2``, Y open                                                   none          left
   spare_5_nor2_1     sg13g2_nor2_1    5        A ``spare_5_low_0``, B ``spare_5_low_1``, Y open                                                   none          left
   spare_5_tiehi_0    sg13g2_tiehi     5        L_HI ``spare_5_high``                                                                              none          left
   spare_5_tielo_0    sg13g2_tielo     5        L_LO ``spare_5_low_0``                                                                             none          left
   spare_5_tielo_1    sg13g2_tielo     5        L_LO ``spare_5_low_1``                                                                             none          left
   spare_5_tielo_2    sg13g2_tielo     5        L_LO ``spare_5_low_2``                                                                             none          left
   spare_5_xor2_0     sg13g2_xor2_1    5        A ``spare_5_low_2``, B ``spare_5_low_1``, X open                                                   none          left
   spare_6_a21oi_0    sg13g2_a21oi_1   6        A1 ``spare_6_low_0``, A2 ``spare_6_low_1``, B1 ``spare_6_low_2``, Y open                           none          left
   spare_6_dfrbpq_0   sg13g2_dfrbpq_1  6        CLK ``clknet_leaf_178_clk_sample``, D ``spare_6_low_0``, RESET_B ``spare_6_high``, Q open          none          left
   spare_6_inv_0      sg13g2_inv_1     6        A ``spare_6_low_2``, Y open                                                                        none          left
   spare_6_inv_1      sg13g2_inv_1     6        A ``spare_6_low_0``, Y open                                                                        none          left
   spare_6_mux2_0     sg13g2_mux2_1    6        A0 ``spare_6_low_1``, A1 ``spare_6_low_2``, S ``spare_6_low_0``, X open                            none          left
   spare_6_nand2_0    sg13g2_nand2_1   6        A ``spare_6_low_0``, B ``spare_6_low_1``, Y open                                                   none          left
   spare_6_nand2_1    sg13g2_nand2_1   6        A ``spare_6_low_2``, B ``spare_6_low_0``, Y open                                                   none          left
   spare_6_nor2_0     sg13g2_nor2_1    6        A ``spare_6_low_1``, B ``spare_6_low_2``, Y open                                                   none          left
   spare_6_nor2_1     sg13g2_nor2_1    6        A ``spare_6_low_0``, B ``spare_6_low_1``, Y open                                                   none          left
   spare_6_tiehi_0    sg13g2_tiehi     6        L_HI ``spare_6_high``                                                                              none          left
   spare_6_tielo_0    sg13g2_tielo     6        L_LO ``spare_6_low_0``                                                                             none          left
   spare_6_tielo_1    sg13g2_tielo     6        L_LO ``spare_6_low_1``                                                                             none          left
   spare_6_tielo_2    sg13g2_tielo     6        L_LO ``spare_6_low_2``                                                                             none          left
   spare_6_xor2_0     sg13g2_xor2_1    6        A ``spare_6_low_2``, B ``spare_6_low_1``, X open                                                   none          left
   spare_7_a21oi_0    sg13g2_a21oi_1   7        A1 ``spare_7_low_0``, A2 ``spare_7_low_1``, B1 ``spare_7_low_2``, Y open                           none          left
   spare_7_dfrbpq_0   sg13g2_dfrbpq_1  7        CLK ``clknet_leaf_50_clk_sample``, D ``spare_7_low_0``, RESET_B ``spare_7_high``, Q open           none          left
   spare_7_inv_0      sg13g2_inv_1     7        A ``spare_7_low_2``, Y open                                                                        none          left
   spare_7_inv_1      sg13g2_inv_1     7        A ``spare_7_low_0``, Y open                                                                        none          left
   spare_7_mux2_0     sg13g2_mux2_1    7        A0 ``spare_7_low_1``, A1 ``spare_7_low_2``, S ``spare_7_low_0``, X open                            none          left
   spare_7_nand2_0    sg13g2_nand2_1   7        A ``spare_7_low_0``, B ``spare_7_low_1``, Y open                                                   none          left
   spare_7_nand2_1    sg13g2_nand2_1   7        A ``spare_7_low_2``, B ``spare_7_low_0``, Y open                                                   none          left
   spare_7_nor2_0     sg13g2_nor2_1    7        A ``spare_7_low_1``, B ``spare_7_low_2``, Y open                                                   none          left
   spare_7_nor2_1     sg13g2_nor2_1    7        A ``spare_7_low_0``, B ``spare_7_low_1``, Y open                                                   none          left
   spare_7_tiehi_0    sg13g2_tiehi     7        L_HI ``spare_7_high``                                                                              none          left
   spare_7_tielo_0    sg13g2_tielo     7        L_LO ``spare_7_low_0``                                                                             none          left
   spare_7_tielo_1    sg13g2_tielo     7        L_LO ``spare_7_low_1``                                                                             none          left
   spare_7_tielo_2    sg13g2_tielo     7        L_LO ``spare_7_low_2``                                                                             none          left
   spare_7_xor2_0     sg13g2_xor2_1    7        A ``spare_7_low_2``, B ``spare_7_low_1``, X open                                                   none          left
   spare_8_a21oi_0    sg13g2_a21oi_1   8        A1 ``spare_8_low_0``, A2 ``spare_8_low_1``, B1 ``spare_8_low_2``, Y open                           none          left
   spare_8_dfrbpq_0   sg13g2_dfrbpq_1  8        CLK ``clknet_leaf_22_clk_lite``, D ``spare_8_low_0``, RESET_B ``spare_8_high``, Q open             none          left
   spare_8_inv_0      sg13g2_inv_1     8        A ``spare_8_low_2``, Y open                                                                        none          left
   spare_8_inv_1      sg13g2_inv_1     8        A ``spare_8_low_0``, Y open                                                                        none          left
   spare_8_mux2_0     sg13g2_mux2_1    8        A0 ``spare_8_low_1``, A1 ``spare_8_low_2``, S ``spare_8_low_0``, X open                            none          left
   spare_8_nand2_0    sg13g2_nand2_1   8        A ``spare_8_low_0``, B ``spare_8_low_1``, Y open                                                   none          left
   spare_8_nand2_1    sg13g2_nand2_1   8        A ``spare_8_low_2``, B ``spare_8_low_0``, Y open                                                   none          left
   spare_8_nor2_0     sg13g2_nor2_1    8        A ``spare_8_low_1``, B ``spare_8_low_2``, Y open                                                   none          left
   spare_8_nor2_1     sg13g2_nor2_1    8        A ``spare_8_low_0``, B ``spare_8_low_1``, Y open                                                   none          left
   spare_8_tiehi_0    sg13g2_tiehi     8        L_HI ``spare_8_high``                                                                              none          left
   spare_8_tielo_0    sg13g2_tielo     8        L_LO ``spare_8_low_0``                                                                             none          left
   spare_8_tielo_1    sg13g2_tielo     8        L_LO ``spare_8_low_1``                                                                             none          left
   spare_8_tielo_2    sg13g2_tielo     8        L_LO ``spare_8_low_2``                                                                             none          left
   spare_8_xor2_0     sg13g2_xor2_1    8        A ``spare_8_low_2``, B ``spare_8_low_1``, X open                                                   none          left
   spare_9_a21oi_0    sg13g2_a21oi_1   9        A1 ``spare_9_low_0``, A2 ``spare_9_low_1``, B1 ``spare_9_low_2``, Y open                           none          left
   spare_9_dfrbpq_0   sg13g2_dfrbpq_1  9        CLK ``clknet_leaf_27_clk_lite``, D ``spare_9_low_0``, RESET_B ``spare_9_high``, Q open             none          left
   spare_9_inv_0      sg13g2_inv_1     9        A ``spare_9_low_2``, Y open                                                                        none          left
   spare_9_inv_1      sg13g2_inv_1     9        A ``spare_9_low_0``, Y open                                                                        none          left
   spare_9_mux2_0     sg13g2_mux2_1    9        A0 ``spare_9_low_1``, A1 ``spare_9_low_2``, S ``spare_9_low_0``, X open                            none          left
   spare_9_nand2_0    sg13g2_nand2_1   9        A ``spare_9_low_0``, B ``spare_9_low_1``, Y open                                                   none          left
   spare_9_nand2_1    sg13g2_nand2_1   9        A ``spare_9_low_2``, B ``spare_9_low_0``, Y open                                                   none          left
   spare_9_nor2_0     sg13g2_nor2_1    9        A ``spare_9_low_1``, B ``spare_9_low_2``, Y open                                                   none          left
   spare_9_nor2_1     sg13g2_nor2_1    9        A ``spare_9_low_0``, B ``spare_9_low_1``, Y open                                                   none          left
   spare_9_tiehi_0    sg13g2_tiehi     9        L_HI ``spare_9_high``                                                                              none          left
   spare_9_tielo_0    sg13g2_tielo     9        L_LO ``spare_9_low_0``                                                                             none          left
   spare_9_tielo_1    sg13g2_tielo     9        L_LO ``spare_9_low_1``                                                                             none          left
   spare_9_tielo_2    sg13g2_tielo     9        L_LO ``spare_9_low_2``                                                                             none          left
   spare_9_xor2_0     sg13g2_xor2_1    9        A ``spare_9_low_2``, B ``spare_9_low_1``, X open                                                   none          left
   spare_10_a21oi_0   sg13g2_a21oi_1   10       A1 ``spare_10_low_0``, A2 ``spare_10_low_1``, B1 ``spare_10_low_2``, Y open                        none          left
   spare_10_dfrbpq_0  sg13g2_dfrbpq_1  10       CLK ``clknet_leaf_35_clk_lite``, D ``spare_10_low_0``, RESET_B ``spare_10_high``, Q open           none          left
   spare_10_inv_0     sg13g2_inv_1     10       A ``spare_10_low_2``, Y open                                                                       none          left
   spare_10_inv_1     sg13g2_inv_1     10       A ``spare_10_low_0``, Y open                                                                       none          left
   spare_10_mux2_0    sg13g2_mux2_1    10       A0 ``spare_10_low_1``, A1 ``spare_10_low_2``, S ``spare_10_low_0``, X open                         none          left
   spare_10_nand2_0   sg13g2_nand2_1   10       A ``spare_10_low_0``, B ``spare_10_low_1``, Y open                                                 none          left
   spare_10_nand2_1   sg13g2_nand2_1   10       A ``spare_10_low_2``, B ``spare_10_low_0``, Y open                                                 none          left
   spare_10_nor2_0    sg13g2_nor2_1    10       A ``spare_10_low_1``, B ``spare_10_low_2``, Y open                                                 none          left
   spare_10_nor2_1    sg13g2_nor2_1    10       A ``spare_10_low_0``, B ``spare_10_low_1``, Y open                                                 none          left
   spare_10_tiehi_0   sg13g2_tiehi     10       L_HI ``spare_10_high``                                                                             none          left
   spare_10_tielo_0   sg13g2_tielo     10       L_LO ``spare_10_low_0``                                                                            none          left
   spare_10_tielo_1   sg13g2_tielo     10       L_LO ``spare_10_low_1``                                                                            none          left
   spare_10_tielo_2   sg13g2_tielo     10       L_LO ``spare_10_low_2``                                                                            none          left
   spare_10_xor2_0    sg13g2_xor2_1    10       A ``spare_10_low_2``, B ``spare_10_low_1``, X open                                                 none          left
   spare_11_a21oi_0   sg13g2_a21oi_1   11       A1 ``spare_11_low_0``, A2 ``spare_11_low_1``, B1 ``spare_11_low_2``, Y open                        none          left
   spare_11_dfrbpq_0  sg13g2_dfrbpq_1  11       CLK ``clknet_leaf_178_clk_sample``, D ``spare_11_low_0``, RESET_B ``spare_11_high``, Q open        none          left
   spare_11_inv_0     sg13g2_inv_1     11       A ``spare_11_low_2``, Y open                                                                       none          left
   spare_11_inv_1     sg13g2_inv_1     11       A ``spare_11_low_0``, Y open                                                                       none          left
   spare_11_mux2_0    sg13g2_mux2_1    11       A0 ``spare_11_low_1``, A1 ``spare_11_low_2``, S ``spare_11_low_0``, X open                         none          left
   spare_11_nand2_0   sg13g2_nand2_1   11       A ``spare_11_low_0``, B ``spare_11_low_1``, Y open                                                 none          left
   spare_11_nand2_1   sg13g2_nand2_1   11       A ``spare_11_low_2``, B ``spare_11_low_0``, Y open                                                 none          left
   spare_11_nor2_0    sg13g2_nor2_1    11       A ``spare_11_low_1``, B ``spare_11_low_2``, Y open                                                 none          left
   spare_11_nor2_1    sg13g2_nor2_1    11       A ``spare_11_low_0``, B ``spare_11_low_1``, Y open                                                 none          left
   spare_11_tiehi_0   sg13g2_tiehi     11       L_HI ``spare_11_high``                                                                             none          left
   spare_11_tielo_0   sg13g2_tielo     11       L_LO ``spare_11_low_0``                                                                            none          left
   spare_11_tielo_1   sg13g2_tielo     11       L_LO ``spare_11_low_1``                                                                            none          left
   spare_11_tielo_2   sg13g2_tielo     11       L_LO ``spare_11_low_2``                                                                            none          left
   spare_11_xor2_0    sg13g2_xor2_1    11       A ``spare_11_low_2``, B ``spare_11_low_1``, X open                                                 none          left
   spare_12_a21oi_0   sg13g2_a21oi_1   12       A1 ``spare_12_low_0``, A2 ``spare_12_low_1``, B1 ``spare_12_low_2``, Y open                        none          left
   spare_12_dfrbpq_0  sg13g2_dfrbpq_1  12       CLK ``clknet_leaf_12_clk_sample``, D ``spare_12_low_0``, RESET_B ``spare_12_high``, Q open         none          left
   spare_12_inv_0     sg13g2_inv_1     12       A ``spare_12_low_2``, Y open                                                                       none          left
   spare_12_inv_1     sg13g2_inv_1     12       A ``spare_12_low_0``, Y open                                                                       none          left
   spare_12_mux2_0    sg13g2_mux2_1    12       A0 ``spare_12_low_1``, A1 ``spare_12_low_2``, S ``spare_12_low_0``, X open                         none          left
   spare_12_nand2_0   sg13g2_nand2_1   12       A ``spare_12_low_0``, B ``spare_12_low_1``, Y open                                                 none          left
   spare_12_nand2_1   sg13g2_nand2_1   12       A ``spare_12_low_2``, B ``spare_12_low_0``, Y open                                                 none          left
   spare_12_nor2_0    sg13g2_nor2_1    12       A ``spare_12_low_1``, B ``spare_12_low_2``, Y open                                                 none          left
   spare_12_nor2_1    sg13g2_nor2_1    12       A ``spare_12_low_0``, B ``spare_12_low_1``, Y open                                                 none          left
   spare_12_tiehi_0   sg13g2_tiehi     12       L_HI ``spare_12_high``                                                                             none          left
   spare_12_tielo_0   sg13g2_tielo     12       L_LO ``spare_12_low_0``                                                                            none          left
   spare_12_tielo_1   sg13g2_tielo     12       L_LO ``spare_12_low_1``                                                                            none          left
   spare_12_tielo_2   sg13g2_tielo     12       L_LO ``spare_12_low_2``                                                                            none          left
   spare_12_xor2_0    sg13g2_xor2_1    12       A ``spare_12_low_2``, B ``spare_12_low_1``, X open                                                 none          left
   spare_13_a21oi_0   sg13g2_a21oi_1   13       A1 ``spare_13_low_0``, A2 ``spare_13_low_1``, B1 ``spare_13_low_2``, Y open                        none          left
   spare_13_dfrbpq_0  sg13g2_dfrbpq_1  13       CLK ``clknet_leaf_136_clk_sample``, D ``spare_13_low_0``, RESET_B ``spare_13_high``, Q open        none          left
   spare_13_inv_0     sg13g2_inv_1     13       A ``spare_13_low_2``, Y open                                                                       none          left
   spare_13_inv_1     sg13g2_inv_1     13       A ``spare_13_low_0``, Y open                                                                       none          left
   spare_13_mux2_0    sg13g2_mux2_1    13       A0 ``spare_13_low_1``, A1 ``spare_13_low_2``, S ``spare_13_low_0``, X open                         none          left
   spare_13_nand2_0   sg13g2_nand2_1   13       A ``spare_13_low_0``, B ``spare_13_low_1``, Y open                                                 none          left
   spare_13_nand2_1   sg13g2_nand2_1   13       A ``spare_13_low_2``, B ``spare_13_low_0``, Y open                                                 none          left
   spare_13_nor2_0    sg13g2_nor2_1    13       A ``spare_13_low_1``, B ``spare_13_low_2``, Y open                                                 none          left
   spare_13_nor2_1    sg13g2_nor2_1    13       A ``spare_13_low_0``, B ``spare_13_low_1``, Y open                                                 none          left
   spare_13_tiehi_0   sg13g2_tiehi     13       L_HI ``spare_13_high``                                                                             none          left
   spare_13_tielo_0   sg13g2_tielo     13       L_LO ``spare_13_low_0``                                                                            none          left
   spare_13_tielo_1   sg13g2_tielo     13       L_LO ``spare_13_low_1``                                                                            none          left
   spare_13_tielo_2   sg13g2_tielo     13       L_LO ``spare_13_low_2``                                                                            none          left
   spare_13_xor2_0    sg13g2_xor2_1    13       A ``spare_13_low_2``, B ``spare_13_low_1``, X open                                                 none          left
   spare_14_a21oi_0   sg13g2_a21oi_1   14       A1 ``spare_14_low_0``, A2 ``spare_14_low_1``, B1 ``spare_14_low_2``, Y open                        none          left
   spare_14_dfrbpq_0  sg13g2_dfrbpq_1  14       CLK ``clknet_leaf_100_clk_sample``, D ``spare_14_low_0``, RESET_B ``spare_14_high``, Q open        none          left
   spare_14_inv_0     sg13g2_inv_1     14       A ``spare_14_low_2``, Y open                                                                       none          left
   spare_14_inv_1     sg13g2_inv_1     14       A ``spare_14_low_0``, Y open                                                                       none          left
   spare_14_mux2_0    sg13g2_mux2_1    14       A0 ``spare_14_low_1``, A1 ``spare_14_low_2``, S ``spare_14_low_0``, X open                         none          left
   spare_14_nand2_0   sg13g2_nand2_1   14       A ``spare_14_low_0``, B ``spare_14_low_1``, Y open                                                 none          left
   spare_14_nand2_1   sg13g2_nand2_1   14       A ``spare_14_low_2``, B ``spare_14_low_0``, Y open                                                 none          left
   spare_14_nor2_0    sg13g2_nor2_1    14       A ``spare_14_low_1``, B ``spare_14_low_2``, Y open                                                 none          left
   spare_14_nor2_1    sg13g2_nor2_1    14       A ``spare_14_low_0``, B ``spare_14_low_1``, Y open                                                 none          left
   spare_14_tiehi_0   sg13g2_tiehi     14       L_HI ``spare_14_high``                                                                             none          left
   spare_14_tielo_0   sg13g2_tielo     14       L_LO ``spare_14_low_0``                                                                            none          left
   spare_14_tielo_1   sg13g2_tielo     14       L_LO ``spare_14_low_1``                                                                            none          left
   spare_14_tielo_2   sg13g2_tielo     14       L_LO ``spare_14_low_2``                                                                            none          left
   spare_14_xor2_0    sg13g2_xor2_1    14       A ``spare_14_low_2``, B ``spare_14_low_1``, X open                                                 none          left
   spare_15_a21oi_0   sg13g2_a21oi_1   15       A1 ``spare_15_low_0``, A2 ``spare_15_low_1``, B1 ``spare_15_low_2``, Y open                        none          left
   spare_15_dfrbpq_0  sg13g2_dfrbpq_1  15       CLK ``clknet_leaf_102_clk_readout``, D ``spare_15_low_0``, RESET_B ``spare_15_high``, Q open       none          left
   spare_15_inv_0     sg13g2_inv_1     15       A ``spare_15_low_2``, Y open                                                                       none          left
   spare_15_inv_1     sg13g2_inv_1     15       A ``spare_15_low_0``, Y open                                                                       none          left
   spare_15_mux2_0    sg13g2_mux2_1    15       A0 ``spare_15_low_1``, A1 ``spare_15_low_2``, S ``spare_15_low_0``, X open                         none          left
   spare_15_nand2_0   sg13g2_nand2_1   15       A ``spare_15_low_0``, B ``spare_15_low_1``, Y open                                                 none          left
   spare_15_nand2_1   sg13g2_nand2_1   15       A ``spare_15_low_2``, B ``spare_15_low_0``, Y open                                                 none          left
   spare_15_nor2_0    sg13g2_nor2_1    15       A ``spare_15_low_1``, B ``spare_15_low_2``, Y open                                                 none          left
   spare_15_nor2_1    sg13g2_nor2_1    15       A ``spare_15_low_0``, B ``spare_15_low_1``, Y open                                                 none          left
   spare_15_tiehi_0   sg13g2_tiehi     15       L_HI ``spare_15_high``                                                                             none          left
   spare_15_tielo_0   sg13g2_tielo     15       L_LO ``spare_15_low_0``                                                                            none          left
   spare_15_tielo_1   sg13g2_tielo     15       L_LO ``spare_15_low_1``                                                                            none          left
   spare_15_tielo_2   sg13g2_tielo     15       L_LO ``spare_15_low_2``                                                                            none          left
   spare_15_xor2_0    sg13g2_xor2_1    15       A ``spare_15_low_2``, B ``spare_15_low_1``, X open                                                 none          left
   =================  ===============  =======  =================================================================================================  ============  ====

.. End of the spare use tables

Low-power respin of the 150 MHz grade
-------------------------------------

The respin ``scawtite_trg_150_lp`` is signed off (run signoff-lp-1 on the
layout of lp-20), and ``make handoff-grade150lp`` writes its views to
``build/handoff/grade150lp``, with its timing models and SDC at the grade's
clocks. It is meant to replace the 150 MHz grade, or its revision, as a set:
the same die, ports, pin places and pin order, clocks and port timing, and at
the ports and registers the revision's behaviour, drop counts that stop at
``0xFFFF`` included. Every mask is new.

.. list-table:: Power at the workload (mW)
   :header-rows: 1

   * - Level
     - Power
     - Run
   * - 150 MHz grade and revision
     - 131.3
     - signoff-150-3, signoff-rev-2
   * - Respin
     - 114.4
     - signoff-lp-1

The respin's static drop is 0.10% on VDD and 0.13% on VSS (signoff-lp-1).

The chip balances the block's neighbours to the grade's mean clock arrival
at its registers (table "Mean clock arrival at the registers (ns), run
signoff-150-3"), and the respin stays within 50 ps of it at every corner.
Keep balancing to the grade's figures; the respin's own are:

.. list-table:: Mean clock arrival at the registers of the respin (ns), run signoff-lp-1
   :header-rows: 1

   * - Clock
     - slow
     - typical
     - fast
   * - ``clk_sample``
     - 1.527 (-28.9 ps from the grade)
     - 0.990 (+4.5)
     - 0.681 (+21.2)
   * - ``clk_lite``
     - 1.588 (+9.7)
     - 1.020 (+19.7)
     - 0.700 (+21.4)
   * - ``clk_readout``
     - 1.762 (-23.5)
     - 1.135 (-5.9)
     - 0.788 (+18.7)

The respin adds clock gates (``sg13g2_slgcp_1``), each driving four
registers: 722 inferred by synthesis, on the window queue, the event line's
rows, the register file's write registers and the thread bank, and 125 from
its RTL patch, on the window FIFO's entries, the counts and cycle stamps of
``status`` and the trigger outputs, beside the grade's 77. Every gate's scan
enable is on ``scan_en``, so every gate is open in shift mode, and the chains
are the respin's own, eight of 1,086 to 1,087 flip-flops.

Deep-history derivative
-----------------------

The derivative ``scawtite_trg_deep`` is the low-power respin's function with
eight history banks of 1,024 words (``RM_IHPSG13_2P_1024x32_c2_bm_bist``), so
that the 150 MHz sample clock works with a 100 MHz readout clock. It has the
grade's ports and their order along each edge, and sign-off's ``frozen`` check
holds both to the grade's routed layout, so the chip keeps its bump plan and
the order of its wires. Its die, pin places, macro places and mean clock
arrival are its own, and the chip gives it a place of its own. At the ports
and registers it behaves as the respin, apart from what *Scawtite-TRG
interface*, section "Deep-history derivative", lists: twice the history per
channel, the readout clock requirement, and ``INFO[15:8]``, which reads 10,
the history address width, where the other levels read 0. Software tells the
parts apart by that field.

Every figure that follows the layout stands in a table below whose title
names the layout or the run it comes from, and a new layout replaces those
tables. The clocks, port timing and registers follow from the specification
and stay. ``make handoff-deep`` writes the views to ``build/handoff/deep``.

.. list-table:: Layout and sign-off runs of the derivative
   :header-rows: 1

   * - Run
     - What it is
   * - deep-3
     - the layout, built at commit ``d22d13e``, routed DEF sha256
       ``c47de6a0``
   * - signoff-deep-9
     - whole sign-off of deep-3 at ``1cbecc9``, SIGNOFF PASS, 30 checks,
       with its figures recorded for later runs; the views below were
       written from its run folder
   * - release-1.4
     - ``make signoff`` of all six levels from a clean checkout, whose
       sign-off of the derivative compared its figures with
       signoff-deep-9's

Clocks and resets
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 16 68

   * - Port
     - Frequency
     - What the chip must provide
   * - ``clk_sample``
     - 150 MHz
     - The deserializer's word clock, 6.666 ns.
   * - ``clk_lite``
     - 75 MHz
     - ``clk_sample`` divided by two, 13.332 ns, with rising edges aligned at
       the two pins within 50 ps.
   * - ``clk_readout``
     - 100 MHz
     - 10.0 ns nominal. Any source, asynchronous to the other two, with a
       period of 11.998 ns or less (83.4 MHz or more). It must not stop
       while ``rst_readout_n`` is high.

The readout period may be at most 1.8 sample periods, where the other levels
allow 1.16 (*Scawtite-TRG interface*, section Readout clock). At 6.666 ns that
is 11.998 ns, since 12.0 ns is 1.8002 sample periods. The derivative's
testbench passes its workload at 11.998 ns and refuses 12.0 ns at its start
(``make deep-bench-readout-limit`` and ``deep-bench-readout-over``, run
bench-deep-1). The nominal 10.0 ns is 1.5 sample periods, and the block is
signed off there. A faster readout clock is not timed.

Each reset must be held for four cycles of its own clock, which is 26.7 ns
for ``rst_sample_n``, 53.3 ns for ``rst_lite_n`` and 40 ns for
``rst_readout_n``. Shift mode stays at 20 ns on every clock port.

The port timing is the 150 MHz grade's on ``clk_sample`` and ``clk_lite``
(see `The 150 MHz grade`_), and the 115 MHz grade's on ``clk_readout``, where
the block's share is 10.0 - 4.0 - 0.3 = 5.7 ns. Port delays count from the
derivative's own mean clock arrival at its registers, which is not padded to
the grade's, so balance the clocks of the block's neighbours to the figures
below. The timing models carry the smallest and largest arrival of each
corner as clock tree arcs, and the port-register skew is 108 ps at the
worst.

.. list-table:: Mean clock arrival at the registers of the derivative (ns), layout deep-3, run signoff-deep-9
   :header-rows: 1

   * - Clock
     - Slow
     - Typical
     - Fast
   * - ``clk_sample``
     - 1.762
     - 1.150
     - 0.800
   * - ``clk_lite``
     - 1.791
     - 1.168
     - 0.809
   * - ``clk_readout``
     - 1.808
     - 1.157
     - 0.788

The arrival moves with the layout: deep-1 had 1.793, 1.822 and 1.889 ns at
the slow corner, and deep-2 1.950, 1.993 and 1.945 ns. Take the figures
of the layout that you integrate.

Pins, macros and supply
~~~~~~~~~~~~~~~~~~~~~~~

The die is 3,439.80 x 1,719.90 um (5,916,112.02 um2), a 2:1 rectangle fixed
at the derivative's RTL freeze (commit ``cb82cbb``). The pins keep the
grade's edges, layers and shapes (0.2 x 0.72 um on Metal4, 0.72 x 0.2 um on
Metal3), and every pin touches the die edge. Each edge holds the grade's
pins in the grade's order, at places of its own.

.. list-table:: Pins of the derivative, layout deep-3
   :header-rows: 1

   * - Edge
     - Ports
     - Count
     - Layer
     - Pin centres (um)
   * - south
     - ``smp_data``, ``smp_valid``
     - 257
     - Metal4
     - x = 832.3 to 2,032.8, ``smp_valid`` at 1,432.8
   * - north
     - ``trig_*``
     - 53
     - Metal4
     - x = 38.9 to 392.6
   * - north
     - ``m_axis_*``
     - 132
     - Metal4
     - x = 502.6 to 3,392.6
   * - west
     - ``s_axil_*``, ``clk_*``, ``rst_*_n``, ``scan_*``
     - 130
     - Metal3
     - y = 165.9 to 1,682.5

The south pins lie over the sample logic, the trigger pins over the spine of
logic in the west, and the stream pins over the banks. The state table sits
in the south-west corner of the core. The eight banks stand in four columns
of facing pairs in the east, with their west edges at x = 471.4, 1,225.0,
1,990.6 and 2,738.4 um and their lower edges at y = 412.0 um and 918.5 um.
The pin order file of the views gives each pin's edge, index, layer and
centre.

The supply pins are the 45 TopMetal1 straps of each net that run over the
die's height, 2.2 um wide at a pitch of 75.6 um, with ``VDD`` and ``VSS``
37.8 um apart, as on the other levels. Join them from TopMetal2 as `Power
grid`_ describes. The abstract also lists short ``VSS`` pieces on TopMetal1
in three of the channels between the bank columns, which the chip need not
reach. The block's share of the drop limit is 2%, as on the other levels.

.. list-table:: Power and static drop at the workload (estimates), layout deep-3, run signoff-deep-9
   :header-rows: 1

   * - Figure
     - Value
   * - Power
     - 136.3 mW, of which 85.8 mW in the macros and 15.1 mW in the clock
   * - Drop on ``VSS``
     - 3.14 mV (0.26%)
   * - Drop on ``VDD``
     - 1.52 mV (0.13%)

Sign-off fed each net at 495 points, where TopMetal2 straps every 150 um
cross the 45 straps of that net, and ran the workload at 6.666 and 10.0 ns.
On deep-2, signoff-deep-6 gave 135.8 mW and 6.41 mV on ``VSS``.

Scan
~~~~

The derivative has its own eight chains, stitched from its own placement,
with 1,088 or 1,089 flip-flops each (8,709 in all) and lockup latches in
chains 1 and 2 (layout deep-3). The ports ``scan_in[n]`` and ``scan_out[n]``
and the shift timing are those of the other levels. Use the chain file of
the derivative's views with its netlist.

Hand-off views
~~~~~~~~~~~~~~

``make handoff`` writes the derivative's views as those of the other levels,
which the first section named Hand-off views lists, from its routed DEF and
the run folder of its sign-off. They differ in these points:

- The abstract has the derivative's die as its size and its own pin places.
- The timing models read the 1,024-word banks' views and are written at
  6.666, 13.332 and 10.0 ns, each corner in a session of its own.
  ``sdc/func.sdc`` has these periods, their uncertainties and path bounds
  written out, and is checked against the clocks that the sign-off run
  timed at every corner.
- The three SPEF files are three extractions with the kit update's rules,
  as at the ECO level, since the derivative is built on the updated kit.
- ``pin_order.txt`` is checked against the pin order that the derivative's
  flow wrote when it placed the pins, not against the repository's copy,
  which holds the other levels' places. The order along each edge is held
  to the grade's by sign-off's ``frozen`` check.
- The netlist leaves out the fill cells and the 7 antenna diodes of deep-3.

On deep-3 with the run folder of signoff-deep-9, ``make handoff
HANDOFF_LEVELS=deep`` wrote and checked the 61 files of the views in 35 s
at commit ``167fc68``: the abstract, the written-out clocks, the three
models read back and the pin order pass. The read-back below was taken from
deep-2's views and was not taken again on deep-3, so take its figures as
those of the earlier layout.

.. list-table:: Model read back, ``clk_sample`` at 0.1 ns slew, ``trig_pulse`` at 60 fF, layout deep-2, run signoff-deep-7
   :header-rows: 1

   * - Corner
     - ``clk_sample`` to ``trig_pulse`` (ns)
     - ``smp_valid`` setup at the pin (ns)
   * - fast
     - 1.257
     - -0.436
   * - typical
     - 1.883
     - -0.576
   * - slow
     - 2.988
     - -0.801

What rests on the SRAM models
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The kit's SRAM views are abstract models, so these figures are estimates:

- The power, and above all its 85.8 mW in the macros, which comes from the
  banks' typical Liberty at the typical corner.
- The static drop, because the drop analysis sees each bank only through its
  abstract and leaves out the grid inside it.
- Every timing arc through a bank, in the models and in sign-off. The worst
  hold of both runs (+0.097 ns at the fast corner) is write data into a
  bank, checked against the bank's Liberty, and the fast model pairs the
  cells at -40 C with the banks' fast view at -55 C, the kit's only fast
  SRAM view.

Sign-off checked DRC and LVS with the banks as black boxes. What the views
leave out is otherwise as for the other levels (see `What the views leave
out`_).
