Mutants
=======

Sign-off's mutant check draws 30 mutants over all modules and 20 more in
control logic. The first draw on the passing testbench (commit ``52a04cf``)
caught 26 of 30 and 16 of 20, which meets the bars of 26 and 14, and left
eight survivors. Each got a better test, written from the interface
specification. The draw after them (commit ``747126f``, ``--only
bench,mutants``) caught 28 of 30, with 2 set aside by the tool's rule, and
17 of 20.

.. list-table::
   :header-rows: 1
   :widths: 8 42 20 30

   * - Mutant
     - Change
     - Caught by
     - Test
   * - 11
     - a bit of the Gray-to-binary conversion of the synchronized write
       position stuck at 0
     - ``+test=stream +start_cycle=525000``
     - the stream run starts at cycle 525,000, where the stuck bit decides
       whether a window is stale
   * - 18
     - one event bit of one word of the event line inverted
     - ``+test=conditions``
     - every event code counted over every window position
   * - 95, 98
     - the disarm latch set wrongly, or never
     - ``+test=arming``, ``+test=reset_sample``
     - a re-arm written while the disarm write completes, from every slot,
       must give a new stop cycle and a later load rotation
   * - 101
     - the write enable of ``LIMIT1`` of thread 7 stuck at 0
     - ``+test=axil``
     - every thread's ``START``, ``LIMIT0`` and ``LIMIT1`` written and read
       back
   * - 19
     - the clock gate of the event path held open while disarmed
     - survives
     - The events are read only by evaluating steps, and none is issued or in
       flight while the gate is closed. It opens with the arm bit, a rotation
       before the first evaluating step, so the extra clocking changes only
       values that are overwritten before use. No output can change.
   * - 26
     - one bit of the synchronized read pointer stuck at 0 in the write
       side's full detection
     - survives
     - The readout side takes each descriptor within about three readout
       cycles, so the FIFO never fills, even in a burst of twelve windows that
       complete during a readout reset (added to ``+test=reset_readout``). A
       real overwrite would lose one descriptor among windows that are
       replaced or stale anyway. Listed as a weakness of the bench.
   * - 105
     - the write enable of history bank 0 stuck at 1
     - survives
     - It writes one word at address 0 during a sample reset, which is
       rewritten after the release before any checked read. Words before
       word 0 are not compared. It shows only if an old window reads that
       address within a window of about 10 ns. Listed as a weakness of the
       bench.
