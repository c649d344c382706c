Metal-only revision of the 150 MHz grade
========================================

The revision ``scawtite_trg_150_eco`` makes the three drop counts stop at
``0xFFFF`` by rewiring spare cells of the 150 MHz grade's routed database on
Metal1 to Metal5. ``make revision`` builds it in
``build/scawtite_trg_150_eco`` from the grade's routed database (``make
route-150``), and ``make signoff-revision`` signs it off with
``signoff/scawtite_trg_150_eco.toml``. The runs below are in the order they
were made.

rev-1: rewiring and incremental route
-------------------------------------

The script (``eco/saturate/rewire.tcl``) first checks the nets it taps. The
carry terms must depend on count bits alone, and each enable net must reach
its count and Gray copy alone::

    eco: _05725_ depends on 14 bits of status.queue_drop_count alone
    eco: _09029_ depends on 15 bits of window_manager.replaced_count alone
    eco: _09439_ depends on 15 bits of window_manager.stale_count alone
    eco: _08845_ reaches 32 registers, all of window_manager.replaced_count*, window_manager.replaced_gray*
    eco: _09035_ reaches 32 registers, all of window_manager.stale_count*, window_manager.stale_gray*

The queue count's carry into bit 15 contains the enable, as the review found,
so its all-ones term starts from the carry into bit 14 (``_05725_``) instead.
The script then takes each gate from the nearest cluster with a free spare of
its kind, cuts the spare's inputs from the tie nets and connects it::

    eco: DROP_QUEUE: cluster 0, 321 um from the centre of its 16 cells
    eco: DROP_REPLACED: cluster 3, 34 um from the centre of its 16 cells
    eco: DROP_STALE: cluster 3, 116 um from the centre of its 16 cells
    eco: DROP_STALE enable: cluster 2, 164 um from the centre of its 2 cells
    eco: spares used: spare_0_nand2_0, spare_0_nor2_0, spare_0_mux2_0, spare_3_nor2_0,
         spare_3_mux2_0, spare_3_nand2_0, spare_3_nor2_1, spare_3_inv_0, spare_2_mux2_0

Two first attempts stopped in the script before any edit landed. Both spare
gates and the reset tree's nets are marked don't-touch, which bars new
connections (ODB-0370 and ODB-0373), so the mark is lifted for each
connection and set again after it. The reset net for the stale count's hold
term is the root of the readout reset tree, because each of its six branches
already drives eight loads, the library's fanout limit.

28 nets changed their pins and lost their wires. The spare choice was judged on
the incremental global route before detailed routing::

    eco: global route: worst path through saturate_queue_full_gated: ... 1.510 (MET)
    eco: global route: worst path through saturate_replaced_gated: ... 1.762 (MET)
    eco: global route: worst path through saturate_stale_gated: ... 0.281 (MET)

The detailed router then routed those nets in two passes (21 violations, then
0) in 15 s, with no antenna violation. On the flow's own extraction at the
updated kit's capacitance, the routed revision has the grade's figures: setup
+0.075 ns, hold +0.060 ns at the fast corner, worst slew 1.30 ns, no register
clock pin over 140 ps. The worst paths through the gated enables:

.. list-table::
   :header-rows: 1

   * - Enable
     - Period (ns)
     - Setup, grade (ns)
     - Setup, rev-1 (ns)
     - Hold, grade (ns)
     - Hold, rev-1 (ns)
   * - ``DROP_QUEUE``
     - 6.666
     - +3.611
     - +1.291
     - +0.380
     - +0.556
   * - ``DROP_REPLACED``
     - 7.667
     - +1.668
     - +1.388
     - +0.564
     - +0.585
   * - ``DROP_STALE``
     - 7.667
     - +0.912
     - +0.240
     - +0.563
     - +0.755

The stale enable loses 0.67 ns: its driver, an ``o21ai_1``, now drives 164 um
to the MUX2 in cluster 2 (slew 0.48 ns), and the MUX2 drives back to the
``inv_4`` that fans the enable out. Its path starts at the window manager's
age compare::

    0.029  0.480  0.450  7.109 ^ _34444_/Y (sg13g2_o21ai_1)
    0.036  0.242  0.468  7.577 ^ spare_2_mux2_0/X (sg13g2_mux2_1)
    0.140  0.229  0.286  7.862 v rebuffer16094/Y (sg13g2_inv_4)

Rebuilt from the same database, the stage gives the same DEF (sha256
``078cd7be...``).

signoff-rev-1: first whole sign-off
-----------------------------------

The whole sign-off of rev-1 with the released bench on the patched RTL passed
30 checks and failed only ``record``, since ``runs/signoff.csv`` had no row for
the level yet. Its ``frozen`` figures::

    cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 38

Besides the 28 nets that the script touched, the router moved the wires of ten
neighbours. Setup was +0.074 ns and hold +0.037 ns, the grade's figures, and
power 131.3 mW. Mutants on the patched RTL caught 29 of 30 and 19 of 20, with
the grade's survivor 19.

rev-record-1: equivalence with the released RTL
-----------------------------------------------

``make revision-record`` runs sign-off's ``equiv`` and ``rtl`` with
``-D rtl=scawtite_trg_150``, so the revision is compared with the released RTL
and the grade's synthesis. Both fail, as they must, on 80 of 8,685 registers,
which are every bit of the five buses and nothing else. Summarised from
``points.txt`` by ``checks/revision_points.py``::

    differs status.queue_drop_count[15:0]: 16 bits
    differs window_manager.replaced_count[15:0]: 16 bits
    differs window_manager.replaced_gray[15:0]: 16 bits
    differs window_manager.stale_count[15:0]: 16 bits
    differs window_manager.stale_gray[15:0]: 16 bits
    rtl undecided axil_regs.s_axil_rdata: 2 bits
    rtl undecided match_reduce.match_count: 6 bits
    rtl undecided window_manager.position: 26 bits
    check revision_points: PASS (exactly the 5 buses differ, every bit)

The 34 undecided points of ``rtl`` are the restructured logic that the grade's
own ``rtl`` check also leaves to random runs. A first try with the project's
own equivalence script stopped undecided after its 600 s budget, with the
differing Gray bits listed but no complete list, so the record is sign-off's.
``make revision-record-bad`` sees the summary fail on a list with one more
register.

Tests of the patched bench
--------------------------

The patched bench adds the run ``+test=saturate``. Every thread fires in every
step, so a trigger leaves every sample cycle. About half of them are dropped at
the full queue, and nearly all the rest replace the waiting window.
``DROP_QUEUE`` reads ``0xFFFF`` after 132,168 sample cycles and
``DROP_REPLACED`` after 132,190. Both stay there over three more reads while
drops go on (67,656 and 67,197 drops by then). A sample reset clears
``DROP_QUEUE`` and leaves ``DROP_REPLACED``, and a readout reset clears
``DROP_REPLACED`` and leaves ``DROP_QUEUE``, each with a read in the first
cycle after the release that returns 0. The run takes about 143,400 sample
cycles, 11.2 s on RTL (21.9 s for all 12 runs), and 108 s for each start on
the routed netlist in ``gatesim``. On the released RTL it fails at 884 us, when
both counts wrap.

``make revision-unit`` simulates the patched ``window_manager`` alone. The
stale count reaches 65,535 after 79,751 cycles, holds through 1,000 more
discards, and clears on a readout reset while descriptors still arrive. The
replaced count then goes through the same steps, and both Gray copies are
checked every cycle to change one bit at a time. ``make
revision-unit-released`` sees the same bench fail on the released module with
``ERROR saturation: cycle 79760: stale count 0 (Gray 0000), expected 65535``.

Own checks
----------

``make revision-checks`` passed 7 of 7 on rev-1: no banned cell in 47,656
cells, hold cells 2.80% of cell area, densest 50 um bin 64.7%, pin order
equal to the committed one, the eight chains traced through the revised
netlist equal to the grade's and shifted through, nine control outputs known
after the four-state reset, and 12 of 224 spares used (the nine gates and three
tie cells whose low level two MUX2s and one MUX2 input keep). ``make
revision-checks-bad`` saw the banned cell, pin order, scan shift, reset,
spare use and mask comparison fail on their bad inputs. Its first run failed
on the spare use case, which had taken the revision's list of inputs that stay
tied; the bad case no longer reads that list.

``make mask-changes`` compares the grade's GDS with the revision's: Metal1
to Metal5 and Via1 to Via4 changed (1,220 shapes on Metal2 the most), and
TopVia1, TopMetal1 and every base layer are unchanged.

signoff-rev-2
-------------

The whole sign-off of rev-1 with the patched bench and ``--record`` (run
signoff-rev-2, commit ``d07d761`` with the records of ``d35cf12``) gave
**SIGNOFF PASS** on ``scawtite_trg_150_eco``: 30 checks pass, and ``record``
wrote the level's rows into ``runs/signoff.csv``. Bench 17 of 17 and
``gatesim`` 24 of 24 with the saturation run, ``frozen`` as in signoff-rev-1,
setup +0.074 ns, hold +0.037 ns, worst slew 1.297 ns, clock-pin slew 101 ps,
port-register skew 84 ps, power 131.3 mW, drop 0.12%. Mutants on the patched
RTL caught 29 of 30 and 19 of 20, with survivors 19 and 106 (the grade's 105
under a new number), and coverage was 99.6% of lines and 96.9% of branches.

Weaknesses
----------

- The stale enable kept +0.240 ns on the flow's extraction after the revision,
  against +0.912 ns in the grade. No repeater or nearer gate was tried, since
  the path met.
- The unit simulation has its own top, so sign-off's mutants and coverage do
  not count it. A mutant that holds ``stale_full`` at 0 would survive the
  top-level bench and be caught only there.
- The bench infers ``DROP_REPLACED`` at quiet points from the triggers, the
  streamed windows, the queue drops and the stale count, because the model
  does not predict it. After a sample reset the inferred figure also holds any
  descriptors that the reset discarded (at most 18).
- The patched model also fixes ``cut_off``, which did not mark triggers
  predicted before a sample reset as optional. With a thread firing in every
  step it reported a missing trigger four cycles after the reset. The released
  model keeps the flaw, which no released run meets.
- The queue model still leaves out the fifth descriptor held in a long
  burst, so the saturation run checks ``DROP_QUEUE`` within one rotation of
  triggers while it counts, and exactly only in the final accounting.
