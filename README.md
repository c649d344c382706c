# Scawtite-TRG

Scawtite-TRG is the multithreaded trigger processor of an eight-channel
oscilloscope acquisition chip, implemented on IHP SG13G2. Every sample cycle
it takes a 256-bit word of 32 samples, turns each sample position into level,
window, crossing and pattern events, and runs 12 hardware trigger threads over
them in one interleaved pipeline. A thread that fires sends a trigger pulse
with a 48-bit timestamp, and the window of 128 sample words around it is
streamed out over AXI4-Stream on the readout clock. The block is configured
over AXI4-Lite. It is one flat level with nine SRAM macros.

The block is built at six levels. `scawtite_trg` is the frozen design at a
115 MHz sample clock, and `scawtite_trg_eco` is its database after the kit's
late update, by ECO. `scawtite_trg_150` is the same RTL at 150 MHz on the
updated kit, in the same outline and pins, and `scawtite_trg_150_eco` is a
metal-only revision of it in which the three drop counts stop at `0xFFFF`.
`scawtite_trg_150_lp` is a low-power respin of the revision, with every mask
new. `scawtite_trg_deep` is a derivative of the respin with 1,024-word history
banks, so that a 100 MHz readout clock works with the 150 MHz sample clock, in
an outline of its own with the grade's ports and pin order.

![ECO layout: the spine of logic in the west with the state table in it, and the eight history banks in two columns of facing pairs](doc/layout.png)

The ECO layout of run eco-3 at commit `f4ff83e`. The other levels' pictures
are in `doc/`.

## Results

Each column gives a level's sign-off run, its commit and the layout it
judged. Run release-1.4 at `167fc68` rebuilt the same layouts and gave the
same figures. Slack is in ns, at the slow corner for setup and at every
corner for hold.

| Target | Specification | Frozen, signoff-5 `d9edb9c` (route-19) | ECO, eco-3 `f4ff83e` | 150 MHz, signoff-150-3 `7fabcef` (g150-8) | Revision, signoff-rev-2 `d07d761` (rev-1) | Respin, signoff-lp-1 `9de6007` (lp-20) | Derivative, signoff-deep-9 `1cbecc9` (deep-3) |
|---|---|---|---|---|---|---|---|
| Setup, worst of all clocks and modes | ≥ 0 at 8.695 ns; 6.666 ns | +1.594 | +1.451 | +0.074 | +0.074 | +0.184 | +0.044 |
| Setup kept for the ECO | 3% of the period (0.261 ns) | +1.594 | | | | | |
| Lite and readout clocks | 17.391, 10.0 ns; 13.332, 7.667 ns | met | met | met | met | met | met at 13.332, 10.0 ns |
| Hold, every corner and mode | ≥ 0 | +0.027 | +0.032 | +0.037 | +0.037 | +0.094 | +0.097 |
| Port budgets (3.9, 4.35, 4.0, 8.7 ns), port-register skew | met from the mean clock arrival | 91 ps | 85 ps | 84 ps | 84 ps | 119 ps | 108 ps, own arrival |
| Slew, capacitance, fanout: worst data slew, ns | Liberty; 1.5 | 1.313 | 1.315 | 1.296 | 1.297 | 0.333 | 1.253 |
| Data slew kept for the ECO, ns | about 1.35 | 1.313 | | | | | |
| Clock-pin slew at typical, ps | 150 | 95 | 98 | 101 | 101 | 112 | 112 |
| Signal layers | Metal1 to Metal5 | met | met | met | met | met | met |
| Static IR drop per rail | 3% (block 2%) | 0.15% (1.82 mV) | 0.16% (1.94 mV) | 0.12% (1.48 mV) | 0.12% (1.48 mV) | 0.13% (1.50 mV) | 0.26% (3.14 mV) |
| Hold cells, of cell area | < 10% (frozen < 5%, 9% weighted) | 1.87% (3.99% weighted) | 3.62% | 2.80% | 2.80% | 3.05% | 3.84% |
| Densest 50 um bin | < 70% | 61.7% | | 64.7% | 64.7% | 64.7% | 67.5% |
| Banned cells of the kit update | 0 | | 0 of 7,462 | 0 | 0 | 0 | 0 |
| SRAM places, outline, pins, pin order | ECO unchanged; 150 MHz: the 115 MHz grade's | | unchanged | route-19's | the grade's; 0 cells changed, 38 nets rerouted | the grade's | the grade's ports and pin order |
| Equivalence with the RTL | proved | proved | proved | proved | proved | proved | proved |
| Outline, starting utilization | 2:1, 52% | 2857.68 x 1428.84 um, 52.00% | same die | same die, 52.82% (≤ 54%) | same die | same die | 3439.80 x 1719.90 um, 52.00% |
| Cells, synthesized / routed | about 32,000; ≤ 64,000 | 30,891 / 43,170 | 52,443 routed | 34,182 / 47,833 | 34,448 / 47,833 | 33,270 / 47,915 | 33,297 / 51,071 placed |
| Trigger latency, cycles | ≤ 10 | 7 | 7 | 7 | 7 | 7 | 7 |
| Readout cycles per window | ≤ 257 | 257 | 257 | 257 | 257 | 257 | 257 |
| Skipped trigger positions | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| Coverage, lines and branches | 90% | 99.6%, 96.9% | same bench | 99.6%, 96.9% | 99.6%, 96.9% | 99.6%, 97.0% | 99.6%, 97.6% |
| Mutants caught, all and control | 85% and 70% | 29 of 30, 19 of 20 | same bench | 29 of 30, 19 of 20 | 29 of 30, 19 of 20 | 29 of 30, 18 of 20 | 29 of 30, 20 of 20 |
| Readout clock | ≤ 1.16 sample periods (derivative 1.8) | passes at 1.150 and 1.160 periods | same bench | 7.667 ns; 7.732 passes, 7.733 refused | 7.667 ns | 7.667 ns | 10.0 ns; 11.998 passes, 12.0 refused |
| DRC, LVS markers | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| Drop counts | wrap at 2^16; stop at `0xFFFF` from the revision on | wrap | wrap | wrap | stop | stop | stop |
| Base layers | revision: the grade's | | | | unchanged | all new | all new |
| Power at the workload, mW | respin ≤ 120 | 99.1 | 100.6 | 131.3 | 131.3 | 114.4 | 136.3 |
| Mean clock arrival against the grade's | respin within 50 ps | | | reference | the grade's | 28.9 ps | its own |

The figures come from the runs in the header, recorded in
[runs/signoff.csv](runs/signoff.csv), except these. Hold cells, densest bin
and banned cells come from each level's own checks on the same layout, the
frozen level's coverage and mutants from release-1.0.1, the derivative's
outline from deep-synth-1, and the readout clock limits from bench runs. DRC
runs without the kit's extra rules, as for any release over 10,000 cells.
[Scawtite-TRG releases](doc/releases.rst) gives the account of each level.

## Status

Release 1.4 is at commit `167fc68`. In run release-1.4, `make signoff`
from a clean checkout rebuilt all six levels from the RTL and gave
**SIGNOFF PASS** on each, with every level's own checks passing; the five
released levels gave release 1.3's routed DEFs again. `rtl/`, `model/` and
`tb/` are as released. RTL freeze is at `da08089` (the derivative's at
`cb82cbb`), and no outline has moved since. CI passed in a clean clone at
`582b26d` (43 passed, 0 failed, 16 minutes, its steps in lanes side by side).

The derivative is released on layout deep-3 (`d22d13e`), whose gaps are
sized from a count of the nets that cross them. Its global route still
overflows by 756 tracks, against 5,026 on deep-2, and stays on the pending
list (`deep-overflow`) with its cause after ten floorplan attempts. Setup
keeps +0.044 ns on the path from a condition copy to its select. Mutant 19
survives the derivative's bench, and 19 and 105 survive on the released RTL.
[Scawtite-TRG releases](doc/releases.rst), section "What is open", lists
every open item with its cause.

## Building, testing and signing off

You need OpenROAD-flow-scripts in `$FLOW_HOME`, the IHP SG13G2 kit in
`$PDK_ROOT`, Verilator, Yosys, OpenROAD and KLayout. The project also needs
the machine's `signoff` command, which is its sign-off, and the tools of
synthesis, place and route, simulation and equivalence, which
[tools/README.rst](tools/README.rst) names with their versions and steps.
Every result goes to `build/`, which may be a link to a scratch folder.

The tests are `make ci`, or `bash .ci/run`, which installs missing packages,
checks that the tools are installed and then runs `make ci`. It runs
sign-off's lock, design and bench checks of every level but the ECO at its
clocks, with mutants and coverage once. It takes the frozen level, the grade,
the respin and the derivative through global placement, and runs an early
sign-off, the floorplan and scan rules and the equivalence check on the placed
layouts of all but the respin. Each of the project's own checks that CI can
reach also runs on a bad input, where it must fail. `.ci/steps.sh` lists
every step, and the run ends with a line such as `43 passed, 0 failed`.

`make signoff` rebuilds all six levels from a clean checkout to GDS, ECOs
included, runs their whole sign-offs in three waves and each level's own
checks. A
level is signed off only when its run ends with **SIGNOFF PASS** and its own
checks pass. **SIGNOFF OPEN** means that every failure is on the pending list,
[signoff/pending](signoff/pending), which gives each miss with its figure and
cause, and it is not a sign-off. Give every `signoff run --only ...` its own
`--out` folder, because a run empties its folder.

| Command | What it does |
|---|---|
| `make ci` | the tests that CI runs |
| `make bench` | every testbench run on the RTL |
| `make synth`, `make place`, `make route` | the frozen level through synthesis, global placement or routing |
| `make signoff` | all six levels to GDS, their whole sign-offs and own checks |
| `make signoff-frozen`, `signoff-eco`, `signoff-150`, `signoff-revision`, `signoff-lp`, `deep-signoff` | one level's sign-off and own checks |
| `make handoff` | the views for chip integration of all six levels, in `build/handoff` |

Each level's other commands are in the releases document.

## Documents

- [Scawtite-TRG specification](doc/spec.rst): data flow, pipeline, clocks, floorplan, sizes and margins
- [Scawtite-TRG interface](doc/interface.rst): ports, registers, timing, resets and access rules
- [Scawtite-TRG design review](doc/design_review.rst): review findings, fixes and the runs that cover them
- [Scawtite-TRG integration notes](doc/integration.rst): notes for chip integration and the hand-off views
- [Scawtite-TRG releases](doc/releases.rst): levels, commands, open items and the release history
- [Runs](runs/runs.rst): the table of runs, with records of the runs that decided something
- [doc/pin_order.txt](doc/pin_order.txt): pin order of every level, written by `make pin-order`
- [Tools](tools/README.rst): which tool runs each step, and their versions
