Runs
====

Setup slack is at the slow corner and hold slack at the fast corner, in ns,
from the flow's own timing unless the stage says sign-off. Slack that is met
is given as the worst slack with a plus sign, and TNS is then 0. Overflow is
global routing's hard overflow. Area is standard-cell area without fill.

.. list-table::
   :header-rows: 1
   :widths: 12 9 14 20 7 9 9 7 13 10

   * - Run
     - Commit
     - Stage reached
     - Setup WNS (sample, readout, lite)
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Cells, area
     - Record
   * - synth-8
     - ``56fbcb9``
     - synthesis, ``THREADS`` = 8
     - met in the estimate
     - 0
     -
     -
     -
     - 25,122
     - `first_synthesis <first_synthesis.rst>`_
   * - synth-10 to 12
     - ``56fbcb9``
     - synthesis
     - met in the estimate
     - 0
     -
     -
     -
     - 28,385 to 30,799
     - `first_synthesis <first_synthesis.rst>`_
   * - place-8
     - ``56fbcb9``
     - global placement, ideal clocks
     - +1.75, +1.43, +4.17
     - 0
     -
     -
     -
     - 25,122, 52.00% start
     -
   * - grid
     - ``56fbcb9``
     - floorplan
     -
     -
     -
     -
     -
     -
     - `grid_metal5 <grid_metal5.rst>`_
   * - route-12a
     - ``ba13b0b``
     - detailed route, extracted
     - +1.71, +0.92, +3.58
     - 0
     - +0.15
     - 0
     - 0
     - 43,330, 54.8%
     - `clock_trees <clock_trees.rst>`_, `route_repair <route_repair.rst>`_
   * - signoff-1
     - ``ba13b0b``
     - whole sign-off (sign-off timing)
     - +0.909 (worst of all)
     - 0
     - +0.016
     - 0
     - 0 (router)
     - 43,330
     - `first_signoff <first_signoff.rst>`_
   * - route-12b
     - ``cb7c8ce``
     - detailed route, extracted
     - +2.12, +1.52, +3.22
     - 0
     - +0.15
     - 0
     - 0
     - 43,157, 877,961 um2
     -
   * - signoff-2
     - ``cb7c8ce``
     - whole sign-off: 27 pass; clocks, electrical, record fail
     - +1.467 (worst of all)
     - 0
     - +0.047
     - 0
     - 0 (DRC deck, LVS clean)
     - 43,157
     - `slew_trial <slew_trial.rst>`_
   * - slew-trial
     - ``cb7c8ce`` with two settings changed
     - detailed route; sign-off slack, electrical, clocks
     - +2.05, +1.28, +3.38
     - 0
     - -0.065 (shift)
     - 0
     - 0 (router)
     - 43,066, 879,300 um2
     - `slew_trial <slew_trial.rst>`_
   * - signoff-3
     - ``747126f``, layout of ``cb7c8ce``
     - whole sign-off, with ``--record``: SIGNOFF OPEN, 28 pass, clocks and electrical on the pending list
     - +1.467 (worst of all)
     - 0
     - +0.047
     - 0
     - 0 (DRC deck, LVS clean)
     - 43,157
     - `mutants <mutants.rst>`_
   * - route-13a
     - before ``1dd852c``
     - global route failed (975 nets into the gap between the pairs)
     -
     -
     -
     - failed
     -
     -
     - `closure <closure.rst>`_
   * - route-13b
     - before ``1dd852c``
     - global route failed (1,097 nets into the strip north of the columns)
     -
     -
     -
     - failed
     -
     -
     - `closure <closure.rst>`_
   * - route-14
     - before ``1dd852c``
     - detailed route; sign-off slack, electrical, clocks
     - +1.531 (worst of all, sign-off)
     - 0
     - -0.035 (shift, sign-off)
     - 0
     - 0 (router)
     - 42,880
     - `closure <closure.rst>`_
   * - route-15
     - before ``1dd852c``
     - detailed route; sign-off slack, electrical, clocks
     - +0.977 (worst of all, sign-off)
     - 0
     - +0.003 (sign-off)
     - 0
     - 0 (router)
     -
     - `closure <closure.rst>`_
   * - route-16
     - before ``1dd852c``
     - detailed route; sign-off slack, electrical, clocks
     - +1.588 (worst of all, sign-off)
     - 0
     - +0.019 (sign-off)
     - 0
     - 0 (router)
     - 42,902, 879,911 um2
     - `closure <closure.rst>`_
   * - route-17
     - ``d3b9279``
     - detailed route; sign-off slack, electrical, clocks
     - +1.580 (worst of all, sign-off)
     - 0
     - +0.040 (sign-off)
     - 0
     - 0 (router)
     -
     - `closure <closure.rst>`_
   * - route-18
     - between ``d3b9279`` and ``522a570``
     - detailed route
     - +1.487 (router, worst of all)
     - 0
     - +0.057 (router)
     - 0
     - 0 (router)
     -
     - `closure <closure.rst>`_
   * - route-19
     - ``a6c6f4d``
     - detailed route; sign-off slack, electrical, clocks
     - +1.97, +1.51, +2.21; sign-off +1.594 (worst of all)
     - 0
     - +0.010 (router); sign-off +0.027
     - 0
     - 0 (router)
     - 43,170, 881,325 um2
     - `closure <closure.rst>`_, `cell_growth <cell_growth.rst>`_
   * - signoff-4
     - ``a6c6f4d``, layout of route-19
     - ``make signoff``: 29 checks pass, ``record`` fails (wire length and excepted endpoints moved from signoff-3's); own checks pass
     - +1.594 (worst of all)
     - 0
     - +0.027
     - 0
     - 0 (DRC deck, LVS clean)
     - 43,170
     - `closure <closure.rst>`_
   * - signoff-5
     - ``d9edb9c``, layout of route-19
     - whole sign-off with ``--record``: **SIGNOFF PASS**, 29 pass, ``runs/signoff.csv`` written
     - +1.594 (worst of all)
     - 0
     - +0.027
     - 0
     - 0 (DRC deck, LVS clean)
     - 43,170, 881,320 um2
     - `closure <closure.rst>`_
   * - eco-1
     - ``f478314``, frozen layout of route-12b
     - ``make eco`` and the whole sign-off of ``scawtite_trg_eco``: ``clocks`` failed (12 pins at 169 ps at typical), ``record`` had no row
     -
     - 0
     -
     - 0
     - 0 (DRC deck, LVS clean)
     -
     - `eco <eco.rst>`_
   * - eco-2
     - ``eb5c0de``, frozen layout of route-12b
     - ``make eco`` with clock leaves sized; whole sign-off: all pass but ``record``
     - sign-off +1.462
     - 0
     - +0.043 (shift)
     - 0
     - 0 (DRC deck, LVS clean)
     - 8,676 cells added
     - `eco <eco.rst>`_
   * - eco-3
     - ``f4ff83e``, frozen layout of route-19
     - ``make eco``, then the whole sign-off of ``scawtite_trg_eco`` with ``--record``: **SIGNOFF PASS**, 30 pass
     - +1.451 (worst of all, sign-off)
     - 0
     - +0.032
     - 0
     - 0 (DRC deck, LVS clean)
     - 52,443, 949,102 um2
     - `eco <eco.rst>`_
   * - release-1.0
     - ``c13dc9c``, clean checkout, ``build/`` empty
     - ``make signoff``: both levels rebuilt from the RTL; **SIGNOFF PASS** on ``scawtite_trg`` (30 pass) and ``scawtite_trg_eco`` (31 pass), own checks pass; 38 minutes
     - +1.594 frozen, +1.451 ECO
     - 0
     - +0.027 frozen, +0.032 ECO
     - 0
     - 0 (DRC deck, LVS clean)
     - 43,170 and 52,443
     - `closure <closure.rst>`_, `eco <eco.rst>`_
   * - bench-clk-0 to 5
     - ``e024ad0`` (bench-clk-0), ``9bf281d``
     - testbench alone at other clock periods; the readout clock requirement fails a run at its start
     -
     -
     -
     -
     -
     -
     - `bench_clocks <bench_clocks.rst>`_
   * - release-1.0.1
     - ``7ba6ab7``, clean checkout, ``build/`` empty
     - ``make signoff``: both levels rebuilt from the RTL; **SIGNOFF PASS** on ``scawtite_trg`` (30 pass) and ``scawtite_trg_eco`` (31 pass), own checks pass (5 and 5, the ECO's with scan shift and reset simulation), mutants 29 of 30 and 19 of 20; 41 minutes
     - +1.594 frozen, +1.451 ECO
     - 0
     - +0.027 frozen, +0.032 ECO
     - 0
     - 0 (DRC deck, LVS clean)
     - 43,170 and 52,443
     - `mutants <mutants.rst>`_, `bench_clocks <bench_clocks.rst>`_
   * - grade-read-1, grade-read-2
     - constraints of ``5bb98b0``, layouts of release 1.0.1
     - sign-off timing of route-19 and eco-3 at the 150 MHz grade's clocks
     - sign-off -0.669, -0.732 (readout)
     - -16.44, -20.47
     -
     -
     -
     -
     - `grade_150 <grade_150.rst>`_
   * - g150-1 to g150-4
     - between ``5bb98b0`` and ``6753bc1``
     - 150 MHz grade laid out from the 115 MHz grade's netlist by mistake; decided nothing
     - sign-off -0.026 to +0.120
     -
     - -0.041 to +0.043
     -
     -
     -
     - `grade_150 <grade_150.rst>`_
   * - g150-5
     - ``6753bc1``, synthesis at the constraints' derate
     - 150 MHz grade routed; sign-off slack
     - +0.39, +0.07, +0.99; sign-off +0.093
     - 0
     - +0.060; sign-off +0.032
     -
     - 0 (router)
     - 49,684
     - `grade_150 <grade_150.rst>`_
   * - g150-6
     - ``de09043``
     - 150 MHz grade routed; whole sign-off signoff-150-1: 27 pass, ``power``, ``ir``, ``goals``, ``record`` failed
     - +0.40, +0.11, +0.66; sign-off +0.103
     - 0
     - +0.070; sign-off +0.041
     - 1,861 tracks at global route
     - 0 (DRC deck, LVS clean)
     - 48,132, 922,305 um2
     - `grade_150 <grade_150.rst>`_
   * - g150-7
     - ``8f21571``
     - tree nets kept; whole sign-off signoff-150-2 with ``--record``: 29 pass, ``electrical`` failed (fanout); own checks: banned cell, density 70.5%
     - +0.35, +0.09, +1.36; sign-off +0.092
     - 0
     - +0.080; sign-off +0.029
     -
     - 0 (DRC deck, LVS clean)
     - 47,642, 930,433 um2
     - `grade_150 <grade_150.rst>`_
   * - g150-8
     - ``7fabcef``
     - tree nets over eight loads free, hold buffers padded; whole sign-off signoff-150-3 with ``--record``: **SIGNOFF PASS**, 30 pass; own checks 7 of 7, bad inputs 5 of 5
     - +0.28, +0.07, +1.01; sign-off +0.074
     - 0
     - +0.080; sign-off +0.037
     -
     - 0 (DRC deck, LVS clean)
     - 47,833, 932,874 um2
     - `grade_150 <grade_150.rst>`_
   * - release-1.1
     - ``c322dd2``, clean checkout, ``build/`` empty
     - ``make signoff``: all three levels rebuilt from the RTL, routed DEFs equal to release-1.0.1's and g150-8's; **SIGNOFF PASS** on ``scawtite_trg`` (30 pass), ``scawtite_trg_eco`` (31) and ``scawtite_trg_150`` (31), own checks pass (5, 5 and 7); ``make handoff`` of all three levels; 45 minutes
     - +1.594 frozen, +1.451 ECO, +0.074 150 MHz
     - 0
     - +0.027 frozen, +0.032 ECO, +0.037 150 MHz
     - 0
     - 0 (DRC deck, LVS clean)
     - 43,170, 52,443 and 47,833
     - `grade_150 <grade_150.rst>`_
   * - rev-1
     - ``42898f0``
     - revision: nine spares rewired on the grade's routed database, 28 nets rerouted incrementally, detailed route 0 violations
     - +0.075 (stale enable +0.240 at 7.667)
     - 0
     - +0.060
     - 0
     - 0
     - 47,833, 932,874 um2
     - `eco_150 <eco_150.rst>`_
   * - signoff-rev-1
     - ``42898f0``
     - sign-off of rev-1 with the released bench: 30 pass, ``record`` fails (no row yet)
     - sign-off +0.074
     - 0
     - sign-off +0.037
     -
     - 0 (DRC deck, LVS clean)
     - 47,833
     - `eco_150 <eco_150.rst>`_
   * - rev-record-1
     - ``91877c8``
     - ``equiv`` and ``rtl`` of rev-1 against the released RTL: fail on exactly the five buses (80 registers), as they must
     -
     -
     -
     -
     -
     -
     - `eco_150 <eco_150.rst>`_
   * - signoff-rev-2
     - ``d07d761``
     - sign-off of rev-1 with the patched bench and ``--record``: **SIGNOFF PASS** on ``scawtite_trg_150_eco`` (30 pass)
     - sign-off +0.074
     - 0
     - sign-off +0.037
     -
     - 0 (DRC deck, LVS clean)
     - 47,833, 932,874 um2
     - `eco_150 <eco_150.rst>`_
   * - release-1.2-stopped
     - ``d35cf12``, clean checkout, ``build/`` empty
     - ``make signoff`` of all four levels; stopped by a shutdown of the machine during the own checks, after the four sign-offs had passed; not counted
     -
     -
     -
     -
     -
     -
     - `eco_150 <eco_150.rst>`_
   * - release-1.2
     - ``b79eac6``, clean checkout, ``build/`` empty
     - ``make signoff``: all four levels rebuilt from the RTL, routed DEFs equal to release-1.1's and rev-1's; **SIGNOFF PASS** on ``scawtite_trg`` (30 pass), ``scawtite_trg_eco`` (31), ``scawtite_trg_150`` (31) and ``scawtite_trg_150_eco`` (31), own checks pass (5, 5, 7 and 7, with the revision's unit simulation, record and mask comparison); 88 minutes; ``make handoff`` of all four levels in 2 minutes
     - +1.594 frozen, +1.451 ECO, +0.074 150 MHz, +0.074 revision
     - 0
     - +0.027 frozen, +0.032 ECO, +0.037 150 MHz, +0.037 revision
     - 0
     - 0 (DRC deck, LVS clean)
     - 43,170, 52,443, 47,833 and 47,833
     - `eco_150 <eco_150.rst>`_
   * - power-150
     - ``c783e3d``
     - sign-off ``power`` of the grade's routed layout, 131.31 mW
     -
     -
     -
     -
     -
     -
     - `lp_150 <lp_150.rst>`_
   * - lp-1 to lp-6
     - uncommitted, then ``3c5c55c``
     - the respin's first attempt: clock gates, tree and drive; sign-off ``slack`` and ``power``, 125.2 to 120.7 mW; mean clock arrival 0.09 to 0.52 ns late
     - sign-off +0.031 to +0.145
     - 0
     - sign-off -0.027 (lp-4, shift) to +0.099
     -
     -
     -
     - `lp_150 <lp_150.rst>`_
   * - lp-step1 to lp-step3
     - ``659f977`` and later settings of lp-12 (lp-steps-1)
     - the first attempt's steps: 122.39, 122.59, 122.30 mW
     - sign-off +0.095, +0.144, +0.145
     - 0
     - sign-off +0.047, +0.085, +0.084
     -
     -
     -
     - `lp_150 <lp_150.rst>`_
   * - lp-7 to lp-13
     - ``3c5c55c`` to ``ed28951``
     - the event line as a ring: 115.2 to 118.1 mW; arrival met in lp-10 only; lp-12 a whole sign-off stopped after timing (setup -0.062, one slew)
     - sign-off -0.062 (lp-12) to +0.145
     - 
     - sign-off +0.094 to +0.099
     -
     -
     -
     - `lp_150 <lp_150.rst>`_
   * - lp-14, lp-15
     - ``ed28951`` before its last settings
     - 115.69 and 115.01 mW, arrival met; densest bin 77.6% and 73.5%
     - sign-off +0.082, +0.111
     - 0
     - sign-off +0.067, +0.078
     -
     -
     -
     - `lp_150 <lp_150.rst>`_
   * - lp-16
     - ``ed28951``
     - ``make lp-route``: 114.82 mW, ``slack``, ``electrical`` and ``clocks`` pass, densest bin 68.8%; mean clock arrival missed by 47 ps (``clk_sample`` +97 ps)
     - sign-off +0.112
     - 0
     - sign-off +0.078
     -
     -
     - 47,801
     - `lp_150 <lp_150.rst>`_
   * - lp-17, lp-18
     - ``6d3d73d`` with a tree of ``sg13g2_buf_16`` and leaves of ``sg13g2_buf_8`` on the command line
     - the sample tree 0.1 ns earlier; lp-17 setup -0.161 (``history[2]`` read, 929 of 1,082 readout registers behind a branch buffer), arrival met (48.4 ps); lp-18 119.83 mW, arrival missed (59.4 ps, ``clk_sample`` fast)
     - sign-off -0.161 (lp-17), +0.079 (lp-18)
     -
     - sign-off +0.093 (lp-18)
     -
     -
     -
     - `lp_150 <lp_150.rst>`_
   * - lp-19
     - ``9de6007`` before its last padding step
     - inverters beside the buffers in the tree, leaves of ``sg13g2_buf_2`` or ``_4``, whole root buffers: 114.29 mW, arrival met (35.2 ps), densest bin 67.1%
     - sign-off +0.091
     - 0
     - sign-off +0.085
     -
     -
     -
     - `lp_150 <lp_150.rst>`_
   * - lp-20
     - ``9de6007``
     - ``make lp-route``, routed DEF ``c6f70462``: 114.37 mW, arrival met (28.9 ps), densest bin 64.7%; own checks 10 of 10
     - sign-off +0.184
     - 0
     - sign-off +0.094
     -
     -
     - 47,915
     - `lp_150 <lp_150.rst>`_
   * - signoff-lp-1
     - ``9de6007``, layout of lp-20
     - whole sign-off of ``scawtite_trg_150_lp``: **SIGNOFF PASS**, 30 checks, figures recorded; mutants 29 of 30 and 18 of 20, coverage 99.6% and 97.0%
     - +0.184
     - 0
     - +0.094
     - 0
     - 0 (DRC deck, LVS clean)
     - 47,915
     - `lp_150 <lp_150.rst>`_
   * - lp-steps-2
     - ``46fb57c``
     - the first attempt's steps in the final flow: 122.54, 121.95, 121.70 mW
     - sign-off +0.080, +0.094, +0.094
     - 0
     - sign-off +0.036, +0.085, +0.086
     -
     -
     -
     - `lp_150 <lp_150.rst>`_
   * - release-1.3-a
     - ``46fb57c``, clean checkout outside the project's folder, ``build/`` empty
     - ``make signoff``: all five levels rebuilt from the RTL, routed DEFs ``18aaf08c``, ``a10c2269``, ``078cd7be`` and ``c6f70462`` as before; **SIGNOFF PASS** on all five, but ``lock`` not applicable, since no locked limits lay beside that checkout, so the run does not count as the release; own checks pass (5, 5, 7, 7 and 10); 77 minutes
     - as signoff-5, eco-3, signoff-150-3, signoff-rev-2 and signoff-lp-1
     - 0
     - likewise
     - 0
     - 0
     -
     - `lp_150 <lp_150.rst>`_
   * - release-1.3
     - ``e6d0918``, clean checkout, ``build/`` empty
     - ``make signoff``: all five levels rebuilt from the RTL, routed DEFs ``18aaf08c``, ``a10c2269``, ``078cd7be`` and ``c6f70462`` as release-1.2 and lp-20; **SIGNOFF PASS** on ``scawtite_trg`` (30 pass, ``lock`` and ``record`` among them), ``scawtite_trg_eco`` (31), ``scawtite_trg_150`` (31), ``scawtite_trg_150_eco`` (31) and ``scawtite_trg_150_lp`` (31); own checks pass (5, 5, 7, 7 and 10, with the revision's unit simulation, record and mask comparison and the respin's record); two waves, 80 minutes; ``make handoff`` of all five levels in 72 s
     - +1.594 frozen, +1.451 ECO, +0.074 150 MHz, +0.074 revision, +0.184 respin
     - 0
     - +0.027 frozen, +0.032 ECO, +0.037 150 MHz, +0.037 revision, +0.094 respin
     - 0
     - 0 (DRC deck, LVS clean)
     - 43,170, 52,443, 47,833, 47,833 and 47,915
     - `lp_150 <lp_150.rst>`_
   * - deep-synth-1
     - ``cb82cbb``
     - synthesis of the deep-history derivative; outline derived: die 3,439.80 x 1,719.90 um, core 3,408.96 x 1,697.22 um, 52.00%
     - -0.06 in the estimate (``clk_sample``)
     -
     -
     -
     -
     - 33,306, 802,291 um2 with flops at scan area
     - `deep <deep.rst>`_
   * - bench-deep-1
     - ``e544ca3``
     - the derivative's 12 runs at 6.666 and 10.0 ns pass, ``stale_windows`` 0; at 11.998 ns pass; at 12.0 ns fail at the start; the grade's released workload at its clocks: ``DROP_STALE`` 6
     -
     -
     -
     -
     -
     -
     - `deep <deep.rst>`_
   * - deep-place-nr
     - ``e792179`` with the placement regions left out
     - global placement of the derivative without regions
     - -3.78, +0.85, -1.65
     - -332.8
     -
     -
     -
     -
     - `deep <deep.rst>`_
   * - deep-1
     - ``1c8b190``
     - the derivative to GDS, routed DEF ``245f0b39``; placed -2.25 / -1.01 ns (``clk_sample``, global / detailed placement); own checks 8 of 9, densest bin 89.3%
     - +0.36 at global route, +0.29 at finish
     - 0
     - shift +0.101 after its repair
     - 8,053
     - 0
     - 49,766
     - `deep <deep.rst>`_
   * - signoff-deep-1
     - ``e2589b5``, layout of deep-1
     - whole sign-off of ``scawtite_trg_deep``: **SIGNOFF FAIL**, 29 passed, ``frozen`` stopped (start of the grade's pins alone), ``record`` had no row
     - +0.063
     - 0
     - +0.097
     -
     - 0 (DRC deck, LVS clean)
     - 49,905 placed
     - `deep <deep.rst>`_
   * - signoff-deep-2
     - ``e792179``, layout of deep-1
     - whole sign-off with ``--record``: **SIGNOFF OPEN**, not signed off; 29 passed, ``frozen`` open (``tool:`` row); 136.45 mW, IR drop 0.69%, mutants 29 of 30 and 18 of 20, coverage 99.6% and 97.6%
     - +0.063
     - 0
     - +0.097
     -
     - 0 (DRC deck, LVS clean)
     - 49,905 placed
     - `deep <deep.rst>`_
   * - deep-place-repair
     - ``e49df5a``
     - the derivative with setup repaired after detailed placement; routed DEF ``e55a88ef``; placed +0.146 / +0.749 / +0.550 ns; densest bin 85.7%
     - +0.37 at global route, +0.21 at finish
     - 0
     -
     - 6,471
     - 0
     -
     - `deep <deep.rst>`_
   * - signoff-deep-3
     - ``a6af676``, layout of deep-place-repair
     - whole sign-off: **SIGNOFF FAIL**, 30 passed (``frozen`` among them), ``electrical`` failed (slew 1.706 ns on a fanout tree's net); 135.62 mW
     - +0.097
     - 0
     - +0.097
     -
     - 0 (DRC deck, LVS clean)
     -
     - `deep <deep.rst>`_
   * - deep-respread
     - ``86946c8``
     - the derivative spread again without regions; routed DEF ``412025da``; placed +0.349 / +1.465 / +1.175 ns; densest bin 65.0%; floorplan check failed 1,228 items, not taken
     - +0.51 at global route, +0.23 at finish
     - 0
     -
     - 5,469
     - 0
     -
     - `deep <deep.rst>`_
   * - signoff-deep-4
     - ``86946c8``, layout of deep-respread
     - whole sign-off with ``--record``: **SIGNOFF PASS**, 30 passed; not taken (floorplan check fails), figures not committed; 134.02 mW
     - +0.094
     - 0
     - +0.095
     -
     - 0 (DRC deck, LVS clean)
     -
     - `deep <deep.rst>`_
   * - deep-loose
     - ``4b47ed6``
     - the derivative spread again in looser regions; routed DEF ``8be0f1b0``; placed +0.247 / +1.379 / +1.329 ns; densest bin 69.5%
     - +0.29 at global route, +0.33 at finish
     - 0
     -
     - 4,780
     - 0
     -
     - `deep <deep.rst>`_
   * - signoff-deep-5
     - ``4b47ed6``, layout of deep-loose
     - whole sign-off with ``--record``: **SIGNOFF FAIL**, 29 passed, ``electrical`` failed (slew 1.713 ns behind ``scan_mode``); figures not committed; 136.04 mW
     - +0.141
     - 0
     - +0.096
     -
     - 0 (DRC deck, LVS clean)
     -
     - `deep <deep.rst>`_
   * - deep-2
     - ``6cc6d2a``
     - the derivative with its test nets repaired and repeaters on wires over 700 um; routed DEF ``9710af3f``; placed +0.227 / +1.572 / +1.321 ns; own checks 8 of 8, densest bin 69.999%
     - +0.42 at global route, +0.40 at finish
     - 0
     -
     - 5,026
     - 0
     - 50,747 placed
     - `deep <deep.rst>`_
   * - signoff-deep-6
     - ``6cc6d2a``, layout of deep-2
     - whole sign-off with ``--record``: **SIGNOFF PASS**, 30 passed; 135.79 mW, IR drop 0.53%, mutants 29 of 30 and 18 of 20, coverage 99.6% and 97.6%; not released
     - +0.300
     - 0
     - +0.097
     -
     - 0 (DRC deck, LVS clean)
     - 50,747 placed, 968,998 um2
     - `deep <deep.rst>`_
   * - signoff-deep-7
     - ``c71b353``, layout of deep-2
     - whole sign-off without ``--record``, at ``-j 4``: **SIGNOFF PASS**, 31 passed, ``record`` 19 of 19 against signoff-deep-6; the derivative's hand-off views written from it (61 files)
     - +0.300
     - 0
     - +0.097
     -
     - 0 (DRC deck, LVS clean)
     - 50,747 placed
     - `deep <deep.rst>`_
   * - deep-crossings-2
     - ``c71b353``, layout of deep-2
     - count of nets across the gaps and the junction (``make deep-crossings``): up to 182 nets against a capacity of 142 in a half gap, 846 against 861 at the junction
     -
     -
     -
     - 5,026
     -
     -
     - `deep <deep.rst>`_
   * - deep-fp-gaps, -read-back, -cones, -strip, -gray, -cones-copies, -queue, -cones-queue
     - trial builds from ``c71b353``
     - floorplan attempts to global route; overflow 1,896, 453, 4,503, 5,267, 2,104, 1,297, 5,413 and 5,712 tracks after the repairs; densest bin over 70% in ``gaps``, ``read-back``, ``strip``, ``gray`` and ``cones-copies``
     - +0.29, +0.41, +0.45, -0.30, +0.30, +0.37, +0.16, +0.39 at global route
     -
     -
     - see Stage reached
     -
     -
     - `deep <deep.rst>`_
   * - deep-3
     - ``d22d13e``
     - the derivative with gaps of 55, 68, 80 and 62 um, the read-back select kept with the settings and the condition copies spread; routed DEF ``c47de6a0`` (the same from an empty ``build/`` at ``1cbecc9``); placed +0.264 / +1.358 / +1.174 ns; own checks 8 of 8, densest bin 67.5%
     - +0.32 at global route, +0.33 at finish
     - 0
     -
     - 756 (664 after the repairs)
     - 0
     - 51,073 instances
     - `deep <deep.rst>`_
   * - bench-deep-2
     - ``937d0f0`` (``1eb4c8a`` on its branch)
     - the derivative's bench with trigger outputs held between pulses, test-mode resets at the read of address 0 and start ages at r = 1.5 and 1.8; mutants 29 of 30 and 20 of 20 (``--only lock,design,bench,mutants,coverage``), coverage 99.57% and 97.64%; each new check fails on its bad input
     -
     -
     -
     -
     -
     -
     - `deep <deep.rst>`_
   * - signoff-deep-8
     - ``d22d13e``, layout of deep-3
     - whole sign-off without ``--record``: stopped by the kernel for memory after 25 checks had passed (one process at 19 GB beside other runs); no verdict
     -
     -
     -
     -
     -
     -
     - `deep <deep.rst>`_
   * - signoff-deep-9
     - ``1cbecc9``, layout of deep-3 rebuilt from an empty ``build/``
     - whole sign-off with ``--record``: **SIGNOFF PASS**, 30 passed; 136.31 mW, IR drop 0.26%, mutants 29 of 30 and 20 of 20, coverage 99.6% and 97.6%; worst setup on a condition copy's path
     - +0.044
     - 0
     - +0.097
     - 756
     - 0 (DRC deck, LVS clean)
     - 51,071 placed, 969,506 um2
     - `deep <deep.rst>`_
   * - release-1.4
     - ``167fc68``
     - ``make signoff`` from a clean checkout: all six levels rebuilt from the RTL, routed DEFs ``18aaf08c``, ``9a2fc43f`` (ECO), ``a10c2269``, ``078cd7be``, ``c6f70462`` as release 1.3 and ``c47de6a0`` as signoff-deep-9; **SIGNOFF PASS** on all six (30, 31, 31, 31, 31 and 31 checks, ``lock`` and ``record`` among them); own checks 5, 5, 7, 7, 10 and 8 of each; three waves, 193 minutes
     - as each level's run
     - 0
     - as each level's run
     -
     - 0
     -
     - `releases <../doc/releases.rst>`_

CI runs
-------

Each CI run below is ``make ci`` in a clean clone of the commit named, with
an empty HOME in every run but the one at ``932fbe8``, whose record does not
say.

.. list-table::
   :header-rows: 1

   * - Commit
     - Result
     - Time
     - Note
   * - ``8f6d162``
     - 20 passed, 0 failed
     - 14 minutes
     - release 1.1
   * - ``b79eac6``
     - 24 passed, 0 failed
     - 21 minutes
     - release 1.2
   * - ``cb1aa4c``
     - 33 passed, 0 failed
     - 11 minutes
     - after release 1.3
   * - ``00cf15e``
     - 33 passed, 0 failed
     - 12 minutes
     - with the probes of synthesis
   * - ``932fbe8``
     - two of the derivative's steps stopped
     -
     - the clone had no extraction rules of the updated kit, which the
       derivative's corners name (`deep <deep.rst>`_)
   * - ``73b7b42``
     - 43 passed, 0 failed
     - 15 minutes (916 s)
     - with the derivative's steps and its extraction rules
   * - ``db6744b``
     - 43 passed, 0 failed
     - 24 minutes
     - the derivative's flow through global placement, with its second
       spread, took 97 s, and the longest step, the first bench, 197 s
   * - ``c71b353``
     - 43 passed, 0 failed
     - 43 minutes (2,565 s)
     - the steps one after another, on a loaded machine (`ci <ci.rst>`_)
   * - ``582b26d``
     - 43 passed, 0 failed
     - 16 minutes (963 s)
     - the steps in six lanes side by side within 12 threads, with
       deep-3's floorplan; the lanes' own runs took 1,139 to 1,675 s
       (`ci <ci.rst>`_)
