Scawtite-TRG interface
======================

Scawtite-TRG takes one 256-bit sample word per ``clk_sample`` cycle, runs
``THREADS`` trigger threads over the events of those words, and emits a trigger
pulse with a 48-bit timestamp whenever a thread fires. Each trigger also
queues a window of 128 sample words, which is streamed out over AXI4-Stream on
``clk_readout``. You configure the block and load its state table over
AXI4-Lite on ``clk_lite``.

This document gives everything that is seen at the ports and registers. It is
written so that you can verify the block from it. ``THREADS`` is 12 at every
level; the top accepts 6 to 12. A window of a step is
``4*THREADS`` sample positions long.

Ports
-----

Every output is driven from a flip-flop through buffers only. Every input
reaches its first flip-flop through buffers and at most one enable or select
multiplexer.

.. list-table::
   :header-rows: 1
   :widths: 22 8 12 58

   * - Port
     - Dir
     - Clock
     - Function
   * - ``clk_sample``
     - in
     -
     - Sample clock, 115 MHz
   * - ``clk_lite``
     - in
     -
     - AXI4-Lite clock, ``clk_sample`` divided by 2, rising edges aligned
   * - ``clk_readout``
     - in
     -
     - Readout clock, 100 MHz, asynchronous to the others
   * - ``rst_sample_n``
     - in
     - async
     - Sample-domain reset, active low
   * - ``rst_lite_n``
     - in
     - async
     - Lite-domain reset, active low
   * - ``rst_readout_n``
     - in
     - async
     - Readout-domain reset, active low
   * - ``smp_data[255:0]``
     - in
     - sample
     - Sample word, ``smp_data[32*c + 8*p +: 8]`` is channel ``c``, position ``p``
   * - ``smp_valid``
     - in
     - sample
     - The word on ``smp_data`` is valid
   * - ``trig_pulse``
     - out
     - sample
     - High for one cycle per trigger
   * - ``trig_thread[3:0]``
     - out
     - sample
     - Thread that fired, valid with ``trig_pulse`` and held until the next pulse
       or a sample reset
   * - ``trig_timestamp[47:0]``
     - out
     - sample
     - Sample position of the trigger, valid with ``trig_pulse`` and held
       until the next pulse or a sample reset
   * - ``m_axis_tdata[127:0]``
     - out
     - readout
     - Stream data, a tag beat and then 256 data beats per window
   * - ``m_axis_tvalid``
     - out
     - readout
     - Stream valid
   * - ``m_axis_tready``
     - in
     - readout
     - Stream ready
   * - ``m_axis_tlast``
     - out
     - readout
     - Last data beat of a window
   * - ``m_axis_tuser``
     - out
     - readout
     - The data beat's sample word may have been overwritten before it was read
   * - ``s_axil_aw*``, ``s_axil_w*``, ``s_axil_b*``, ``s_axil_ar*``, ``s_axil_r*``
     - 
     - lite
     - AXI4-Lite slave, 12-bit address, 32-bit data, ``wstrb``, no ``prot``
   * - ``scan_en``
     - in
     - 
     - Scan shift enable, 0 in normal operation
   * - ``scan_mode``
     - in
     - 
     - Test mode, 0 in normal operation
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     - 
     - Scan chains. ``scan_out`` is defined only in test mode and can be
       unknown after a reset in normal operation

The AXI4-Lite ports are ``s_axil_awaddr[11:0]``, ``s_axil_awvalid``,
``s_axil_awready``, ``s_axil_wdata[31:0]``, ``s_axil_wstrb[3:0]``,
``s_axil_wvalid``, ``s_axil_wready``, ``s_axil_bresp[1:0]``,
``s_axil_bvalid``, ``s_axil_bready``, ``s_axil_araddr[11:0]``,
``s_axil_arvalid``, ``s_axil_arready``, ``s_axil_rdata[31:0]``,
``s_axil_rresp[1:0]``, ``s_axil_rvalid`` and ``s_axil_rready``.

Port timing
~~~~~~~~~~~

Port delays count from the mean clock arrival at the block's registers.

.. list-table::
   :header-rows: 1

   * - Interface
     - Clock
     - Input delay (ns)
     - Output delay (ns)
   * - sample bus
     - ``clk_sample``
     - 3.9
     -
   * - trigger
     - ``clk_sample``
     -
     - 4.35
   * - AXI4-Stream
     - ``clk_readout``
     - 4.0 (``m_axis_tready``)
     - 4.0
   * - AXI4-Lite
     - ``clk_lite``
     - 8.7
     - 8.7

Readout clock
~~~~~~~~~~~~~

``clk_readout`` is asynchronous to ``clk_sample``, but it must not be much
slower. With ``Ts`` and ``Tr`` the periods of ``clk_sample`` and
``clk_readout``, the block needs::

    Tr <= 1.16 * Ts

At 115 MHz on ``clk_sample`` that is a readout period of 10.086 ns or less,
99.15 MHz or more. The nominal 100 MHz gives ``Tr / Ts`` = 1.150, and so does any set of clocks
scaled from the nominal ones by one factor. At 150 MHz on ``clk_sample``
(6.666 ns, the 150 MHz grade) the readout period must be 7.732 ns or less,
129.3 MHz or more, and the grade's nominal 7.667 ns again gives 1.150. A
faster readout clock has no functional limit; the block's timing is closed at
the nominal frequencies of its grade.
Within the requirement, a window that is chosen within the 190-cycle limit
and streams with ``m_axis_tready`` high never gets a flagged beat (section
Readout).

With a slower readout clock the block keeps working up to ``Tr = 1.4 * Ts``,
but the history overtakes a streaming window sooner: the last words of a
window that started more than about ``487 - 254 * Tr / Ts`` sample cycles
after its last word are flagged, even with ``m_axis_tready`` held high
(about 106 cycles at ``Tr = 1.5 * Ts``). A beat that is not flagged is still
correct. Beyond ``1.4 * Ts`` the block is not specified.

The deep-history derivative (``scawtite_trg_deep``, section Deep-history
derivative) has twice the history per channel of these levels and needs
instead::

    Tr <= 1.8 * Ts

At its 6.666 ns sample period that is a readout period of 11.998 ns or less,
83.4 MHz or more, and its nominal 10.0 ns gives ``Tr / Ts`` = 1.500. Within
this requirement a window that is chosen within its stale limit and streams
with ``m_axis_tready`` high never gets a flagged beat, and a window that
waited behind one streaming window is never discarded for age. The derivative is
not specified above ``1.8 * Ts``.

``clk_readout`` must not stop while ``rst_readout_n`` is high. To stop it,
hold ``rst_readout_n`` low for at least three ``clk_readout`` cycles first,
and keep it low until the clock runs again.

Samples, cycles and timestamps
------------------------------

Cycle numbers count sample-clock cycles from the release of the sample reset.
The word on the pins at the third rising edge of ``clk_sample`` at which
``rst_sample_n`` is high is word 0. The word at the next edge is word 1, and
so on. An input or output is in cycle ``n`` when the rising edge of cycle
``n`` samples it, as word ``n`` is. A sample position is ``4*n + p`` for
position ``p`` of word ``n``. A trigger timestamp is a sample position, 48
bits wide. The cycle count is 46
bits wide, so both wrap together after about 7 days.

A word with ``smp_valid`` low is invalid. Every cycle before word 0 also counts
as invalid.

Events
~~~~~~

For every channel ``c`` and position ``p`` of a valid word, with ``s`` the
unsigned sample and the channel's registers ``LEVEL``, ``LOW`` and ``HIGH``:

.. list-table::
   :header-rows: 1

   * - Event
     - Code
     - Holds when
   * - above
     - ``4*c + 0``
     - ``s >= LEVEL``
   * - inside
     - ``4*c + 1``
     - ``LOW <= s <= HIGH``
   * - rise
     - ``4*c + 2``
     - above holds here and not at the previous position
   * - fall
     - ``4*c + 3``
     - above holds at the previous position and not here
   * - pattern ``m``
     - ``32 + m``
     - the 32 events of codes 0 to 31 at this position, masked, equal a value
   * - reserved
     - 36 to 62
     - never
   * - one
     - 63
     - always, in a valid word

The previous position of position 0 is position 3 of the word before. No
crossing (rise or fall) is reported at position 0 if either word is invalid.
An invalid word has no events at all, code 63 included.

Pattern ``m`` holds at a position when
``((E ^ PATTERN_VALUE[m]) & PATTERN_MASK[m]) == 0``, where bit ``4*c + k`` of
``E`` is the event of code ``4*c + k`` at that position.

Channel and pattern registers should be changed only while the trigger is
disarmed. For a change made while armed, the first word evaluated with the new
value lies from two words before to four after the one on the pins when the
write is accepted.

Threads
-------

Thread ``t`` owns slot ``t``. Cycle ``c`` belongs to slot ``c mod THREADS``,
and a rotation starts at every cycle that belongs to slot 0. A step of thread
``t`` issues in a cycle of slot ``t``. A step that issues in cycle ``c``
evaluates the window of words ``c - THREADS`` to ``c - 1``, which is
``4*THREADS`` positions. Position ``i`` of the window is sample position
``4*(c - THREADS) + i``.

Each thread has a state index (8 bits), two counters (32 bits each) and a
timer (32 bits), and the registers ``START``, ``LIMIT0`` and ``LIMIT1``.
Change ``START``, ``LIMIT0`` and ``LIMIT1`` only while disarmed. A change made
while armed is used from a step that you can't choose, among those that issue
within 6 cycles of the write.

State word
~~~~~~~~~~

The state table holds 256 words of 64 bits, shared by all threads.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 5:0
     - ``sel_a``
     - event code of condition A
   * - 6
     - ``inv_a``
     - invert condition A
   * - 12:7
     - ``sel_b``
     - event code of condition B
   * - 13
     - ``inv_b``
     - invert condition B
   * - 15:14
     - ``combine``
     - 0: A, 1: A and B, 2: A or B, 3: A and not B
   * - 17:16
     - ``count``
     - add the match count to 0: no counter, 1: counter 0, 2: counter 1, 3: both
   * - 20:18
     - ``go``
     - 0: any match, 1: counter 0 reaches ``LIMIT0``, 2: counter 1 reaches
       ``LIMIT1``, 3: no match in a fully valid window, 4: timer reaches
       ``timeout`` (at every step when ``timeout`` is 0), 5 to 7: never
   * - 28:21
     - ``next``
     - state taken when ``go`` holds
   * - 36:29
     - ``timeout_state``
     - state taken on a timeout
   * - 52:37
     - ``timeout``
     - timeout in sample cycles, 0 for none
   * - 53
     - ``fire``
     - emit a trigger when ``go`` holds
   * - 54
     - ``clear``
     - clear both counters on a transition
   * - 63:55
     - reserved
     - stored and read back, ignored by the step

Step
~~~~

A condition at a window position is the event of its code, inverted if its
invert bit is set, and then forced to 0 if the position lies in an invalid
word. So no condition, inverted or constant, holds in an invalid word. The
match at a position is ``combine`` of the two conditions.

An evaluating step does the following, with ``matches`` the number of matching
positions in the window:

1. Each counter that ``count`` selects becomes its value plus ``matches``,
   saturating at ``2**32 - 1``.
2. The timer becomes its value plus ``THREADS``, saturating at ``2**32 - 1``.
3. ``go`` is evaluated on the new counter and timer values. Counter 0
   "reaches" ``LIMIT0`` when it is greater than or equal to it. The timer
   reaches ``timeout`` when it is greater than or equal to it. "No match in a
   fully valid window" holds when ``matches`` is 0 and every word of the
   window is valid.
4. If ``go`` holds, the thread takes state ``next`` and fires if ``fire`` is
   set. Otherwise, if ``timeout`` is not 0 and the new timer is greater than
   or equal to it, the thread takes ``timeout_state`` and does not fire.
5. On either transition, also one back to the same state, the timer is
   cleared, and the counters are cleared if ``clear`` is set.

A step that fires is stamped with the first matching position of its window.
If no position matches, which can happen with ``go`` set to 1, 2, 3 or 4, it
is stamped with the last position of its window.

Pipeline and latency
~~~~~~~~~~~~~~~~~~~~

A step that issues in cycle ``c`` writes back at the end of cycle ``c + 5``
and drives ``trig_pulse`` in cycle ``c + 6``. The trigger therefore leaves 7
cycles after the last word of its window was on the pins, against the limit of
10. At most one thread steps in a cycle, so at most one trigger leaves in a
cycle, and triggers leave in the order of their issue cycles.

Every trigger gets a sequence number, the count of triggers before it since
the sample reset, modulo 65,536. ``TRIG_COUNT`` counts triggers in the same
way, modulo ``2**32``.

Arming
~~~~~~

Setting ``CTRL.arm`` arms the trigger. The sample domain sees a ``CTRL`` write
from the first ``clk_sample`` cycle after the edge at which it is accepted,
and looks at the arm bit at the start of every rotation. The first rotation
in which it sees the bit set after seeing it clear is a load rotation. Each
thread's step in that rotation only loads the thread's ``START`` state and
clears its counters and timer. The steps of the following rotations
evaluate. The cycle of the load rotation's
first slot is kept in ``ARM_CYCLE``, so you can tell which windows were
evaluated.

Clearing ``CTRL.arm`` disarms the trigger. No step issues from the next
rotation on in which the sample domain sees the bit clear, and that rotation's
first cycle is kept in ``STOP_CYCLE``. A stop caused by a lite reset is not
recorded there, and a disarm before the load rotation leaves ``STOP_CYCLE``
unchanged. Steps already issued finish and can still fire.
``STATUS.running`` is set from the load rotation until the last step has
written back.

A disarm is held until it has taken effect. ``STATUS.disarming`` is set by the
write that clears ``CTRL.arm`` and clears at the first ``clk_lite`` edge at
which ``STATUS.running`` is clear and no write to ``CTRL`` is accepted. While
it is set, the sample domain sees the trigger disarmed, whatever ``CTRL.arm``
holds. If you set ``CTRL.arm`` again in that time, it takes effect as a new
arming once ``STATUS.disarming`` has cleared, with a load rotation. A quick
disarm and re-arm can therefore never leave the threads running on their old
states.

Windows
-------

The window of a trigger with timestamp ``ts`` is the 128 words from
``(ts >> 2) - PRETRIG`` to ``(ts >> 2) - PRETRIG + 127``, with ``PRETRIG``
as it was when the trigger left. A window carries the gap flag when any of
its words is invalid, including words before word 0.

Queue
~~~~~

Each trigger puts a descriptor into a queue of ``THREADS`` entries. A
descriptor leaves the queue in order of entry, ``THREADS + 8`` cycles after
the last word of its window was on the pins, once that word is in the history,
and goes to the readout side. Its entry can then take a trigger whose pulse
leaves ``THREADS + 9`` or more cycles after that word. At most four
descriptors are on their way to the readout side at a time, and one that would
be the fifth stays in the queue until the third ``clk_sample`` edge after the
oldest of them reaches the waiting register (section Readout), or until it is
due if that is later; its entry takes a new trigger from the cycle after it
leaves. A trigger that finds the queue full is dropped and counted in
``DROP_QUEUE``. Its trigger pulse still leaves. An older descriptor is never
replaced, so windows keep completing however often the threads fire.

Readout
~~~~~~~

The readout side holds at most one waiting descriptor beside the window that
it streams. It chooses the next window, and checks its age, at the
``clk_readout`` edge after the one at which it reads the last word of the
window that it streams from the history. That is four ``clk_readout`` cycles
before that window's last beat is taken with ``m_axis_tready`` high, and
earlier while ``m_axis_tready`` holds the stream; if no descriptor waits then,
it chooses the next one at the edge after that one arrives. A descriptor
reaches the waiting register at the third ``clk_readout`` edge after the
``clk_sample`` edge at which it leaves the queue, or one ``clk_readout`` cycle
after the descriptor that left before it if that is later, so a burst
arrives one descriptor per ``clk_readout`` cycle, in order of leaving. A
descriptor that arrives after the choice waits for the window after. A chosen
window is streamed even when a stall of ``m_axis_tready`` takes it past the
stale limit, and its overwritten words are flagged.

A descriptor that arrives while another is waiting replaces it, and the
replaced one is counted in ``DROP_REPLACED``. When it chooses a window, the
readout side compares the window's last word with the current write
position. A window whose last word was written more than 190 sample
cycles ago is discarded and counted in ``DROP_STALE``, because its data would
be overwritten while it streams. The threshold is exact only to the 8-cycle
block of the write position and the synchronizer delay, so a window between
180 and 200 cycles old may go either way.

A window is a tag beat followed by 256 data beats. Data beat ``2*k`` holds
channels 0 to 3 of word ``k`` of the window, and beat ``2*k + 1`` channels 4
to 7, each channel's 32-bit word in ``tdata[32*i +: 32]`` with position 0 in
the low byte. ``m_axis_tlast`` is set on the last data beat. With
``m_axis_tready`` held high, windows follow each other with no idle cycle, so
one window takes 257 readout cycles.

.. list-table:: Tag beat
   :header-rows: 1

   * - Bits of ``tdata``
     - Field
   * - 47:0
     - trigger timestamp
   * - 51:48
     - thread
   * - 58:52
     - ``PRETRIG`` of the window
   * - 59
     - gap flag
   * - 63:60
     - 0
   * - 79:64
     - sequence number
   * - 127:80
     - 0

``m_axis_tuser`` is 0 on the tag beat. On a data beat it is set when the
beat's word may have been overwritten before it was read. The readout side
reads a word only while it is more than 24 sample cycles from being
overwritten, as far as the synchronized write position shows, and sets
``m_axis_tuser`` on both beats of a word for which that check failed. The
content of such a beat is undefined. A window that is chosen within the
190-cycle limit and streams with ``m_axis_tready`` high never gets a flagged
beat, with a readout clock that meets its requirement (section Readout clock).

The AXI4-Stream rules hold: once ``m_axis_tvalid`` is set, the beat and its
flags stay until ``m_axis_tready`` is sampled high.

Registers
---------

Registers lie below ``0x800``, and the state table from ``0x800``. The low two
address bits are ignored. A register access to an address that the table below
doesn't list ends with SLVERR and has no effect. So does an access to a thread
block ``t`` with ``t >= THREADS``. A write to a read-only register has no
effect and ends with OKAY. Byte strobes apply to every writable register.

.. list-table::
   :header-rows: 1
   :widths: 14 20 10 12 44

   * - Offset
     - Name
     - Access
     - Reset
     - Bits
   * - ``0x000``
     - ``CTRL``
     - RW
     - 0
     - 0: ``arm``
   * - ``0x004``
     - ``STATUS``
     - RO, W1C
     - 0
     - 0: ``running``, 1: ``disarming``, 2: ``readout_reset`` (set when a
       readout reset begins while the lite domain is out of reset, write 1 to
       clear)
   * - ``0x008``
     - ``PRETRIG``
     - RW
     - 0
     - 6:0: pre-trigger length in cycles
   * - ``0x00C``
     - ``INFO``
     - RO
     - ``THREADS``
     - 7:0: ``THREADS``; 15:8: history address width (0 on levels with
       512 words)
   * - ``0x010``
     - ``TRIG_COUNT``
     - RO
     - 0
     - 31:0: triggers since the sample reset
   * - ``0x014``
     - ``DROP_QUEUE``
     - RO
     - 0
     - 15:0: triggers dropped at a full queue, since the sample reset
   * - ``0x018``
     - ``DROP_REPLACED``
     - RO
     - 0
     - 15:0: waiting windows replaced, since the readout reset
   * - ``0x01C``
     - ``DROP_STALE``
     - RO
     - 0
     - 15:0: windows discarded as too old, or waiting at a sample reset, since
       the readout reset
   * - ``0x020``
     - ``ARM_CYCLE_LO``
     - RO
     - 0
     - 31:0 of the cycle of the last load rotation
   * - ``0x024``
     - ``ARM_CYCLE_HI``
     - RO
     - 0
     - 13:0: bits 45:32 of it
   * - ``0x028``
     - ``STOP_CYCLE_LO``
     - RO
     - 0
     - 31:0 of the cycle of the last rotation stopped by a disarm
   * - ``0x02C``
     - ``STOP_CYCLE_HI``
     - RO
     - 0
     - 13:0: bits 45:32 of it
   * - ``0x040 + 4*c``
     - ``CHANNEL[c]``
     - RW
     - 0
     - 7:0: ``LEVEL``, 15:8: ``LOW``, 23:16: ``HIGH``
   * - ``0x060 + 8*m``
     - ``PATTERN_VALUE[m]``
     - RW
     - 0
     - 31:0
   * - ``0x064 + 8*m``
     - ``PATTERN_MASK[m]``
     - RW
     - 0
     - 31:0
   * - ``0x100 + 16*t``
     - ``START[t]``
     - RW
     - 0
     - 7:0: start state of thread ``t``
   * - ``0x104 + 16*t``
     - ``LIMIT0[t]``
     - RW
     - 0
     - 31:0
   * - ``0x108 + 16*t``
     - ``LIMIT1[t]``
     - RW
     - 0
     - 31:0
   * - ``0x800 + 8*s``
     - ``TABLE[s]`` low
     - RW
     - none
     - bits 31:0 of state word ``s``
   * - ``0x804 + 8*s``
     - ``TABLE[s]`` high
     - RW
     - none
     - bits 63:32 of state word ``s``

Reserved bits of the registers below ``0x800`` read 0. ``INFO`` and the
counts ignore writes. The state table is not reset, so load every state that
a program can reach.

Access rules
~~~~~~~~~~~~

The slave serves one access at a time. A write is accepted when both
``s_axil_awvalid`` and ``s_axil_wvalid`` are high, and ``s_axil_awready`` and
``s_axil_wready`` are then raised together for one cycle. A read is accepted
when ``s_axil_arvalid`` is high. The valid signals are registered at the pins,
so the ready signals rise two ``clk_lite`` cycles after the valid signals
first appear. No new access is accepted until the response
of the last one has been taken. When a write and a read are both presented in
the same cycle while the slave is idle, the write is served first, then the
read. Two accesses to one address therefore take effect in the order in which
they are accepted, and a read returns the value of every write accepted before
it. An access that waits behind another is accepted with its ready signals
rising two cycles after the earlier response is taken.

A table access is refused with SLVERR while ``CTRL.arm`` is set. While
``CTRL.arm`` is clear but ``STATUS.running`` or ``STATUS.disarming`` is set,
the access waits, with its response held back, until both have cleared. The
pipeline and the load path share the state table's single port, and the load
path owns it only while the pipeline is idle. A table write updates only the
bytes that ``wstrb`` selects.

The three drop counts wrap from ``0xFFFF`` to 0 in the 115 MHz grade, its
ECO level and the 150 MHz grade. In the metal-only revision of the 150 MHz
grade (``scawtite_trg_150_eco``) each of ``DROP_QUEUE``, ``DROP_REPLACED`` and
``DROP_STALE`` instead stops at ``0xFFFF`` and reads ``0xFFFF`` while further
drops go on, until the reset that clears it (``rst_sample_n`` for
``DROP_QUEUE``, ``rst_readout_n`` for the other two). A reading of ``0xFFFF``
from that level therefore means 65,535 drops or more. Nothing else at the
ports or registers differs between that level and the 150 MHz grade.

The low-power respin of the 150 MHz grade (``scawtite_trg_150_lp``) is a
drop-in for the grade. It has the grade's ports, pin places and pin order, the
same clocks and port timing, and a mean clock arrival at its registers within
50 ps of the grade's at every corner, so a chip built around the grade takes
it unchanged. At the ports and registers it behaves exactly as the revision,
with drop counts that stop at ``0xFFFF``. Its clock gates are invisible at the
ports, and every register still clears on its reset.

Deep-history derivative
~~~~~~~~~~~~~~~~~~~~~~~

The deep-history derivative (``scawtite_trg_deep``) has the respin's ports,
port names and pin order by edge, its function, and ``THREADS`` = 12, with
these differences:

.. list-table::
   :header-rows: 1

   * - Item
     - Earlier levels
     - Deep-history derivative
   * - History per channel
     - 512 words, 2,048 samples
     - 1,024 words, 4,096 samples
   * - History address of the word on the pins in cycle ``n``
     - ``n mod 512``
     - ``n mod 1024``
   * - Readout clock requirement (section Readout clock)
     - ``Tr <= 1.16 * Ts``
     - ``Tr <= 1.8 * Ts``
   * - Stale limit, measured when the window is chosen, from its last word
     - 190 sample cycles (180 to 200 may go either way)
     - 520 sample cycles (510 to 530 may go either way)
   * - Guard of the word flag
     - 24 sample cycles
     - 27 sample cycles
   * - ``INFO[15:8]``
     - 0
     - 10, the history address width
   * - Readout clock
     - 7.667 ns at 150 MHz
     - 10.0 ns at 150 MHz

Software tells the parts apart by ``INFO[15:8]``: 0 means 512 words per
channel, and any other value ``w`` means ``2**w`` words. Its die, pin places
and mean clock arrival are its own (see *Scawtite-TRG integration notes*).

A count read while it increments returns the value from before or after the
increment, never a mixture. Counts kept in the readout domain
(``DROP_REPLACED`` and ``DROP_STALE``) reach the registers through
synchronizers and lag by up to four ``clk_lite`` cycles.

Resets
------

Each domain's reset port passes through a two-stage synchronizer in its own
domain, and every flip-flop takes its domain's reset synchronously, on its own
clock edge. Keep each clock running while its reset is asserted, for at least
four cycles of that clock. At power-up, assert all three resets together.
In test mode (``scan_mode`` set) the reset ports act on the flip-flops
directly.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Reset alone
     - Effect
   * - ``rst_sample_n``
     - Threads, event line, cycle count, history write address, queue,
       ``trig_thread``, ``trig_timestamp``, ``TRIG_COUNT``, ``DROP_QUEUE``,
       ``ARM_CYCLE`` and ``STOP_CYCLE`` clear,
       and no trigger leaves. The AXI4-Lite port accepts nothing while the
       sample domain is in reset. An access whose ready signals were raised
       before the sample domain entered reset completes normally, except that
       a table access, waiting or already at the memory, ends with SLVERR. A
       table write that ends so may or may not have taken effect. The
       readout side learns of the reset within about two ``clk_sample`` and
       three ``clk_readout`` cycles of the pin. From then on every data beat of
       the window being streamed is flagged, while a beat already on the pins
       keeps its flag, as the AXI4-Stream rules require. A window already
       chosen to follow it counts as being streamed. It is streamed with every
       data beat flagged, and it is not counted. The waiting descriptor is
       discarded and counted in ``DROP_STALE``, and descriptors in flight
       between the domains are discarded uncounted. Every cycle before word 0
       counts as invalid, so a window that reaches back before it carries the
       gap flag. If
       ``CTRL.arm`` is still set at the release, the first rotation, from
       cycle 0, is a load rotation.
   * - ``rst_lite_n``
     - All registers of the lite domain return to their reset values, so the
       trigger is disarmed at once: issue stops in the cycle in which the
       synchronized reset is seen, and steps in flight are suppressed with no
       trigger and no descriptor. The counts and cycle stamps kept in the
       sample and readout domains (``TRIG_COUNT``, ``DROP_QUEUE``,
       ``DROP_REPLACED``, ``DROP_STALE``, ``ARM_CYCLE``, ``STOP_CYCLE``) keep
       theirs. An access in progress ends without a response, and a table
       write that was waiting may or may not have taken effect. The
       AXI4-Lite port accepts nothing until the release.
       Sample history keeps being written and queued windows keep streaming.
   * - ``rst_readout_n``
     - The window manager stops and ``m_axis_tvalid`` is low during the reset.
       The waiting descriptor and descriptors in flight between the domains
       are discarded, ``DROP_REPLACED`` and ``DROP_STALE`` clear, and
       ``STATUS.readout_reset`` is set. Triggers keep leaving. Descriptors
       whose windows complete during the reset stay in the queue until the
       readout side is back.

A reset of one domain never clears state of another domain asynchronously.
The descriptor pointers of the domain that keeps running are cleared, or
moved past the discarded entries, on that domain's own clock, while the domain
ignores the other side's pointer.

First access after a reset
~~~~~~~~~~~~~~~~~~~~~~~~~~

A domain is out of reset from the third rising edge of its clock at which its
reset port is high. An access presented in the first ``clk_lite`` cycle after
both the lite and the sample domain are out of reset is accepted, with the
ready signals rising two cycles later as usual. After a readout reset,
descriptors leave the queue again 15 ``clk_sample`` cycles after the sample
side sees the release, so the tag beat of the first window that waited, if it
is not too old by then, is taken with ``m_axis_tready`` high 9 to 11
``clk_readout`` plus 17 to 18 ``clk_sample`` cycles after the release (23.8
to 26.7 ``clk_readout`` cycles at a ratio of 1.15).
