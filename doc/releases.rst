Scawtite-TRG releases
=====================

Scawtite-TRG is handed to chip integration as a hard block at six released
levels, all built from one RTL and one flow. Each level has its own sign-off
configuration in ``signoff/`` and its own checks, and every level but the
first starts from another level's RTL, database, outline or pins.

.. list-table::
   :header-rows: 1

   * - Level
     - Design
     - Starts from
     - Signed off in
   * - ``scawtite_trg``
     - the frozen design, 115 MHz sample clock
     - the RTL
     - signoff-5 at ``d9edb9c``, layout of route-19
   * - ``scawtite_trg_eco``
     - the frozen database after the kit's late update
     - the routed database of route-19
     - eco-3 at ``f4ff83e``
   * - ``scawtite_trg_150``
     - the same RTL with every functional clock scaled by 150/115, on the
       updated kit
     - the RTL, held to the frozen level's outline, pins and pin order
     - signoff-150-3 at ``7fabcef``, layout of g150-8
   * - ``scawtite_trg_150_eco``
     - metal-only revision of the grade, the three drop counts stop at
       ``0xFFFF``
     - the grade's routed database and its spare cells
     - signoff-rev-2 at ``d07d761``, layout of rev-1
   * - ``scawtite_trg_150_lp``
     - low-power respin of the grade with the revision's function, every
       mask new
     - the revision's patched RTL, held to the grade's die, pins, clocks and
       mean clock arrival
     - signoff-lp-1 at ``9de6007``, layout of lp-20
   * - ``scawtite_trg_deep``
     - deep-history derivative, 1,024-word history banks
     - the respin's patched RTL, its own outline, the grade's ports and pin
       order
     - signoff-deep-9 at ``1cbecc9``, layout of deep-3, and release-1.4

The figures of each level against its targets are in the README's table.
Each run named here is recorded in *Runs* or in a run record beside it.

Levels
------

Frozen design
~~~~~~~~~~~~~

RTL freeze is at commit ``da08089``, and the outline has not moved since:
die 2857.68 x 1428.84 um, core 2828.64 x 1406.16 um, 52.00% starting
utilization. The frozen database, from which the ECO starts, is the routed
layout of route-19. ``make route`` rebuilds it from commit ``a6c6f4d`` or any
later commit. The flow's files changed for the 150 MHz grade, but the 115 MHz
grade's routed DEF is still byte for byte that of release 1.0.1. The level
was first signed off in run signoff-5 at ``d9edb9c`` (the run record
*Closure of the frozen design*).

The level's own checks are the scan shift simulation through all eight
chains of the final netlist (1,085 to 1,086 flops each, two lockup latches),
the four-state reset simulation, the hold-cell areas (``make hold-cells``)
and the local density (``make density``). The block is flat, so flat timing
across a hierarchy does not apply. Its coverage and mutant figures are those
of release-1.0.1.

.. list-table::
   :header-rows: 1

   * - Command
     - What it does
   * - ``make synth``, ``make place``
     - synthesis, and the flow through global placement
   * - ``make route gds routed-def picture``
     - the routed layout, GDS and picture
   * - ``make signoff-frozen``
     - the level's whole sign-off and its own checks
   * - ``make checks``, ``make checks-bad``
     - the own checks, and the same checks on bad inputs
   * - ``make equiv``
     - equivalence of the placed netlist with the RTL
   * - ``make bench``, ``make bench-scaled``
     - every testbench run on the RTL, at the specification's clocks or at
       every clock x 115/150 (``tb/run.sh`` takes ``SAMPLE_PERIOD_NS`` and
       ``READOUT_PERIOD_NS``)
   * - ``make stage-report STAGE=...``, ``make cell-growth``
     - timing and cells of one stage, and cell growth by kind

Kit update ECO
~~~~~~~~~~~~~~

The ECO works on the routed database of route-19 and changes no RTL. It passed
sign-off in run eco-3 at ``f4ff83e`` (the run record *Kit update ECO*). The
level's own checks hold its netlist free of banned cells (none of the 7,462 in
the frozen netlist is left), its hold-cell area under 10% and its SRAM places
unchanged (``make sram-places``), and run the scan shift and four-state reset
simulations on its netlist. Before the shift, the ECO's chains are traced
through its netlist and must equal the frozen chain file. At commit
``b01defb``, ``make eco-checks-bad`` saw each of these checks fail on its bad
input. Sign-off's ``frozen`` check holds its SRAM places, outline and pins to
the frozen level's, and ``make equiv-eco`` proves its netlist equal to the
RTL. Its bench is the frozen level's.

.. list-table::
   :header-rows: 1

   * - Command
     - What it does
   * - ``make eco``
     - the ECO on the frozen routed database, to GDS (``FROZEN_RESULTS``
       names that database's folder)
   * - ``make signoff-eco``
     - the level's whole sign-off and its own checks
   * - ``make eco-checks``, ``make eco-checks-bad``
     - the own checks, and the same checks on bad inputs
   * - ``make equiv-eco``
     - equivalence of the ECO netlist with the RTL

150 MHz grade
~~~~~~~~~~~~~

The grade has the frozen level's RTL and changes none of it. Every
functional clock is scaled by 150/115 (6.666, 13.332 and 7.667 ns), and the
grade is built on the updated kit from synthesis on. It passed in run
signoff-150-3 at ``7fabcef`` (30 checks, layout of g150-8), where sign-off's
``frozen`` check held it to route-19's outline, ports, pins and pin order
(the run record *150 MHz grade*). Its starting utilization is 52.82%,
against at most 54% in the given outline, and it carries 224 spare cells.

The grade's own checks (``make grade-checks``, 7 of 7) hold its netlist free
of banned cells, its hold cells under 10% of cell area, its densest 50 um bin
under 70%, its pin order equal to the committed one and its placed floorplan
to the floorplan and scan rules. They also run the scan shift through its
traced chains and the four-state reset simulation on its routed netlist.
``make grade-checks-bad`` saw the banned cell, pin order, floorplan, scan
shift and reset checks fail on their bad inputs (5 of 5, at commit
``7fabcef``). ``make equiv-150`` proves its placed netlist equal to the RTL.

The bench passes at a readout period of 7.732 ns and fails at its start at
7.733 ns. To run the bench under sign-off at other clocks, change the clocks
in ``designs/scawtite_trg.json`` and add ``+readout_period_ns=`` to the
plusargs of every run there, because sign-off passes only ``+period_ns``. The
readout period must stay within 1.16 sample periods (run bench-clk-9 in the
run record *Testbench at other clocks*). ``designs/scawtite_trg_150.json``
does exactly this for the grade.

.. list-table::
   :header-rows: 1

   * - Command
     - What it does
   * - ``make route-150``
     - the grade in ``build/scawtite_trg_150`` (any flow target with
       ``-150`` builds the grade, as does ``make GRADE=150``)
   * - ``make signoff-150``
     - the grade's whole sign-off and its own checks
   * - ``make grade-checks``, ``make grade-checks-bad``
     - the own checks, and the same checks on bad inputs
   * - ``make equiv-150``
     - equivalence of the placed netlist with the RTL
   * - ``make bench-readout-limit``, ``make bench-readout-over``
     - the workload at 6.666 / 7.732 ns, which passes, and at 7.733 ns,
       which must fail at its start
   * - ``make spare-table-150``
     - the spare cells, as the integration notes list them

Metal-only revision of the 150 MHz grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the revision the drop counts ``DROP_QUEUE``, ``DROP_REPLACED`` and
``DROP_STALE`` stop at ``0xFFFF`` until their resets. A script on the
grade's routed database builds the logic from nine of the grade's spare
gates. No cell is added, removed, resized or moved, and sign-off counted 38
nets rerouted. Metal1 to Metal5 and Via1 to Via4 change, while every base
layer, TopVia1 and TopMetal1 stay unchanged (``make mask-changes``). The
revision passed in run signoff-rev-2 at ``d07d761`` (30 checks, layout of
rev-1), with sign-off's ``frozen`` check holding the base layers, cells and
places, pins, pin order and outline to the grade's (the run record
*Metal-only revision of the 150 MHz grade*).

The revision's RTL, model and bench changes are patches in ``eco/saturate/``
that the build applies to copies in ``build/``, so ``rtl/``, ``model/`` and
``tb/`` stay as released. Synthesis of the patched RTL gives 34,448 cells. The
patched bench adds a saturation run through the ports (``+test=saturate``),
and its coverage and mutants are counted on the patched RTL and bench. The
survivors are 19 and 106, which is the grade's 105 renumbered.

The revision's own checks (``make revision-checks``, 7 of 7) apply the
grade's checks to its routed netlist and layout, with its traced chains held
equal to the grade's. They add the table of spares used and left, which
fails on a used spare with an input floating or still tied, or with an open
output. ``make revision-checks-bad`` saw the banned cell, pin order, scan
shift, reset, spare use and mask comparison checks fail on their bad inputs
(6 of 6, on rev-1). ``make revision-unit`` saturates the stale count in a
simulation of the window manager alone, and ``make revision-record`` holds
the revision's difference from the released RTL to exactly the five changed
buses.

.. list-table::
   :header-rows: 1

   * - Command
     - What it does
   * - ``make revision``
     - the revision from the grade's routed database (``make revision-src``
       and ``revision-synth`` for the patched copies and their synthesis)
   * - ``make signoff-revision``
     - the revision's whole sign-off and its own checks
   * - ``make revision-checks``, ``make revision-checks-bad``
     - the own checks, and the same checks on bad inputs
   * - ``make equiv-revision``, ``make revision-record``,
       ``make revision-unit``
     - the netlist proved against the patched RTL, its sign-off difference
       from the released RTL, and the stale count's unit simulation
   * - ``make mask-changes``, ``make spare-use-doc``
     - the changed masks by layer, and the spare use tables in the
       integration notes

Low-power respin of the 150 MHz grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The respin has the revision's function and draws 114.4 mW at the workload,
against a goal of at most 120 mW and the grade's 131.3 mW. It keeps the
grade's die, ports, pins, pin order, clocks, port timing, SRAM places and
mean clock arrival (28.9 ps at the worst of nine figures, ``clk_sample`` at
the slow corner, early, against 50 ps). Every mask is new. It passed in run
signoff-lp-1 at ``9de6007`` (30 checks, layout of lp-20, routed DEF sha256
``c6f70462``), and its record against the revision's RTL holds (``make
lp-record``): only the ring's registers and those behind them differ.

Clock gates, a lighter tree and drive recovery reached 121.7 mW in their
steps, so the event line became a ring, as the plan's second attempt. A
tree with inverters and small leaves, built early and padded at its roots
alone, then held the arrival. The run record *Low-power respin of the
150 MHz grade* gives every run and the power by unit and kind.

Its RTL is the revision's patched copies with two patches of its own in
``respin/``. Synthesis gives 33,270 cells. Its own checks (``make lp-checks``,
10 of 10) are the power table by unit and kind, the scan enable of every
clock gate, the mean clock arrival against the grade's and the grade's checks
on its layout. ``make lp-checks-bad`` saw 6 of 6 fail on their bad inputs.

.. list-table::
   :header-rows: 1

   * - Command
     - What it does
   * - ``make lp-route``
     - the respin in ``build/scawtite_trg_150_lp`` (any flow target with
       ``lp-`` builds it)
   * - ``make lp-step1-route`` to ``lp-step3-route``
     - the steps of the first attempt
   * - ``make signoff-lp``
     - the respin's whole sign-off and its own checks
   * - ``make lp-checks``, ``make lp-checks-bad``, ``make lp-record``
     - the own checks, the checks on bad inputs, and its sign-off against
       the revision's RTL
   * - ``make lp-unit``, ``make lp-unit-mutant``
     - the trigger outputs in a simulation of the thread step, and its
       failure on mutant 93
   * - ``make power-table``, ``make lp-clock-arrival``, ``make lp-pin-order``
     - sign-off's power by unit and kind, the mean clock arrival against the
       grade's, and the pin order against the grade's
   * - ``make gating-probe``, ``make gating-probe-design``
     - why synthesis leaves an enable that reads a domain's reset ungated:
       a small case with the reset port and test mode timed or not, and the
       respin's register groups one at a time (seconds, and no flow input
       changes)
   * - ``make lp-cts-trial CTS_TRIAL_NAME=... CTS_TRIAL_ARGS=...``
     - the clock trees built with other settings on the placed layout: each
       clock's mean arrival, clock cells and clock power in the flow's
       estimate

Deep-history derivative
~~~~~~~~~~~~~~~~~~~~~~~

The derivative has the respin's function with eight 1,024-word history
banks, so that the 150 MHz sample clock works with a 100 MHz readout clock.
It has an outline and floorplan of its own, four columns of facing bank
pairs in the east, and the grade's ports and pin order. Its RTL freeze is at
commit ``cb82cbb`` (``deep/rtl_depth.patch`` on the respin's patched
copies): die 3439.80 x 1719.90 um, sign-off's ``die_area_um2`` 5,916,112.02,
core 3408.96 x 1697.22 um, 52.00% starting utilization from 802,291 um2 of
cells (every flip-flop at its scan twin's area) and 2,206,519 um2 of macros.
The locked limits hold the die area between 5,915,900 and 5,916,300 um2.

The derivative is released in release 1.4 on layout deep-3 (commit
``d22d13e``, routed DEF sha256 ``c47de6a0``), whose gaps between the bank
columns are sized from a count of the nets that cross them. Its whole
sign-off passed in run signoff-deep-9 (30 checks, with ``--record``), and again in the release
run, where ``record`` compared its figures with signoff-deep-9's. Its own
checks pass (``make deep-checks``, 8 of 8, and 6 of 6 on their bad inputs).
Setup is +0.044 ns and hold +0.097 ns, no window is discarded for age at
6.666 / 10.0 ns, and it draws 136.3 mW with 0.26% of static drop. Its
port budgets are met from its own mean clock arrival, which is not padded to
the grade's. Placed timing after the repair at detailed placement is within
the plan's 5% of each period (+0.264, +1.358 and +1.174 ns on
``clk_sample``, ``clk_lite`` and ``clk_readout``). Sign-off's ``frozen``
check holds its ports and pin order to the grade's routed DEF, with the
grade's 512-word bank named among its macros so that the check can read that
layout. ``make deep-equiv`` proves its placed netlist equal to the patched
RTL. The bench passes at a readout period of 11.998 ns and fails at its
start at 12.0 ns. Its global route still overflows by 756 tracks, which
stays on the pending list with its cause. The run record *Deep-history
derivative, first to third pass* gives every run.

.. list-table::
   :header-rows: 1

   * - Command
     - What it does
   * - ``make deep-route``
     - the derivative in ``build/scawtite_trg_deep`` (any flow target with
       ``deep-`` builds it)
   * - ``make deep-signoff``
     - its whole sign-off and its own checks
   * - ``make deep-checks``, ``make deep-checks-bad``
     - the own checks on its routed layout, and on bad inputs
   * - ``make deep-bench``, ``make deep-bench-readout-limit``,
       ``make deep-bench-readout-over``, ``make deep-stale-before``
     - the 12 runs at its clocks, the workload at 11.998 ns and its refusal
       at 12.0 ns, and the grade's stale count before
   * - ``make deep-floorplan-check``, ``make deep-floorplan-check-bad``,
       ``make deep-place-timing PLACE_TIMING_STAGE=...``
     - the floorplan rules on the placed layout and on a bad case, and
       placed timing at the slow corner (each clock's worst slack,
       ``3_place`` after the repair at detailed placement)
   * - ``make deep-reset-flag-mutant``, ``make deep-sweep-address-bad``
     - the sample reset run on a late reset flag and on the sweep's released
       rise word, each of which must fail
   * - ``make deep-power-sources``
     - regenerates ``signoff/power_sources_deep.toml`` from the routed DEF
   * - ``make deep-picture PICTURE=$PWD/doc/layout_deep.png PICTURE_WIDTH=560``
     - the layout picture in ``doc/``

Layout pictures
~~~~~~~~~~~~~~~

Every picture is 560 pixels wide.

.. list-table::
   :header-rows: 1

   * - Picture
     - Level and run
     - Drawn by
   * - ``doc/layout.png``
     - ECO, eco-3 at ``f4ff83e``
     - ``make picture-eco``, reduced to 560 pixels
   * - ``doc/layout_150.png``
     - 150 MHz grade, g150-8
     - the picture script, from its routed DEF
   * - ``doc/layout_150_eco.png``
     - revision, rev-1, whose cells are the grade's
     - ``make revision``
   * - ``doc/layout_150_lp.png``
     - respin, lp-20
     - the picture script, from its routed DEF
   * - ``doc/layout_deep.png``
     - derivative, deep-3
     - ``make deep-picture``

The grade, the revision and the respin keep the frozen level's floorplan.

What is open
------------

Pending list
~~~~~~~~~~~~

``signoff/pending`` holds every miss that sign-off may leave open, with its
figure and cause. It has one row:

.. list-table::
   :header-rows: 1

   * - Key
     - Level
     - Figure and cause
   * - ``deep-overflow``
     - derivative
     - Global route overflows by 756 tracks on 725 gcell edges, 664 after
       the repairs that follow it (deep-3, commit ``d22d13e``, against
       5,026 on deep-2 and 8,053 on deep-1): 297 on Metal2, 357 on Metal3,
       21 on Metal4 and 81 on Metal5. It lies in the upper half of the gap
       west of column 2, at the south band's junction east of the spine and
       at the queue region's east wall. The gaps are filled to 85% to 100%
       of their capacity, and the spine cannot give them more width. Ten
       floorplan attempts are recorded. Detailed routing still ends with 0
       violations, but the rule is to start it with none.

The derivative's ``frozen`` check stood on the list as a ``tool:`` row after
signoff-deep-1. The check read its start layout with the derivative's views,
and the grade's routed DEF names ``RM_IHPSG13_2P_512x32_c2_bm_bist``, which
the derivative does not have ("unknown library cell referenced"), while a copy
of the grade's DEF with its pins alone gave "start.v holds no cell". A port
check of the project's, ``make deep-frozen-ports``, stood in (572 ports, their
directions and order by edge equal to the grade's, run deep-1). The row was
retired at ``a6af676``, when the grade's bank was named among the derivative's
macros and ``frozen`` passed, and the port check was removed with it (the run
record *Deep-history derivative, first to third pass*, section ``frozen``).
The derivative's density row (89.3% on deep-1) left the list at ``46fac63``,
and the frozen level's rows of signoff-2 and route-12b (data slew, clock-pin
slew and density) at ``522a570``.

Derivative
~~~~~~~~~~

- The global route overflow, pending as ``deep-overflow``.
- The densest bin holds 67.5%, in the spine, 2.5 points under the limit.
- Setup keeps +0.044 ns at the slow corner, on the path from the fifth copy
  of the condition fields, four capture segments east of its pins, to its
  condition select.
- Mutant 19 survives its bench, and no port test is known for it (the run
  record *Deep-history derivative, first to third pass*, section "Bench
  (bench-deep-2)").
- The data stage's load term of the reset flag is seen by no run, the
  test-mode rounds at address 0 rest on the bench's prediction of the read
  edge, the start ages are not calibrated near the stale limit, the start
  check keeps 1.67 ns, and the model takes the arm command when it is
  presented, not when it is accepted. Some failure branches of
  ``deep-stale-before`` and ``deep-bench-readout-limit`` were not seen
  failing.

Released levels
~~~~~~~~~~~~~~~

- In the respin, mutant 93 (a clock gate of the trigger timestamp's bits 28
  to 31 enabled on the inverse of ``fire``) survives sign-off's bench,
  because those bits first change after 2^26 sample words. A unit
  simulation of the thread step catches it (``make lp-unit-mutant``), which
  sign-off does not count.
- The respin's mean clock arrival keeps 21 ps of its 50, and any change that
  moves its placement must judge the arrival again on sign-off's parasitics.
- Against the revision's RTL, the respin's match count and stamp index are
  checked only through the bench at the ports.
- The ECO repairs the functional mode only, and the 115 MHz levels' shift
  mode is judged by sign-off alone. It passes, and hold in shift mode is the
  thinnest margin (+0.027 ns on the ``scan_in`` ports of the frozen level).
  The 150 MHz grade repairs shift-mode hold on its routed layout.
- The equivalence proofs do not check the scan chains. Only the shift
  simulation does.
- Two mutants survive on the released RTL, 19 and 105, each with its reason
  in the run record *Mutants*.
- The design holds a descriptor that would be the fifth on its way to the
  readout side, as the interface specification states (section Queue). The
  bench's queue model leaves the hold out, and no run checks a held
  descriptor against a full queue.
- The interface specification's timing of the readout side's choice of the
  next window (section Readout), of a window chosen before a sample reset is
  seen (section Resets) and of the first window after a readout reset
  (section First access after a reset) is derived from the RTL. The bench
  was not extended for these statements.
- Outside the readout clock requirement, the specification's statements (up
  to 1.4 sample periods) rest on its derivation. The bench ran there once, in
  an uncommitted copy without the requirement check (bench-clk-5).
- The 150 MHz grade's spare flip-flops are outside the scan chains.
- In the revision, the stale count's enable keeps +0.240 ns at 7.667 ns on
  the flow's extraction, against +0.912 ns in the grade, because its nearest
  spare multiplexer is 164 um away.
- The stale count saturates only in the window manager's own simulation,
  which sign-off's mutants and coverage do not count. The bench infers
  ``DROP_REPLACED`` from other counts, since the model does not predict it,
  and the patched model also fixes a flaw of the released model's
  ``cut_off`` that no released run meets (the run record *Metal-only
  revision of the 150 MHz grade*, section Weaknesses).

Release history
---------------

A release is declared at the commit where ``make signoff``, run from a clean
checkout with ``build/`` empty, rebuilt every released level from the RTL
and gave **SIGNOFF PASS** on each, with the own checks passing. Each release
run has a row in *Runs*, and so has every CI run named here (section CI
runs). A routed DEF is named by the first eight digits of its sha256. No
checksum of release 1.0's layouts, nor of the ECO's routed DEF at a release,
was recorded.

Release 1.4
~~~~~~~~~~~

Release 1.4 is at commit ``167fc68`` (run release-1.4). From a clean
checkout with ``build/`` empty, ``make signoff`` rebuilt all six levels from
the RTL and gave **SIGNOFF PASS** on ``scawtite_trg`` (30 checks),
``scawtite_trg_eco`` (31), ``scawtite_trg_150`` (31),
``scawtite_trg_150_eco`` (31), ``scawtite_trg_150_lp`` (31) and
``scawtite_trg_deep`` (31, ``record`` 19 of 19 against signoff-deep-9), with ``lock`` and ``record`` compared on every
level that has them.

.. list-table::
   :header-rows: 1

   * - Level
     - Routed DEF
   * - 115 MHz grade
     - ``18aaf08c``, as in release 1.3
   * - ECO
     - ``9a2fc43f`` (``6_final.def``), as at ``4b47ed6``
   * - 150 MHz grade
     - ``a10c2269``, as in release 1.3
   * - Revision
     - ``078cd7be``, as in release 1.3
   * - Respin
     - ``c6f70462``, as in release 1.3
   * - Derivative
     - ``c47de6a0``, deep-3, as in signoff-deep-9

The figures of the README's table therefore stand, and the derivative's
equal signoff-deep-9's. The own checks passed on every level: frozen 5 of
5, ECO 5 of 5 with ``make equiv-eco``, 150 MHz grade 7 of 7 with ``make
equiv-150``, revision 7 of 7 with ``make equiv-revision``, ``make
revision-unit``, ``make revision-record`` and ``make mask-changes``,
respin 10 of 10 with ``make lp-record``, and derivative 8 of 8.

Six whole sign-offs side by side do not fit the machine's 47 GB, so
``make signoff`` runs them in three waves: the four released levels side by
side with 4 jobs each, then the respin and then the derivative with 8. The run took 193 minutes on 15 cores: about 30 for the six flows, 55 for
the four released levels' sign-offs, 40 for the respin's, 53 for the
derivative's and 16 for the own checks. ``make handoff`` then wrote and
checked the views of all six levels in 215 s, with every view check passing.

Changes since 1.3:

- A sixth level, ``scawtite_trg_deep``: the respin's function with eight
  1,024-word history banks, so that a readout clock of up to 1.8 sample
  periods works, in an outline of its own (3,439.80 x 1,719.90 um) with the
  grade's ports and pin order. Its RTL, model and bench are patched copies
  in ``deep/``; ``rtl/``, ``model/`` and ``tb/`` stay as released.
- Its floorplan: four columns of facing bank pairs in the east, gaps sized
  from a count of the nets that cross them (``make deep-crossings``), the
  register file's read-back kept with the settings it reads, and the
  condition copies spread along the table's capture strip.
- Its bench adds the trigger outputs held between pulses, test-mode resets
  at the read of address 0 and start ages at two readout ratios, each with a
  bad input.
- Its hand-off views in ``make handoff``, and its section in the integration
  notes.
- CI runs its steps in six lanes side by side (16 minutes at ``582b26d``).

Release 1.3
~~~~~~~~~~~

Release 1.3 is at commit ``e6d0918`` (run release-1.3). It gave **SIGNOFF
PASS** on ``scawtite_trg`` (30 checks, ``lock`` and ``record`` among them),
``scawtite_trg_eco`` (31), ``scawtite_trg_150`` (31), ``scawtite_trg_150_eco``
(31) and ``scawtite_trg_150_lp`` (31).

.. list-table::
   :header-rows: 1

   * - Level
     - Routed DEF
   * - 115 MHz grade
     - ``18aaf08c``, as in release 1.2
   * - 150 MHz grade
     - ``a10c2269``, as in release 1.2
   * - Revision
     - ``078cd7be``, as in release 1.2
   * - Respin
     - ``c6f70462``, as in lp-20 and signoff-lp-1

The figures of the README's table therefore stand. The own checks passed on
every level: frozen 5 of 5, ECO 5 of 5 with ``make equiv-eco``, 150 MHz grade
7 of 7 with ``make equiv-150``, revision 7 of 7 with ``make equiv-revision``,
``make revision-unit``, ``make revision-record`` and ``make mask-changes``,
and respin 10 of 10 with ``make lp-record``, which found only the ring's
registers and those behind them different from the revision's RTL.

Five whole sign-offs side by side do not fit the machine's 47 GB (the four
released levels alone took 40 GB), so ``make signoff`` runs them in two
waves, the four released levels side by side and then the respin. The run
took 80 minutes on 15 cores, and ``make handoff`` then wrote and checked the
views of all five levels in 72 s. An earlier run of the same kind at
``46fb57c`` (release-1.3-a) also passed, but its ``lock`` check was not
applicable, because no locked limits lay beside that checkout, so it is not
counted.

Changes since 1.2:

- A fifth level, ``scawtite_trg_150_lp``: a low-power respin of the 150 MHz
  grade with the revision's function, 114.4 mW at the workload against
  131.3 mW, with the grade's die, ports, pins, pin order, clocks, port timing
  and mean clock arrival (within 50 ps at every corner). Every mask is new.
  The specification's section "Low-power respin of the 150 MHz grade" gives
  the plan, the grade's power by unit and kind, and the levers.
- Its RTL is the revision's patched copies with two patches of its own in
  ``respin/``: clock gates of four registers on the window FIFO, the status
  counts and stamps and the trigger outputs, each enable with its reset, and
  the event line as a ring, with the match vector rotated after the
  condition selects. ``rtl/``, ``model/`` and ``tb/`` stay as released.
- The flow's ``LOW_POWER=1``: synthesis clock gating in banks of four, every
  gate's scan enable on ``scan_en``, a clock tree of buffers and inverters
  with small leaves, built early and padded at its roots to the grade's mean
  arrival, root buffers on fanout trees, the thread bank's gates spread, and
  routed slack recovery. The released levels' layouts are unchanged.
- Its own checks (``make lp-checks``, with bad inputs): the power table by
  unit and kind, the scan enable of every gate, the mean clock arrival
  against the grade's, and the grade's checks on its layout. Also its record
  against the revision's RTL (``make lp-record``), the trigger outputs' unit
  simulation (``make lp-unit`` and ``lp-unit-mutant``), clock tree trials
  (``make lp-cts-trial``) and the steps of the first attempt (``make
  lp-step1-route`` to ``lp-step3-route``).
- Its hand-off views (``build/handoff/grade150lp``), integration notes with
  its power, mean clock arrivals and clock gates, CI steps, and design review
  rows L1 to L4.

After the release
^^^^^^^^^^^^^^^^^

Later commits up to ``7186139`` change documents and add two probes of
synthesis (``make gating-probe`` and ``make gating-probe-design``, at
``04daa52``). The probes trace the enable registers that the respin leaves
ungated to the reset synchronizer's test bypass (the run record *Low-power
respin of the 150 MHz grade*, section "Enable registers left ungated"). No
input of a level changed. CI passed in a clean clone at ``cb1aa4c`` and again
at ``00cf15e``, with the probes.

Commits after ``7186139`` add the deep-history derivative in files of its
own (``deep/``, ``flow/deep/``, ``designs/scawtite_trg_deep.json``, its
sign-off configuration, checks and records). They also change
``tests/cases/reset_cut.py`` and ``flow/flow.mk`` outside any level's stage
inputs, and the flow scripts that the derivative's second pass changed
(``flow/flow.mk``, ``global_place_done.tcl``, ``cts_repair.tcl`` and
``detail_place_start.tcl``), with every new setting off for the released
levels. ``rtl/``, ``model/`` and ``tb/`` are as at ``e6d0918``. In a clean
clone at ``4b47ed6`` with ``build/`` empty, ``make routed-def routed-def-150
lp-routed-def revision eco`` rebuilt the routed DEFs of release 1.3 byte for
byte (``18aaf08c``, ``a10c2269``, ``078cd7be`` and ``c6f70462``, and the
ECO's ``6_final.def`` is ``9a2fc43f``), as it did at ``86946c8`` and
``4be1c31``. The commits after ``4b47ed6`` change only the derivative's own
placement hook and records. No sign-off of the released levels was run
again. CI passed in a clean clone at ``73b7b42``, with the derivative's
steps, and again at ``db6744b``.

Release 1.2
~~~~~~~~~~~

Release 1.2 was at commit ``b79eac6`` (run release-1.2). It gave **SIGNOFF
PASS** on ``scawtite_trg`` (30 checks, ``record`` among them),
``scawtite_trg_eco`` (31), ``scawtite_trg_150`` (31) and
``scawtite_trg_150_eco`` (31). The routed DEFs of the 115 MHz grade, the
150 MHz grade and the revision were byte for byte those of release 1.1 and of
run rev-1 (``18aaf08c``, ``a10c2269`` and ``078cd7be``), so the figures of
the table stand. The own checks passed on every level: frozen 5 of 5, ECO 5
of 5 with ``make equiv-eco``, 150 MHz grade 7 of 7 with ``make equiv-150``,
and revision 7 of 7 with ``make equiv-revision``, ``make revision-unit``,
``make revision-record``, which found exactly the five changed buses
different from the released RTL, and ``make mask-changes``, which found
Metal1 to Metal5 and Via1 to Via4 changed and every base layer, TopVia1 and
TopMetal1 unchanged. ``make signoff`` took 88 minutes on 15 cores, with four
whole sign-offs side by side, and ``make handoff`` then wrote and checked the
views of all four levels in 2 minutes. CI in a clean clone passed at the same
commit. An earlier release run at ``d35cf12`` was stopped by a shutdown of
the machine during its own checks and is not counted.

Changes since 1.1:

- A fourth level, ``scawtite_trg_150_eco``: a metal-only revision of the
  150 MHz grade in which ``DROP_QUEUE``, ``DROP_REPLACED`` and ``DROP_STALE``
  stop at ``0xFFFF`` until their resets, built from nine of the grade's spare
  gates by a script on its routed database. No cell is added, moved, resized
  or removed. Metal1 to Metal5 and Via1 to Via4 change, and sign-off's
  ``frozen`` check holds the base layers, pins, pin order and outline to the
  grade's. The interface specification gives the registers' behaviour by
  level, and the specification's section "Metal-only revision of the 150 MHz
  grade" gives the logic, the spares and the timing.
- The RTL, model and bench changes are patches in ``eco/saturate/``, applied
  to copies in ``build/``. The patched bench adds a saturation run through
  the ports, and ``make revision-unit`` saturates the stale count in a
  simulation of the window manager alone.
- The revision's own checks, its hand-off views
  (``build/handoff/grade150eco``), the mask comparison and the spare use
  tables in the integration notes, its CI steps, and design review rows R1
  to R4.

Release 1.1
~~~~~~~~~~~

Release 1.1 was at commit ``c322dd2`` (run release-1.1). It gave **SIGNOFF
PASS** on ``scawtite_trg`` (30 checks, ``record`` among them),
``scawtite_trg_eco`` (31, ``record`` and ``frozen`` among them) and
``scawtite_trg_150`` (31, ``record`` and ``frozen`` among them). The 115 MHz
grade's routed DEF and the 150 MHz grade's were byte for byte those of
release 1.0.1 and of run g150-8, so the figures of the table stand. Release
1.2 found the same files again (``18aaf08c`` and ``a10c2269``). The own
checks passed on every level (frozen 5 of 5, ECO 5 of 5 with ``make
equiv-eco``, 150 MHz grade 7 of 7 with ``make equiv-150``), and ``make
handoff`` then wrote and checked the views of all three levels in 72 s. The
run took 45 minutes on 15 cores. CI in a clean clone passed at ``8f6d162``.

Changes since 1.0.1:

- A third level, ``scawtite_trg_150``: the same RTL with every functional
  clock scaled by 150/115 (6.666, 13.332 and 7.667 ns), on the updated kit
  from synthesis on, held by sign-off's ``frozen`` check to the 115 MHz
  grade's outline, ports, pin places and pin order. Its plan is the
  specification's section "The 150 MHz grade". The sign-off of release
  1.0.1's layouts at its clocks missed by 0.669 ns (0.732 ns on the updated
  kit), on the readout clock first (the run record *150 MHz grade*).
- The functional constraints take each grade's periods from the environment
  or Tcl variables, with the 115 MHz values as defaults, and ``make
  GRADE=150`` (or any flow target with ``-150``) builds the grade in its own
  folder. The 115 MHz grade's routed layout is unchanged, byte for byte.
- For the grade: synthesis at a 10% late derate and high effort, wide
  enables built as trees through synthesis's inverter trees and kept from
  repair, hold buffers spread while legalized, shift-mode hold repaired on
  the routed layout, and 224 spare cells for a later metal-only ECO, listed
  in the integration notes.
- The grade's own checks (``make grade-checks``, with bad inputs), its
  hand-off views (``build/handoff/grade150``, timing models and SDC at its
  clocks), its CI steps, and design review rows G to I.
- Bench runs at the readout limit of the grade: 7.732 ns passes, and
  7.733 ns fails at its start.
- The routed repair bars the updated kit's cells where the kit update
  applies.

Release 1.0.1
~~~~~~~~~~~~~

Release 1.0.1 is at commit ``7ba6ab7`` (run release-1.0.1). It gave
**SIGNOFF PASS** on ``scawtite_trg`` (30 checks, ``record`` among them),
whose layout is that of route-19, and on ``scawtite_trg_eco`` (31,
``record`` and ``frozen`` among them), whose layout is that of eco-3, with the
figures of the README's table. Its 115 MHz routed DEF is ``18aaf08c``, the
file that releases 1.1 to 1.3 found again byte for byte. The own checks
passed on both: frozen 5 of 5,
and ECO 5 of 5, now with the scan shift and four-state reset simulations,
and ``make equiv-eco``. The frozen level's coverage (99.6% of lines, 96.9% of
branches) and mutants (29 of 30, 19 of 20 in control logic) in the table come
from this run. The run took 41 minutes on 15 cores. The commits directly
after it changed documents only.

Changes since 1.0:

- The interface specification states the readout clock requirement, a
  readout period of at most 1.16 sample periods, and what the block does
  outside it (section Readout clock). The specification derives the stale
  limit from both periods (section Memories and windows). The chip
  integration notes carry the requirement.
- The bench takes the readout period from ``+readout_period_ns`` (default
  10 ns), fails a run at its start when the clocks break the requirement,
  and computes every bound that rests on the clock ratio from both periods.
  All eleven runs pass at 6.666 / 13.332 / 7.667 ns. At 6.666 / 13.332 /
  10 ns every run fails at its start, where the bench of 1.0 failed six of
  eleven on flagged beats (the run record *Testbench at other clocks*).
  ``make bench``, ``make bench-scaled`` and ``make bench-clocks-bad`` run
  them. The bench passes at 1.150 sample periods (nominal, and every clock
  x 115/150) and at 1.160, and fails at its start above 1.16 (run at 1.500).
- Mutant 26 is caught by queue bursts in ``+test=queue_full``. Mutant 105
  got a sweep of sample resets across the read of history address 0 in
  ``+test=reset_sample`` and still survives, with its reason.
- The interface specification states that a descriptor which would be the
  fifth on its way to the readout side waits in the queue (section Queue).
- The ECO level's own checks include the scan shift simulation through every
  chain, after a trace that holds its chains to the frozen chain file, and
  the four-state reset simulation, each with a bad input.
- The run record *Kit update ECO* gives each ECO run a section of its own.

Release 1.0
~~~~~~~~~~~

Release 1.0 was at commit ``c13dc9c`` (run release-1.0). It gave **SIGNOFF
PASS** on ``scawtite_trg`` (30 checks, ``record`` among them, so its figures
equal signoff-5's within 2%) and on ``scawtite_trg_eco`` (31, ``record`` and
``frozen`` among them). The own checks passed on both (frozen 5 of 5, ECO 3
of 3, and ``make equiv-eco``). The run took 38 minutes on 15 cores.
