Slew: a tighter repair target before routing
============================================

Sign-off of route-12b (run signoff-2, commit ``cb7c8ce``) found 12 pins over
the 1.5 ns slew limit at the slow corner and 6 clock pins at 159 ps against
150 ps at the typical corner:

.. code-block:: text

   FAIL  clocks       20 of 22 items passed, 929 s
           fail slew/func/typ_1p20V_25C: 159.28 ps (at most 150), history[5].bank.read_address[7]$_DFFE_PP_/CLK; 6 of 8687 pins over
   FAIL  electrical   17 of 19 items passed, 387 s
           fail slew/func/slow_1p08V_125C: 12 pins over; worst load_slew22258/A 1.67 ns (at most 1.5), _30137_/B2 1.585 ns (at most 1.5)

The data misses are long nets between the two pin channels of the history
columns. The trial made the repair before routing aim at 60% of the limit
(``SLEW_MARGIN`` = 40) and bounded clock-pin slew at 0.25 ns at the slow
corner, so that long nets would be buffered before routing. It ran in its own
copy of the tree and build, and was not committed.

.. list-table::
   :header-rows: 1

   * - Figure
     - route-12b
     - trial
   * - pins over 1.5 ns, slow
     - 12, worst 1.67 ns
     - 44, worst 2.26 ns
   * - hold in shift mode
     - met
     - -0.065 ns (FIFO read pointer into its synchronizer)
   * - setup, readout clock (flow)
     - +1.52 ns
     - +1.28 ns
   * - densest 50 um bin
     - 78.9%
     - 73.9%

The trial was worse: repair strung rebuffer chains along the same long nets,
and their inputs were slower still once extracted. It was dropped. The misses
stand in the pending list. The cause to attack next is the placement of the
read multiplexers of one column in the other column's pin channel, which makes
those nets long in the first place.
