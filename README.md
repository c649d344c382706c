# Scawtite-TRG

Scawtite-TRG is the multithreaded trigger processor of an eight-channel
oscilloscope acquisition chip, implemented on IHP SG13G2. Every 115 MHz sample
cycle it takes a 256-bit word of 32 samples, turns every sample position into
level, window, crossing and pattern events, and runs 12 hardware trigger
threads over them in one interleaved pipeline. A thread that fires sends a
trigger pulse with a 48-bit timestamp, and the window of 128 sample words
around it is streamed out over AXI4-Stream on a 100 MHz readout clock. The
block is configured over AXI4-Lite. It is one flat level, `scawtite_trg`, with
nine SRAM macros.

![Routed layout: the spine of logic in the west, the state table in it, and the eight history banks in two columns of facing pairs in the east](doc/layout.png)

The picture is the routed layout of run route-12b (commit `cb7c8ce`), drawn by
`make picture` and reduced to 640 pixels.

## Status

The design is **not signed off**. The RTL is complete at `THREADS` = 12, every
testbench run passes, and the block has been routed to GDS.

**RTL freeze** is at commit `da08089`. The outline is fixed from then on: die
2857.68 x 1428.84 um (4.083 mm2), core 2828.64 x 1406.16 um (3.977 mm2), sized
so that the cells, every flop counted as a scan flop, and the nine macros fill
52.00% of the core. Later RTL changes need a reason from a report, a review or a
failing test. Figures below come from commit `cb7c8ce` (route-12b) unless a row
says otherwise; [runs/runs.rst](runs/runs.rst) lists every run.

Sign-off ran whole on the routed layout of route-12b (run signoff-3, commit
`747126f`): the verdict is **SIGNOFF OPEN**. 28 checks pass, and `clocks` and
`electrical` fail on items of the pending list,
[signoff/pending](signoff/pending), which gives their figures and causes. Of
the project's own checks, local density misses too and is listed there.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sample clock, setup at slow with 5% OCV and 3% uncertainty | 8.695 ns | met, worst slack of all clocks +1.467 ns | signoff-2 |
| Lite and readout clocks | 17.391 ns, 10.0 ns | met (flow: +3.22 ns, +1.52 ns) | signoff-2, route-12b |
| Hold, every corner, 50 ps uncertainty | 0 | met, worst +0.047 ns | signoff-2 |
| Port budgets (3.9, 4.35, 4.0, 8.7 ns) | from the mean clock arrival | met; port-register skew 73 ps | signoff-2 |
| Slew, capacitance, fanout | Liberty and 1.5 ns | **12 pins over, worst 1.67 ns** | signoff-2 |
| Clock pin slew at typical | 150 ps | **159 ps on 6 pins** | signoff-2 |
| Signal layers | Metal1 to Metal5 | met | signoff-2 |
| Static IR drop per rail | 3% (block share 2%) | 0.09% (1.1 mV), fed at the 333 crossings of the chip's TopMetal2 straps | `signoff --only power,ir` at `e8b04d9` |
| Hold buffers | under 10% of cell area (5% frozen, 9% weighted) | 2.25%, weighted 4.90% | route-12b, `make hold-cells` |
| Local density kept for the ECO | under 70% | **78.9%** | route-12b, `make density` |
| Starting utilization, outline | 52%, 2:1 | 52.00%, die 2857.68 x 1428.84 um | route-12b |
| Size | about 32,000 cells planned | 30,891 synthesized (43,157 placed with buffers and tree) | signoff-2 |
| Trigger latency | at most 10 cycles | 7 cycles | signoff-2 bench |
| Readout cycles per window | at most 257 | 257 | signoff-2 bench |
| Skipped trigger positions | 0 | 0 | signoff-2 bench |
| Coverage, lines and branches | 90% | met | signoff-2 |
| Mutants | 26 of 30, 14 of 20 | met, 28 of 30 and 17 of 20; 3 survivors listed in [runs/mutants.rst](runs/mutants.rst) | signoff-3 |
| DRC, LVS | no marker | clean (extra DRC rules left out, as at a release) | signoff-2 |
| Power at the workload | | 99.7 mW | signoff-2 |

What is open: the slew and clock-slew misses, the local density, the record of
the sign-off figures, and the kit update's ECO with its own sign-off
configuration, which has not been started. The project's own checks pass on
the routed layout of route-12b: the scan shift simulation through all eight
chains of the final netlist (1,085 to 1,086 flops each, two lockup latches), the
four-state reset simulation, and the hold-cell areas. The block is flat, so flat
timing across a hierarchy does not apply.

## Documents

| Document | Contents |
|---|---|
| [doc/spec.rst](doc/spec.rst) | specification: data flow, pipeline, clocks, floorplan, sizes and margins |
| [doc/interface.rst](doc/interface.rst) | ports, registers, timing, resets and access rules |
| [doc/design_review.rst](doc/design_review.rst) | review findings, fixes and the runs that cover them |
| [doc/integration.rst](doc/integration.rst) | notes for chip integration |
| [runs/runs.rst](runs/runs.rst) | table of layout runs, with records of the runs that decided something |
| [tools/README.rst](tools/README.rst) | which tool runs each step, and their versions |

## Building and testing

You need OpenROAD-flow-scripts in `$FLOW_HOME`, the IHP SG13G2 kit in
`$PDK_ROOT`, Verilator, Yosys, OpenROAD and KLayout, and the installed
`signoff` command, which is the project's sign-off. The synthesis,
place-and-route, simulation and equivalence tools are listed in
[tools/README.rst](tools/README.rst).

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off
checks of the lock, design, testbench and mutants, the four-state reset
simulation, the flow through global placement, the floorplan and scan rules,
an early sign-off on the placed layout, and the equivalence of the placed
netlist with the RTL. Each of the project's own checks also runs once on a bad
input, where it must fail. It ends with a line such as `9 passed, 0 failed`.

| Command | What it does |
|---|---|
| `make ci` | the tests that CI runs |
| `bash tb/run.sh` | every testbench run on the RTL |
| `make synth`, `make place` | synthesis, and the flow through global placement |
| `make route gds routed-def picture` | the flow to the routed layout, GDS and picture |
| `make equiv` | equivalence of the placed netlist with the RTL |
| `make checks` | the project's own checks: scan shift, reset from X, hold cells, density |
| `signoff run signoff/scawtite_trg.toml` | the whole sign-off of the routed layout |

Every result goes to `build/`, which may be a link to a scratch folder.
