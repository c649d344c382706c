Scawtite-TRG specification
==========================

Scawtite-TRG is the trigger processor of an eight-channel oscilloscope
acquisition chip. Every ``clk_sample`` cycle (115 MHz) it takes one 256-bit
sample word from the ADC deserializer, turns every sample position into
events, and runs ``THREADS`` hardware trigger threads over those events in one
interleaved pipeline. A thread that fires sends a trigger pulse with a 48-bit
timestamp to the timebase and queues a window of 128 sample words, which the
block streams to the acquisition memory over AXI4-Stream on ``clk_readout``.
You configure the block and load its state table over AXI4-Lite on
``clk_lite``.

The block is built flat on IHP SG13G2 as one level, ``scawtite_trg``, with
nine SRAM macros. The kit's late update is applied to the frozen design by an
ECO, which is signed off as ``scawtite_trg_eco``. What is seen at the ports and
registers is specified in the interface specification, *Scawtite-TRG
interface*, and is not repeated here.

Data flow
---------

The sample word is registered under the south pins. From there it goes two
ways. It is written into eight history banks, one per channel, and it feeds
event generation, which produces 36 events per position (four per channel and
four cross-channel patterns). The events of the last ``THREADS`` words stand in
the event line, each word with its valid bit.

Thread ``t`` issues a step in slot ``t`` of every rotation of ``THREADS``
cycles. The step reads its state word from the state-table SRAM, evaluates two
conditions at each of the ``4*THREADS`` positions of its window, finds the
first match, counts matches, updates its counters and timer, and takes at most
one transition. A step that fires drives the trigger outputs and puts a
descriptor into the window queue.

A descriptor waits in the queue until the last word of its window has been
written. It then crosses to the readout domain through a small asynchronous
FIFO. The window manager reads the window from the history banks and streams a
tag beat and 256 data beats.

.. list-table:: Rates
   :header-rows: 1

   * - Quantity
     - Rate
   * - Sample words
     - one per ``clk_sample`` cycle, never stalled
   * - Steps
     - one per cycle, so one per thread every ``THREADS`` cycles
   * - Triggers
     - at most one per cycle
   * - Windows streamed
     - one per 257 ``clk_readout`` cycles with ``m_axis_tready`` high

Barrel arrangement
------------------

The pipeline uses one idea from "Proposta de um processador multithreading
com características de previsibilidade", section 3.2, "Eliminação de
conflitos". When at least as many hardware threads as pipeline stages are
interleaved in a fixed round-robin order, no two instructions in flight belong
to the same thread. The pipeline then needs no interlocks and no forwarding.
Nothing else is taken from that document.

Here a step runs from issue (T0) to writeback (end of T5), which is six
cycles. ``THREADS`` is at least 6, so the next step of a thread issues after
its previous step has written back. Each thread's state index, counters and
timer sit in a flip-flop bank of their own, so the read of one thread and the
writeback of another never meet. The only shared storage in the loop is the
state-table SRAM, which the pipeline reads and never writes.

Clocks, modes and resets
------------------------

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - Frequency
     - Period (ns)
     - Setup uncertainty (ns)
     - Logic
   * - ``clk_sample``
     - 115 MHz
     - 8.695
     - 0.261
     - sample input, events, threads, history write, trigger, window queue
   * - ``clk_lite``
     - 57.5 MHz
     - 17.391
     - 0.522
     - AXI4-Lite slave and register file
   * - ``clk_readout``
     - 100 MHz
     - 10.0
     - 0.3
     - window manager, history read, AXI4-Stream

Setup uncertainty is 3% of each period and hold uncertainty is 50 ps.
``clk_lite`` is ``clk_sample`` divided by two by the chip, with rising edges
aligned at the pins. The constraints define it as a generated clock on the
``clk_lite`` port, so every path between the two domains is timed, and the two
clock trees are balanced to each other. ``clk_readout`` is asynchronous to
both, and its period must be at most 1.16 times that of ``clk_sample`` so
that windows stream clean (section Memories and windows).

There are two modes. In ``func`` the block runs normally with ``scan_en`` and
``scan_mode`` at 0. In ``shift`` the tester drives all three clock ports at
50 MHz (20 ns) with ``scan_en`` and ``scan_mode`` at 1.

Each domain has its own active-low reset port. The port passes through a
two-stage reset synchronizer (``reset_sync``) clocked by its own domain, and
the synchronized reset is asserted and released on that clock. Every
flip-flop takes the reset as a synchronous input. The synchronized reset is an
ordinary timed net that reaches every flip-flop of its domain in one cycle,
and it gets a buffer tree like any other high-fanout net. With ``scan_mode``
set, the synchronizers are bypassed and the reset ports drive the domain reset
nets directly.

A reset must be held for at least four cycles of its own clock with the clock
running. Four cycles let the other domains see the reset before any count that
crosses to them is cleared (see `Crossings`_). The effect of each reset alone
is given in the interface specification.

Units and pipeline
------------------

``THREADS`` is the sizing parameter. It is 12 at every level; the top accepts
6 to 12. A window is ``4*THREADS`` positions and the event line holds
``THREADS`` words. The estimates in this specification (the pipeline's select
words, the scan chains' lengths and the sizes) are derived at ``THREADS`` = 8,
and are left so.

.. list-table:: Units
   :header-rows: 1
   :widths: 18 10 72

   * - Unit
     - Clock
     - Function
   * - ``sample_input``
     - sample
     - input register, 46-bit cycle count, history write address
   * - ``event_gen``
     - sample
     - level, window and crossing events per channel and position, then the
       four pattern matches
   * - ``event_line``
     - sample
     - shift register of ``THREADS`` words of 144 events, each word with its
       valid bit
   * - ``thread_issue``
     - sample
     - slot counter, stage valid bits and thread number per stage
   * - ``state_table``
     - sample
     - wrapper of the 256x64 SRAM with its output capture register and the
       AXI4-Lite load path
   * - ``cond_select``
     - sample
     - ``2*4*THREADS`` selects of one of 64 event codes, with invert, then
       ANDed with the word's valid bit
   * - ``match_reduce``
     - sample
     - combine, first match and match count
   * - ``thread_bank``
     - sample
     - per thread: state index (8 bits), two counters and a timer (32 bits
       each), behind one clock gate
   * - ``thread_step``
     - sample
     - counter and timer update, compares, transition, trigger and descriptor
   * - ``window_queue``
     - sample
     - ``THREADS`` descriptors waiting for their windows, with gap tracking
   * - ``window_fifo``
     - both
     - asynchronous FIFO of four descriptors with Gray pointers
   * - ``window_manager``
     - readout
     - waiting descriptor, age check, history read, overwrite check, stream
   * - ``history_bank``
     - both
     - wrapper of one 512x32 two-port SRAM with its write registers and read
       capture register (eight instances)
   * - ``status``
     - sample
     - trigger count, queue drops, arm and stop cycles
   * - ``axil_regs``
     - lite
     - AXI4-Lite slave, register file, disarm latch
   * - ``clock_gate``, ``sync_2ff``, ``reset_sync``
     - any
     - wrappers of ``sg13g2_slgcp_1`` and of synchronizer flip-flops

A step that issues in cycle ``c`` goes through the stages below. The budget of
a stage at the slow corner is the period less the setup uncertainty and the 3%
slack that is kept for the ECO, divided by the 1.05 derate, less about 0.7 ns
of flip-flop clock-to-output and setup::

    (8.695 - 0.261 - 0.261) / 1.05 - 0.7 = 7.1 ns

The delays in the table are estimates before synthesis.

.. list-table:: Thread pipeline
   :header-rows: 1
   :widths: 12 8 50 30

   * - Stage
     - Cycle
     - Work
     - Critical path (estimate)
   * - T0 issue
     - c
     - read the state index from the thread's bank, present the SRAM address
     - bank select, about 2 ns
   * - T1 table
     - c+1
     - SRAM read, captured in a register at the SRAM pins
     - 5.2 ns clock-to-output, 2.5 ns slack
   * - T2 select
     - c+2
     - 64 condition selects over the event line (words c-8 to c-1 at
       ``THREADS`` = 8), invert, valid
     - select fan-out and three 4-way mux levels, about 4.5 ns
   * - T3 reduce
     - c+3
     - combine, first match, match count, read counters and timer
     - 32-input population count, about 3.5 ns
   * - T4 count
     - c+4
     - saturating counter and timer adds, limit and timeout compares
     - 32-bit add then compare, about 4 ns
   * - T5 decide
     - c+5
     - transition, writeback of state, counters and timer at the end of the
       cycle
     - about 2.5 ns plus the bank write enables
   * - T6 out
     - c+6
     - trigger pulse, thread and timestamp on the pins, descriptor into the
       queue
     - output register

The SRAM stage is the one fixed by the macro. At the slow corner it has
``8.695 - 0.261 - 5.2 * 1.05 - 0.4 = 2.5 ns`` of slack, where 0.4 ns covers the
short wire to the capture register and its setup time.

The sample path registers a word at the end of its cycle ``n`` (input
register), makes its level and window events in ``n+1`` and its crossings and
patterns in ``n+2``, at whose end it enters the event line. T2 of the step
issued in cycle ``c`` therefore sees words up to ``c-1``. The pulse leaves in
cycle ``c+6``, which is 7 cycles after the last word of the window was on the
pins. The limit is 10, so three cycles are left for stages that timing closure
may add. A stage added between T0 and T5 also needs ``THREADS`` to be at least
the number of cycles from issue to writeback. A stage added to the sample path
moves every window one cycle earlier relative to issue.

Writeback lands at the end of ``c+5``, six cycles after issue, and the next
step of the same thread issues in ``c+THREADS``. For every ``THREADS`` from 6
to 12 the writeback is therefore inside the rotation.

Arming and the table port
~~~~~~~~~~~~~~~~~~~~~~~~~

The disarm latch sits in the lite domain. It is set by the write that clears
``CTRL.arm`` and is cleared when ``STATUS.running`` has cleared. The sample
domain sees the trigger armed only while ``CTRL.arm`` is set and the latch is
clear, and it looks at that value at the start of each rotation. The two
domains are synchronous, so this is a timed path with no synchronizer.

The state-table SRAM has one port. T0 owns it while the pipeline runs, and
the AXI4-Lite load path owns it only while ``CTRL.arm``, ``STATUS.running``
and ``STATUS.disarming`` are all clear. A table write uses the SRAM's bit mask
to write the addressed half of the word with its byte strobes. Because the
slave serves one access at a time, no arm write can be accepted while a table
access waits.

Memories and windows
--------------------

.. list-table:: Memories
   :header-rows: 1

   * - Memory
     - Macro
     - Count
     - Size (um)
     - Clock-to-output, slow (ns)
     - Ports
   * - state table
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - 1
     - 784.48 x 118.78
     - 5.2
     - one, on ``clk_sample``
   * - history
     - ``RM_IHPSG13_2P_512x32_c2_bm_bist``
     - 8
     - 685.49 x 219.77
     - 6.6
     - A writes on ``clk_sample``, B reads on ``clk_readout``

Both macros have all their signal pins on Metal2 along one long edge. Every
SRAM output is registered at its pins. ``A_DLY`` and ``B_DLY`` are tied to 1
and the BIST inputs are tied off. The history read has
``10.0 - 0.3 - 6.6 * 1.05 - 0.4 = 2.3 ns`` of slack at the slow corner.

Each history bank holds one channel, 512 words of four samples. The word on
the pins in cycle ``n`` is written at address ``n mod 512``, so the history is
2,048 samples deep. The sample domain sends its write position to the readout
domain as the Gray code of a 43-bit count of 8-cycle blocks. That count
changes once every 70 ns and wraps only with the cycle count, after about 7
days, so a long wait can't alias to a safe distance.

The window manager reads a word only while it is more than 24 cycles from
being overwritten, as far as the synchronized position shows. The guard is
made up as follows.

.. list-table:: Readout guard
   :header-rows: 1

   * - Term
     - Sample cycles
   * - Block granularity of the write position
     - 8
   * - Synchronizer: source register and two ``clk_readout`` stages, 30 ns
     - 4
   * - Read latency: check, address register, SRAM read and capture, 30 ns
     - 4
   * - Margin for the phase of the two clocks
     - 8
   * - Guard
     - 24

Let ``Ts`` and ``Tr`` be the periods of ``clk_sample`` and ``clk_readout``,
and ``r = Tr / Ts``. At full readout speed a word takes two beats, which is
``2*Tr`` or ``2*r`` sample cycles. While a window streams the history
therefore moves ``2*r - 1`` words further for every word read. Word ``k`` of
a window that started ``W`` cycles after it was complete is read when its age
is about ``128 + W + (2*r - 1)*k``. The last word (``k`` = 127) must stay
short of the guard::

    128 + W + (2*r - 1) * 127 < 512 - 24,   so  W < 487 - 254 * r

With the clocks of this specification, ``Ts`` = 8.695 ns and ``Tr`` =
10.0 ns, ``r`` is 1.150: a word takes 20 ns or 2.3 sample cycles, the
history moves 1.3 words further for every word read, and ``W < 195`` cycles.

The readout side therefore discards a window that has waited more than 190
cycles. The position it compares against is exact only to a block and the
synchronizer delay, which is why the interface specification allows 180 to
200 cycles. The flags are judged against the same synchronized position as
the limit, so a window that starts inside the limit and streams at full speed
never has a flagged beat as long as the bound stays above 190 cycles, that is
for ``r`` up to 1.169. The interface specification makes this its readout
clock requirement, ``Tr <= 1.16 * Ts``, which leaves 2.4 cycles of the bound
above the limit at ``r`` = 1.16. The clocks of this specification meet it
with ``r`` = 1.150, and so does any set of clocks scaled from them by one
factor. A faster readout clock only lowers ``r``.

Outside the requirement the block keeps working, but windows stream clean
less often:

- The last words of a window that started more than ``487 - 254 * r``
  cycles after it was complete are flagged, even with ``m_axis_tready``
  held high. At ``r`` = 1.5, for example, that is a window started more than
  about 106 cycles after it was complete.
- The flags stay correct while the guard covers the synchronizer and the
  read latency, three readout cycles each: ``8 + 6*r`` of the 24 cycles,
  which leaves a phase margin of ``16 - 6*r`` cycles (7.6 at ``r`` = 1.4).
- After a sample reset, the write side of the descriptor FIFO waits 15
  sample cycles before it writes again, and the read side discards entries
  for up to about 11 readout cycles (synchronizer and seven settling
  cycles). The first new descriptor is safe while ``15*Ts > 10*Tr``, that is
  for ``r`` below 1.5.

The block is specified for ``r`` up to 1.4 in this sense, and tested only
within the requirement. A readout clock that stops is outside it too: after
a stop, the synchronized write position is stale for the first readout
cycles, so a word read then can be overwritten and unflagged. The interface
specification asks for the readout side to be held in reset while its clock
stops.

The readout cannot keep up with a trigger in every rotation, so windows are
thinned in two places. The window queue holds ``THREADS`` descriptors, and a
trigger that finds it full is dropped and counted, so the queued windows keep
completing. The window manager keeps one waiting descriptor beside the window
it streams, and a newer one replaces it, so the readout side always starts the
newest window that has arrived when it chooses the next one (*Scawtite-TRG
interface*, section Readout).

Crossings
---------

.. list-table::
   :header-rows: 1
   :widths: 12 12 46 30

   * - From
     - To
     - Signal
     - Scheme
   * - ports
     - each domain
     - reset
     - ``reset_sync``, two stages
   * - sample
     - readout
     - FIFO write pointer, history write position
     - Gray code, ``sync_2ff``
   * - sample
     - readout
     - FIFO entries, history contents
     - held data, qualified by the synchronized pointer or position
   * - sample
     - readout
     - sample domain in reset
     - level, ``sync_2ff``
   * - readout
     - sample
     - FIFO read pointer
     - Gray code, ``sync_2ff``
   * - readout
     - sample
     - readout domain in reset
     - level, ``sync_2ff``
   * - readout
     - lite
     - ``DROP_REPLACED``, ``DROP_STALE``
     - Gray code, ``sync_2ff``
   * - readout
     - lite
     - readout domain in reset (sets ``STATUS.readout_reset``)
     - level, ``sync_2ff``
   * - sample and lite
     - lite and sample
     - every other signal
     - synchronous, timed

Every asynchronous crossing path (Gray counts, levels, FIFO entries and the
reset inputs) is bounded to one sample period (8.695 ns). The bits of a Gray
count then arrive within one change of each other, and a FIFO entry settles
before the pointer that announces it.

No reset clears state of another domain. A Gray count that leaves a domain
keeps its value while that domain is in reset and is cleared in the first
cycle after the release. The other domain sees the reset as a synchronized
level within two of its own cycles. In every pair of domains that is less than
four cycles of the resetting clock (at most 34.8 ns against 40 ns, for a
readout reset seen by the lite domain), so the other domain always knows of
the reset before the count moves. While that level is set, and for four cycles
of its own clock after it falls, the other domain ignores the count and clears
its own side on its own clock. The domain that was reset also waits four
cycles after its release before it uses the other side's count. In detail:

- On a sample reset, the readout side clears its FIFO read pointer, discards
  the waiting descriptor (counted in ``DROP_STALE``), flags every remaining
  beat of the window it streams, and ignores the write position.
- On a readout reset, the sample side clears its FIFO write pointer, so the
  descriptors in flight are lost, and treats the FIFO as full. Descriptors
  whose windows complete meanwhile stay in the window queue.
- The lite side shows ``DROP_REPLACED`` and ``DROP_STALE`` as 0 while it
  ignores their Gray counts.

Scan and clock gating
---------------------

Every flip-flop is a scan flip-flop. The flip-flops are stitched into eight
chains of nearly equal length, about 800 each at ``THREADS`` = 8, after the
first global placement so that each chain follows placement. A chain that
passes from one clock tree to another does so through a lockup latch. The scan
ports are declared in the RTL with ``scan_out`` tied low until stitching.
``scan_mode`` bypasses the reset synchronizers, and ``scan_en`` drives the test
enable of every clock gate. Because every reset is synchronous, the reset
ports don't disturb shift.

Clock gates (``sg13g2_slgcp_1``) are instantiated for each thread bank, for
each register of the register file, for the event path while the trigger is
disarmed and idle, and for the stream output registers. The SRAMs are not
scanned.

Port environment
----------------

The constraints model each port with a driver and a load that its chip-level
neighbour presents. The route lengths are those expected from the neighbours
that each edge faces. A load is the neighbour's route at 0.19 fF/um, which is
the kit's signal wire capacitance of 0.173 fF/um raised by the late update's
10%, plus one ``sg13g2_buf_4`` input (3.5 fF), rounded. No driver is stronger
than ``sg13g2_buf_4``.

.. list-table::
   :header-rows: 1
   :widths: 20 20 16 10 34

   * - Ports
     - Neighbour
     - Driver
     - Load (fF)
     - Reason
   * - ``smp_data``, ``smp_valid``
     - ADC deserializer
     - ``sg13g2_buf_2``
     -
     - Its output flip-flops face the south edge across a short route with no
       repeater.
   * - ``trig_*``
     - timebase
     -
     - 60
     - The timebase lies beside the north edge, about 300 um of route to its
       input register.
   * - ``m_axis_tdata``, ``m_axis_tvalid``, ``m_axis_tlast``,
       ``m_axis_tuser``
     - acquisition memory
     -
     - 100
     - Its write port lies north of the block, about 500 um of route.
   * - ``m_axis_tready``
     - acquisition memory
     - ``sg13g2_buf_4``
     -
     - Its ready flip-flop drives the same 500 um route through a buffer.
   * - ``s_axil_*`` inputs
     - chip interconnect
     - ``sg13g2_buf_4``
     -
     - The interconnect's register slice is about 1 mm from the west edge.
   * - ``s_axil_*`` outputs
     - chip interconnect
     -
     - 200
     - The same 1 mm route.
   * - ``clk_*``
     - chip clock tree
     - ``sg13g2_buf_4``
     -
     - A leaf buffer of the chip's tree at the west edge.
   * - ``rst_*_n``
     - chip reset controller
     - ``sg13g2_buf_4``
     -
     - A buffered route of about 1 mm.
   * - ``scan_en``, ``scan_mode``, ``scan_in``
     - chip test controller
     - ``sg13g2_buf_4``
     -
     - A buffered route of about 1 mm.
   * - ``scan_out``
     - chip test controller
     -
     - 200
     - The same 1 mm route.

Floorplan
---------

Outline
~~~~~~~

The outline is a 2:1 rectangle whose core starts at 52% utilization, counting
the standard cells (every flip-flop as a scan flip-flop) and the nine macros.
The macros take::

    8 * 685.49 * 219.77 + 784.48 * 118.78 = 1,205,201 + 93,181 = 1.298 mm2

With a cell area ``A`` the core is::

    core area = (A + 1.298 mm2) / 0.52
    height    = sqrt(core area / 2),  width = 2 * height

An estimate of 0.5 mm2 of cells gives 3.458 mm2, which is a core of
about 2,630 x 1,315 um. The cell area and the final outline come from the
first synthesis at the chosen ``THREADS`` (see the README), and the outline is
then fixed at RTL freeze. The core is sized at the chosen ``THREADS`` because
four more threads add about 0.1 mm2, which would raise utilization from 52% to
about 55%.

Macros
~~~~~~

The history banks stand in the east part of the core in two columns of four.
In each column they form two facing pairs. The lower SRAM of a pair is flipped
(FS) so that its pins face up, the upper one is unflipped (N) so that its pins
face down, and the pair shares one pin channel. The backs of the two pairs
meet in the middle of the column. The two columns are aligned, so their pin
channels form two east-west strips, each serving four banks.

A strip carries, for each of its four banks, 32 write-data and 32 read-data
bits, plus about 24 shared address and enable bits, so about 280 nets pass
through its western half. They run on the two horizontal signal layers
(Metal3 and Metal5, 0.42 um pitch), of which about half the tracks are usable
beside the pin access and the Metal5 straps::

    channel width = 280 * 0.42 um / (2 layers * 0.5) = 118 um, so 120 um

The write registers and read capture registers of the two banks (about 170
flip-flops and their buffers, 15,000 um2) fill about ten rows of the channel at
60% density, so routing and not cells sets the width. The sizes of a column
follow::

    width  = 2 * 685.49 + about 20 um between columns       = 1,390 um
    height = 4 * 219.77 + 2 * 120 + about 40 um of halos    = 1,160 um

The columns fit the 1,315 um core height with about 75 um above and below.
These strips beyond the columns, like the gap where the backs of the pairs
meet, have no placement rows. A cell there reaches its pin channel only round a
column, because the SRAMs block Metal2 and Metal4 and the die edge closes the
other way.

During global placement each pin channel is a region that holds the registers
of its four banks and the first stage of the read select, which takes the read
data of two banks of the same channel (0 and 4, 1 and 5, 2 and 6, 3 and 7).
The regions are released before legalization, so that clock, repair and hold
buffers can join the registers in the channel.

The spine runs along the west side of the core and takes the rest of its
width, ``2,630 - 1,390 - 40 = 1,200 um`` after halos at the columns' west and
east sides. It holds
all other logic in data-flow order from south to north: sample input registers
under the south pins, event generation, event line, thread pipeline, trigger
output registers, window manager and stream output registers under the north
pins. The register file lies next to the west pins. The state-table SRAM sits
in the spine beside the thread pipeline with its pins toward it.

A passage between the state table and the west column carries the north-south
nets of the spine's east part and of the channels' mouths, on Metal2 and Metal4
(0.48 um pitch). It holds no logic (a soft blockage), so nearly all of its
tracks are free. The routed layout passes 371 nets through it (run route-19),
which with nine tenths of the tracks usable gives::

    passage width = 371 * 0.48 um / (2 layers * 0.9) = 99 um, so 100 um

A 20 um gap took 74 nets on all of its tracks and sent the rest round the west
end of the table. With the west column at x = 1,451.52 um the table starts at
``1,451.52 - 100 - 784.48 = 567 um``, which leaves 552 um of the spine free west
of it, against the 400 um that the north-south traffic there needs.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Interfaces
     - Pins
     - Layer (pitch)
     - Length used (um)
     - Pin spacing (um)
   * - south
     - sample bus
     - 257
     - Metal4 (0.48 um)
     - 1,200 (spine)
     - 4.7
   * - north
     - trigger, AXI4-Stream
     - 185
     - Metal4 (0.48 um)
     - 1,200 (spine)
     - 6.5
   * - west
     - AXI4-Lite, clocks, resets, scan
     - 130
     - Metal3 (0.42 um)
     - 1,315
     - 10.1

Even the densest edge leaves about ten routing tracks per pin. South pins
follow channel order, channel 0 at the west. On the north edge the trigger
pins take the western part and the stream pins the eastern part, nearer the
banks.

Layers and power grid
~~~~~~~~~~~~~~~~~~~~~

Signals route on Metal1 to Metal5. The macros block Metal1 to Metal4, so
north-south traffic must use the spine or the gaps beside the columns. The
grid uses Metal1 rails, Metal5 straps from east to west and TopMetal1 straps
from north to south. Metal5 straps cross each SRAM to reach its Metal4 supply
pins (``VDD``, ``VDDARRAY`` and ``VSS``, with ``VDDARRAY`` joined to
``VDD``). TopMetal2 belongs to the chip. The chip's TopMetal2 straps are taken
to cross the block from east to west at a 150 um pitch and to feed it where
they meet the TopMetal1 straps. The static IR-drop limit of 3% is shared with
the chip, and the block takes 2% of it (see *Scawtite-TRG integration notes*,
section "Power grid").

Sizes
-----

The cell count at ``THREADS`` = 8 is estimated at 17,000 after synthesis and
20,000 after scan, clock trees and repair, below the planned 32,000. Most of
the area is flip-flops, which the table below counts from the units.

.. list-table:: Flip-flops at ``THREADS`` = 8 (estimate)
   :header-rows: 1

   * - Group
     - Flip-flops
     - Per added thread
   * - sample input, events, cycle count
     - 430
     -
   * - event line
     - 1,160
     - 145
   * - state table capture and load path
     - 110
     -
   * - pipeline registers T2 to T6
     - 430
     -
   * - thread banks
     - 830
     - 104
   * - window queue, FIFO, window manager
     - 1,490
     - 76
   * - history write and capture registers
     - 530
     -
   * - status and register file
     - 1,380
     - 72
   * - total
     - about 6,400
     - about 400

As scan flip-flops of about 64 um2 each, 6,400 flip-flops take 0.41 mm2, so
the 0.5 mm2 estimate of cells may prove low by a fifth. A larger cell area only
enlarges the outline through the formula above. Each added thread also adds
eight 64-way selects, and comes to about 0.03 mm2 and 1,000 instances.

The count is measured at the first synthesis, and ``THREADS`` is then set
within 6 to 12 to come nearest to 32,000. At about 1,000 instances per thread
the design may stay short even at 12. In that case ``THREADS`` is 12 and the
planned size is corrected to the measured count. No logic is added to reach a
size. At any ``THREADS`` each thread still evaluates every sample position and
steps once every ``THREADS`` cycles.

The kit's late update and the ECO
---------------------------------

After sign-off the kit's late update lands. It bans every AND-OR-invert cell
with four or more inputs (``sg13g2_a22oi_1`` and ``sg13g2_a221oi_1``) and the
two longest delay cells (``sg13g2_dlygate4sd3_1`` and
``sg13g2_dlygate4sd2_1``), and it raises Metal1 to Metal5 wire capacitance by
10%. The build applies it by script, as a don't-use list and as capacitance
scaled by 1.1 in both estimation and extraction, so that the kit's own files
and decks are used unchanged.

The ECO works on the frozen database and must end with no banned instance,
every limit met at the new capacitance, and the outline, pins and SRAM
placement unchanged. The frozen design's RTL and scripts stay as they are.

The frozen design keeps the following headroom for it.

Setup slack
  At least 3% of each period after extraction (0.261 ns at ``clk_sample``). A
  path whose delay is one third wire load slows by about 3% when the wire
  capacitance rises by 10%.

Density
  Local placement density under 70%. The ECO grows the cells by up to about
  8% where AND-OR-invert cells and delay cells are replaced, and 76% still
  legalizes.

Hold cells
  Hold buffers under 5% of cell area, against the limit of 10%. Most hold
  repair sits at the SRAM inputs, whose hold requirement at the slow corner is
  up to 1.03 ns (data and bit mask) and 0.85 ns (address). A buffer gives
  about a third of the hold delay per unit area of a banned delay cell
  (``sg13g2_dlygate4sd3_1`` gives 0.240 ns in 16.3 um2 at the fast corner,
  ``sg13g2_dlygate4sd1_1`` 0.079 ns in 14.5 um2). The frozen design therefore
  also keeps a weighted hold-cell area, in which the two banned delay cells
  count at three times their area, under 9% of cell area. The weighted figure
  is what the ECO's hold cells will take, and the ECO's cell growth only lowers
  its share, so 9% leaves one point of the 10% limit for the repair that the
  higher capacitance needs. A frozen design whose hold cells take 4.8% of
  cell area, 4.0% in the two banned cells, passes the 5% rule. Its weighted
  figure is ``0.8 + 3 * 4.0 = 12.8%``, and after 8% cell growth its ECO ends
  at 11.9%, over the limit.

The hold-buffer area script checks both rules on the frozen database and the
10% limit on the ECO database.

The 150 MHz grade
-----------------

The 150 MHz grade (``scawtite_trg_150``) is the same RTL with every
functional clock scaled by 150/115, so that each channel takes 600 MS/s. It
drops into the 115 MHz grade's place on the chip: the outline, the ports, the
pin places and the pin order are those of the 115 MHz grade's routed layout,
and sign-off holds the grade to them. The neighbours and their wires stay the
same. The grade is built on the kit after its late update from synthesis on,
so its don't-use list and scaled capacitance apply in synthesis, in every
repair and tree step, and in every extraction of sign-off.

.. list-table:: Clocks of the 150 MHz grade
   :header-rows: 1

   * - Clock
     - Frequency
     - Period (ns)
     - Setup uncertainty (ns)
   * - ``clk_sample``
     - 150 MHz
     - 6.666
     - 0.2
   * - ``clk_lite``
     - 75 MHz
     - 13.332
     - 0.4
   * - ``clk_readout``
     - 130.4 MHz
     - 7.667
     - 0.23

Shift mode stays at 20 ns. The readout clock keeps the nominal ratio of
``7.667 / 6.666 = 1.150``, so the window limits of `Memories and windows`_
hold unchanged. The requirement ``Tr <= 1.16 Ts`` gives 7.732 ns at this
sample period, because 7.733 ns is 1.1601 sample periods and the testbench
refuses it at its start.

Budgets
~~~~~~~

The port budgets stay the neighbours' absolute figures, because their delays
do not scale with the block's clocks. The time left inside the block shrinks
with the period.

.. list-table:: Port budgets at 150 MHz
   :header-rows: 1

   * - Ports
     - Outside (ns)
     - Period less uncertainty (ns)
     - Inside (ns)
   * - ``smp_*`` in
     - 3.9
     - 6.466
     - 2.57
   * - ``trig_*`` out
     - 4.35
     - 6.466
     - 2.12
   * - ``m_axis_*`` both ways
     - 4.0
     - 7.437
     - 3.44
   * - ``s_axil_*`` both ways
     - 8.7
     - 12.932
     - 4.23

Each port is registered at the block's edge, so these budgets hold a wire and
a buffer.

The SRAM reads bind first. At the slow corner a history bank's read takes 6.45
to 6.86 ns from ``B_CLK`` to ``B_DOUT`` in its Liberty, about 6.9 ns after the
5% derate at the layout's slews and loads. The readout period leaves::

    7.667 - 0.23 (uncertainty) - 0.32 (setup of the capture flip-flop) = 7.12 ns

so about 0.2 ns for the wire to the capture register, a buffer and any skew
between ``B_CLK`` and the register's clock. The capture register therefore
stays at the bank's pins, ahead of any select across the banks, and its gated
clock must not lead the SRAM's clock by more than that. The state table's read
takes 5.15 to 5.46 ns from ``A_CLK`` to ``A_DOUT``, 5.45 ns after the derate,
against ``6.666 - 0.2 - 0.32 = 6.15 ns``, which leaves about 0.7 ns.

Logic paths do not scale by themselves. Sign-off of release 1.0.1's layouts
at these clocks (runs grade-read-1 and grade-read-2 of the run records)
missed setup by 0.669 ns on the kit as released and by 0.732 ns on the
updated kit. The worst paths are the Gray decode of the write position into
the window manager (31 XOR gates in a row), the 46-bit window distance
(``current_distance``) and the history reads, all on ``clk_readout``, and on
``clk_sample`` the thread counters (``count_timer_reached``,
``count_remaining``) and the match count. The grade is therefore synthesized
and laid out afresh, not retimed.

Changes from the 115 MHz grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Synthesis
  Synthesis times cells and wires with a 10% late derate in place of the
  constraints' 5%, the SRAMs keeping 5%, and builds at high effort. At the
  constraints' own derate its estimate read the Gray decode and the window
  distance as met and left them as a chain of XOR gates and a ripple carry,
  which the routed layout then missed.

Wide enables
  Synthesis drives the register files' write enables through trees of
  inverters, so the enable nets themselves have a few loads each, and
  placement repair strung those inverters and its own buffers into chains up to
  14 deep. The grade collects each such net's loads through the inverters by
  parity and builds buffer trees from 32 loads up, so that these enables get
  trees of three levels. The trees' nets are kept from repair to the end,
  because the timing repair after the clock tree turned them back into chains,
  and repair can still size the tree buffers. A net of more than eight loads
  stays free, so that repair keeps the fanout limit.

Hold buffers
  The kit's update bans the two longest delay cells, so the SRAMs' data and
  mask hold at the slow corner (up to 1.03 ns) is met by chains of plain
  buffers. Beside the state table's pins they filled a 50 um bin to 70.5%. Each
  hold buffer keeps four sites free on either side while it is legalized after
  the clock tree, which spreads the chains out of the pin strip.

Shift-mode hold
  In shift mode every clock comes from one tester edge, so the crossings
  between the trees have a hold check that the functional constraints drop.
  The routed layout gets a hold repair in shift mode as well, to 30 ps.

Spare cells
  The layout holds 16 clusters of spare cells for a later metal-only ECO (see
  *Scawtite-TRG integration notes*, section "Spare cells").

Everything else stays as in the 115 MHz grade: the RTL, the outline, the pins,
the SRAM places, the pin channels and the passage beside the state table, the
power grid, the placement density, the clock-tree settings, the SRAM clock
leaves and the repair on extracted parasitics.

Metal-only revision of the 150 MHz grade
----------------------------------------

The three drop counts of the register file wrap at 2^16, so software that
polls them cannot tell 65,536 drops from none. In the revision of the 150 MHz
grade (``scawtite_trg_150_eco``) each count stops at ``0xFFFF`` and stays there
until the reset that clears it. The 115 MHz levels and the 150 MHz grade
itself keep wrapping counts.

The revision reuses every base layer of the grade: the same cells stand in the
same places, with the same fill, and TopVia1 and TopMetal1 stay as they are.
Only Metal1 to Metal5 and Via1 to Via4 change, so a revised wafer needs nine
new masks. The change is made from the grade's spare cells, which are rewired
by a script on the grade's routed database. No cell is added, moved, resized or
removed, so no repair step runs, and every spare that is used stays marked
don't-touch. The RTL, model and testbench changes are patches that the build
applies to copies, and the released sources stay as they are.

Logic
~~~~~

Each count's increment enable is gated by the count's all-ones term. The term
must depend on the count bits alone, because the enable must not feed back
into its own gate. Each Gray copy is loaded with the same gated enable, so it
stops with its count and the crossing still changes one bit at a time.

``DROP_QUEUE`` (``status.queue_drop_count``)
  In the grade's netlist the first carry gate of the count takes the
  queue-full term, the trigger and bit 0 together, so every carry into the
  upper bits contains the enable. Gating the enable with such a carry would
  close a loop that oscillates at ``0xFFFF``. The all-ones term is therefore
  built from the carry into bit 14 without the enable (a NAND of bits 0 to
  13, which depends on those 14 bits alone) and a spare NAND2 of bits 14 and
  15, joined by a spare NOR2. A spare MUX2 passes the queue-full term while
  the count is not full and selects its tied-low input when it is, and its
  output replaces the queue-full term on the three gates where it enters the
  count. The queue's own logic keeps the ungated term.

``DROP_REPLACED`` (``window_manager.replaced_count``)
  The count's carry into bit 15 (a NAND of bits 0 to 14) and inverted bit 15
  give the all-ones term through a spare NOR2. A spare MUX2 gates the replace
  enable ahead of the two inverters that fan it out to the count and its Gray
  copy.

``DROP_STALE`` (``window_manager.stale_count``)
  The count's load enable also carries the readout reset, so only its discard
  part may be gated. A spare NAND2 of the carry into bit 15 (an AND of bits 0
  to 14) and bit 15, and a spare NOR2 with the readout reset, give a hold term
  that is high while the count is full and the reset is off. A spare inverter
  drives it to a spare MUX2 beside the enable's driver, which passes the
  enable while the hold term is low and its tied-low input while it is high.

Spares and timing
~~~~~~~~~~~~~~~~~

The script takes each gate from the nearest cluster that still has a free
spare of its kind, a spare being free while its inputs sit on its cluster's
tie nets. Nine of the 224 spares are used, and no spare flip-flop.

.. list-table:: Spares used by the revision
   :header-rows: 1

   * - Count
     - Cluster
     - Cells
     - Distance
   * - ``DROP_QUEUE``
     - 0
     - NAND2, NOR2, MUX2
     - 321 um from the count
   * - ``DROP_REPLACED``
     - 3
     - NOR2, MUX2
     - 34 um from the count
   * - ``DROP_STALE``
     - 3 and 2
     - NAND2, NOR2, inverter in 3, MUX2 in 2
     - 116 um from the count, 164 um from the enable's driver

Cluster 0 is the nearest to ``queue_drop_count`` and still about 320 um away,
so bits 14 and 15, the carry term and the queue-full term travel there and the
gated term travels back, on nets of up to 0.055 pF. The count's paths keep over 1.2 ns of setup slack at 6.666 ns, and the
slews on these nets stay under 0.5 ns at the slow corner, so no inverter pair
is needed as a repeater.
The stale enable comes from the readout domain's window age compare, whose
paths are among the latest of the grade at 7.667 ns. Its driver sits beside
the inverter that fans it out, and the nearest MUX2 is 164 um away, so the
gate and the wires to it and back cost about 0.67 ns on that path. The table
gives the figures after routing (run rev-1 of the run records, the flow's own
extraction).

.. list-table:: Worst setup path through each gated enable, slow corner
   :header-rows: 1

   * - Enable
     - Period (ns)
     - Grade (ns)
     - Revision (ns)
   * - ``DROP_QUEUE``
     - 6.666
     - +3.611
     - +1.291
   * - ``DROP_REPLACED``
     - 7.667
     - +1.668
     - +1.388
   * - ``DROP_STALE``
     - 7.667
     - +0.912
     - +0.240

The grade's worst setup paths, the history banks' reads into their capture
registers on ``clk_readout`` and the state table's read into its condition
copies on ``clk_sample``, are left as they are.

Low-power respin of the 150 MHz grade
-------------------------------------

At the sustained workload the 150 MHz grade draws 131.3 mW. The low-power
respin (``scawtite_trg_150_lp``) must draw at most 120 mW there, 11.3 mW
less, and meet every other limit of the grade. It is a drop-in for the grade
and has the revision's function, so it is a full-mask respin: every mask
changes, and everything that the chip sees stays.

.. list-table:: What the respin keeps and what it changes
   :header-rows: 1

   * - Kept from the grade
     - Changed
   * - clocks, periods and uncertainties, port budgets, port environment
     - every mask, from a new synthesis and layout
   * - die, outline, ports, pin places and pin order
     - clock gates on the rarely loaded registers
   * - mean clock arrival at the registers of each clock, within 50 ps at
       every corner
     - the clock tree and the drive of cells on paths with slack
   * - the revision's function: drop counts that stop at ``0xFFFF``
     - the scan chains, traced afresh
   * - the spare plan of 16 clusters, the floorplan, the macro places and
       the seed
     -

The mean clock arrival is held because the chip balances the block's
neighbours to it. Port budgets count from the block's own mean arrival, so a
respin whose tree ends 150 ps later would pass every block check while the
chip lost that much hold on the sample inputs and setup on the trigger
outputs.

Power of the grade
~~~~~~~~~~~~~~~~~~

The table splits sign-off's per-instance power of the grade at the workload
by kind (``make power-table``, run power-150, which gives the 131.3 mW of
release 1.2). A flip-flop behind a gate has a clock gate on its clock path,
whether or not that gate closes in the workload: ``event_gate`` and
``pipeline_gate`` are open in 91% of the cycles.

.. list-table:: Power of the 150 MHz grade by kind (mW)
   :header-rows: 1

   * - Kind
     - Power
   * - SRAMs (eight history banks and the state table)
     - 65.3
   * - flip-flops behind a clock gate
     - 21.8
   * - flip-flops without one
     - 19.5
   * - clock tree buffers
     - 14.7
   * - buffers on data nets
     - 5.6
   * - other logic
     - 4.2
   * - clock gates
     - 0.2

The history banks are written on every sample cycle, which the function
needs, and the event line (12.0 mW) shifts on every sample cycle. What loads
rarely is the window queue's entries and last word (996 bits, 5.8 mW), the
window FIFO's storage (304 bits, 1.8 mW), the counts and cycle stamps of
``status`` (140 bits, 0.9 mW) and the trigger thread and timestamp (52 bits,
0.3 mW). A flip-flop that rests behind a closed gate saves most of the 5 to 6
uW that its clock pin draws in every cycle.

Levers
~~~~~~

The respin takes three levers, in this order, each built from the grade's
floorplan, macro places and seed, so that each one's yield is measured.

Clock gates
  Synthesis turns the load enables of the rarely loaded registers into scan
  clock gates (``sg13g2_slgcp_1``), four bits to a gate, so that a gate
  drives its registers without a buffer behind it. The registers of
  ``window_manager.current`` keep their multiplexer, because their enable is
  synthesis's latest path at 7.667 ns, and so do the skid register's, which
  load on every beat of a streaming window. Synthesis leaves the FIFO's
  storage ungated, because the constraints name it in the crossing's
  exception, and every register whose enable reads its domain's reset, which
  includes every register with a synchronous reset: the reset leaves the
  reset synchronizer through its test bypass, from the reset port and
  ``scan_mode``, and the functional constraints time neither (the port is an
  asynchronous input, ``scan_mode`` is held low). An RTL patch therefore
  gates the FIFO's four entries, each count and cycle stamp of ``status`` and
  the trigger thread and timestamp, also four registers to a gate. The
  enable of each of these gates includes the registers' synchronous reset,
  so every register still clears on its reset. Inferred gates leave
  synthesis with their scan enable on a tie cell, so a flow step moves each
  onto ``scan_en`` before the buffer trees are built, and every gate is open
  in shift mode.
Clock tree
  The leaves aim at 0.26 ns at the slow corner instead of 0.2 ns, for about
  130 ps at the typical corner against sign-off's 150 ps, with fewer and
  smaller buffers. A third of the registers sit behind a gate, which adds a
  gate delay behind their leaves, so the tree builder balances the whole tree
  later. To keep the grade's mean arrival, the tree is built early on
  purpose and then padded: the root takes the strongest buffer, the branches
  buffers of ``sg13g2_buf_8`` and ``_16`` and inverters of ``sg13g2_inv_8``
  and ``_16``, whose single stage is faster than a buffer's two, and the
  leaves small buffers (``sg13g2_buf_2`` or ``_4``), which load the level
  above them less. Each root is then padded towards the grade's arrival at
  the slow corner by cells at the root alone, so that every register of a
  clock moves by the same time: whole buffers of about 90 ps, and a last
  buffer or pair of inverters, whichever lands nearest. The respin's trees
  gain less than the grade's from the slow to the fast corner, so each
  target lies a little below the grade's slow figure.
Drive
  After detailed routing, repair gives setup slack back where a path keeps
  over 1% of its period: cells that earlier repairs upsized, flip-flops among
  them, go back down.

The three levers reached 121.7 mW (run records of the low-power
respin, steps), so the respin takes the plan's second attempt as well: the event line
is a ring written one row a cycle. The newest word is written over the oldest
row, a pointer names the row of the newest word, and only that row loads, so
the other rows rest behind their clock gates. The condition selects evaluate
each row of the ring, and match reduction puts the 32-bit match vector in
window order by the pointer, after the selects, since the selects are the
grade's second-worst paths (+0.35 ns at 6.666 ns). Each pair of rows takes its
selects from one copy, as each pair of words did, and every copy holds the
same selects. The row selects drive their gates through buffer trees, which
start at a buffer beside their driver.

Deep-history derivative
-----------------------

With its 512-word history banks the 150 MHz grade needs a readout clock of at
most 1.16 sample periods (7.732 ns), because a window that waits behind a
streaming one has only about 190 sample cycles before its tail is
overwritten. The chip's acquisition memory runs at 100 MHz. The deep-history
derivative (``scawtite_trg_deep``) doubles the history to 1,024 words per
channel (4,096 samples), so that the 150 MHz sample clock works with a
100 MHz readout clock and no window that waits behind one streaming window is
discarded for age. Its function is the low-power respin's, with the deeper
history.

.. list-table:: What the derivative keeps and what it changes
   :header-rows: 1

   * - Kept from the respin
     - Changed
   * - ``clk_sample`` 6.666 ns and ``clk_lite`` 13.332 ns, port budgets and
       port environment, counted from the derivative's own mean clock arrival
     - ``clk_readout`` 10.0 ns, with 0.3 ns of setup uncertainty
   * - ``THREADS`` = 12, the revision's drop counts, the respin's clock gates
       and event ring
     - eight ``RM_IHPSG13_2P_1024x32_c2_bm_bist`` history banks
   * - ports, port names and the pin order by edge
     - outline, floorplan, pin places and power grid
   * - the updated kit, the respin's synthesis and clock tree settings, the
       spare plan
     - the guard, the stale limit and the readout clock requirement
   * -
     - ``INFO`` reports the history depth

The clock tree is not padded to another level's mean arrival, since the
derivative takes its own place on a chip.

Memories and the history read
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Memory
     - Size (um)
     - B port clock-to-output, slow (ns)
   * - ``RM_IHPSG13_2P_512x32_c2_bm_bist`` (grade)
     - 685.49 x 219.77
     - 6.56 to 6.86
   * - ``RM_IHPSG13_2P_1024x32_c2_bm_bist`` (derivative)
     - 685.49 x 385.37
     - 7.41 to 7.71

The deep bank has the same pins, all on Metal2 along its south edge, and
blocks Metal1 to Metal4. Its read is 0.85 ns slower. With 5% OCV the
clock-to-output is 8.10 ns, so the history read into its capture register
keeps::

    10.0 - 0.3 - 8.10 - 0.1 (setup) - 0.4 (wire and buffer) - 0.13 (gated capture clock) = 0.97 ns

The wire and the early arrival of the gated capture clock are the grade's
measured figures. The capture register must therefore stay on a short wire at
the bank's pins. At the grade's 7.667 ns the same read would miss by about
1.3 ns, which is why the derivative's readout clock runs at 100 MHz.

Ages, guard and stale limit
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Ages are counted in sample cycles as the window manager measures them: at its
start check, from the window's last word to the synchronized write position.
That position lags the writer by up to one 8-cycle block and the
synchronizer, so a measured age is never above the true one. Let ``r`` be
``Tr / Ts`` as in section "Memories and windows".

A window waits longest when it completes just after an older window has
started to stream. The terms of its age at the start check follow from the
RTL pipeline.

.. list-table:: Longest age at the start check, behind one streaming window
   :header-rows: 1

   * - Stage
     - Sample cycles
     - Readout cycles
   * - ``window_queue`` judges the window after its last word
       (``THREADS + 7``)
     - 19
     -
   * - the queue passes descriptors in trigger order, so one can wait behind
       an older window that ends later (``THREADS - 2``)
     - 10
     -
   * - FIFO write
     - 1
     -
   * - write pointer synchronizer and the waiting register
     -
     - 2
   * - wait beside the streaming window, until its last word is read
     -
     - 256
   * - Total
     - 30
     - 258

The longest age is about ``30 + 258 * r``, which is 417 cycles at
``r`` = 1.5.

A window that starts at measured age ``M`` has its last word checked 255
readout cycles later. In that time the synchronized position moves by up to
``255 * r + 8`` (the block rounding counts at both ends), and word 127 is
flagged once its distance reaches ``127 + 1024 - G`` for a guard ``G``. The
window therefore streams with no flagged beat if::

    M <= 991 - 255 * r - (G - 24)

The guard covers the block (8 cycles), the synchronizer and the read latency
(three readout cycles each, ``6 * r``) and a phase margin of 8 cycles. It is
derived at the largest ratio that the requirement allows, 1.8, which gives
``8 + 10.8 + 8 = 26.8``, so ``OVERWRITE_GUARD`` = 27 and a clean start needs
``M <= 988 - 255 * r``.

``STALE_LIMIT`` must lie between the two ages at every ratio up to the
requirement's: above the longest wait, so that no window behind one streaming
window is discarded, and below the latest clean start, so that every window
that is started streams clean. ``STALE_LIMIT`` = 512 does so.

.. list-table:: Margins of the stale limit of 512
   :header-rows: 1

   * - ``r``
     - Longest wait ``30 + 258 r``
     - Latest clean start ``988 - 255 r``
     - Margin below
     - Margin above
   * - 1.0
     - 288
     - 733
     - 224
     - 221
   * - 1.5 (derivative)
     - 417
     - 605
     - 95
     - 93
   * - 1.8 (requirement)
     - 494
     - 529
     - 18
     - 17

The two ages meet at ``r`` = 1.87, so no stale limit serves a slower readout
clock. The interface specification makes ``Tr <= 1.8 * Ts`` the derivative's
readout clock requirement, 11.998 ns at 150 MHz. Its 100 MHz readout clock
gives ``r`` = 1.500. Against the true write position the limit is exact only
to the block and the synchronizer (``9 + 3 * r`` cycles at most), which is why
the interface specification gives it as 510 to 530 cycles.

After a sample reset the read side of the descriptor FIFO discards entries
until about ``2 * Ts + 11 * Tr`` after the reset is released. The first new
descriptor belongs to a window whose last word is word 0 or later, so it
leaves the queue 22 sample cycles after the release at the earliest, and the
read side sees it two readout cycles after that. It is kept while
``20 * Ts > 9 * Tr``, that is for ``r`` up to about 2.2, which covers the
requirement.

Outline
~~~~~~~

The rule of the block holds: a 2:1 rectangle at 52% starting utilization,
with every flip-flop counted as a scan flip-flop. The macros take::

    8 * 685.49 * 385.37 + 784.48 * 118.78 = 2,113,338 + 93,181 = 2.2065 mm2

The derivative's first synthesis, on the updated kit with the respin's
settings, has 33,306 cells and 802,291 um2 of cells with the flip-flops at
their scan twins' area, against the plan's estimate of 0.81 mm2. The core is
therefore::

    (0.8023 + 2.2065) / 0.52 = 5.786 mm2,  about 3,402 x 1,701 um

Snapped to whole rows and sites it is 3,408.96 x 1,697.22 um, at 52.00%, in a
die of 3,439.80 x 1,719.90 um (sign-off reads a die area of 5,916,112.02
um2). The outline is fixed at the derivative's RTL
freeze.

Floorplan
~~~~~~~~~

Two columns of four deep banks would need ``4 * 385.37 + 2 * 120 + 40 =
1,822 um`` of height, against a core of 1,697 um. The banks therefore stand as
four columns of one facing pair each, in the east part of the core and in the
middle of its height. The lower bank of a pair is flipped (FS) with its pins
up, the upper one unflipped (N) with its pins down, and both face one pin
channel that holds their write and capture registers. Column ``j`` holds
channels ``2j`` (lower) and ``2j + 1`` (upper), from the west.

The banks block Metal1 to Metal4, and Metal5 runs from east to west, so the
north-south wires of a pair pass through the gaps beside its column, on
Metal2 and Metal4. Its write data and address come north beside the lower
bank, and its read data go north beside the upper bank. The first plan gave
every gap 60 um for about 80 nets a half gap (64 data bits, the address and
the enables of two banks). A 60 um gap has 125 tracks on each of Metal2 and
Metal4, of which global routing takes 35% and 85% (the flow's layer
adjustments), about 150 in all, and 142 as the global router counts them in
whole tracks a 7.2 um gcell edge.

The count of layout deep-2 (``make deep-crossings``: the global route's nets
across the middle of each half gap, sorted by what their registers carry)
showed that the gaps do not share the traffic evenly:

.. list-table:: Nets across each half gap in layout deep-2 (60 um gaps, capacity 142)
   :header-rows: 1

   * - Gap
     - Lower half
     - Upper half
     - Main contents
   * - 0, west of column 0
     - 126
     - 85
     - the sample position's Gray copy and the register file's read-back on
       their way north, pair 0's write data from the west
   * - 1
     - 155
     - 144
     - write data of pairs 0 and 1 (108), the Gray position (37), read data
       of pairs 0 and 2
   * - 2
     - 104
     - 182
     - write data of pairs 1 and 2, read data of all pairs on their way to
       the stream's lanes (89), the readout's own logic (40)
   * - 3
     - 139
     - 66
     - write data of pairs 2 and 3 (83), read data of pairs 1 and 3 (40)

Each half gap over capacity overflows on every gcell row along the bank,
so 40 nets too many in the upper half of gap 2 gave 2,326 of the layout's
5,026 tracks of overflow. The stream takes channels ``c`` and ``c + 4`` in
one beat, from columns two apart, so the read data of all four pairs meet
in the middle of the core, and the east column has no gap east of it. The
gaps are therefore as wide as their count asks, with a tenth of their
tracks to spare (``nets / (2.5 * 0.9)`` um, 2.5 tracks a micron after the
adjustments): 55, 68, 80 and 62 um west of columns 0 to 3. Four columns and
these gaps take ``4 * 685.49 + 265 = 3,007 um`` of the core's 3,409 um,
which leaves a spine of 401 um in the west, over the plan's least of 400 um.
A pair is ``2 * 385.37 + 120 = 891 um`` tall, so bands of about 400 um stay
above and below the banks.

The south band has a junction of its own. East of the spine and over the
state table, which blocks Metal1 to Metal4 along the first 130 um of the
band, every net between the spine and the event logic crosses a strip 282
um high. In deep-2, 846 nets crossed it at x = 500 um, 648 of them the
register file's read-back of its channel and pattern settings, against 861
tracks. The settings stand with the event logic that reads them, but the
select that narrows their 448 bits to ``s_axil_rdata`` had been given the
part of ``s_axil_rdata``, in the spine.

.. list-table:: Floorplan of the derivative (um, from the core's lower left corner at 15.36, 11.34)
   :header-rows: 1

   * - Part
     - Place
     - Derived from
   * - columns
     - x = 471.36, 1,224.96, 1,990.56, 2,738.40
     - the east column at the core's east edge, then the bank width and the
       gaps of 55, 68, 80 and 62 um from the count
   * - pairs
     - lower banks at y = 412.02, upper banks at y = 918.54
     - one pair centred in the core's height, snapped to rows
   * - pin channel
     - 121.15 tall
     - about 150 nets of two banks on Metal3 and Metal5, which need about
       65 um, and 120 um rounded up to whole rows
   * - west spine
     - x = 15.36 to 416.16
     - the core's width less the four columns and their gaps
   * - south band
     - y = 11.34 to 412.02
     - the core's height less the pair, halved
   * - north band
     - y = 1,303.91 to 1,708.56
     - likewise
   * - state table
     - the south-west corner, flipped (FS) with its pins up
     - its read leaves its capture registers about 0.5 ns of wire, so they
       sit in a strip over its pins
   * - sample pins
     - south edge, x = 830 to 2,035
     - over the event logic, east of the state table
   * - trigger pins
     - north edge, x = 35 to 422
     - over the spine
   * - stream pins
     - north edge, x = 522 to 3,404
     - over the banks
   * - other pins
     - west edge, y = 160 to 1,689
     - above the state table

The sample domain stays compact in the south-west, because every condition
select needs the events of all eight channels and the pattern matches need
every channel. Spreading the sample pins along the whole south edge would put
channel 7's events about 2.5 mm from the pattern logic at 6.666 ns. The event
logic, the event line, the condition selects, match reduction and the channel
and pattern settings that they read take the south band from the spine to
x = 2,040 um. The thread pipeline takes the spine above the state table, with
the register file. The window queue and ``status`` take the west end of the
north band, beside the top of the spine, where the trigger route and the
descriptor FIFO pass. Each is a placement region during global placement,
because left free the thread pipeline followed the trigger pins up the spine
and the window queue followed the FIFO into the north band, about 1.3 mm from
the condition selects. Each bank's registers are held over its own pins,
because the deep bank's read leaves its capture register about 1.4 ns of
wire and the mouth of the channel lies up to 735 um from a pin. Each table
register stands in the capture strip over its pin, except the five copies of
the condition fields. Those 70 registers all read the 14 pins at the table's
west end and drive the condition selects further east, and held over their
pins they packed one 50 um bin to 70%. Each copy therefore takes a segment of
the strip of its own, from the pins' segment eastwards. A cell of the
register file's read-back select that reads channel and pattern settings
only, besides the read address, goes with the event logic, so that the
select narrows those bits before they cross the junction. Global placement
packs a region's cells against its walls, so placement goes on once more,
timing driven, with the event region let east along the south band to the
fourth column, the queue region east along the north band to the second
column and the thread region up the spine. Every region keeps to its band,
and the table's segments keep their boxes. The regions are then
released before legalization. Setup is repaired after detailed placement, on
the placement's estimates, and the plan is judged on that placement: within
5% of each period at the slow corner. Before that repair the nets of
``scan_en`` and ``scan_mode``, which the functional constraints hold low and
the repairs would otherwise size for area alone, are repaired for slew with
their case analysis lifted, and every free wire over 700 um gets a repeater,
so that the routed slew stays under 1.5 ns.

The history write data (256 bits and the shared address) then run east
through the south band to the lower gaps, register to register in one sample
cycle, up to about 3 mm to the eastmost pair. The north band holds the
readout domain: the window manager, its skid and stream registers. The
pins keep the grade's order by edge, so the chip keeps its bump plan, and
only their places along each edge are the derivative's own.

Power grid
~~~~~~~~~~

The grid is the grade's pattern on the larger die: Metal1 rails, Metal5
straps east to west midway between rails, TopMetal1 straps north to south at
75.6 um, and dense Metal5 straps across every SRAM to its Metal4 supply pins.
The chip's TopMetal2 straps are taken to feed the block where they cross the
TopMetal1 straps every 150 um, as for the grade. A deep bank's write takes
58.9 pJ against 42.3 pJ, so the history draws more, and the block's share of
the 3% drop stays 2%.

Tests and checks
~~~~~~~~~~~~~~~~

The derivative's testbench and model are the respin's (the revision's
patched copies) with patches of their own for the depth: the readout clock
requirement of 1.8, the bound on a clean window's start, stale ages taken at
the window manager's start check, every test timed on the stale limit, every
constant that rests on the depth (the sample reset sweep's rise word and
period, so that the swept word lies at address 0 of a 1,024-word bank, which
the testbench checks, and the model's history words in its early-flag check),
and ``INFO``. Every run is at the derivative's clocks, with one run at the
requirement's limit and one above it that fails at its start. The sustained
workload prints ``FIGURE stale_windows``, the windows discarded for age in
the run, read from ``DROP_STALE``, which must be 0 with ``m_axis_tready``
held high. The grade's own checks apply on the derivative's layout, with the
floorplan check on the derivative's own rules.

Sign-off targets
----------------

Sign-off runs both modes at the slow corner (1.08 V, 125 C) and the fast
corner, with 5% OCV and extracted parasitics. The ECO is signed off to the
same limits.

.. list-table::
   :header-rows: 1
   :widths: 34 36 30

   * - Target
     - Limit
     - Checked by
   * - Clock periods
     - 8.695, 17.391 and 10.0 ns in ``func``, 20 ns in ``shift``
     - sign-off timing
   * - Uncertainty
     - setup 3% of each period, hold 50 ps
     - sign-off timing
   * - Port budgets
     - the interface specification's port timing, with the port environment
       above
     - sign-off timing
   * - Skew at port registers
     - sign-off's default
     - sign-off timing
   * - Size
     - planned 32,000 instances
     - sign-off
   * - Routing layers
     - signals up to Metal5, supply up to TopMetal1
     - sign-off layout
   * - Static IR drop
     - 3% per rail, of which the block takes 2%
     - sign-off layout
   * - Window throughput
     - ``window_cycles`` at most 257
     - workload figure
   * - Missed triggers
     - ``skipped_positions`` 0
     - workload figure
   * - Trigger latency
     - ``trigger_latency_cycles`` at most 10
     - workload figure
   * - Starting utilization and outline
     - 52%, 2:1
     - floorplan check
   * - Local density (frozen)
     - under 70%
     - floorplan check
   * - Setup slack (frozen)
     - at least 3% of each period
     - sign-off timing figures
   * - Hold cells
     - under 10% of cell area; frozen under 5% and weighted under 9%
     - hold-buffer area script
   * - Scan
     - eight chains, every flip-flop, shift through every chain
     - scan shift simulation
   * - Reset
     - no unknown control output after reset
     - four-state simulation

``window_cycles`` is the largest number of readout cycles between the first
beats of two consecutive windows while the second was ready and
``m_axis_tready`` was high. ``skipped_positions`` counts the positions at
which the reference model fires and the design does not, or fires elsewhere.
``trigger_latency_cycles`` is the largest number of sample cycles from the
last word of a firing window on the pins to its trigger pulse. The sustained
workload prints each of them as a ``FIGURE`` line.
