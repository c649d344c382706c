Kit update ECO
==============

The kit's late update bans the AND-OR-invert cells with four or more inputs
(``sg13g2_a22oi_1``, ``sg13g2_a221oi_1``) and the two longest delay cells
(``sg13g2_dlygate4sd3_1``, ``sg13g2_dlygate4sd2_1``), and raises Metal1 to
Metal5 wire capacitance by 10%. ``make eco`` applies it to the frozen routed
database and leaves the ECO's database, DEF, netlist, SDC and GDS in
``build/scawtite_trg_eco``, with its figures in ``eco_report.txt`` there.
``make signoff-eco`` runs the sign-off of the ECO level
(``signoff/scawtite_trg_eco.toml``) and its own checks.

Run eco-3 is the ECO of the frozen layout of route-19, which sign-off passed
(run signoff-5), at commit ``f4ff83e``. Runs eco-1 and eco-2 came first, on
the snapshot of route-12b (commit ``cb7c8ce``), given as ``FROZEN_RESULTS``,
while the frozen layout was still being changed. Run eco-1 is commit
``f478314``, and run eco-2 is commit ``eb5c0de``, which added the repair of
clock leaves. The method comes first below, then each run in a section of its
own, newest first.

How it runs
-----------

The don't-use list is derived again from the slow Liberty and must equal the
committed list. The extraction rules are scaled by 1.1 on Metal1 to Metal5,
and once more by 1.12 and 0.88 for the slow and fast corners of sign-off,
which takes a project's own rules as given. The ECO itself extracts once with
the 1.1 rules and the LEF's via resistances, and times the slow corner at
1.12 and the fast one at 0.88 times that capacitance, as sign-off does with
the kit's rules.

Each banned AND-OR-invert cell is split in two. The pair of inputs with the
least setup slack goes straight into an ``sg13g2_a21oi_1``, which takes the
old cell's name and place. The other pair, with ``C1`` of an
``sg13g2_a221oi_1``, is gathered by an ``sg13g2_and2_1`` or an
``sg13g2_a21o_1`` beside it. The banned delay cells become
``sg13g2_dlygate4sd1_1``, which has the same pins and is no wider, and hold
repair then adds buffers. Every cell of the frozen layout is locked during
legalization and keeps its size during repair, so only the ECO's own cells
move. Only nets whose pins changed or moved are routed again.

Run eco-3
---------

.. list-table:: Run eco-3 on the frozen layout of route-19 (``eco_report.txt`` and sign-off)
   :header-rows: 1

   * - Figure
     - Frozen, old capacitance
     - Frozen, new capacitance
     - ECO, router
     - ECO, sign-off
   * - Setup slack, slow (ns)
     - +1.511
     - +1.444
     - +1.356
     - +1.451 (worst of all)
   * - Hold slack, fast (ns)
     - +0.027
     - +0.020
     - +0.073
     - +0.032 (worst of all)
   * - Worst slew, slow (ns)
     - 1.32
     - 1.44
     - 1.31
     - 1.315
   * - Register clock pins at typical
     - 0 over 140 ps
     - 0 over 140 ps
     - 0 over 140 ps
     - 98 ps at worst
   * - Hold cells, share of cell area
     - 1,328, 1.87%
     -
     - 3,720, 3.62%
     - ``make eco-checks``: 3.62%

The frozen layout met every limit at the new capacitance before the ECO, with
setup 0.07 ns and hold 7 ps less. The split cells cost 0.09 ns of setup. The
swapped delay cells left 0.148 ns of hold missing at the fast corner, which
the first repair round mended with hold buffers; no repeater and no clock leaf
was needed.

.. list-table:: Layout changes of eco-3, fill cells aside
   :header-rows: 1

   * - Figure
     - Value
   * - Banned instances
     - 7,462 before (6,066 ``sg13g2_a22oi_1``, 815 ``sg13g2_a221oi_1``, 497
       ``sg13g2_dlygate4sd3_1``, 84 ``sg13g2_dlygate4sd2_1``), 0 after
   * - Cells added
     - 9,273 (the second gates of 6,881 split cells, and 2,392 hold buffers)
   * - Cells removed, moved
     - 0, 0
   * - Cells resized
     - 7,462, the replaced cells, which keep their names and places
   * - Nets rerouted
     - 22,111 of 44,011 (26,200 touched by the replacement, 3,227 by repair)
   * - SRAMs moved
     - 0 of 9 (``make sram-places``, and ``frozen`` of sign-off)
   * - Cells, cell area
     - 43,170 to 52,443, the SRAMs aside; 881,325 to 949,102 um2 (+7.7%)

The ECO netlist was proved equal to the RTL (``make equiv-eco``). Sign-off of
eco-3 gave **SIGNOFF PASS** on ``scawtite_trg_eco``, with ``--record``: every
``[frozen]`` item held with no exception (ports, pins, pin order, outline,
placement, clock tree), DRC and LVS clean, static drop 0.16% (1.94 mV), power
100.6 mW at the workload. ``make eco`` took 3 min 54 s at 4 threads, and the
sign-off 23 minutes at ``-j 8``.

Run eco-2
---------

Run eco-2, at commit ``eb5c0de``, is the ECO of the snapshot of route-12b,
whose banned cells were these:

.. list-table:: Banned cells in the frozen layout of route-12b
   :header-rows: 1

   * - Cell
     - Instances
     - Replaced by
   * - ``sg13g2_a22oi_1``
     - 6,067
     - ``sg13g2_a21oi_1`` and ``sg13g2_and2_1``
   * - ``sg13g2_a221oi_1``
     - 815
     - ``sg13g2_a21oi_1`` and ``sg13g2_a21o_1``
   * - ``sg13g2_dlygate4sd3_1``
     - 558
     - ``sg13g2_dlygate4sd1_1``, and hold buffers
   * - ``sg13g2_dlygate4sd2_1``
     - 171
     - ``sg13g2_dlygate4sd1_1``, and hold buffers

Run eco-2 added the repair of clock leaves: the repair rounds time a typical
corner as well, and size up each leaf buffer whose register clock pins read
over 140 ps, one size a round. Run eco-2 sized up six leaf ``sg13g2_buf_1`` and ``sg13g2_buf_2``, and three of
them no longer fitted and moved to the nearest free sites, by 0.5 to 14 um.

Timing and limits
~~~~~~~~~~~~~~~~~

The first four columns are the router's timing on its own extraction, with the
corner factors above. Sign-off's column is run eco-2. Slew counts include the
nets of ``scan_en``, ``scan_mode`` and ``scan_in``, which sign-off judges too
although the functional constraints hold them constant.

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen, old capacitance
     - Frozen, new capacitance
     - Cells replaced
     - ECO, eco-2
     - Sign-off, eco-2
   * - Setup slack, slow (ns)
     - +1.450
     - +1.350
     - +1.358
     - +1.358
     - +1.462
   * - Hold slack, fast (ns)
     - +0.062
     - +0.075
     - -0.290
     - +0.082
     - +0.079, shift mode +0.043
   * - Hold slack, slow (ns)
     - +0.323
     - +0.342
     - -0.416
     - +0.265
     - +0.258, shift mode +0.226
   * - Pins over the 1.5 ns slew limit
     - 12, worst 1.69 ns
     - 16, worst 1.85 ns
     - 15, worst 1.84 ns
     - 0, worst 1.42 ns
     - 0, worst 1.419 ns
   * - Register clock pins over 140 ps at typical
     - 12, worst 164 ps
     - 39, worst 170 ps
     - 22, worst 173 ps
     - 0
     - 0 over 150 ps, worst 135 ps
   * - Hold cells, share of cell area
     - 1,684, 2.25%
     -
     -
     - 3,465, 3.57%
     - ``make eco-checks``: 3.57%

Sign-off's frozen layout (run signoff-3) read 12 pins over the slew limit and
6 clock pins at 159 ps, both on its pending list. The ECO repairs both at the
new capacitance, in two repair rounds and a third that found nothing left.
Slew misses of the frozen layout were mostly on the ``scan_en`` tree, which
the router saw only once the test controls were freed. The last miss was a
long net whose frozen driver may not grow, and a repeater halfway along the
load's wire relieved it. The router's setup slack was 0.1 ns below sign-off's
and its hold slack within 7 ps of it.

Layout changes
~~~~~~~~~~~~~~

.. list-table:: Run eco-2 against the frozen layout, fill cells aside
   :header-rows: 1

   * - Figure
     - Value
   * - Banned instances
     - 7,611 before, 0 after
   * - Cells added
     - 8,676: 6,882 gates of the split cells, 1,781 hold cells (1,501
       ``sg13g2_buf_1``, 25 ``sg13g2_buf_2``, 255 ``sg13g2_dlygate4sd1_1``),
       11 slew buffers, 1 repeater and 1 antenna diode
   * - Cells removed
     - 0
   * - Cells resized
     - 7,617: the 7,611 replaced cells, which keep their names and places,
       and 6 clock leaf buffers
   * - Cells moved
     - 3, all clock leaf buffers
   * - Nets rerouted
     - 22,478 of 43,872 frozen nets (sign-off counts 31,149 with the new nets)
   * - SRAMs moved
     - 0 of 9
   * - Cell area
     - 877,961 to 941,868 um2 (+7.3%)

The netlist was proved equal to the RTL by ``make equiv-eco`` in 8 s.

Sign-off
~~~~~~~~

Run eco-2 passed every check but ``record``, so its verdict is SIGNOFF FAIL:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 490 s
           note: placement: frozen.except allows 3 changes
           note: clock_tree: frozen.except allows 6 changes
   PASS  electrical   19 of 19 items passed, 833 s
   PASS  slack        30 of 30 items passed, 836 s
   PASS  clocks       22 of 22 items passed, 1921 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for scawtite_trg_eco: run once with --record, and commit it
   SIGNOFF FAIL scawtite_trg_eco (not signed off): 29 passed; failed: record; not applicable: lock, rebuilt, levels, faults

Power at the workload rose from 99.7 to 101.1 mW, static drop from 0.09% to
0.11%, and slow-corner wire capacitance from 760 to 846 pF. The project's
own checks (``make eco-checks``) passed on eco-2 and failed on their bad
inputs (``make eco-checks-bad``).

``make eco`` took 4.5 to 5.5 minutes at 4 threads over runs eco-1 and eco-2:
about 160 s to replace the cells and reroute 26,259 touched nets, 60 s for
the repair rounds, 15 s for fill and views, and 12 s for the GDS. The whole
sign-off of eco-2 took 35 minutes at ``-j 4``.

Run eco-1
---------

Run eco-1, at commit ``f478314``, is the ECO of the same snapshot of
route-12b, with the method of eco-2 but no repair of clock leaves. Its
sign-off failed ``clocks`` with 12 register clock pins at 169 ps at the typical corner, on the leaves
``clkbuf_leaf_20_clk_readout`` and ``clkbuf_leaf_283_clk_sample``, which reach
the read and write address registers of banks 5 and 3 across their pin
channels:

.. code-block:: text

   fail slew/func/typ_1p20V_25C: 168.98 ps (at most 150), history[5].bank.read_address[7]$_DFFE_PP_/CLK; 12 of 8687 pins over

Its sign-off failed ``record`` as eco-2's did, since ``runs/signoff.csv`` had
no row for the level yet.

What failed or went unchecked
-----------------------------

- The ECO repairs in the functional mode alone. Shift mode is judged by
  sign-off only, and passed on eco-3 (hold +0.032 ns).
- The router leaves one ring of Metal1 on net ``_03733_`` of eco-2, which it
  does not count as a violation. Sign-off's routing check passed on eco-2 and
  eco-3.
- Runs eco-1 and eco-2 excepted every clock leaf buffer in the ``[frozen]``
  table. Eco-3 sized no leaf, so the entry is gone and the whole tree is held.
