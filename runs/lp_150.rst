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

The runs below are in the order they were made. Only the last layout and the
three steps of the final flow are rebuilt by the committed files; the earlier
runs used settings and scripts that were changed after them, as each section
says.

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

The first attempt's steps were built from the gating patch alone with the
tree settings of lp-12 and judged with ``--only slack,power``. Power by kind
(mW), with lp-13, the level, beside them:

.. list-table::
   :header-rows: 1

   * - Kind
     - Grade
     - Step 1, gates
     - Step 2, tree
     - Step 3, drive
     - lp-13, ring
   * - SRAMs
     - 65.27
     - 65.27
     - 65.27
     - 65.27
     - 65.27
   * - flip-flops behind a gate
     - 21.84
     - 22.07
     - 22.04
     - 22.03
     - 12.26
   * - flip-flops without one
     - 19.49
     - 10.50
     - 10.50
     - 10.49
     - 10.64
   * - clock tree
     - 14.73
     - 13.23
     - 13.79
     - 13.79
     - 12.87
   * - clock gates
     - 0.19
     - 1.10
     - 1.13
     - 1.13
     - 2.59
   * - buffers
     - 5.57
     - 5.80
     - 5.50
     - 5.33
     - 7.31
   * - logic
     - 4.22
     - 4.41
     - 4.36
     - 4.26
     - 5.11
   * - total
     - 131.31
     - 122.39
     - 122.59
     - 122.30
     - 116.05

Setup was +0.095, +0.144 and +0.145 ns and hold +0.047, +0.085 and +0.084 ns
in the three steps. Step 1 keeps the grade's tree settings, and its
``clk_readout`` arrived 168 ps early; built in the flow of lp-10, steps 2 and
3 passed the arrival check (largest 31.7 ps, at 124.1 and 123.9 mW). The tree
lever as built here costs
power: holding the grade's arrival with gates in the tree needs strong
branch buffers, which take back what fewer leaves save. Drive recovery gave
0.3 mW; in lp-3 it resized 1,417 cells down and 238 up on the routed layout.

By unit, the gates took 5.2 mW off the window queue, 1.6 mW off the FIFO and
0.8 mW off ``status``, and the ring took 7.4 mW off the event line and 1.2 mW
off ``event_gate``'s tree; ``match_reduce`` grew by 0.4 mW with the rotation.

lp-16: the layout of the committed flow
---------------------------------------

``make lp-route`` at commit ``ed28951`` builds lp-16. Besides sign-off's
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

lp-record-1: the respin against the revision's RTL
--------------------------------------------------

``make lp-record`` ran sign-off's ``equiv`` and ``rtl`` on lp-16 against the
revision's RTL and synthesis. Both fail, on the registers that the ring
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
(25 of ``window_manager.position`` and 3 of ``axil_regs.s_axil_rdata``, as in
the revision's record)::

    check revision_points: PASS (only the ring's registers and those behind them differ)

``make lp-record-bad`` adds a bit of ``status.trigger_count`` to the list, and
the check fails on it::

    check revision_points: FAIL (equiv: status.trigger_count is not a register of the ring)

What is open
------------

No layout of the respin has met the power goal, the mean clock arrival and
the density limit together with every sign-off limit, and no whole sign-off
of it has passed. lp-14 and lp-15 met power, timing and the arrival and
failed the density (and lp-14 a slew); lp-16 meets all but the arrival. The
arrival's margin is what limits: the tree builder moves the sample tree by up
to 0.1 ns with any change of placement, and padding can only make a clock
later. A tree built early on purpose and padded to the target would hold it,
as in lp-14 and lp-15, where the sample tree came out 20 to 30 ps early.

Not run on any layout of the ring: the whole sign-off's DRC, LVS, IR drop,
routing, mutants and coverage on the respin's RTL, the hand-off views and the
bad inputs of the arrival check on the respin. The steps above were built before the root buffers of
lp-13 and the padding of lp-16, so the committed flow no longer rebuilds them
exactly.
