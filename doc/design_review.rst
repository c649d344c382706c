Scawtite-TRG design review
==========================

Before any design work the plan was reviewed once against the requirements by
reviewers who had no part in the design. They worked concrete cases through
it and reported only faults they could show, and the plan was then fixed.
Rows 1 to 8 and S1 and S2 come from that review. Rows A to F are cases found
later by reading the fixed plan, with nothing run, and their fixes are now in
the interface specification, *Scawtite-TRG interface*. Rows G to I come from
reading the 150 MHz grade's plan against its budgets before the grade was
built (*Scawtite-TRG specification*, section "The 150 MHz grade"). Rows R1
to R4 come from reading the plan of the metal-only revision against the design,
the grade's routed netlist and its spare table (*Scawtite-TRG specification*,
section "Metal-only revision of the 150 MHz grade"). Rows L1 to L4 come from
reading the plan of the low-power respin against the design, the grade's
sign-off figures and its per-instance power at the workload
(*Scawtite-TRG specification*, section "Low-power respin of the 150 MHz
grade"). Rows D1 to D5 come from reading the plan of the deep-history
derivative against the released RTL, the locked bench and model, the
floorplan scripts and check, and the kit's views of the 512- and 1,024-word
two-port SRAMs (*Scawtite-TRG specification*, section "Deep-history
derivative"). No requirement was eased.

Tests are runs of the top-level testbench, named by their ``+test=`` argument.

.. list-table::
   :header-rows: 1
   :widths: 5 31 9 29 16 10

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Result
   * - 1
     - A window takes 257 readout cycles (295.6 sample cycles) and the history
       holds 512 words. With a trigger every 115 cycles and a FIFO of four
       descriptors, each streamed window had waited 887 to 1,182 cycles, so
       every data beat was flagged. Two threads firing in adjacent slots lost
       82 of the second window's 128 words.
     - serious
     - The readout side keeps one waiting descriptor, a newer one replaces it
       and is counted, and a window that has waited more than about 190
       cycles is discarded and counted before its tag beat. The overwrite
       check compares absolute positions through a 43-bit Gray block count.
     - ``+test=workload`` (threads in adjacent slots fire), ``+test=stream``
     - passed (signoff-2, commit ``cb7c8ce``); DROP_QUEUE is checked exactly, the two readout drop counts only as a sum with the streamed windows against the triggers
   * - 2
     - A thread waiting for "channel 0 not above level" fires when
       ``smp_valid`` is low for one cycle while channel 0 stays above the
       level, because an invalid word has no events and the invert turns that
       into a match. Code 63, "A and not B" and "no match in window" fail the
       same way.
     - serious
     - Each word's valid bit travels with the event line and is ANDed into
       every condition after the invert. "No match" never holds for a window
       with an invalid word.
     - ``+test=conditions``
     - passed (signoff-2)
   * - 3
     - A lite reset just after a rotation boundary clears the limits while the
       sample domain still sees the trigger armed, so a thread with counter 10
       and its limit reset to 0 fires a trigger nobody configured. The
       asynchronous clear also changes lite outputs at any point of a
       ``clk_sample`` cycle.
     - moderate
     - The lite domain takes its reset synchronously. A lite reset stops issue
       at once and suppresses the pulse and descriptor of every step in
       flight.
     - ``+test=reset_lite``
     - passed (signoff-2)
   * - 4
     - A table write waiting for ``running`` to clear is released when a
       sample reset clears ``running``, and ends with OKAY although nothing,
       or a corrupted word, was written.
     - moderate
     - A waiting table access ends with SLVERR when the sample domain enters
       reset. The SRAM's enable, address and data registers are cleared
       synchronously.
     - ``+test=table_reset``, ``+test=reset_sample``
     - passed (signoff-2)
   * - 5
     - After a sample reset, a trigger at word 0 with a pre-trigger length of
       100 streams 200 beats from addresses 412 to 511, written before the
       reset or never written, with no flag.
     - moderate
     - Every cycle before word 0 counts as invalid, so such a window carries
       the gap flag.
     - ``+test=reset_sample``
     - passed (signoff-2)
   * - 6
     - The core is sized at ``THREADS`` = 8 and the count then set to 12,
       which adds about 0.1 mm2 of cells and starts placement at 54.7%, not
       52%.
     - moderate
     - The core is sized from a synthesis at the chosen ``THREADS``.
     - floorplan check
     - passed: 52.00% at ``THREADS`` = 12 (route-12b)
   * - 7
     - At ``THREADS`` = 12 each thread steps every 12 cycles over 48
       positions, not every 8 cycles over 32.
     - moderate
     - None needed. The requirements let trial synthesis set the count
       between 6 and 12, each thread still evaluates every position, and the
       step interval is specified as ``THREADS`` cycles.
     - ``+test=workload`` (``skipped_positions``)
     - passed: no skipped position at ``THREADS`` = 12 (signoff-2)
   * - 8
     - Replacing a banned delay cell with buffers takes about 2.7 times the
       area per picosecond of hold, so the ECO can break the 10% hold-buffer
       limit.
     - moderate
     - The frozen design keeps hold buffers under 5% of cell area (see also
       row F).
     - hold-buffer area script
     - passed on the routed layout: 2.25% of cell area (route-12b); the ECO is not built yet
   * - S1
     - Suspected, not shown: a step fired by a counter limit is stamped at
       its first match, not at the match that reached the limit.
     - none shown
     - None needed. The stamp at the first match is the specified behaviour.
     - ``+test=workload``
     - passed (signoff-2)
   * - S2
     - Suspected, not shown: banning AND-OR-invert cells of four or more
       inputs may double the area of the mux leaves in the condition selects
       and raise local density there after the ECO.
     - none shown
     - None beyond the headroom kept for the ECO: local density in the frozen
       design stays under 70%.
     - density check (frozen and ECO)
     - open: 78.9% in the densest bin of the routed layout (route-12b); the ECO is not built yet
   * - A
     - With ``THREADS`` = 8, pre-trigger length 0 and one thread firing every
       rotation, the queue of eight fills in 64 cycles while each window needs
       128 to complete. Replacing the oldest descriptor on every trigger means
       no window ever completes or streams.
     - serious
     - A trigger that finds the queue full is dropped and counted in
       ``DROP_QUEUE``, and its pulse still leaves. Queued descriptors are
       never replaced.
     - ``+test=queue_full``, ``+test=workload``
     - passed (signoff-2)
   * - B
     - A descriptor waiting in the window manager survives a sample reset and
       later streams post-reset data under its old timestamp, unflagged.
     - moderate
     - A sample reset discards the waiting descriptor, counted in
       ``DROP_STALE``, and flags every remaining beat of the window being
       streamed.
     - ``+test=reset_sample``
     - passed (signoff-2)
   * - C
     - A disarm and re-arm inside one rotation is missed, so the threads keep
       their old states. A table access accepted between the two waits
       forever for ``running`` to clear.
     - serious
     - A disarm is held in ``STATUS.disarming`` until ``running`` clears, and
       only then does a new arm take effect, with a load rotation. The
       AXI4-Lite slave serves one access at a time.
     - ``+test=arming``, ``+test=axil``
     - passed (signoff-2)
   * - D
     - Asserting the sample reset asynchronously disturbs the running
       AXI4-Lite logic, which captures ``running`` unsynchronized, and can
       change the state-table SRAM address at its clock edge.
     - serious
     - Every domain asserts and releases its reset synchronously, on its own
       clock.
     - ``+test=table_reset``, ``+test=reset_sample``, ``+test=axil``, sign-off crossing check
     - passed, with the crossing check (signoff-2)
   * - E
     - One domain's reset clears the descriptor FIFO pointers that the other,
       running, domain uses. A multi-bit change caught by its synchronizer
       looks like a non-empty FIFO.
     - serious
     - No reset clears state of another domain. The running side ignores the
       other side's pointer while that side is in reset and for a settling
       time after, and clears its own pointer on its own clock. The resetting
       side holds its pointer until its release, so the running side always
       learns of the reset first.
     - ``+test=reset_sample``, ``+test=reset_readout``, sign-off crossing
       check
     - passed, with the crossing check (signoff-2)
   * - F
     - Hold cells of 4.8% of cell area, 4.0% in the two longest delay cells,
       pass the 5% rule. In the ECO those become 12% in buffers, at one third
       of the delay per area, and with 8% cell growth the result is 11.9%,
       over the 10% limit.
     - moderate
     - In the frozen design the two longest delay cells count at three times
       their area, and the weighted hold-cell total stays under 9% of cell
       area.
     - hold-buffer area script
     - passed on the routed layout: 4.90% weighted (route-12b); the ECO is not built yet
   * - G
     - At the 150 MHz grade's clocks the readout clock binds first. Release
       1.0's worst setup slack, +1.594 ns at 10 ns, is on ``clk_readout``,
       so the released layout is about 0.67 ns short at 7.667 ns (0.81 ns on
       the updated kit).
     - serious
     - The grade is synthesized and laid out afresh at its own clocks, with
       synthesis at a 10% late derate so that it shortens the Gray decode of
       the write position and the window distance, and the history's capture
       registers stay at the bank pins.
     - sign-off of release 1.0.1's layouts at the grade's clocks
       (grade-read-1, grade-read-2), the grade's first placed and routed
       timing at 7.667 ns, readout paths read
     - shown: -0.669 ns on the frozen layout and -0.732 ns on the ECO
       layout, worst on the Gray decode; the grade's layouts from its own
       netlist met setup (g150-5 to g150-8), +0.074 ns in the whole
       sign-off signoff-150-3
   * - H
     - The port budgets stay the neighbours' absolute figures, because their
       delays don't scale, so the block keeps only 2.57, 2.12, 3.44 and
       4.23 ns inside for ``smp_*``, ``trig_*``, ``m_axis_*`` and
       ``s_axil_*``.
     - moderate
     - The grade's limits keep the 115 MHz grade's port budgets, and every
       port stays registered at the block's edge.
     - sign-off's port checks at the grade's level
     - passed (signoff-150-3, ``slack`` and ``clocks``, port-register skew
       84 ps)
   * - I
     - The readout clock requirement at 150 MHz is 7.732 ns, not
       ``1.16 * 6.666 = 7.733`` ns, since 7.733 ns is 1.1601 sample periods
       and the testbench refuses it.
     - minor
     - The specification and the integration notes give 7.732 ns.
     - one bench run at 6.666 / 7.732 ns (``make bench-readout-limit``) and
       one at 7.733 ns (``make bench-readout-over``)
     - passed: the run at 7.732 ns passes (window 257, skipped 0, latency 7)
       and the run at 7.733 ns fails at its start
   * - R1
     - ``DROP_STALE`` cannot be saturated through the ports within the
       bench's budget. A stale count takes one streamed window (257 readout
       cycles) or one sample reset of about 40 sample cycles, so 65,536 of
       them take at least 2.6 million sample cycles.
     - serious
     - The patched bench saturates ``DROP_QUEUE`` and ``DROP_REPLACED``
       through the ports. ``DROP_STALE`` is saturated in a simulation of
       ``window_manager`` alone that drives its discard inputs, and the
       revised netlist is proved equal to the patched RTL.
     - the patched bench's saturation run, ``make revision-unit``, sign-off
       ``equiv`` and ``rtl`` on the revision
     - passed: the saturation run in signoff-rev-2 (bench 17 of 17, gatesim
       24 of 24), ``make revision-unit`` on the patched window manager, and
       its failure at the stale count's limit on the released one; ``equiv``
       and ``rtl`` passed
   * - R2
     - In the grade's netlist the first carry gate of ``queue_drop_count``
       takes the queue-full term, the trigger and bit 0 together, so its
       carry into bit 15 contains the enable. Gating the enable with it
       closes a loop that oscillates at ``0xFFFF``.
     - serious
     - The all-ones term of ``DROP_QUEUE`` is built from the carry into bit
       14 without the enable and a spare NAND2 of bits 14 and 15. The
       rewiring script checks that every carry term it taps depends on count
       bits alone.
     - sign-off ``structure`` (no loop) and ``equiv`` on the revision, the
       saturation run on its netlist
     - passed: the carry term tapped for ``DROP_QUEUE`` depends on 14 count
       bits alone (rev-1), ``structure`` and ``equiv`` passed in
       signoff-rev-2, and the saturation run passed on the routed netlist
   * - R3
     - The Gray copies share their counts' enables, so gating the enable
       changes ``replaced_gray`` and ``stale_gray`` too, and equivalence with
       the released RTL fails on five buses, not three.
     - moderate
     - The expected difference is exactly ``queue_drop_count``,
       ``replaced_count``, ``replaced_gray``, ``stale_count`` and
       ``stale_gray``.
     - sign-off ``equiv`` and ``rtl`` of the revision against the released
       RTL (``make revision-record``)
     - shown: against the released RTL ``equiv`` and ``rtl`` fail on 80 of
       8,685 registers, every bit of the five buses and nothing else
       (rev-record-1)
   * - R4
     - Listing used spares under ``except`` would let repair upsize a used
       ``nand2_1`` without the ``frozen`` check seeing it, since
       ``base_layers`` compares cells and places, not connections.
     - moderate
     - Nothing is listed under ``except``. Used spares stay don't-touch, and
       no repair step runs in the revision.
     - sign-off ``frozen`` on the revision
     - passed: ``frozen`` with nothing under ``except`` in signoff-rev-2, 0
       cells added, removed, resized or moved

   * - L1
     - The power goal has almost no margin: 120 mW needs 11.3 mW, and of the
       13.9 mW of enable registers without a gate of their own, the stream
       and skid registers, the history read addresses and
       ``window_manager.current`` cannot save, which leaves about 10.2 mW less
       the gates' own power.
     - serious
     - Only rarely loaded registers are gated, each gate's power is counted,
       drive recovery is added, and the event line as a ring is the second
       attempt.
     - sign-off ``power`` against the goal, and the stepwise record
     - the three levers reached 121.7 mW in their steps (lp-steps-2), short
       of the goal; with the ring the level drew 114.3 to 118.1 mW in runs
       lp-7 to lp-20, and the signed-off layout lp-20 draws 114.37 mW
       (signoff-lp-1; run records of the low-power respin)
   * - L2
     - Nothing holds the mean clock arrival that the chip balances to, so
       gates and a trimmed tree that move ``clk_sample`` by 150 ps pass every
       block check while the chip loses that much hold and setup.
     - serious
     - The respin's mean arrival at the registers of each functional clock,
       at each corner, stays within 50 ps of the grade's, held by an own
       check with a bad input, and the roots are padded where needed.
     - ``make lp-clock-arrival`` and ``make clock-arrival-bad``
     - shown: the check reproduced the grade's nine figures within 1 ps and
       failed on three delay cells at the sample root; it found the first
       layouts 0.13 to 0.52 ns late and lp-16 97 ps late, and passes on the
       signed-off layout lp-20 with 28.9 ps at the worst figure, after the
       tree was built early and padded at its roots alone
   * - L3
     - Equivalence against a gating patch's own RTL does not prove the
       revision's function: a gate whose enable lacks the reset stops the
       reset clearing its registers, and the netlist still equals that RTL.
     - serious
     - Every RTL gate's enable includes its registers' synchronous reset, and
       a record run of ``equiv`` and ``rtl`` against the revision's RTL shows
       which registers differ.
     - ``make lp-record``, the bench's reset runs on the respin
     - shown: against the revision's RTL (lp-record-1 on lp-16, lp-record-2
       on lp-20) every
       register pairs and is proved except the ring's event line, condition
       registers, pointers and the match count and stamp index behind them,
       so no gate lost a load or a reset (``make lp-record``, and
       ``lp-record-bad`` fails on a count bit); with the ring, no differing
       register at all cannot be shown
   * - L4
     - One finished layout against the grade cannot attribute the saving to
       the levers, since gating and the tree both lower the tree line and a
       new layout moves buffer and logic power on its own.
     - serious
     - Steps from the same seed and floorplan, with sign-off's power after
       each, side by side by unit and kind.
     - ``make lp-step1-route`` to ``lp-step3-route``, ``make power-table``
     - shown (lp-steps-2, the final flow): gates 122.5 mW, tree 122.0 mW,
       drive 121.7 mW, by unit and kind beside the grade and lp-20 (run
       records of the low-power respin, Steps); in the first build
       (lp-steps-1) the tree lever cost power, with strong branch buffers

   * - D1
     - The stale limit and the readout clock requirement, derived from the
       window alone, leave out the pipeline: the queue judges a window
       ``THREADS + 7`` cycles after its last word and holds it up to
       ``THREADS - 2`` more behind an older one, so the longest age at the
       start check is about ``30 + 258 r`` and a clean start needs ``M <=
       991 - 255 r``. From the window alone the requirement came out near
       1.94, where no stale limit serves both ages; the bench took the age at
       the tag beat, 15 to 20 cycles late.
     - serious
     - The ages come from the RTL pipeline (specification, section
       Deep-history derivative), the guard is 27 at the requirement's largest
       ratio, the stale limit 512 lies between the two ages with its margins
       at r = 1.0, 1.5 and 1.8, the requirement is ``Tr <= 1.8 Ts``, and the
       bench takes the age at the window manager's start check.
     - ``make deep-bench``, ``deep-bench-readout-limit``,
       ``deep-bench-readout-over``, sign-off ``bench`` and ``goals``
     - shown: all 12 runs pass at 6.666 and 10.0 ns with ``FIGURE
       stale_windows 0`` (bench-deep-1; sign-off's goal in signoff-deep-2
       and signoff-deep-6),
       the workload passes at 11.998 ns with 0 and the run at 12.0 ns fails
       at its start; the grade's released workload at its own clocks
       discards 6 (``make deep-stale-before``). The bench's start check at
       ``2 Ts + 3 Tr`` keeps only 1.67 ns. The bench's start ages were held
       to the window manager's start check at r = 1.5 and at the
       requirement's limit, r = 1.8 (``make deep-start-ages``: 63 and 53
       windows, within 14 and 15 cycles of lag; bench-deep-2), and a bench
       whose tag delay is 2.5 readout cycles fails it
       (``deep-start-ages-bad``). Ages near the stale limit are not timed
   * - D2
     - The sample reset sweep rises at word 512, address 0 of a 512-word
       bank but address 512 of a 1,024-word one, which the new epoch does
       not overwrite in time, so a late reset flag no longer fails the
       compare; the model's early-flag check keeps 512 history words.
     - serious
     - Every constant of the bench and model that rests on the depth is
       patched (rise word and period, the model's history words), and the
       bench checks that the swept word lies at address 0.
     - ``+test=reset_sample`` at the derivative's clocks, ``make
       deep-sweep-address-bad``, ``make deep-reset-flag-mutant``
     - shown: the run passes on the derivative; with the rise back at word
       512 it fails on the swept word's address (16 errors); with the
       capture flag's reset term taken out it fails on unflagged beats
       after the reset (8 errors). Of five places where the sample reset
       flags a word after its read, four fail the sample reset run when
       taken out (``make deep-late-flags-bad``); the data stage's load term
       changes no port and no run sees it. Test-mode resets at the read of
       address 0 now show a history write in reset as a data error on an
       unflagged beat (``make deep-history-write-bad``; bench-deep-2)
   * - D3
     - The grade's floorplan check encodes two columns of four banks and its
       plan geometry stops on the derivative's outline.
     - serious
     - The derivative has its own plan file and check rules: four facing
       pairs with their orientations, channel, gaps, band contents and pin
       spans.
     - ``make deep-floorplan-check``, ``deep-floorplan-check-bad`` (in CI)
     - shown: 58,862 items pass on deep-1's and on deep-2's placement, and
       58,764 on deep-3's with its gaps of 55, 68, 80 and 62 um; the bad
       case fails 3. A second spread without regions (deep-respread)
       failed 1,228 of them and was not taken
   * - D4
     - The history read's slack was overstated at 1.4 ns: the wire and
       buffer to the capture register and the gated capture clock's early
       arrival leave about 1.0 ns.
     - minor
     - The specification states about 1.0 ns, and each bank's registers are
       held over its pins during global placement.
     - sign-off ``slack`` on ``clk_readout`` at the slow corner
     - shown: ``slack`` passes in signoff-deep-2 (setup +0.063 ns at the
       slow corner over all clocks), signoff-deep-6 (+0.300 ns) and
       signoff-deep-9 on deep-3 (+0.044 ns, on a condition copy's path, not
       the history read); the history read kept +1.51 ns at deep-1's global
       placement and +1.49 ns at deep-2's
   * - D5
     - Spreading the sample pins under the columns would run channel 7's
       events about 2.5 mm to the pattern logic at 6.666 ns, and the channel
       settings cross from the spine to event generation; ``INFO``'s depth
       field would fail the bench's register model.
     - minor
     - The sample domain stays compact in the south-west under its pins with
       its settings, the write data run east register to register, and the
       register model is patched for ``INFO``.
     - placed timing of deep-1 at the slow corner, ``+test=axil``
     - shown: at deep-1's placement the settings keep +0.85 / +1.92 ns and
       the trigger outputs -0.24 / -0.16 ns (global / detailed placement),
       met after the tree; at deep-2's +1.76 / +2.29 ns and +0.43 /
       +0.73 ns; ``+test=axil`` passes with ``INFO`` reporting a history
       address width of 10. Placed timing of deep-1 was 15% of the sample
       period short, on other paths; deep-2, repaired at detailed placement,
       keeps +0.227 ns on ``clk_sample``, and deep-3 +0.264 ns (runs of the
       deep-history derivative, Placement, Second pass and Third pass)

The budgets that the first review recomputed and found to hold are the pins
per edge (257 south, 185 north, 130 west), the macro arrangement in a
2,630 x 1,315 um core, SRAM read setup at the slow corner (about 2.3 to 2.5 ns
of slack after OCV and uncertainty), hold at the SRAM inputs (about 1.0 ns
slow and 0.4 ns fast), the trigger latency (7 cycles against 10), writeback
6 cycles after issue, and the 24-cycle readout guard.
