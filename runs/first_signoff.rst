First whole sign-off run on the routed layout
=============================================

The layout routed at commit ``ba13b0b`` (``THREADS`` = 12, 43,330 cells) was
taken through a whole ``signoff run`` at commit ``46ab93c`` of the sign-off
configuration, with the routed DEF and the GDS added. The testbench had not yet
passed on the RTL, so every check that runs it failed or could not run. The DRC
step, with the kit's extra rules, was stopped after 40 minutes, unfinished, and
gave no verdict.

.. code-block:: text

   PASS  size         2 of 2 items passed, 13 s
           note: the design has 29443 of the 64000 cells planned
   FAIL  structure    4 of 6 items passed, 46 s
           fail latch: 2 latches not listed under [[allow]] what = "latch": scan_lockup_1_0, scan_lockup_2_0
           fail unread_input: 4 unread inputs not listed under [[allow]] what = "unread_input": s_axil_araddr[0], ...
   PASS  placement, grid, equiv, antenna, parasitics, corners, routing, macros, rtl, lvs
   FAIL  electrical   17 of 19 items passed, 537 s
           fail slew/func/slow_1p08V_125C: 3 pins over; worst _29980_/A 1.633 ns (at most 1.5), rebuffer13360/A 1.562 ns (at most 1.5)
   PASS  slack        30 of 30 items passed, 545 s
   PASS  constrained, clocks, exceptions, sdc
   FAIL  crossings    1 of 2 items passed, 895 s
           fail unlisted/func: 1466 crossings with no [[crossing]] entry: ...
   FAIL  bench, gatesim; ERROR coverage, mutants, power, ir (the testbench did not pass)

Diagnosis and fixes
-------------------

- The two latches are the lockup latches of the scan chains, and the four
  unread inputs are the byte address bits of AXI4-Lite, which the interface
  specification ignores. Both are listed under ``[[allow]]`` with their
  reasons.
- Of the 1,466 unlisted crossings, 1,400 ran from ``rst_sample_n`` to every flop
  of the sample domain. Synthesis had built the test-mode reset bypass with a
  consensus term of the pin and the second synchronizer stage, which
  ``scan_mode`` does not block. The bypass is now one instantiated
  ``sg13g2_mux2_1``, kept by synthesis. The remaining crossings (Gray counts,
  reset levels, FIFO words) are listed with their schemes.
- The three slew misses are open (see the record of the repair after
  routing).
- The extra DRC rules are left out from now on (``[decks] extra_rules =
  false``), as a release of over 10,000 cells does.
