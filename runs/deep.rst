Deep-history derivative, first and second pass
==============================================

The derivative ``scawtite_trg_deep`` is the low-power respin's function with
eight 1,024-word history banks (``RM_IHPSG13_2P_1024x32_c2_bm_bist``), so
that the 150 MHz grade's sample clock works with a 100 MHz readout clock
(specification, section Deep-history derivative). ``make deep-route`` builds
it in ``build/scawtite_trg_deep`` from the respin's patched copies and
``deep/rtl_depth.patch``, with ``flow/deep/config.mk``; its bench and model
are the revision's patched copies with ``deep/tb_depth.patch`` and
``deep/model_depth.patch``. ``make deep-signoff`` runs its whole sign-off
(``signoff/scawtite_trg_deep.toml``) and its own checks.
Every flow run here is at ``FLOW_THREADS = 8``.

The layout of deep-2 (section "Second pass") is the one that the committed
files rebuild; deep-1 is the first pass. The
floorplan scripts went through placement trials before deep-1, with regions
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

Second pass
-----------

The second pass took up what the first left open: placed timing short of the
plan's 5% of each period, the densest bin, the overflow and the ``frozen``
check. Slack at placement is ``make deep-place-timing`` at the slow corner
with the functional constraints (``PLACE_TIMING_STAGE = 3_place`` after
detailed placement unless said); density is ``make deep-checks``' density
check on the stage named. Runs marked trial were built from uncommitted
copies of the flow scripts in a second checkout, each from the committed
state of the row before with the one change named, and are not rebuilt by
any commit; their figures are those of the trial's own build.

``frozen``
~~~~~~~~~~

Signoff 1.6d was asked again (``--only frozen``, on deep-1's layout): with the
derivative's views the grade's routed DEF still stops on the unknown
512-word bank. Naming the grade's ``RM_IHPSG13_2P_512x32_c2_bm_bist`` among
the derivative's ``[[macro]]`` entries lets the check read its start:
``frozen`` passed (2 of 2 items, ports and pin order), and ``macros`` passed
with the note that the 512-word bank is not placed at this level. The
``tool:`` row and the port check that stood in (``make deep-frozen-ports``)
were retired at ``a6af676``.

Placement runs
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Placed slack (sample, lite, readout)
     - Densest bin
     - Global route
     - What it decided
   * - deep-place-repair (``e49df5a``)
     - setup repair after detailed placement (``place_repair.tcl``), on the
       placement's estimates with ideal clocks
     - +0.146, +0.749, +0.550 (before it, at ``3_4_place_resized``: -1.22,
       -0.23, -1.00)
     - 85.7% at (990, 1,636) um, the queue region's north-east corner
     - +0.37 ns, 6,471 tracks; finish +0.21 ns; 0 router violations
     - placed timing within the plan; signoff-deep-3 failed ``electrical``
       on a fanout tree's 2.7 mm net (below)
   * - trial: combine register
     - ``thread_step.reduce_combine`` in the event region
     - -0.60 after repair; ``reduce_combine`` to ``match_count`` still the
       worst path
     -
     -
     - dropped: the combine's loads spread over the event region, so the
       register's place is not the cause
   * - trial: long tree nets free
     - tree nets over 1 mm left free for repeaters (``TREE_KEEP_SPAN``)
     - +0.484, +1.197, +1.190
     - 86.3%
     - +0.35 ns, 7,844 tracks
     - kept: 226 tree nets span over 1 mm, up to 2.9 mm
   * - trial: FIFO in the queue region
     - ``window_fifo`` joins the queue region
     - +0.401, +0.967, +1.512
     - 100.0% at global placement; region 66.8% full
     - 
     - dropped: the queue's pull east is the window manager's
   * - trial: wider queue region
     - queue region east to 1,300 um
     - +0.286, +0.848, +1.385
     - 83.0% at global placement at (2,040, 86) um, the event region's east
       wall; 92.4% after placement at (1,440, 386) um, its north wall
     -
     - the jams follow the regions' walls
   * - trial: spread without regions
     - global placement again, incremental, after the regions are released
     - -0.737 (not timing driven); +0.339, +1.036, +1.180 (timing driven)
     - 53.1% (not timing driven) and 55.4% (timing driven) at global
       placement; 70.9% and 60.1% after placement
     - 
     - timing driven kept
   * - deep-respread (``86946c8``)
     - the timing-driven spread without regions, long tree nets free, every
       clock gate padded by 12 sites and every clock buffer by 4 as they are
       legalized
     - +0.349, +1.465, +1.175
     - 65.0% routed (70.7% and 70.2% with the gates' and buffers' padding
       left out in trials)
     - +0.51 ns, 5,469 tracks; finish +0.23 ns; 0 router violations
     - the floorplan check failed 1,228 of 58,862 items (queue registers
       east of the second column, sample registers out of the south band,
       register file out of the spine, bank registers out of their
       channels): the spread undoes the plan; signoff-deep-4 passed
   * - trial: lower overflow target
     - no second spread, global placement to an overflow of 0.05
     - +0.272, +1.045, +1.191
     - 83.5% at global placement, 91.0% after placement
     -
     - dropped
   * - trial: looser regions
     - the second spread in regions that keep to the plan's bands
       (``respread.tcl``): event region east along the south band, queue
       region east along the north band to the second column
     - -0.181 with the event region to the third column; +0.399, +1.337,
       +1.499 to the fourth
     - after placement 92.6% at (1,440, 386) um with the event region to
       the third column, 74.2% at (1,690, 386) um to the fourth
     - 
     - kept, with the floorplan check passing
   * - trial: padding in global placement
     - one site on either side of every cell in global placement
     - +0.207, +1.060, +1.158
     - 70.9% at (240, 1,036) um, the thread region
     -
     - kept, with the thread region let up the spine to the pin strip
       (+0.017 short of 0 on ``clk_sample``; 72.5% at (1,790, 386) um after
       the repair, whose rebuilt logic filled the bin)
   * - trial: repair without rebuilding logic
     - ``repair_timing -skip_pin_swap``
     - -0.735
     - 60.1%
     -
     - dropped; the rebuilt cells are padded by 2 sites instead (61.7%,
       -0.176)
   * - trial: repair of failing paths only
     - ``repair_timing -few_cells``
     - -2.098
     - 62.7%
     -
     - dropped
   * - deep-loose (``4b47ed6``)
     - looser regions, the table strip's first segment over two, padding
       in global placement, rebuilt logic padded
     - +0.247, +1.379, +1.329
     - 69.5% routed
     - +0.29 ns, 4,780 tracks; finish +0.33 ns; 0 router violations
     - floorplan check passes; signoff-deep-5 failed ``electrical`` behind
       ``scan_mode`` and ``scan_en`` (below)
   * - deep-2 (``6cc6d2a``)
     - before the setup repair, the nets of ``scan_en`` and ``scan_mode``
       repaired with their case analysis lifted and their buffers kept, and
       every free wire over 700 um given a repeater (1,983 buffers on 1,687
       nets)
     - +0.227, +1.572, +1.321 (before the repair: -3.10 at global placement,
       -3.33 at ``3_4_place_resized`` on ``clk_sample``)
     - 69.999% routed at (240, 186) um, in the table's capture strip
     - +0.42 ns, 5,026 tracks on 2,999 edges; finish +0.40 ns; 0 router
       violations
     - taken (below)
   * - trial: three table segments
     - on deep-2's scripts, the table strip's first segment over three
     - -0.555
     - 66.6% routed
     - +0.20 ns, 7,125 tracks
     - dropped

The flow's own figure in the step (-2.17 ns after the repair) is a path from
a scan lockup latch to a flip-flop's scan data input
(``history[1].bank.read_data[0]``). The step keeps the constraints as read
before the scan chains were stitched; read again on the placed netlist, as
``make deep-place-timing`` and sign-off read them, the functional
constraints leave that path untimed, and the judge above shows no path of
it. Sign-off's ``slack`` passes in both modes (below).

The signed-off electrical misses of the runs between came from wires that
the placement's estimates kept in the limits. In signoff-deep-3 a fanout
tree's upper net, kept from repair, ran 2.7 mm from a ``sg13g2_buf_16`` to
five buffers and read 1.706 ns of slew at the far end against 1.5 (three
pins). In signoff-deep-5 a tree buffer of ``scan_en`` that the setup repair
had shrunk to ``sg13g2_buf_1`` drove 1 mm, and a buffer behind ``scan_mode``
1 mm as well, 1.588 and 1.713 ns (six pins): the functional constraints hold
both ports low, so the repairs saw no timing and no slew on those nets. With
the change of deep-2, a trial's ``--only electrical`` passed first with the
test nets alone repaired (one pin left at 1.530 ns), then with the repeaters
(worst 1.356 ns).

The plan's long wires at deep-2's placement (global placement / detailed
placement, ns): history write data to the eastmost pair -1.63 / +1.89,
history write address -1.52 / +1.25, sample reset to the banks' registers
-2.66 / +1.19, channel settings to event generation +1.76 / +2.29, trigger
outputs +0.43 / +0.73, history read +1.49 / +1.49. The worst paths after
detailed placement: ``clk_sample`` from ``sample_input.cycle[1]`` to
``window_queue.gap[10]`` (+0.227), ``clk_lite`` from the sample reset
synchronizer to ``axil_regs.s_axil_rdata[30]`` (+1.572), ``clk_readout``
from ``window_manager.position[0]`` to ``current_distance[45]`` (+1.321).

deep-2
~~~~~~

At ``6cc6d2a``: routed DEF sha256 ``9710af3f`` (``make deep-route
deep-routed-def`` in a clean clone at ``24ad265`` with ``build/`` empty gave
the same file in 3 minutes), 0 router violations, 0
antenna violations, global route +0.42 ns with 5,026 tracks of overflow
(3,095 on Metal2, 1,034 on Metal3, 565 on Metal4, 332 on Metal5; 212 edges
short of tracks), finish +0.40 ns. Own checks (``make deep-checks``): 8 of 8
pass: banned cells (50,747 instances), hold cells 4.06% of cell area,
densest bin 69.999% (under 70% by 0.001 point, at (240, 186) um in the
table's capture strip; 0 bins at 70% or more), floorplan and scan rules
(58,862 items), 924 gates' scan enables, the traced chains, scan shift (8
chains of 1,088 and 1,089 flip-flops, 2 lockup latches), four-state reset
(9 outputs). ``make deep-checks-bad`` failed all 6 checks on their bad
inputs. The five released levels, rebuilt in a clean clone at ``4b47ed6``
with ``build/`` empty (``make routed-def routed-def-150 lp-routed-def
revision eco``, 10 minutes), gave release 1.3's routed DEFs (``18aaf08c``,
``a10c2269``, ``078cd7be``, ``c6f70462``; the ECO's ``6_final.def``
``9a2fc43f``); ``6cc6d2a`` changes only the derivative's placement hook.

Sign-off of the second pass
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each ran the whole sign-off at ``-j 8`` on the layout of the run named.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit, layout
     - Verdict
   * - signoff-deep-3
     - ``a6af676``, deep-place-repair
     - **SIGNOFF FAIL**, 30 passed (``frozen`` among them), ``electrical``
       failed: three pins of one fanout tree's net over the slew limit,
       worst 1.706 ns; setup +0.097 ns, hold +0.097 ns, 135.62 mW
   * - signoff-deep-4
     - ``86946c8``, deep-respread, with ``--record``
     - **SIGNOFF PASS**, 30 passed; setup +0.094 ns, hold +0.095 ns,
       134.02 mW. Not taken: the layout fails the project's floorplan
       check, and its figures in ``runs/signoff.csv`` were not committed
   * - signoff-deep-5
     - ``4b47ed6``, deep-loose, with ``--record``
     - **SIGNOFF FAIL**, 29 passed, ``electrical`` failed: six pins behind
       ``scan_mode`` and ``scan_en``, worst 1.713 ns; setup +0.141 ns,
       136.04 mW; figures not committed
   * - signoff-deep-6
     - ``6cc6d2a``, deep-2, with ``--record``
     - **SIGNOFF PASS**, below

signoff-deep-6 (29 minutes), its lines::

    PASS  frozen       2 of 2 items passed, 207 s
    PASS  electrical   19 of 19 items passed, 662 s
    PASS  slack        30 of 30 items passed, 668 s
    PASS  coverage     3 of 3 items passed, 1139 s
    PASS  drc          3 of 3 items passed, 1235 s
    PASS  bench        17 of 17 items passed, 1265 s
    PASS  power        5 of 5 items passed, 1357 s
    PASS  lvs          11 of 11 items passed, 1422 s
    PASS  ir           2 of 2 items passed, 1664 s
    PASS  gatesim      24 of 24 items passed, 1760 s
    PASS  mutants      2 of 2 items passed, 1763 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS scawtite_trg_deep: 30 passed; not applicable: rebuilt, levels, faults, record

The other 18 checks (lock, design, size, structure, antenna, grid,
placement, equiv, parasitics, corners, crossings, clocks, constrained,
exceptions, sdc, routing, macros, rtl) passed. Its figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-deep-6
   * - setup, worst of all clocks, modes and corners
     - +0.300 ns (``func``, slow corner, a condition copy of the state table
       to ``cond_select.condition_b[32]``)
   * - hold
     - +0.097 ns (fast corner, write data into a bank)
   * - slew, capacitance, fanout
     - worst data slew 1.356 ns against 1.5
   * - power at the workload
     - 135.79 mW, of which 85.76 mW in the macros and 14.71 mW in the clock
   * - static IR drop
     - 0.53% (6.41 mV) on VSS, 0.10% on VDD, against the block's 2%
   * - coverage
     - 99.57% of lines, 97.64% of branches
   * - mutants
     - 29 of 30, 18 of 20 control; survivors 19, 93 and 109, as before
   * - cells
     - 33,297 synthesized, 50,747 placed as sign-off counts them
   * - cell area, utilization
     - 968,998 um2, 54.9% of the core
   * - die, core
     - 5,916,112.02 um2 (3,439.80 x 1,719.90 um), 5,785,755.09 um2
   * - clock slew at the typical corner
     - 113 ps
   * - port skew
     - 101 ps (``clk_lite``, slow corner)
   * - mean clock arrival, slow corner
     - 1.950 ns (``clk_sample``), 1.993 ns (``clk_lite``), 1.945 ns
       (``clk_readout``)
   * - wire length
     - 5.677 m
   * - stale windows in the workload
     - 0

``record`` was not compared in this run, since ``--record`` writes the
figures; a later run without it compares against them.

Hand-off views (signoff-deep-7)
-------------------------------

At ``c71b353``, ``make deep-route deep-gds deep-routed-def deep-picture
deep-synth deep-kit-update-rules`` rebuilt deep-2 from an empty ``build/``
in 6 minutes 54 s (routed DEF sha256 ``9710af3f``), and ``make
deep-grade-routed`` the grade's routed DEF (``a10c2269``) for the ``frozen``
check. signoff-deep-7 ran the whole sign-off at ``-j 4`` without
``--record``, beside other work on the machine, in 72 minutes::

    PASS  frozen       2 of 2 items passed, 1638 s
    PASS  slack        30 of 30 items passed, 2709 s
    PASS  ir           2 of 2 items passed, 3822 s
    PASS  mutants      2 of 2 items passed, 4248 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS scawtite_trg_deep: 31 passed; not applicable: rebuilt, levels, faults

Its figures equal signoff-deep-6's: setup +0.300 ns, hold +0.097 ns (write
data into ``history[3]``'s bank at the fast corner), 135.79 mW, 6.41 mV of
drop on VSS. It adds the mean clock arrival at the typical and fast corners
(1.266, 1.273 and 1.256 ns; 0.875, 0.869 and 0.863 ns for ``clk_sample``,
``clk_lite`` and ``clk_readout``) and 1.19 mV of drop on VDD.

``make handoff HANDOFF_LEVELS=deep`` at ``572291f`` then wrote the views
from deep-2 and the run folder of signoff-deep-7: 61 files in 46 s, of
which each timing model took 12 s. The abstract, the written-out clocks,
the three models read back and the pin order against the one the flow wrote
pass. ``make handoff-checks-bad HANDOFF_BAD_LEVEL=deep`` saw the input,
pin order, abstract and model checks fail on their bad inputs (4 of 4). A
plain ``make handoff`` stops at the released levels, whose builds and
sign-off folders were not made here, so their views were not written again.

Open after the second pass
--------------------------

- Global route overflows by 5,026 tracks (``deep-overflow`` in the pending
  list), down from 8,053; detailed routing ends clean, but the rule is to
  start it with none.
- The densest bin holds 69.999%, under the 70% limit by 0.001 point; a
  metal-only change that adds cells in the table's capture strip would break
  it.
- Mutant 93 survives the bench, as on the respin; 19 and 109 are the
  grade's survivors 19 and 105.
- The bench weaknesses listed under "Stale windows".
- The derivative has no release run yet.

CI in a clean clone with an empty HOME passed at ``db6744b``: 43 passed, 0
failed, 24 minutes (the derivative's flow through global placement, now
with its second spread, 97 s).
