Mutants
=======

Sign-off's mutant check draws 30 mutants over all modules and 20 more in
control logic. The first draw on the passing testbench (commit ``52a04cf``)
caught 26 of 30 and 16 of 20, which meets the bars of 26 and 14, and left
eight survivors. Each got a better test, written from the interface
specification. The draw after them (commit ``747126f``, ``--only
bench,mutants``) caught 28 of 30, with 2 set aside by the tool's rule, and
17 of 20.

The draw at commit ``eafa1ec`` (``--only lock,design,bench,mutants``) caught
29 of 30, with the same 2 set aside, and 19 of 20, two of them by a hang.
Mutant 26 is caught by the queue bursts of ``+test=queue_full``. Mutants 19
and 105 survive, for the reasons in the table. All runs together took 14.3 s
of simulation in the bench check.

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
     - ``+test=queue_full``
     - Threads fire in waves of four consecutive slots, and each thread fires
       again in the first cycle in which the queue may take a trigger into its
       last entry, with the queue full. At read positions 5 and 7 the mutant
       sees the FIFO full with three entries and holds the fourth descriptor
       of a wave for two or three cycles, so a trigger is dropped that the
       queue model accepts (``DROP_QUEUE 1681, expected 1680``). The waves
       run twice, one descriptor apart, to start at positions of both
       parities.
   * - 105
     - the write enable of history bank 0 stuck at 1
     - survives
     - ``+test=reset_sample`` sweeps sixteen sample resets, one beat apart,
       across the read of word 512 (address 0) by a window streaming at full
       speed. The mutant writes 0 at address 0 from the second sample edge
       after the synchronized reset rises, because the write address register
       clears first. A word leaves unflagged only if the memory read it by the
       first readout edge after that same synchronized reset, which comes
       within one readout period. Any readout clock below twice the sample
       period therefore reads the zero only into flagged beats, and after the
       release word 0 rewrites the address before any window holds it. A
       trial build, not committed, with the enable of every bank stuck and two
       more readout stages on the reset level fails the sweep at rounds 7 and
       8 with zero data on beat 128, so the sweep does reach the word.

Mutant 26 loses no descriptor within the readout clock requirement. At read
positions 4 to 7 it also lets the write side pass a full FIFO, but the entry
that such a write replaces was written at least four sample cycles earlier,
and the read side, which takes every entry as soon as the write pointer shows
it, has read it by then. A trial of the FIFO alone, with bursts of 8 to 60
descriptors from all eight positions at nine clock phases and readout periods
of 8.0, 10.0 and 10.08 ns, lost or repeated none, so only the held-back
descriptor shows at the ports.

The waves are four long because the design itself holds the fifth descriptor
of a longer burst for one or two cycles while the pointers make their round
trip. That descriptor leaves the queue later than ``THREADS + 8`` cycles, and
with the queue full a trigger that would otherwise take its entry is dropped.
A probe, not committed, showed it. The interface specification, section
Queue, now states this hold; the bench's queue model still leaves it out, and
no run checks a held descriptor against a full queue. ``+test=queue_full``
passes all the same, because with a trigger in every cycle the number of
drops still matches the queue model. This is a weakness of the bench.
