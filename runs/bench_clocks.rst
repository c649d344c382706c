Testbench at other clocks
=========================

The stale limit of 190 sample cycles rests on the ratio of the two clock
periods, ``r = Tr / Ts``. The specification, section Memories and windows,
now derives the limit in terms of both periods, and the interface
specification, section Readout clock, requires ``Tr <= 1.16 * Ts``. The
bench takes the readout period from ``+readout_period_ns`` (default 10 ns)
beside ``+period_ns``, fails a run at its start when the clocks break the
requirement, and computes from the two periods the bounds that rest on their
ratio: the age up to which a window must stream clean (the lower edge of the
stale limit, 180 cycles, or ``487 - 254 * r`` where that is lower), the
latest start of a window (200 cycles and eight readout cycles to the tag
beat), and the time by which the readout side must act on a sample reset
(twice the two sample and three readout cycles of the interface
specification).

Run bench-clk-0 is the bench of release 1.0 (commit ``e024ad0``), whose
readout period was fixed at 10 ns. The other runs are of the bench at commit
``9bf281d``, with ``tb/run.sh`` (``SAMPLE_PERIOD_NS``,
``READOUT_PERIOD_NS``); ``make bench-scaled`` and ``make bench-clocks-bad``
repeat bench-clk-2 and bench-clk-3.

.. list-table::
   :header-rows: 1
   :widths: 12 22 10 56

   * - Run
     - ``clk_sample``, ``clk_lite``, ``clk_readout`` (ns)
     - ``r``
     - Result
   * - bench-clk-0
     - 6.666, 13.332, 10.0, bench of release 1.0
     - 1.500
     - 5 passed, 6 failed (workload, queue_full, conditions, arming,
       reset_sample, reset_readout), 31 errors, every one a window 121 to
       180 cycles old that streamed with ``m_axis_tready`` high and had
       flagged beats
   * - bench-clk-1
     - 8.695, 17.39, 10.0 (the specification's)
     - 1.150
     - 11 passed, 0 failed; window 257 readout cycles, trigger latency 7,
       skipped positions 0
   * - bench-clk-2
     - 6.666, 13.332, 7.667 (every clock x 115/150)
     - 1.150
     - 11 passed, 0 failed; window 257 readout cycles, trigger latency 7,
       skipped positions 0; no flagged beat outside the stream, reset and
       stall cases
   * - bench-clk-3
     - 6.666, 13.332, 10.0 (sample and lite clocks alone scaled)
     - 1.500
     - 0 passed, 11 failed, each at its start (0.2 s) with the line below
   * - bench-clk-4
     - 8.695, 17.39, 10.086 (the requirement's limit)
     - 1.160
     - 11 passed, 0 failed
   * - bench-clk-5
     - 6.666, 13.332, 10.0, requirement check bypassed
     - 1.500
     - 11 passed, 0 failed with the bounds of the specification; flagged
       beats as below
   * - bench-clk-6 to 8
     - the clocks of bench-clk-1, -2 and -4, at commit ``b36163c``
     - 1.150, 1.150, 1.160
     - 11 passed, 0 failed at each, with the queue bursts and the sample
       reset sweep added since (``make bench``, ``make bench-scaled``)

The failing line of bench-clk-3, the same in every run:

.. code-block:: text

   ERROR: the readout period of 10.000 ns is 1.5002 sample periods of 6.666 ns, more than the 1.16 of the readout clock requirement
   BENCH FAIL: the clocks break the readout clock requirement

The bench of release 1.0 judged every window up to 180 cycles old as one that
must stream clean, whatever the clocks (bench-clk-0). The specification's
bound for ``r`` = 1.5 is ``487 - 254 * 1.5 = 106`` cycles, so those flags
are the block's specified behaviour outside the requirement, not an RTL
fault.

Run bench-clk-5 shows that: a copy of the bench with the requirement check
bypassed by a plusarg (not committed) ran every run at ``r`` = 1.5, and with
the clean-window bound at 106 cycles every run passed. The slower readout
streams fewer windows and flags more beats:

.. list-table:: Windows streamed and flagged beats, bench-clk-2 against bench-clk-5
   :header-rows: 1

   * - Run
     - ``r`` = 1.150
     - ``r`` = 1.500
   * - workload
     - 78 windows, 0 flagged beats
     - 55 windows, 220 flagged beats
   * - queue_full
     - 16, 0
     - 13, 62
   * - conditions
     - 40, 0
     - 30, 4
   * - arming
     - 33, 0
     - 26, 226
   * - reset_sample
     - 9, 14
     - 8, 71
   * - reset_readout
     - 16, 0
     - 14, 452
   * - stream
     - 8, 250
     - 8, 710

At ``r`` = 1.150 the only flagged beats are in ``reset_sample`` (the window
cut by the sample reset) and ``stream`` (windows that waited behind
``m_axis_tready`` low), both specified.

Sign-off passes only ``+period_ns`` to the bench, from the first clock of the
design description, so a set of clocks other than the specification's needs
``+readout_period_ns`` in each run's plusargs there. Run bench-clk-9 tried
that at commit ``75c67c1`` on a copy of the design description with every
clock x 115/150 (6.666, 13.333 and 7.667 ns) and ``+readout_period_ns=7.667``
added to each of the eleven runs (not committed): ``signoff run --only
design,bench`` passed both checks, 14 and 16 items, with the figures of
window 257 readout cycles, trigger latency 7 and no skipped position.

Not run: any ``r`` between 1.16 and 1.5 other than bench-clk-5's, and any
readout clock faster than the sample clock's ratio of 1.150 other than by
scaling; the interface specification sets no lower bound on ``Tr``.
