Low-power respin of the 150 MHz grade
=====================================

The respin ``scawtite_trg_150_lp`` must draw at most 120 mW at the workload,
where the grade draws 131.3 mW, and keep the grade's clocks, pins and mean
clock arrival. ``make lp-route`` builds it in ``build/scawtite_trg_150_lp``
from the revision's patched copies and the respin's two patches
(``respin/rtl_gating.patch``, ``respin/rtl_ring.patch``), and ``make
signoff-lp`` signs it off with ``signoff/scawtite_trg_150_lp.toml``. ``make
lp-step1-route`` (and ``-step2``, ``-step3``) build the first attempt's steps
from the gating patch alone. Every layout starts from the grade's floorplan,
macro places and seed. Power figures are sign-off's ``power`` check at the
workload (``--only slack,power`` with an ``--out`` of its own), arrivals are
``make lp-clock-arrival`` on that run's parasitics, and the tables by unit and
kind come from ``make power-table``.

The runs below are in the order they were made. Only the last layout, lp-20,
and the three steps of the final flow (lp-steps-2) are rebuilt by the
committed files; the earlier runs used settings and scripts that were changed
after them, as each section says.

Power of the grade
------------------

Run power-150 is sign-off's power of the grade's routed layout as release
1.2 built it (sha256 ``a10c2269``): 131.31 mW, as in release 1.2. Split by
kind:

.. list-table::
   :header-rows: 1

   * - Kind
     - mW
   * - SRAMs
     - 65.27
   * - flip-flops behind a clock gate
     - 21.84
   * - flip-flops without one
     - 19.49
   * - clock tree buffers
     - 14.73
   * - buffers on data nets
     - 5.57
   * - other logic
     - 4.22
   * - clock gates
     - 0.19

The largest flip-flop groups without a gate of their own were the window
queue's entries (900 bits, 5.29 mW), the sample word (256 bits, 2.57 mW,
loaded every cycle), the history write data (256 bits, 2.22 mW, every cycle),
the FIFO storage (304 bits, 1.78 mW), the history write address (72 bits,
0.53 mW), the queue's last word (96 bits, 0.49 mW), the history read address
(0.40 mW), ``window_manager.waiting`` and ``current`` (0.39 mW each). A
resting flip-flop behind a closed gate drew 0.7 to 1.1 uW, against 5 to 6 uW
for one clocked every cycle. ``event_gate``, in front of the event line
(12.0 mW), is open in 91% of the cycles.

Runs
----

Each row is one layout, judged by sign-off's ``slack`` and ``power`` (with
``electrical`` and ``clocks`` where named) and by the mean clock arrival
check. Arrival differences are against the grade's figures of signoff-150-3,
at the slow corner unless a corner is named; the limit is 50 ps at each of
the three corners.

.. list-table::
   :header-rows: 1
   :widths: 9 43 9 10 10 19

   * - Run
     - Layout
     - Power (mW)
     - Setup (ns)
     - Hold (ns)
     - Mean clock arrival
   * - power-150
     - the grade, release 1.2
     - 131.31
     -
     -
     - the reference
   * - lp-1
     - clock gates of synthesis alone, banks of four bits or more, scan
       enables still on tie cells
     - 125.20
     -
     -
     - not measured
   * - lp-2
     - banks of four to eight bits, one RTL gate for each FIFO entry, count,
       stamp and the trigger outputs, scan enables on ``scan_en``
     - 121.43
     - met
     - met
     - ``clk_sample`` +516 ps, tree 12 levels deep
   * - lp-3
     - lp-2 with leaves aimed at 0.26 ns and routed recovery
     - 120.73
     - +0.123
     - +0.041
     - ``clk_sample`` +261, ``clk_lite`` +285, ``clk_readout`` +133
   * - lp-4
     - banks of four, small gates taken out of the tree while it is built and
       put back behind their leaves, root buffer ``sg13g2_buf_16``
     - 121.82
     - +0.043
     - -0.027 (shift mode, ``scan_in[0]``)
     - ``clk_sample`` +86
   * - lp-5
     - lp-4 with the RTL gates in slices of four registers, leaves that clock
       only gates removed
     - 123.80
     - +0.031
     - +0.096
     - not measured
   * - lp-6
     - lp-5 with every branch buffer ``sg13g2_buf_16``
     - 124.93
     - +0.088
     - +0.097
     - not measured
   * - lp-7
     - lp-5 and the event line as a ring (second attempt)
     - 115.81
     - +0.145
     - +0.099
     - ``clk_sample`` +119, +82 typical, +58 fast
   * - lp-8
     - lp-7 with branch buffers ``sg13g2_buf_16`` and roots padded to targets
     - 118.10
     - +0.102
     - +0.099
     - ``clk_sample`` +90, ``clk_lite`` +83
   * - lp-9
     - lp-8 with the gates left in the tree
     - 116.95
     - +0.119
     - +0.097
     - within 50 ps but ``clk_readout`` +55.5 fast
   * - lp-10
     - lp-9 with a buffer in front of a share of the branches as the last
       step of padding
     - 117.32
     - +0.045
     - +0.095
     - passes, largest +45.1 ps (``clk_sample`` fast)
   * - lp-11
     - lp-10 with branch buffers of ``sg13g2_buf_8`` or ``sg13g2_buf_16``
     - 115.15
     - +0.099
     - +0.096
     - ``clk_sample`` +1, ``clk_lite`` -31, ``clk_readout`` -70
   * - lp-12
     - lp-11 with the readout target 45 ps later; whole sign-off, stopped
       after its timing groups
     -
     - -0.062 (``history[4]`` read)
     - met
     - not measured
   * - lp-13
     - lp-12 with a buffer at the driver of each tree from a logic cell and
       the readout padded by root buffers; ``electrical`` and ``clocks`` pass
     - 116.05
     - +0.098
     - +0.094
     - ``clk_sample`` +102, ``clk_readout`` +52 to +62
   * - lp-14
     - lp-13 with the root buffers added only when the trees are built again
       after global placement; densest bin 77.6% (hold buffers in the state
       table's pin strip), ``scan_en`` tree 1.527 ns at its top
     - 115.69
     - +0.082
     - +0.067
     - passes, largest +26.1 ps
   * - lp-15
     - lp-14 with a root buffer on port-driven trees too and six sites beside
       each hold buffer; ``electrical`` and ``clocks`` pass, densest bin 73.5%
       (the thread bank's gates)
     - 115.01
     - +0.111
     - +0.078
     - passes, largest +40.3 ps
   * - lp-16
     - lp-15 with the thread bank's twelve gates padded apart in detailed
       placement; ``electrical`` and ``clocks`` pass, densest bin 68.8%
     - 114.82
     - +0.112
     - +0.078
     - ``clk_sample`` +97, +89 typical, +76 fast; ``clk_readout`` +59 fast
   * - lp-17
     - lp-16 with tree buffers of ``sg13g2_buf_16`` and leaves of
       ``sg13g2_buf_8``; branch buffers in front of 929 of the 1,082
       readout registers
     - 120.16
     - -0.161 (``history[2]`` read)
     - +0.072
     - passes, largest 48.4 ps (``clk_sample`` slow, early)
   * - lp-18
     - lp-17 with other targets
     - 119.83
     - +0.079
     - +0.093
     - ``clk_sample`` +59 fast
   * - lp-19
     - inverters of ``sg13g2_inv_8`` and ``_16`` beside the buffers, leaves
       of ``sg13g2_buf_2`` or ``_4``; whole root buffers only, no branch
       buffers; densest bin 67.1%
     - 114.29
     - +0.091
     - +0.085
     - passes, largest +35.2 ps (``clk_sample`` fast)
   * - lp-20
     - lp-19 with a pair of inverters as the last root step; the layout of
       ``make lp-route``, densest bin 64.7%
     - 114.37
     - +0.184
     - +0.094
     - passes, largest 28.9 ps (``clk_sample`` slow, early)

lp-1 to lp-3: clock gates in the tree
-------------------------------------

Synthesis gated 1,148 register bits, mostly the window queue's entries, and
left 993 enable bits ungated: the FIFO storage, which the crossing's
exception names, registers with a synchronous reset (``status``, the trigger
outputs, the read data), and ``window_manager.current`` and the skid register,
which are excepted. The RTL gates of lp-2 cover the first two groups. Gating
took 8.8 mW off the flip-flops and 1.5 mW off the trees, for 0.9 mW of gates
(step 1 below).

The tree builder hangs each small gate at the level of its leaf buffers and
puts a buffer behind it, and then balances the whole tree to the gated
branches. The tree of lp-2 was 12 levels deep, against 9 in the grade, and
its mean arrival 0.52 ns late. Leaves aimed at 0.26 ns (lp-3) gave the
lowest clock tree power of all runs, 12.4 mW, and were still 0.26 ns late::

    CTS-0901  Latency 1569.3 - 1635.1 ps, skew 65.8 ps    (grade, clk_sample)
    CTS-0901  Latency 2006.3 - 2104.5 ps, skew 98.2 ps    (lp-2)
    CTS-0901  Latency 1758.9 - 1893.2 ps, skew 134.3 ps   (lp-3)

lp-4 to lp-6: gates out of the tree
-----------------------------------

Taking the gates out of the tree while it is built, and putting each back
between its leaf and its registers, brought the tree back to 9 levels, but
each gated register then arrives one gate delay (about 0.15 ns) after its
leaf, and the leaves now toggle in every cycle for registers that rest. Power
rose by 1 to 3 mW. The shift-mode hold of lp-4 failed at ``scan_in[0]`` into
a gated register of ``axil_regs``, which the flow's shift hold repair had read
66 ps better than sign-off, so the respin keeps 0.1 ns there. A root buffer of
``sg13g2_buf_16`` took 125 ps off the tree's latency, and branch buffers of
that size another 95 ps, for 1.1 mW. The step that takes gates out of the
tree was used in lp-4 to lp-8 and taken out of the flow after lp-9, which
left the gates in the tree and held the arrival better.

lp-7 onward: the event line as a ring
-------------------------------------

The first attempt, the three levers alone, ended at 122.3 mW in its steps
(table below), so the second attempt of the plan was made: the event line
written one row a cycle, with the match vector put in window order by the
write pointer after the condition selects. Synthesis gates each row in banks
of four, which takes 7.4 mW off the event line and 1.1 mW off its gate's
tree, for 1.5 mW of gates and 0.4 mW of the rotation's logic. The bench passes on it (17 of
17 runs, window 257, skipped 0, latency 7).

The mean arrival then moved with each layout by up to 0.1 ns, since a third
of the registers sit behind small gates. Padding each root to its target
takes about 95 ps a buffer at the slow corner, and a buffer in front of a
share of the branches below the tree's root closes the rest. Sign-off read the
arrivals up to 45 ps off the tree's own estimate either way, so
lp-10 passed by 5 ps and lp-11, with the same targets, missed by 20 ps on
``clk_readout``. Branch buffers of ``sg13g2_buf_16`` alone filled a 50 um bin
beside the thread bank's gates to 74% (lp-10); a choice of ``sg13g2_buf_8``
and ``sg13g2_buf_16`` left 65% there (lp-11). In lp-12, with a branch buffer
in front of 930 of the 1,082 readout registers, the history read missed
setup by 62 ps; that path was not traced further. From lp-7 on, in the same
placement, one row select of the ring, a four-input NOR driving a fanout
tree across the event line, broke the slew limit (2.23 ns against 1.5), which
repair does not mend since the trees are kept; lp-12's sign-off showed it. A buffer at the driver of each tree from
a logic cell cured that in lp-13, where ``electrical`` and ``clocks`` passed,
but it moved the placement: the sample tree came out 0.1 ns late and a bin of
the thread steps' logic reached 73.8%. A run with a cell padding of one site
in global placement reached 75.1%.

Steps
-----

The first attempt's steps are built from the gating patch alone, each from
the grade's floorplan, macro places and seed, and judged with sign-off's
``slack``, ``electrical``, ``clocks`` and ``power`` (``--only`` with an
``--out`` of its own). Step 1 keeps the grade's tree settings, step 2 takes
the tree lever and step 3 drive recovery as well. lp-steps-2 is their build
with the final flow (commit ``46fb57c``); the first build, lp-steps-1 with the
tree settings of lp-12, gave 122.39, 122.59 and 122.30 mW. Power by kind
(mW) of lp-steps-2, with the level, lp-20, beside them (``make
power-table``):

.. list-table::
   :header-rows: 1

   * - Kind
     - Grade
     - Step 1, gates
     - Step 2, tree
     - Step 3, drive
     - lp-20, ring
   * - SRAMs
     - 65.27
     - 65.27
     - 65.27
     - 65.27
     - 65.27
   * - flip-flops behind a gate
     - 21.84
     - 22.10
     - 22.07
     - 22.06
     - 12.34
   * - flip-flops without one
     - 19.49
     - 10.50
     - 10.50
     - 10.50
     - 10.60
   * - clock tree
     - 14.73
     - 13.68
     - 13.20
     - 13.20
     - 12.33
   * - clock gates
     - 0.19
     - 1.11
     - 1.13
     - 1.13
     - 2.59
   * - buffers
     - 5.57
     - 5.56
     - 5.47
     - 5.31
     - 6.66
   * - logic
     - 4.22
     - 4.32
     - 4.32
     - 4.24
     - 4.59
   * - total
     - 131.31
     - 122.54
     - 121.95
     - 121.70
     - 114.37

Worst paths at each step, from sign-off's ``slack`` (setup at slow, hold at
fast) and, for the clock gates' enables, from ``make paths-report
STAGE=6_final`` on the flow's extraction at the slow corner:

.. list-table::
   :header-rows: 1

   * - Step
     - Setup
     - Hold
     - Worst gate enable (``clk_sample``)
     - Mean clock arrival
   * - Step 1
     - +0.080, ``history[4]`` read into its read data
     - +0.036, shift mode, FIFO write pointer into its synchronizer
     - +1.15, a synthesis gate
     - ``clk_lite`` +488 ps (the grade's tree, no padding)
   * - Step 2
     - +0.094, ``history[1]`` read
     - +0.085, ``s_axil_wdata[17]``
     - +1.53, a FIFO entry's slice
     - ``clk_sample`` 50.1 ps, over by 0.1 ps
   * - Step 3
     - +0.094, ``history[1]`` read
     - +0.086, ``s_axil_wdata[17]``
     - +0.94, a FIFO entry's slice
     - ``clk_sample`` 50.3 ps, over by 0.3 ps
   * - lp-20
     - +0.184, thread issue into a thread step's count
     - +0.094, ``smp_data[216]``
     - +1.11, a status drop count's slice
     - passes, 28.9 ps

The steps are built to measure each lever's yield, and their targets for the
padding are the level's, so their arrivals are not held to the limit. The
gates' enables keep about a nanosecond at every step. The tree lever, with
the final tree settings, takes 0.5 mW off the trees of step 1 and drive
recovery 0.25 mW more, mostly off buffers; the gates took 9.0 mW off the
flip-flops without a gate, for 0.9 mW of gates. Together the three levers end at 121.7 mW,
above the goal, so the ring is needed.

By unit, the gates took 5.2 mW off the window queue, 1.6 mW off the FIFO and
0.8 mW off ``status``, and the ring took 7.4 mW off the event line and 1.1 mW
off ``event_gate``'s tree; ``match_reduce`` grew by 0.2 mW with the rotation.

lp-16: the layout of commit ed28951
-----------------------------------

``make lp-route`` at commit ``ed28951`` built lp-16. Besides sign-off's
``slack``, ``electrical``, ``clocks`` and ``power``, its own checks gave::

    check banned_cells: PASS (none of 47801 instances is a banned cell)
    check hold_limit: PASS (3.00% of cell area in hold cells, under 10%)
    check density: PASS (68.8% in the densest of 1004 bins of 50 um, under 70%)
    check pin_order: PASS (572 pins as in the layout)
    check: 44759 items passed, 0 items failed                  (floorplan and scan rules)
    check gate_scan_enable: PASS (924 gates, all on scan_en)
    check scan_shift: PASS (8 chains of 1086 to 1087 flops, 2 lockup latches, 44 s)
    check reset_x: PASS (9 control outputs known after reset for 3000 ns, 1 s)
    check clock_arrival: FAIL (largest difference 97.2 ps, clk_sample at slow_1p08V_125C, 4 of 9 figures over the limit of 50 ps)

The spare table lists the grade's 16 clusters with every input tied. The
tree of lp-16 read 1.624 ns at the slow corner before padding, against the
target of 1.536 ns, so no root was padded and the sample tree stayed late.

lp-17 to lp-20: a tree built early
----------------------------------

The trees of lp-16 come out too late to be padded: its sample tree read
1.624 ns before padding, where the grade's mean, less the estimate's usual
error, asks for about 1.53. ``make lp-cts-trial`` builds the trees on lp-16's
placed layout (which the final flow keeps) with other settings, as the
flow's tree step does before its padding and repair, and gives each clock's
mean arrival and the clock network's power in the flow's own estimate at the
slow corner, with the clocks' own activity rather than the workload's. The
same placement always gives the same figures. Seven settings were tried:

.. list-table::
   :header-rows: 1

   * - Tree cells
     - ``clk_sample`` (ns)
     - ``clk_lite``
     - ``clk_readout``
     - Clock cells, area (um2)
     - Clock power (mW)
   * - root ``sg13g2_buf_16``, ``_8`` and ``_16`` (lp-16)
     - 1.624
     - 1.190
     - 1.526
     - 1,355, 29,633
     - 11.6
   * - ``sg13g2_buf_16`` alone
     - 1.537
     - 1.034
     - 1.601
     - 1,324, 34,439
     - 13.2
   * - ``sg13g2_buf_16``, leaves ``sg13g2_buf_8``
     - 1.521
     - 1.094
     - 1.416
     - 1,209, 37,095
     - 14.7
   * - ``_8`` and ``_16`` with inverters ``sg13g2_inv_8`` and ``_16``
     - 1.536
     - 1.072
     - 1.417
     - 1,610, 28,375
     - 11.8
   * - the same, leaves ``sg13g2_buf_2`` or ``_4`` (lp-19, lp-20)
     - 1.477
     - 1.164
     - 1.390
     - 1,418, 23,516
     - 11.0
   * - lp-16's cells, built without regard to the data paths
     - 1.807
     - 1.232
     - 1.732
     - 1,266, 26,986
     - 11.9
   * - lp-16's cells, skew bounded at 80 ps
     - 1.963
     - 1.184
     - 1.651
     - 1,736, 50,252
     - 14.1

Two more, taken from the tree builder's options and tried in the same way
before the trial target was written, built later trees still: clock gates
marked as the leaves of the tree (sample 1.969 ns, with a slew of 2.2 ns at
the registers) and a tree balanced without the gates' own delays (sample
2.187 ns, skew 1.7 ns).

Buffers of ``sg13g2_buf_16`` throughout make the tree earlier but cost clock
power: lp-17 and lp-18 took that tree into the flow, and sign-off read
120.2 and 119.8 mW, 5 mW over lp-16, nearly all in the trees (17.6 mW in
lp-18 against 12.8 in lp-16). Inverters beside the buffers cut a buffer's two stages to one
where the builder takes them, and small leaves give the leaf level, which
holds most of the tree's cells, less input capacitance: that tree is 0.15 ns
earlier than lp-16's with less clock power and a fifth less clock cell area.

Padding had to change too. lp-17's last padding step put a branch buffer in
front of 929 of the 1,082 readout registers, and the SRAM's read into
``history[2]`` then missed setup by 0.161 ns, as in lp-12; a branch buffer
adds skew between the parts of a tree. From lp-19 on, only root buffers pad,
so every register of a clock moves by the same time. A root buffer of
``sg13g2_buf_16`` moves the mean by 85 to 95 ps and other sizes by nearly as
much, so lp-20 takes as its last step the buffer or pair of inverters
(``sg13g2_inv_4`` and ``_8``, 66 ps) that lands nearest the target. Its
tree step logged::

    cts: clk_sample arrives at 1.477 ns, target 1.530 ns
    cts: clk_sample arrives at 1.543 ns with sg13g2_inv_4 and sg13g2_inv_8 last at the root
    cts: clk_lite arrives at 1.561 ns with sg13g2_inv_4 and sg13g2_inv_8 last at the root
    cts: clk_readout arrives at 1.756 ns with sg13g2_buf_8 last at the root

(four whole buffers before the last step on ``clk_lite`` and three on
``clk_readout``). The respin's trees are slower at the fast corner, against
the slow one, than the grade's (fast over slow 0.446 against 0.424 for
``clk_sample``), so a clock that sits 20 ps early at slow sits 15 to 20 ps
late at fast. The targets of 1.53, 1.55 and 1.76 ns put each clock near the
middle of that spread, after lp-19 had shown the estimate's error on this
tree (-7, +26 and +8 ps at slow). Sign-off's parasitics give, against the
grade's figures of signoff-150-3 (``make lp-clock-arrival``):

.. list-table::
   :header-rows: 1

   * - Clock
     - slow (ns)
     - typical
     - fast
   * - ``clk_sample``
     - 1.527 (-28.9 ps)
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

lp-20 and signoff-lp-1
----------------------

``make lp-route`` at commit ``9de6007`` builds lp-20; its routed DEF has
sha256 ``c6f70462``. The whole sign-off, signoff-lp-1 (the respin's
configuration run with ``--record`` on lp-20 at that commit, as ``make
signoff-lp`` runs it), gave **SIGNOFF PASS** with 30 checks passing, in 18 minutes
on 10 jobs::

    PASS  bench        17 of 17 items passed
    PASS  mutants      2 of 2 items passed
    PASS  coverage     3 of 3 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          7 of 7 items passed
    PASS  frozen       4 of 4 items passed
    PASS  slack        30 of 30 items passed
    PASS  clocks       22 of 22 items passed
    PASS  power        5 of 5 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          11 of 11 items passed
    figures: power_mw=114.37 period_ns=6.666 setup_slack_ns=0.18418 hold_slack_ns=0.094228
    SIGNOFF PASS scawtite_trg_150_lp: 30 passed; not applicable: rebuilt, levels, faults, record

Among its items: setup +0.184 ns (thread issue into a thread step's count),
hold +0.094 ns (``smp_data[216]`` at fast), clock-pin slew 111.8 ps at
typical, port-register skew at most 119 ps, data slew at most 0.333 ns, IR
drop 0.10% on VDD and 0.13% on VSS, no DRC marker, LVS clean over 162,512
instances, and ports, pins, pin order and outline unchanged from the grade's.
Coverage on the respin's RTL is 99.57% of lines and 96.97% of branches.
Mutants: 29 of 30 over all modules (one set aside by the tool's rule) and 18
of 20 in control logic. Three survive:

- 19, the clock gate of the event path held open while disarmed: the
  released design's survivor 19, for the reason in
  `mutants <mutants.rst>`_.
- 109, the write enable of history bank 0 stuck at 1: the grade's survivor
  105, renumbered, for the reason given there.
- 93, ``fire`` inverted in the enable of the clock gate of timestamp bits 28
  to 31 (``reset || fire``). New with the gating patch. The slice then loads
  in every cycle but those in which a thread fires, so at a trigger it keeps
  the previous cycle's value of these four bits. They differ from the
  trigger's own only when a trigger falls on the cycle in which bit 28 of the
  sample position changes, which first happens after 2^26 words, about 0.45 s
  of sample time at 150 MHz; no run of the bench comes near that, and the
  bench's idle loop would take about ten minutes a run to get there (it ran
  525,000 cycles in 5.4 s). The better test is a unit simulation of the
  thread step (``respin/unit/trigger_stamp_tb.sv``), which drives its cycle
  count past every power of two and compares the pulse, thread and
  timestamp with a model in every cycle, pulse or not. ``make lp-unit``
  passes on the respin (3,940 cycles, 1,094 pulses, every timestamp bit
  changed between two pulses), and ``make lp-unit-mutant``, on a copy with
  this mutant, fails first at the pulse after word 2^26::

      ERROR timestamp: cycle 67108870, trig_timestamp 0x000000000002, expected 0x000010000002 (pulse 1, differing bits 0x000010000000)

  Sign-off's mutant check reads the block's bench alone, so the mutant still
  survives there.

The own checks (``make lp-checks``, and ``make lp-checks-bad`` on their bad
inputs) gave::

    check banned_cells: PASS (none of 47915 instances is a banned cell)
    check hold_limit: PASS (3.05% of cell area in hold cells, under 10%)
    check density: PASS (64.7% in the densest of 1004 bins of 50 um, under 70%)
    check pin_order: PASS (572 pins as in the layout)
    check: 44759 items passed, 0 items failed                  (floorplan and scan rules)
    check gate_scan_enable: PASS (924 gates, all on scan_en)
    check scan_chains: PASS (8 chains, 8693 scan flops, 2 lockup latches, as in .../scan_chains.txt)
    check scan_shift: PASS (8 chains of 1086 to 1087 flops, 2 lockup latches, 28 s)
    check reset_x: PASS (9 control outputs known after reset for 3000 ns, 1 s)
    check clock_arrival: PASS (largest difference 28.9 ps, limit 50 ps)
    lp-checks: 10 passed, 0 failed

and each of the six bad inputs failed as it must (a banned cell, swapped
pins, a gate's scan enable tied low, swapped chain links, a flop without
reset, and ``clk_sample`` delayed by 590 ps). The spare table lists the
grade's 16 clusters with every input tied. ``make handoff-grade150lp`` wrote
and checked the respin's views (61 files, each corner's timing model in a
session of its own).

Enable registers left ungated
-----------------------------

In lp-20, 497 register bits keep a load enable and have no clock gate
(synthesis's register list of the respin, with each group's power at the
workload from signoff-lp-1's power table); together they draw 2.6 mW.
Synthesis reports 722 gates for 2,876 bits, and no gate for 9 bits in small
sets and for 76 bits with a late or untimed enable.

.. list-table::
   :header-rows: 1
   :widths: 40 8 8 44

   * - Registers
     - Bits
     - mW
     - Reason
   * - ``window_manager.current``, ``current_first``
     - 122
     - 0.63
     - late enable: excepted, since the enable is synthesis's latest path at
       7.667 ns
   * - ``window_manager.waiting``
     - 76
     - 0.39
     - late or untimed enable: it loads from the FIFO across the crossing;
       gating-probe-design, asking for gates on this register alone, counts
       its 76 bits so
   * - ``history[*].bank.read_address``
     - 72
     - 0.40
     - the enable reads the readout domain's reset (below); it also loads on
       nearly every readout beat while a window streams, so a gate would
       rarely close (design review finding L1)
   * - ``window_manager.stale_count``, ``stale_gray``, ``replaced_count``,
       ``replaced_gray``, ``word_index``
     - 71
     - 0.37
     - the enable reads the readout domain's reset (below): the counts clear
       on it, and ``word_index`` loads on ``start``, which reads the FIFO's
       hold, which holds the reset; the counts load only on a drop,
       ``word_index`` on every beat
   * - ``state_table`` address, byte mask and data; ``axil_regs.s_axil_rdata``;
       ``window_queue`` gap, judged, head and tail; ``window_fifo.write_settle``
     - 116
     - 0.64
     - synchronous reset: the enable reads the domain's reset (below); each
       group draws 0.2 mW or less, so the RTL patch leaves them
   * - one- to three-bit flags and states of ``window_manager``,
       ``axil_regs`` and the FIFO pointers
     - 40
     - 0.18
     - too few bits: fewer than four share an enable

Why synthesis takes no enable that reads a domain's reset (gating-probe,
at 04daa52): each domain's reset leaves its reset synchronizer through the
test bypass multiplexer, which reads the reset port and ``scan_mode``. The
functional constraints time neither: the reset port is bounded by a maximum
delay alone, as an asynchronous input, and ``scan_mode`` is held low by case
analysis. Synthesis gates no enable with such an untimed path in it. On a
small case (``tests/cases/gating_reset_bypass.sv``, an 8-bit register that
clears on a reset from such a synchronizer and loads on an enable) ``make
gating-probe`` gave 2 gates for the 8 bits only with both the reset port and
``scan_mode`` timed by an input delay, and no gate with the port bounded as in
the design or with ``scan_mode`` held, in all three other combinations. ``make
gating-probe-design`` asked synthesis of the respin for gates on one register
group at a time: the register file's write data (the control) got 8 gates for
32 bits, ``window_manager.waiting`` none, its 76 bits counted late or untimed,
and the history read addresses, the window counts with their Gray copies,
``window_manager.word_index`` and the state table's write registers no gate,
with no enable taken. A gate for these groups would have to come from the RTL
patch, as for the FIFO entries and the status counts; together they draw
1.41 mW, of which a gate would save only part, and the respin meets its goal
without them, so the patch leaves them.

lp-record-1 and lp-record-2: the respin against the revision's RTL
------------------------------------------------------------------

``make lp-record`` ran sign-off's ``equiv`` and ``rtl`` on lp-16 (lp-record-1)
and on lp-20 (lp-record-2, the same lists) against the revision's RTL and
synthesis. Both fail, on the registers that the ring
changes and on nothing else. Of the points of ``equiv``::

    1,595 differ and 145 are unmatched     event_line.line (the 1,740 row bits)
       96 differ                           cond_select.condition_a, condition_b
        6 unmatched                        match_reduce.stamp_index
        6 undecided                        match_reduce.match_count
        8 only in the respin               event_line.newest, cond_select.rotation

Every other register pairs with the revision's and is proved, the registers
behind the gating patch's and synthesis's gates among them, so no gate lost a
load or a reset. The match count and stamp index cannot be proved by pairing
registers, since the registers in front of them hold the words in another
order; the bench checks them through the ports. The point list's check
(``checks/revision_points.py --ring``) holds both lists to exactly these
registers, and lets the random runs of ``rtl`` leave other points undecided
(25 of ``window_manager.position`` and 3 of ``axil_regs.s_axil_rdata`` in
lp-record-1, 26 and 4 in lp-record-2, as in the revision's record)::

    check revision_points: PASS (only the ring's registers and those behind them differ)

``make lp-record-bad`` adds a bit of ``status.trigger_count`` to the list, and
the check fails on it::

    check revision_points: FAIL (equiv: status.trigger_count is not a register of the ring)

What is open
------------

lp-20 meets the power goal, 114.37 mW against 120, with every sign-off limit
and every own check, so the respin is signed off (signoff-lp-1). Open or
weak:

- Mutant 93 survives sign-off's bench; only the unit simulation of the
  thread step (``make lp-unit-mutant``) catches it, and sign-off does not
  count that run.
- The mean clock arrival keeps 21 ps of its 50 at the worst figure. The
  targets were set from lp-19's sign-off, and a change that moves the
  placement moves the tree again, so any later change to the respin's flow
  must judge the arrival again on sign-off's parasitics.
- The steps miss the arrival by up to 0.3 ps (steps 2 and 3) or far (step 1,
  the grade's tree unpadded); they measure the levers and are not layouts to
  hand off.
- The match count and stamp index are proved against the revision's RTL
  only through the bench at the ports (lp-record-2).
- lp-1 to lp-19 were made with earlier scripts and settings, and the
  committed flow does not rebuild them.
