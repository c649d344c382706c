150 MHz grade
=============

The 150 MHz grade runs every functional clock of the 115 MHz grade 150/115
times faster (6.666, 13.332 and 7.667 ns), on the kit after its update, in the
115 MHz grade's outline and pins. ``make route-150`` builds it in
``build/scawtite_trg_150`` and ``make signoff-150`` signs it off with
``signoff/scawtite_trg_150.toml``. The runs below are in the order they were
made.

Release 1.0.1's layouts at the grade's clocks
---------------------------------------------

Before anything else was changed, sign-off timed the layouts of release 1.0.1
at the grade's clocks, from copies of the grade's configuration that named
those layouts (``--only timing``), with the constraints as committed in
``5bb98b0``, which take the grade's periods as variables.

.. list-table::
   :header-rows: 1

   * - Run
     - Layout, extraction
     - Setup WNS (ns)
     - Endpoints that miss, TNS (ns)
   * - grade-read-1
     - frozen level (route-19), kit as released
     - -0.669
     - 108, -16.44
   * - grade-read-2
     - ECO level (eco-3), updated kit
     - -0.732
     - 149, -20.47

The worst paths of grade-read-1, from its ``setup.rpt`` at the slow corner::

    clk_readout -0.6690 window_manager.position_sync.data_out[41] -> window_manager.position[0]
    clk_readout -0.4146 history[3].bank.memory -> history[3].bank.read_data[2]
    clk_readout -0.3772 window_manager.current_first[2] -> window_manager.current_distance[43]
    clk_sample  +0.0608 thread_step.reduce_combine[1] -> match_reduce.match_count[4]
    clk_lite    +0.2730 sample_reset_sync.second_stage_n -> axil_regs.s_axil_rdata[27]

On the updated kit (grade-read-2) ``clk_sample`` also misses, by 0.517 ns,
from ``thread_issue.stage_thread[9]`` to ``thread_step.count_timer_reached``.
The readout clock binds first, as the plan said. Its worst path is the Gray
decode of the write position, 31 ``sg13g2_xor2_1`` in a row at about 0.245 ns
each, which met the 10 ns period with 1.6 ns to spare. The history read of
bank 3 misses by 0.41 ns: the SRAM gives ``B_DOUT`` 6.98 ns after ``B_CLK``,
an ``sg13g2_buf_1`` on 61 fF of wire to the capture register takes 0.39 ns,
and the register's gated clock arrives 0.13 ns before ``B_CLK``.

Synthesis at the grade's clocks reported the same decode as its latest path
(``FLOW-046``) with a slack of -1.19 ns under ideal clocks, while its estimate
of the layout (``FLOW-040``) read the clock as met with 0.06 ns to spare.

Runs from the 115 MHz grade's netlist
-------------------------------------

Runs g150-1 to g150-4 were meant to compare synthesis settings and a patch of
the Gray decode. They were laid out, and their slack timed by sign-off, before
it was found that the flow's stages did not get the grade's build folder and
read the 115 MHz grade's synthesized netlist (on the kit as released) in
place of the grade's. All four are therefore layouts of one netlist, and
they decided nothing about synthesis or the patch.

.. list-table::
   :header-rows: 1

   * - Run
     - Meant to test
     - Sign-off setup, hold (ns)
   * - g150-1
     - Gray decode written in doubling steps (an RTL patch)
     - -0.026, +0.043
   * - g150-2
     - released RTL
     - +0.025, -0.007 (shift mode)
   * - g150-3
     - synthesis at a 10% late derate
     - +0.068, -0.041 (shift mode)
   * - g150-4
     - the same at high effort
     - +0.120, -0.001 (shift mode)

They did show two things that held once the netlist was right. Each missed
hold in shift mode, on ``scan_in`` into the first flop of a chain or on a
crossing into ``window_manager.position_sync``, which the flow's repair never
sees, because the functional constraints drop hold on crossings and hold
``scan_en`` at 0. The grade therefore repairs shift-mode hold on the routed
layout in a session of its own (``tools/shift_hold.tcl``), which took g150-2
from -0.006 to +0.034 ns in 20 s. And the flow's repair closed these clocks
within a few tens of picoseconds even from a netlist synthesized for 8.695 ns,
so the released RTL was kept and no patch was made.

The fix passes the build folder to every stage (commit ``6753bc1``).

Runs from the grade's own netlist
---------------------------------

.. list-table::
   :header-rows: 1

   * - Run
     - Synthesis
     - Trees
     - Flow setup (sample, readout), hold (ns)
     - Sign-off setup, hold (ns)
     - Cells, hold cells
   * - g150-5
     - constraints' derate, medium effort
     - through inverters, free after placement
     - +0.39, +0.07, +0.06
     - +0.093, +0.032
     - 49,684, 3.12%
   * - g150-6
     - 10% late derate, high effort
     - through inverters, free after placement
     - +0.40, +0.11, +0.07
     - +0.103, +0.041
     - 48,132, 2.54%
   * - g150-7
     - 10% late derate, high effort
     - through inverters, nets kept from repair
     - +0.35, +0.09, +0.08
     - +0.092, +0.029
     - 47,642, 2.74%
   * - g150-8
     - 10% late derate, high effort
     - nets of eight loads or fewer kept; hold buffers padded by four sites
     - +0.28, +0.07, +0.08
     - +0.074, +0.037
     - 47,833, 2.77%

Synthesis at the constraints' own derate (g150-5) left the Gray decode as
its latest path, at 0.06 ns to spare by its estimate. At a 10% late derate on
cells and wires, the SRAMs keeping 5% since their read time can't be
shortened, and at high effort (g150-6), its estimate met the clock with
0.02 ns to spare and the latest path moved to the descriptor handed from
``window_manager.waiting`` to ``window_manager.current``. After layout it gave
1,552 fewer cells and a fifth less hold-cell area than g150-5 (23,437 against
29,143 um2), with a little more setup slack, so the grade keeps it.

Global routing of g150-6 ended with 1,861 tracks of overflow, 1,345 of them on
Metal2, with the tightest spot at (1,354, 648) um, where the read data of the
pin channels meets the spine east of the state table (103% of what detailed
routing can fill, 0.1% of the die over 100%). Detailed routing ended with no
violation.

Wide enables
------------

The register files' write enables leave synthesis as a logic gate driving a
tree of inverters, so the enable net itself has a handful of loads and
``fanout_trees.tcl``, which builds trees for nets of more than 64 loads, left
them alone. Placement's repair then strung the inverters and its own buffers
into chains. The grade collects such a net's loads through the inverters by
parity (``inverter_trees.tcl``), builds trees from 32 loads, and, from g150-7
on, keeps the tree nets from repair to the end, since in g150-6 the timing
repair after the clock tree turned the trees back into chains. Repair can
still size the tree buffers.

.. list-table:: Nets of 16 loads or more whose buffer depth exceeds a tree's by more than two levels
   :header-rows: 1

   * - Layout
     - Nets
     - Deepest
   * - 115 MHz grade, route-19
     - 41
     - 20 (``scan_en``), 13 (an enable of 320 loads)
   * - g150-6, after global placement
     - 26
     - 7
   * - g150-6, routed
     - 7
     - 24 (``scan_en``), 17
   * - g150-7, routed
     - 0
     -
   * - g150-8, routed
     - 0
     -

The chains that remain in g150-7 are hold buffers of two to four loads on the
SRAMs' data and address pins.

Whole sign-off
--------------

Run signoff-150-1 was the whole sign-off of g150-6 at commit ``de09043``. It
passed 27 checks. ``power`` and ``ir`` could not run, because the workload
named in the configuration (``test=workload``) is not one of the grade's runs,
which all carry ``+readout_period_ns=7.667``; ``goals`` then had no drop
figure, and ``record`` had no row for the grade. The configuration now names
the run with its readout period.

Run signoff-150-2 was the whole sign-off of g150-7 with ``--record``. Every
check passed but ``electrical``::

    fail fanout/func/slow_1p08V_125C: 29 pins over; worst treeinv__11123_/Y 32 (at most 8), treeinv__00703_/Y 31 (at most 8)

The inverted part of an enable with 32 loads or fewer gets no tree of its
own, and with its net kept from repair nothing split it. Tree nets of more
than eight loads now stay free. The project's own checks on g150-7 found two
more faults:

- ``grade-banned-cells``: one ``sg13g2_dlygate4sd2_1`` (``hold20474``). It
  first appears in ``5_2_route.odb``: the routed repair runs in the routing
  step, which reads no don't-use list. The routed repair and the shift-mode
  hold repair now set the updated kit's list.
- ``grade-density``: 70.5% in the bin at (790, 636) um, against 70%. The bin
  is the strip under the state table's pins, 29 um of free rows below its
  halo, and held 51 hold buffers, chains of ``sg13g2_buf_1`` on
  ``state_table.data`` and ``state_table.byte_mask`` into ``A_DIN`` and
  ``A_BM``. The 115 MHz grade had 12 there, since it could use the delay cells
  that the update bans. Padding each hold buffer while it is legalized after
  the clock tree spreads the chains.

.. list-table:: Padding of hold buffers (flow's timing)
   :header-rows: 1

   * - Trees
     - Sites on each side
     - Densest bin
     - Setup (sample, readout)
     - Hold cells
   * - as g150-7
     - 0
     - 70.5% at (790, 636)
     - +0.35, +0.09
     - 2.74%
   * - as g150-7
     - 1
     - 69.7% at (790, 636)
     - +0.37, +0.11
     - 2.71%
   * - as g150-7
     - 2
     - 68.8% at (790, 636)
     - +0.37, +0.09
     - 2.72%
   * - over eight loads free
     - 2
     - 70.3% at (790, 636)
     - +0.05, +0.07
     - 2.87%
   * - over eight loads free
     - 3
     - 65.5% at (740, 636)
     - +0.31, +0.06
     - 2.76%
   * - over eight loads free
     - 4
     - 64.7% at (340, 636)
     - +0.28, +0.07
     - 2.77%

The grade takes four sites, which moves the densest bin away from the state
table (g150-8).

Run signoff-150-3 was the whole sign-off of g150-8 at commit ``7fabcef``
with ``--record``: **SIGNOFF PASS**, 30 checks, with ``rebuilt``, ``levels``
and ``faults`` not applicable and the grade's rows written to
``runs/signoff.csv``. Its figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-150-3
   * - Setup, worst of all modes and corners
     - +0.074 ns
   * - Hold, worst of all modes and corners
     - +0.037 ns
   * - Worst data slew, slow corner
     - 1.296 ns (limit 1.5)
   * - Clock-pin slew at typical
     - 101 ps
   * - Port-register skew
     - 84 ps
   * - Cells, cell area
     - 47,833 routed (224 spares), 932,874 um2; 34,182 synthesized
   * - Power at the workload, static drop
     - 131.3 mW, 0.12% (1.48 mV on ``VSS``)
   * - Mutants, coverage
     - 29 of 30 and 19 of 20, survivors 19 and 105; 99.6% lines, 96.9% branches

The own checks on g150-8 (``make grade-checks``) passed 7 of 7: no banned
cell among 47,656 instances, hold cells 2.80% of cell area, densest bin 64.7%,
pin order equal to the committed one, the floorplan rules (starting
utilization 52.82%), the scan shift through eight traced chains, and the
four-state reset. ``make grade-checks-bad`` saw the banned cell, pin order,
floorplan, scan shift and reset checks fail on their bad inputs.

Run release-1.1 (``make signoff`` at commit ``c322dd2`` from a clean checkout,
``build/`` empty) rebuilt the grade to the same routed DEF as g150-8 and gave
**SIGNOFF PASS** on it with 31 checks, ``record`` and ``frozen`` among them,
beside the two 115 MHz levels, whose routed DEF equalled release 1.0.1's.
