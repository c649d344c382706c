Cell growth from synthesis to the routed layout
===============================================

Run route-12b (commit ``cb7c8ce``) grows from 30,891 standard cells in the
synthesis netlist to 43,157 in the routed layout, and from 643,755 um2 to
877,961 um2 of cell area. This record splits that growth by kind of cell and by
the flow step that added each cell, and shows which repair cells sit on long
nets or on long series chains of buffers.

Inputs and counting
-------------------

The tables are the output of ``make cell-growth``, which runs
``flow/scripts/cell_growth.py``. For route-12b it read:

* the synthesis netlist of commit ``cb7c8ce`` (30,900 cells with the nine
  SRAMs), which is the netlist that route-12b placed
* the routed DEF of route-12b, ``scawtite_trg.routed.def``
* the flow databases ``3_place`` and ``4_cts`` of a rebuild of commit
  ``cb7c8ce`` through global routing, written as DEF. The build that made
  route-12b no longer holds them. The rebuild's global route DEF is identical
  to that of route-12b, byte for byte, so the two stages are those of
  route-12b.

You can make the same tables from these inputs with:

.. code-block:: sh

   make cell-growth GROWTH_RUN=route-12b GROWTH_NETLIST=SYNTH_NETLIST \
       GROWTH_DEF=ROUTED_DEF ORFS_RESULTS=REBUILD_RESULTS_DIR

Without these variables the target reads the netlist, the routed DEF and the
stage databases of the current build, and writes
``build/scawtite_trg/cell_growth.txt``.

The 43,157 cells of the runs table are every component of the routed DEF except
the 134,506 fill cells and the nine SRAM macros, so tie cells and antenna
diodes are counted. The rows of this flow have no tap cells. The 877,961 um2 of
the runs table is the LEF area of the same cells.

A cell that keeps its synthesis name counts as a synthesis cell. Every other
cell is sorted by its master and by the name that the step which added it gives
(``clkbuf_*``, ``hold*``, ``rebuffer*``, ``fanout*``, ``load_slew*``,
``max_cap*``, ``input*``, ``output*``, ``scan_lockup_*``, ``ANTENNA_*``). Every
new cell with a delay cell as its master counts as a delay cell, whatever its
name. The stage columns give the first DEF in which a new cell appears.

Cells by kind
-------------

=================================  =========  =======  =======  =============  ==========  ======  ================  ==========  ==============
Kind                               Synthesis   Routed   Growth  Synthesis um2  Routed um2   Share  New at placement  New at cts  New at routing
=================================  =========  =======  =======  =============  ==========  ======  ================  ==========  ==============
Logic from synthesis, same master     19,395   19,395       +0        192,983     192,983   22.0%
Logic from synthesis, resized            656      656       +0          5,242       7,205    0.8%
Logic from synthesis, removed          2,076        0   -2,076         17,660           0    0.0%
Clock gates                               77       77       +0          2,375       2,375    0.3%
Flip-flops, as scan flip-flops         8,685    8,685       +0        425,480     552,327   62.9%
Scan lockup latches                        0        2       +2              0          58    0.0%                 2           0               0
Tie cells                                  2    3,721   +3,719             15      27,006    3.1%             3,721           0               0
Port buffers (input, output)               0      506     +506              0       3,930    0.4%               506           0               0
Scan port buffers                          0       12      +12              0         160    0.0%                12           0               0
Clock tree buffers                         0    1,643   +1,643              0      21,967    2.5%                 0       1,643               0
Clock tree inverters                       0        0       +0              0           0    0.0%
Repair buffers, electrical                 0      524     +524              0       4,852    0.6%               429           0              95
Repair buffers, rebuffering                0    5,980   +5,980              0      43,609    5.0%             4,873       1,107               0
Logic rebuilt by repair (remap)            0       72      +72              0         610    0.1%                 0          72               0
Hold buffers                               0      794     +794              0       5,861    0.7%                 0         251             543
Delay cells                                0      890     +890              0      13,931    1.6%                49         734             107
Antenna diodes                             0      200     +200              0       1,089    0.1%                 0           0             200
Counted cells                         30,891   43,157  +12,266        643,755     877,961  100.0%             9,592       3,807             945
Fill cells, not counted                    0  134,506                       0   1,600,538                         0           0         134,506
Tap cells, not counted                     0        0                       0           0
Macros, not counted                        9        9               1,298,382   1,298,382
=================================  =========  =======  =======  =============  ==========  ======  ================  ==========  ==============

The swap of every flip-flop for a scan flip-flop, 437 of them at a larger or
smaller drive, adds no cell but 126,847 um2, over half of the area growth. The
other large additions are these:

* **Rebuffering**, 5,980 cells and 43,609 um2. The timing-driven global
  placement first removes the 1,680 buffers of synthesis, and 4,873 of the
  buffers and inverters that its design repair adds remain in the routed
  layout. The setup repair after the clock tree adds 1,107 more.
* **Tie cells**, 3,721 cells and 27,006 um2. The floorplan gives every constant
  pin a tie cell of its own (10,883), and the placement repair removes 7,156
  whose loads a neighbour serves. The resets are synchronous, so every
  flip-flop has its ``RESET_B`` tied high, and 979 tie cells serve eight or
  more of these. 2,190 tie cells each hold a single SRAM pin (BIST, byte mask
  and unused port pins), which the placement repair leaves alone.
* **Clock trees**, 1,643 buffers and 21,967 um2.
* **Hold repair**, 794 hold buffers and 890 delay cells, 19,792 um2 or 2.3% of
  cell area. 985 of them come with the repair after the clock tree and 650 with
  the repair after routing. The 49 delay cells that first appear at placement
  are port and repair buffers that hold repair later turned into delay cells.
* **Electrical repair**, 524 buffers, of which 95 come from the routed repair
  with its 0.95 ns slew target.
* **Antenna diodes**, 200, of which 114 come from global routing and 86 from
  detailed routing.

Long nets and repair chains
---------------------------

Every repair buffer, inverter or delay cell hangs below the repair cell that
drives its input, so the cells into which one net was split form a tree. A cell
is on a chain of length N when the longest series path of repair cells through
it holds N cells. The span of a net is the half perimeter of the box around its
driver and loads, taken over the whole tree.

============================  =====  ===============  ==================  ===================
Kind                          Cells  On chains of 3+  Median net span um  On nets over 500 um
============================  =====  ===============  ==================  ===================
Port buffers (input, output)    506               34                 802                  399
Scan port buffers                12                2               1,623                   12
Repair buffers, electrical      524              213                 522                  272
Repair buffers, rebuffering   5,980            3,656                 807                4,249
Hold buffers                    794              252                  67                  132
Delay cells                     890              615                 308                  246
============================  =====  ===============  ==================  ===================

Rebuffering, electrical repair and port buffers come from long nets, with
median spans of 520 to 810 um. Hold buffers sit on short nets. Of the 8,706
repair cells, 4,772 are on chains of three or more, and they feed four kinds of
net:

=========================  ====  =====  ==============  =======  ============  ==============
Chains of 3+ feed          Nets  Cells  Hold and delay  Deepest  Median loads  Median span um
=========================  ====  =====  ==============  =======  ============  ==============
from port scan_en             1  1,587               0       27         8,761           4,226
SRAM A_DIN                  243    917             475        7             1             633
logic                        70    437               0       14            23             700
logic into window_queue      33    430               0        8            40             649
logic into axil_regs         46    413               0       12            28             747
SRAM B_ADDR                  60    209             192        5             1             207
logic into window_manager    18    173               0        7            44             398
SRAM A_ADDR                  44    139             134        4             1             178
logic into history[*]         9     84               0       12             4           1,479
logic into window_fifo        8     55               0        6            35             432
port trig_timestamp          14     46               0        4            13           1,008
SRAM A_BM                     8     44              27        6             8             422
from port smp_data           14     43              29        4             1             292
logic into thread_step        9     41               0        6            19             528
logic into thread_bank        3     33               0        6            64             677
port s_axil_rdata             9     28               0        4             1           1,759
logic into status             6     22               0        4            16             481
port scan_out                 4     17               0        6             1           2,525
logic into sample_input       3     14               0        5            14             927
logic into event_line         4     13               0        4             1             770
SRAM A_WEN                    3     10               8        4             2             231
port trig_pulse               1      5               0        3             6           1,865
SRAM A_REN                    1      3               2        3             2             769
from port m_axis_tready       1      3               0        3            11             525
logic into state_table        1      3               0        3             6             658
port m_axis_tvalid            1      3               0        3            11             587
=========================  ====  =====  ==============  =======  ============  ==============

* **scan_en** is one tree of 1,587 buffers, 27 deep, across 4.2 mm to 8,761
  pins.
* **Control nets of wide register files** carry 1,718 chained cells on 210 nets
  (the rows ``logic``). These are enables and selects that fan out to the
  registers of ``axil_regs``, ``window_queue`` and ``window_manager``, up to
  about 290 loads each, and the sample reset into the eight banks, which
  reaches 285 loads across 2.8 mm. Repair builds their trees mostly from the
  smallest buffers and inverters, and many of its buffers drive seven loads and
  the next buffer, because the library's fanout limit is eight. The series
  depth then grows with the load count, up to 14 buffers in series for 73
  loads.
* **SRAM input pins** carry 1,322 chained cells on 359 nets, 838 of them hold
  buffers and delay cells. The hold time of the 512x32 SRAM's write data and
  address pins at the fast corner is 0.34 to 0.40 ns at small slews in the
  kit's timing model. With the 50 ps hold uncertainty and the routed repair's
  0.15 ns margin, a register on the same clock leaf as its SRAM needs a chain
  of about three cells (two delay cells and a buffer) in front of the pin.
* **Ports** carry the remaining 145 chained cells.

The chains at the SRAM pins are in the pin channels of the history columns. The
channels are about 8% of the core and hold 1,358 of the chained cells, 721 of
them hold and delay cells:

====================================================  ============  ===============  ==============
Region                                                Repair cells  On chains of 3+  Hold and delay
====================================================  ============  ===============  ==============
spine                                                        6,468            3,224             146
channel history[0]/history[1], history[4]/history[5]         1,010              780             450
channel history[2]/history[3], history[6]/history[7]           899              578             271
column area, outside channels                                  329              190               0
====================================================  ============  ===============  ==============

The registers that the placer left in their own SRAM's channel drive short nets
that carry hold chains alone. Registers in the other pair's channel or outside
the channels drive nets of 530 to 960 um, on which rebuffering chains stand in
series with fewer hold cells:

============================  ====  =====  ===============  ==============  ==============
Driver of buffered SRAM pins  Nets  Cells  On chains of 3+  Hold and delay  Median span um
============================  ====  =====  ===============  ==============  ==============
in the SRAM's own channel      275    832              676             711             233
in another channel             101    364              340             130             962
outside the channels            92    342              306             175             529
============================  ====  =====  ===============  ==============  ==============

What would remove them
----------------------

None of these changes has been tried, and their effect on timing is not known.

* A balanced tree for ``scan_en``, built before repair sees the net, needs
  about 1,255 buffers in five levels at the fanout limit of eight, against
  1,587 in 27 levels now.
* A register copy per group of loads in the RTL, such as one enable register
  per register group of ``axil_regs`` and one reset register per bank, or a
  buffer tree per net, would turn each of these chains into a tree of two or
  three levels. The RTL is frozen, so this record would be the reason for such
  a change.
* The SRAM hold chains would mostly go if each SRAM clock pin hung on a clock
  net about 0.4 ns earlier than the leaf of its registers, one or two levels up
  the tree. That moves the same time out of the setup slack of the register to
  SRAM paths. The kit update bans the two longest delay cells, so fewer delay
  cells at the SRAM pins also leave the ECO less to replace.
* Moving the registers of the 193 buffered SRAM pins that are driven from
  another channel or from outside the channels into their SRAM's own channel
  would shorten those nets, but would remove few cells, because the long nets
  need fewer hold cells.
* One tie cell for up to eight neighbouring SRAM pins of the same value would
  take the 2,190 single-pin tie cells down to about 275, saving about 13,900
  um2. These are not on long nets, but they are the largest share of tie cell
  area.

What was run
------------

``make cell-growth`` ran on the inputs above, and ``make cell-growth-bad``
showed that the table fails on a DEF with a component that has lost its master
and on a missing DEF. The rebuild of ``cb7c8ce`` ran through global routing
with two threads to give the stage databases. The table has not been made for a
build with the kit update.