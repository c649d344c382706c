Deep-history derivative, first pass
===================================

The derivative ``scawtite_trg_deep`` is the low-power respin's function with
eight 1,024-word history banks (``RM_IHPSG13_2P_1024x32_c2_bm_bist``), so
that the 150 MHz grade's sample clock works with a 100 MHz readout clock
(specification, section Deep-history derivative). ``make deep-route`` builds
it in ``build/scawtite_trg_deep`` from the respin's patched copies and
``deep/rtl_depth.patch``, with ``flow/deep/config.mk``; its bench and model
are the revision's patched copies with ``deep/tb_depth.patch`` and
``deep/model_depth.patch``. ``make deep-signoff`` runs its whole sign-off
(``signoff/scawtite_trg_deep.toml``), its own checks and the port check.
Every flow run here is at ``FLOW_THREADS = 8``.

The layout of deep-1 is the one that the committed files rebuild. The
floorplan scripts went through placement trials before it, with regions
added one by one (the thread pipeline and the event logic first, then the
channel and pattern settings moved from the spine into the event region);
those trials ran on scripts that were changed after them, and their figures
were not kept. deep-place-nr repeats the decisive comparison on the
committed scripts.

Trial synthesis and outline (deep-synth-1)
------------------------------------------

At ``cb82cbb``, synthesis of the derivative's RTL on the updated kit with the
respin's settings (synthesis clock gating, every gate's scan enable on
``scan_en``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Derivative
     - Respin (lp-20's synthesis)
   * - cells
     - 33,306
     - 33,279
   * - registers
     - 8,709
     - 8,693
   * - cell area, flip-flops at their scan twins' area
     - 802,291 um2
     - 
   * - macros
     - 2,206,519 um2 (eight 1,024-word banks and the state table)
     - 

The 16 registers more are the history addresses' extra bit (eight
channels' write and read addresses). The plan estimated 0.81 mm2 of cells;
the count is 0.8023 mm2. The estimate's timing at synthesis missed 6.666 ns
by 0.06 ns, on the output path of ``thread_step.trig_timestamp[3]``.

The outline follows the block's rule, a 2:1 rectangle at 52% starting
utilization: ``(0.8023 + 2.2065) / 0.52 = 5.786 mm2``. ``flow/scripts/
outline.tcl`` snaps it to whole rows and sites: die 3,439.80 x 1,719.90 um,
core 3,408.96 x 1,697.22 um (lower left corner at 15.36, 11.34 um after the
flow's snap to the site grid), 52.00%. Sign-off reads ``die_area_um2`` =
5,916,112.02 and ``core_area_um2`` = 5,785,755.09 (signoff-deep-2). It is frozen with the RTL at ``cb82cbb``.

Stale windows, before and after (bench-deep-1)
----------------------------------------------

``make deep-stale-before`` runs the released bench's workload on the 150 MHz
grade at its own clocks (6.666 and 7.667 ns). At ``e544ca3``::

    workload: 311 triggers, 78 windows streamed, DROP_QUEUE 0, DROP_REPLACED 227, DROP_STALE 6

``make deep-bench`` runs the derivative's 12 runs at 6.666 and 10.0 ns. At
``e544ca3`` all 12 pass in 25.8 s side by side, and the workload prints::

    FIGURE stale_windows 0
    workload: oldest start 384 cycles after its last word, 434 allowed behind one streaming window
    workload: 63 windows streamed, 6 with the gap flag, 0 flagged beats

``make deep-bench-readout-limit`` passes at 11.998 ns (``stale_windows`` 0),
and ``make deep-bench-readout-over`` sees the run at 12.0 ns fail at its start
(1.8002 sample periods). ``make deep-reset-flag-mutant`` takes the capture
flag's OR with ``sample_reset_seen`` out of a copy of the window manager; the
sample reset run fails on it with 8 unflagged beats after the reset.

Weaknesses of these runs, found by reasoning about them and not yet covered:

- Three of the four variants of a late reset flag that were tried change no
  port, so no run can see them.
- The sweep at address 0 shows data errors only where a flag is lost.
- The margins are tight: the bench's start check at ``2 * Ts + 3 * Tr`` has
  1.67 ns to spare at the nominal clocks.
- The calibration of the model's ages was run at ``r`` = 1.5 only.
- Some failure branches of ``deep-stale-before`` and
  ``deep-bench-readout-limit`` (a missing figure, an unparsed line) have not
  been seen failing.
- The model takes the arm command when it is presented, not when it is
  accepted; no run yet tells the two apart.

Placement
---------

The floorplan (specification, section Deep-history derivative, Floorplan)
was judged at placement. Slack is the worst at the slow corner with scan
flip-flops, clock gates, 5% OCV and uncertainty, from ``make
deep-place-timing`` (``PLACE_TIMING_STAGE = 3_place`` after detailed
placement).

.. list-table::
   :header-rows: 1

   * - Run
     - Floorplan
     - ``clk_sample``
     - ``clk_readout``
     - ``clk_lite``
     - What it decided
   * - deep-place-nr
     - ``e792179``'s floorplan with the placement regions left out (the
       groups script not sourced; a trial copy of the placement hook)
     - -3.78 at global placement, TNS -332.8 ns, 323 ends
     - +0.85
     - -1.65
     - left free, the sample domain spreads: the worst path runs from the
       readout reset state's synchronizer to the window queue's head, and
       the sample TNS is 2.5 times deep-1's; the regions stay
   * - deep-1 (placement)
     - ``b6fa4ca``: regions for the bank segments, the state table's capture
       strip, the thread pipeline, the event logic with its settings and the
       queue, released after global placement
     - -2.25 (3_3, TNS -131.9 ns, 181 ends), -1.01 (3_place)
     - -4.55 (3_3), -0.73 (3_place)
     - -1.57 (3_3), -0.20 (3_place)
     - taken to the tree and global route; the regions cost the readout
       domain at global placement (its worst path's wires were long before
       resizing) and the sample domain gains

The long wires of the plan at deep-1's placement (slack of the worst path
along each, global placement / detailed placement, ns):

.. list-table::
   :header-rows: 1

   * - Wire
     - Slack
   * - history write data to the eastmost pair, about 3 mm
     - +0.92 / +1.15
   * - history write address
     - -1.47 / -0.48
   * - sample reset to the banks' registers
     - -1.09 / +0.15
   * - channel settings from the register file to event generation
     - +0.85 / +1.92
   * - trigger outputs to their pins, about 1.7 mm
     - -0.24 / -0.16
   * - history read (``clk_readout``)
     - +1.51 at global placement

The worst paths after detailed placement are not these wires:
``clk_sample`` ends at ``match_reduce.match_count[3]`` from
``thread_step.reduce_combine[1]`` (7.15 ns, of which 2.0 ns is the fanout
tree of ``reduce_combine[1]``), ``clk_readout`` ends at
``window_manager.m_axis_tdata[53]`` from ``window_manager.tag_done`` (10.06
ns, about 3.5 ns of it in two fanout trees), and ``clk_lite`` at
``axil_regs.s_axil_rdata[22]`` from the sample reset synchronizer. So placed
timing was 15% of the period short on ``clk_sample``, 7% on ``clk_readout``
and 1.5% on ``clk_lite``, against the plan's 5%; timing repair after the
clock tree met all three by global route (below). No RTL or floorplan change
was made for these paths.

First full pass (deep-1)
------------------------

At ``1c8b190``, built twice from an empty ``build/`` with the same figures
(routed DEF sha256 ``245f0b39``); the flow's inputs are unchanged in the
commits after it that this record names.

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - clock tree
     - worst setup -3.21 ns before the repair after the tree
   * - global route
     - worst setup +0.36 ns, TNS 0; overflow 8,053 tracks on 5,127 gcell
       edges (548 edges short of tracks)
   * - detailed route
     - 0 violations after three passes; 0 antenna violations
   * - finish
     - worst setup +0.29 ns, TNS 0 (the flow's own figure)
   * - scan shift hold
     - -0.007 ns before its repair, +0.101 after
   * - instances
     - 49,766

Detailed routing was started with global route overflowing, against the
rule of judging at global route; it routed clean, but the overflow stays to
be removed before closure. It lies vertically in the inner gaps (1,681,
2,465 and 192 units of demand over capacity in gaps 1 to 3), horizontally
in the south band at x = 400 to 800 um, y = 100 to 400 um, where the state
table, the spine and the event region meet (2,594), and in the north band
(587). The layout picture (``doc/layout_deep.png``) shows the cells in the
west third of the core and the east bands nearly empty.

A trial raised the Metal2 capacity in the gaps by a region adjustment in
``PRE_GLOBAL_ROUTE_TCL``: the capacity did not change, and the overflow rose
to 10,789 tracks. It was dropped.

Own checks on deep-1 (``make deep-checks`` inside ``make deep-signoff`` at ``e2589b5``; the port check at ``1a4b8ec``):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - banned cells
     - pass, 49,766 instances
   * - hold cells under 10% of cell area
     - pass, 3.37%
   * - densest 50 um bin under 70%
     - **fail**, 89.3% at (1,440, 386) um; 20 bins at 70% or more, at the
       top of the event region under column 1's lower bank and its halo
   * - floorplan and scan rules
     - pass, 58,862 items
   * - every clock gate's scan enable on ``scan_en``
     - pass, 924 gates
   * - scan shift through the traced chains
     - pass, 8 chains of 1,088 and 1,089 flip-flops, 8,709 flip-flops, 2 lockup latches
   * - four-state reset
     - pass, 9 outputs
   * - spare table
     - 224 spares in 16 clusters
   * - ports and pin order against the grade (``make deep-frozen-ports``)
     - pass, 572 ports

``make deep-checks-bad`` saw each of the six checks with a bad input fail on
it (banned cell, floorplan, clock gate tied low, swapped chain links, flop
without reset, floating spare input), at ``e8818f0``, where the reset
check's bad case follows the inverter pair in front of ``s_axil_rvalid``
(before it, the bad case stopped there without a verdict). ``make deep-frozen-ports-bad`` fails on two swapped
south pins.

Sign-off
--------

signoff-deep-1 ran the whole sign-off of deep-1 at ``e2589b5``, with
``[frozen]`` starting from a DEF of the grade's pins alone: 29 checks passed,
``frozen`` stopped (``start.v holds no cell``) and ``record`` found no row.
With the start set back to the grade's routed DEF, ``--only frozen`` stopped
on the unknown 512-word bank. The frozen check went into ``signoff/pending``
as a ``tool:`` row, with ``make deep-frozen-ports`` standing in.

signoff-deep-2 ran it again at ``e792179`` with ``--record``, on the same
layout (``make deep-signoff`` at ``-j 8``, 29 minutes). Its lines::

    OPEN  frozen       0 of 1 items passed, 158 s
    PASS  bench        17 of 17 items passed, 481 s
    PASS  slack        30 of 30 items passed, 595 s
    PASS  coverage     3 of 3 items passed, 704 s
    PASS  power        5 of 5 items passed, 1123 s
    PASS  drc          3 of 3 items passed, 1262 s
    PASS  lvs          11 of 11 items passed, 1455 s
    PASS  ir           2 of 2 items passed, 1560 s
    PASS  mutants      2 of 2 items passed, 1726 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN scawtite_trg_deep (not signed off): 29 passed; open: frozen; not applicable: rebuilt, levels, faults, record

The other 19 checks (lock, design, size, structure, equiv, placement,
antenna, grid, parasitics, crossings, electrical, corners, routing, macros,
constrained, clocks, exceptions, sdc, rtl, gatesim) passed. Its figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-deep-2
   * - setup, worst of all clocks, modes and corners
     - +0.063 ns (``func``, slow corner)
   * - hold
     - +0.097 ns (fast corner)
   * - power at the workload
     - 136.45 mW, of which 85.75 mW in the macros and 14.66 mW in the clock
   * - static IR drop
     - 0.69% (8.25 mV) per rail, against the block's 2%
   * - coverage
     - 99.6% of lines, 97.6% of branches
   * - mutants
     - 29 of 30, 18 of 20 control; survivors 19, 93 and 109, as on the
       respin (lp_150 records 93 as caught by a unit simulation of the
       thread step, which was not run on the derivative)
   * - cells
     - 33,297 synthesized, 49,905 placed with fill and taps counted as
       sign-off counts them
   * - cell area, utilization
     - 960,286 um2, 54.7% of the core
   * - die, core
     - 5,916,112.02 um2 (3,439.80 x 1,719.90 um), 5,785,755.09 um2
   * - clock slew at the typical corner
     - 119 ps
   * - port skew
     - 189 ps
   * - wire length
     - 5.662 m
   * - stale windows in the workload
     - 0

CI (its steps committed at ``e544ca3``, each step run once alone at ``9c6ba46``
before that) adds the derivative's lock, design and bench, its flow
through global placement with an early sign-off (``constrained``,
``exceptions``, ``sdc`` pass), the equivalence of its placed netlist
(equivalent, 8,911 stored bits in the RTL and 9,651 in the netlist, 11 s)
and its floorplan check with the bad case (3 items fail). In a clean clone at
``932fbe8`` two of them stopped, since the clone had
no extraction rules of the updated kit, which the derivative's corners name;
with ``make deep-kit-update-rules`` added as a step, CI passed at
``73b7b42`` (43 passed, 0 failed, 916 s, empty HOME).

Open after the first pass
-------------------------

- The densest 50 um bin holds 89.3% (``deep-density`` in the pending list):
  the event region packs the event logic against column 1's lower bank.
- Global route overflows by 8,053 tracks (``deep-overflow``), in the inner
  gaps and the south-west junction; the gap adjustment tried did not help.
- Sign-off's ``frozen`` cannot read the grade's routed DEF with the
  derivative's views (``tool:`` row); ``make deep-frozen-ports`` stands in.
- Placed timing missed the plan's 5% of the period on ``clk_sample`` (15%)
  and ``clk_readout`` (7%), on paths through the fanout trees that the flow
  builds at placement; timing repair after the tree met them.
- Mutant 93 survives the bench, as on the respin; 19 and 109 are the
  grade's survivors 19 and 105.
- The bench weaknesses listed under "Stale windows".
