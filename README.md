# Scawtite-TRG

Scawtite-TRG is the multithreaded trigger processor of an eight-channel
oscilloscope acquisition chip, implemented on IHP SG13G2. Every 115 MHz sample
cycle it takes a 256-bit word of 32 samples, turns every sample position into
level, window, crossing and pattern events, and runs 12 hardware trigger
threads over them in one interleaved pipeline. A thread that fires sends a
trigger pulse with a 48-bit timestamp, and the window of 128 sample words
around it is streamed out over AXI4-Stream on a 100 MHz readout clock. The
block is configured over AXI4-Lite. It is one flat level, `scawtite_trg`, with
nine SRAM macros, and it is delivered in four layouts: the frozen design,
`scawtite_trg_eco`, the same design updated by ECO for the kit's late update,
`scawtite_trg_150`, a 150 MHz grade of the same RTL with every functional
clock scaled by 150/115, built on the updated kit in the same outline and
pins, and `scawtite_trg_150_eco`, a metal-only revision of that grade in which
the three drop counts stop at `0xFFFF`, made from its spare cells. The fifth,
`scawtite_trg_150_lp`, is a low-power respin of the grade with the revision's
function: every mask new, 114.4 mW at the workload against the grade's
131.3 mW, and the grade's die, pins, clocks and mean clock arrival. A
sixth level is signed off on its second pass but not released:
`scawtite_trg_deep`, a
deep-history derivative of the respin with eight 1,024-word history banks,
so that the 150 MHz sample clock works with a 100 MHz readout clock, in an
outline of its own with the grade's ports and pin order.

![ECO layout: the spine of logic in the west with the state table in it, the passage east of the table, and the eight history banks in two columns of facing pairs](doc/layout.png)

The picture is the ECO layout of run eco-3 (commit `f4ff83e`), drawn by
`make picture-eco` and reduced to 560 pixels. The 150 MHz grade has the same
floorplan ([doc/layout_150.png](doc/layout_150.png), run g150-8, drawn from
its routed DEF by the picture script at 560 pixels), and so has its revision
([doc/layout_150_eco.png](doc/layout_150_eco.png), run rev-1, drawn by `make
revision` at 560 pixels), whose cells are the grade's. The respin keeps the
floorplan too ([doc/layout_150_lp.png](doc/layout_150_lp.png), run lp-20,
drawn from its routed DEF by the picture script at 560 pixels). The
deep-history derivative has a floorplan of its own, four columns of facing
bank pairs in the east ([doc/layout_deep.png](doc/layout_deep.png), run
deep-2, drawn by `make deep-picture PICTURE=$PWD/doc/layout_deep.png
PICTURE_WIDTH=560`).

## Status

All five released levels are signed off. The two 115 MHz levels passed in the release
run of 1.0.1 from a clean checkout (run release-1.0.1, see "Release"):
**SIGNOFF PASS** on `scawtite_trg` (layout of route-19, first signed off in
run signoff-5 at commit `d9edb9c`) and on `scawtite_trg_eco` (run eco-3,
commit `f4ff83e`). The 150 MHz grade `scawtite_trg_150` passed in run
signoff-150-3 (**SIGNOFF PASS**, 30 checks, commit `7fabcef`, layout of
g150-8), with its own checks passing (7 of 7, and 5 of 5 on their bad
inputs), and all three passed again in the release run of 1.1 from a clean
checkout (run release-1.1). The metal-only revision `scawtite_trg_150_eco`
passed in run signoff-rev-2 (**SIGNOFF PASS**, 30 checks, commit `d07d761`,
layout of rev-1), with its own checks passing (7 of 7, and 6 of 6 on their
bad inputs). All four passed in the release run of 1.2 from a clean checkout
(run release-1.2), and all five in that of 1.3 (run release-1.3, see
"Release").

The low-power respin `scawtite_trg_150_lp` passed in run signoff-lp-1
(**SIGNOFF PASS**, 30 checks, commit `9de6007`, layout of lp-20, routed DEF
sha256 `c6f70462`), with its own checks passing (10 of 10, and 6 of 6 on
their bad inputs) and its record against the revision's RTL holding
(`make lp-record`). It draws 114.4 mW at the workload against the goal of
at most 120 mW and the grade's 131.3 mW, and keeps the grade's clocks, pins
and mean clock arrival (28.9 ps at the worst of nine figures, against 50).
Clock gates, a lighter tree and drive recovery reached 121.7 mW in their
steps, so the event line became a ring, as the plan's second attempt; a
tree with inverters and small leaves, built early and padded at its roots
alone, then held the arrival. [runs/lp_150.rst](runs/lp_150.rst) records every
run and the power by unit and kind.

The deep-history derivative `scawtite_trg_deep` passed its whole sign-off
in run signoff-deep-6 (**SIGNOFF PASS**, 30 checks, commit `6cc6d2a`, layout
of deep-2, routed DEF sha256 `9710af3f`), with its own checks passing (8 of
8, and 6 of 6 on their bad inputs): setup +0.300 ns, hold +0.097 ns, no
window discarded for age at 6.666 / 10.0 ns, 135.8 mW, 0.53% of static drop.
It is not released: it has no hand-off views and no release run yet, its
global route still overflows by 5,026 tracks (pending `deep-overflow`;
detailed routing ends clean), and its densest 50 um bin holds 69.999%,
under the 70% limit by 0.001 point. Placed timing after the repair at
detailed placement is within the plan's 5% of each period (+0.227, +1.572
and +1.321 ns on `clk_sample`, `clk_lite` and `clk_readout`). Sign-off's
`frozen` check holds its ports and pin order to the grade's routed DEF, with
the grade's 512-word bank named among its macros so that the check can read
that layout. Its first pass (deep-1, signoff-deep-2) ended **SIGNOFF OPEN**.
[runs/deep.rst](runs/deep.rst) records every run.

**RTL freeze of the deep-history derivative** is at commit `cb82cbb`
(`deep/rtl_depth.patch` on the respin's patched copies): die 3439.80 x
1719.90 um, sign-off's `die_area_um2` 5,916,112.02, core 3408.96 x
1697.22 um, 52.00% starting utilization from 802,291 um2 of cells (every
flip-flop at its scan twin's area) and 2,206,519 um2 of macros.

**RTL freeze** is at commit `da08089`, and the outline has not moved since:
die 2857.68 x 1428.84 um, core 2828.64 x 1406.16 um, 52.00% starting
utilization. The **frozen database** from which the ECO starts is the routed
layout of route-19, which `make route` rebuilds from commit `a6c6f4d` or any
later commit: the flow's files changed for the 150 MHz grade, and the 115 MHz
grade's routed DEF is still byte for byte that of release 1.0.1. The ECO and
the 150 MHz grade change no RTL. The revision's RTL, model and bench
changes are patches in `eco/saturate/` that the build applies to copies, so
`rtl/`, `model/` and `tb/` stay as released. [runs/runs.rst](runs/runs.rst)
lists every run, [runs/grade_150.rst](runs/grade_150.rst) records the grade's
and [runs/eco_150.rst](runs/eco_150.rst) the revision's.

| Target | Specification (115 MHz; 150 MHz where it differs) | Frozen (signoff-5) | ECO (eco-3) | 150 MHz grade (signoff-150-3) | Revision (signoff-rev-2) | Low-power respin (signoff-lp-1) | Deep-history derivative (deep-2, signoff-deep-6; not released) |
|---|---|---|---|---|---|---|---|
| Sample clock setup, slow corner, 5% OCV, 3% uncertainty | 8.695 ns; 6.666 ns | met, worst slack of all clocks and modes +1.594 ns | met, +1.451 ns | met, +0.074 ns | met, +0.074 ns | met, +0.184 ns | met, +0.300 ns at 6.666 ns (placed, after the repair at detailed placement: +0.227 ns, deep-2) |
| Setup kept for the ECO | 3% of each period (0.261 ns) | +1.594 ns | | | | | |
| Lite and readout clocks | 17.391 ns, 10.0 ns; 13.332 ns, 7.667 ns | met | met | met | met; stale count enable +0.240 ns on the flow's extraction (rev-1) | met | 13.332 ns and 10.0 ns, met (sign-off `slack`) |
| Hold, every corner and mode, 50 ps uncertainty | 0 | met, +0.027 ns | met, +0.032 ns | met, +0.037 ns | met, +0.037 ns | met, +0.094 ns | met, +0.097 ns |
| Port budgets (3.9, 4.35, 4.0, 8.7 ns) | from the mean clock arrival | met, port-register skew 91 ps | met, 85 ps | met, 84 ps | met, 84 ps | met, port-register skew 119 ps | met from its own mean arrival, port skew 101 ps |
| Slew, capacitance, fanout | Liberty and 1.5 ns | met, worst slew 1.313 ns | met, 1.315 ns | met, 1.296 ns | met, 1.297 ns | met, worst data slew 0.333 ns | met, worst data slew 1.356 ns |
| Data slew kept for the ECO | about 1.35 ns | 1.313 ns | | | | | |
| Clock-pin slew at typical | 150 ps | 95 ps | 98 ps | 101 ps | 101 ps | 112 ps | 113 ps |
| Signal layers | Metal1 to Metal5 | met | met | met | met | met | met |
| Static IR drop per rail | 3% (block share 2%) | 0.15% (1.82 mV) | 0.16% (1.94 mV) | 0.12% (1.48 mV) | 0.12% (1.48 mV) | 0.13% (1.50 mV) | 0.53% (6.41 mV) |
| Hold cells | under 10% of cell area (frozen under 5%, 9% weighted) | 1.87%, 3.99% weighted (`make hold-cells`) | 3.62% (`make eco-checks`) | 2.80% (`make grade-checks`) | 2.80% (`make revision-checks`) | 3.05% (`make lp-checks`) | 4.06% (`make deep-checks`) |
| Local density | every 50 um bin under 70% | 61.7% (`make density`) | | 64.7% (`make grade-checks`) | 64.7% (`make revision-checks`) | 64.7% (`make lp-checks`) | 69.999% (`make deep-checks`), under the limit by 0.001 point |
| Banned cells of the kit update | none | | none of 7,462 left (`make eco-checks`) | none (`make grade-checks`) | none (`make revision-checks`) | none (`make lp-checks`) | none (`make deep-checks`) |
| SRAM places, outline, pins, pin order | unchanged by the ECO; the 115 MHz grade's for the 150 MHz grade | | unchanged (sign-off `frozen`, `make sram-places`) | outline, ports, pins and pin order of route-19 (sign-off `frozen`, `make grade-checks`) | the grade's cells and places, pins, pin order and outline; 0 cells added, removed, resized or moved, 38 nets rerouted (sign-off `frozen`) | the grade's outline, ports, pins and pin order (sign-off `frozen`, `make lp-pin-order`); the grade's SRAM places | the grade's ports and pin order by edge (sign-off `frozen`); its own outline and macro places |
| Equivalence with the RTL | proved | sign-off `rtl`, `equiv` | also `make equiv-eco` | sign-off `rtl`, `equiv`; `make equiv-150` on the placed netlist | sign-off `rtl`, `equiv` against the patched RTL; `make equiv-revision`; against the released RTL exactly the five changed buses differ (`make revision-record`) | sign-off `rtl`, `equiv` against the respin's RTL; against the revision's RTL only the ring's registers and those behind them differ (`make lp-record`) | sign-off `rtl`, `equiv` against its patched RTL; `make deep-equiv` on the placed netlist |
| Outline, starting utilization | 52%, 2:1; the 115 MHz grade's die | 52.00%, die 2857.68 x 1428.84 um | same die | same die, 52.82% (at most 54%) | the grade's | the grade's die | 52.00%, 2:1, die 3439.80 x 1719.90 um (deep-synth-1) |
| Size | about 32,000 cells planned; 64,000 at most | 30,891 synthesized, 43,170 routed | 52,443 routed | 34,182 synthesized, 47,833 routed with 224 spare cells | 34,448 synthesized from the patched RTL, 47,833 routed, 9 spare gates used | 33,270 synthesized from the respin's RTL, 47,915 routed | 33,297 synthesized, 50,747 placed (sign-off counts) |
| Trigger latency | at most 10 cycles | 7 cycles | 7 cycles | 7 cycles | 7 cycles | 7 cycles | 7 cycles |
| Readout cycles per window | at most 257 | 257 | 257 | 257 | 257 | 257 | 257 |
| Skipped trigger positions | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| Coverage, lines and branches | 90% | 99.6%, 96.9% (release-1.0.1) | same bench | 99.6%, 96.9% | 99.6%, 96.9% on the patched bench | 99.6%, 97.0% on the respin's RTL | 99.6%, 97.6% |
| Mutants, all and control | 85% and 70% | 29 of 30, 19 of 20 (release-1.0.1); survivors 19 and 105 listed in [runs/mutants.rst](runs/mutants.rst) | same bench | 29 of 30, 19 of 20, same survivors | 29 of 30, 19 of 20 on the patched RTL, survivors 19 and 106 (the grade's 105, renumbered) | 29 of 30, 18 of 20 on the respin's RTL; survivors 19, 109 (the grade's 105) and 93 (new; caught by `make lp-unit-mutant`, see [runs/lp_150.rst](runs/lp_150.rst)) | 29 of 30, 18 of 20; survivors 19, 93, 109, as on the respin |
| Readout clock | period at most 1.16 sample periods | bench passes at 1.150 (nominal and every clock x 115/150) and at 1.160; fails at its start above 1.16 (run at 1.500) ([runs/bench_clocks.rst](runs/bench_clocks.rst)) | same bench | 7.667 ns; bench passes at 7.732 ns and fails at its start at 7.733 ns (`make bench-readout-limit`, `bench-readout-over`) | 7.667 ns, the grade's bench with one more run | 7.667 ns, the revision's bench | 10.0 ns, at most 1.8 sample periods; bench passes at 11.998 ns and fails at its start at 12.0 ns (`make deep-bench-readout-limit`, `-over`) |
| DRC, LVS | no marker | clean (the kit's extra DRC rules left out, as at a release over 10,000 cells) | clean, likewise | clean, likewise | clean, likewise | clean, likewise | clean, likewise |
| Drop counts | wrap at 2^16; stop at `0xFFFF` in the revision | wrap | wrap | wrap | stop at `0xFFFF`, held and cleared by their resets (`+test=saturate`, `make revision-unit`) | stop at `0xFFFF`, as the revision | stop at `0xFFFF`, as the revision |
| Base layers | the grade's for the revision | | | | Metal1 to Metal5 and Via1 to Via4 changed, every base layer, TopVia1 and TopMetal1 unchanged (`make mask-changes`) | every mask new | every mask new |
| Power at the workload | | 99.1 mW | 100.6 mW | 131.3 mW | 131.3 mW | 114.4 mW (goal 120 mW) | 135.8 mW (no goal) |
| Mean clock arrival | the 150 MHz grade's within 50 ps, each clock and corner, for the respin | | | the reference (signoff-150-3) | the grade's | met, 28.9 ps at the worst figure (`clk_sample` slow, early; `make lp-clock-arrival`) | its own, not padded to the grade's |

The figures come from the runs named in the header, recorded in
[runs/signoff.csv](runs/signoff.csv). The own checks of the frozen level are
the scan shift simulation through all eight chains of the final netlist
(1,085 to 1,086 flops each, two lockup latches), the four-state reset
simulation, the hold-cell areas and the local density; those of the ECO level
check its netlist for banned cells, its hold-cell area and its SRAM places,
and run the scan shift and the four-state reset simulations on its netlist.
Before the shift, the ECO's chains are traced through its netlist and must
equal the frozen chain file. In run release-1.0.1, `make signoff` ran all of
them: 5 of 5 on each level. At commit `b01defb`, `make eco-checks-bad` saw
each of the ECO level's checks fail on its bad input. The 150 MHz grade's own
checks (`make grade-checks`) hold its netlist free of banned cells, its hold
cells under 10% of cell area, its densest 50 um bin under 70%, its pin order
equal to the committed one, its placed floorplan to the floorplan and scan
rules (starting utilization at most 54% in the given outline), and run the
scan shift through its traced chains and the four-state reset simulation on
its routed netlist. `make grade-checks-bad` saw the banned cell, pin order,
floorplan, scan shift and reset checks fail on their bad inputs (at commit
`7fabcef`). The revision's own checks (`make revision-checks`) apply the
grade's to its routed netlist and layout, with its traced chains held equal to
the grade's, and add the table of spares used and left, which fails on a used
spare with an input floating or still tied or an open output; `make
revision-checks-bad` saw the banned cell, pin order, scan shift, reset, spare
use and mask comparison fail on their bad inputs (6 of 6, on rev-1). `make
revision-unit` saturates the stale count in a simulation of the window manager
alone, and `make revision-record` holds the revision's difference from the
released RTL to the five changed buses. The block is flat, so flat timing
across a hierarchy does not apply.

What is open in the deep-history derivative: the global route overflow
(5,026 tracks, pending `deep-overflow`), the densest bin's margin of 0.001
point, its hand-off views and release run, mutant 93, which its bench leaves
alive as the respin's does, and the bench weaknesses listed in
[runs/deep.rst](runs/deep.rst): three of four late reset flag variants change
no port, the sweep at address 0 shows data errors only where a flag is lost,
the start check keeps 1.67 ns, the model's ages were calibrated at one ratio
only, and some failure branches of `deep-stale-before` and
`deep-bench-readout-limit` were not seen failing.

What is open: in the low-power respin, mutant 93 (a clock gate of the
trigger timestamp's bits 28 to 31 enabled on the inverse of `fire`) survives
sign-off's bench, since those bits first change after 2^26 sample words; a
unit simulation of the thread step catches it (`make lp-unit-mutant`), which
sign-off does not count; its mean clock arrival keeps 21 ps of its 50, and any change
that moves its placement must judge the arrival again on sign-off's
parasitics; against the revision's RTL its match count and stamp index are
checked only through the bench at the ports. The ECO repairs the functional mode only, and the 115 MHz
levels' shift mode is judged by sign-off alone (it passes; hold in shift mode
is the thinnest margin, +0.027 ns on the `scan_in` ports of the frozen level).
The 150 MHz grade repairs shift-mode hold on its routed layout. The scan
chains are not checked by the equivalence proofs, only by the shift
simulation. Two mutants survive, 19 and 105, each with its reason in
[runs/mutants.rst](runs/mutants.rst). The design holds the fifth descriptor of
a burst of more than four for a few cycles, which the interface specification
now states (section Queue); the bench's queue model leaves the hold out, and
no run checks a held descriptor against a full queue. Outside the readout
clock requirement the specification's statements (up to 1.4 sample periods)
rest on its derivation; the bench ran there once, in an uncommitted copy
without the requirement check (bench-clk-5). The 150 MHz grade's spare
flip-flops are outside the scan chains. In the revision the stale count's
enable keeps +0.240 ns at 7.667 ns on the flow's extraction, against
+0.912 ns in the grade, because its nearest spare multiplexer is 164 um away.
The stale count saturates only in the window manager's own simulation, which
sign-off's mutants and coverage do not count; the bench infers
`DROP_REPLACED` from other counts, since the model does not predict it; and
the patched model also fixes a flaw of the released model's `cut_off` that
no released run meets ([runs/eco_150.rst](runs/eco_150.rst), Weaknesses).

## Release

**Release 1.3 is at commit `e6d0918`.** At that commit `make signoff`, run
from a clean checkout with `build/` empty (run release-1.3), rebuilt all five
levels from the RTL and gave **SIGNOFF PASS** on `scawtite_trg` (30 checks
pass, `lock` and `record` among them), on `scawtite_trg_eco` (31 pass), on
`scawtite_trg_150` (31 pass), on `scawtite_trg_150_eco` (31 pass) and on
`scawtite_trg_150_lp` (31 pass). The routed DEFs of the 115 MHz grade, the
150 MHz grade and the revision were byte for byte those of release 1.2
(sha256 `18aaf08c`, `a10c2269` and `078cd7be`), and the respin's that of
lp-20 and signoff-lp-1 (`c6f70462`), so the figures of the table above
stand. The own checks passed on every level (frozen 5 of 5, ECO 5 of 5 with
`make equiv-eco`, 150 MHz grade 7 of 7 with `make equiv-150`, revision 7 of 7
with `make equiv-revision`, `make revision-unit`, `make revision-record` and
`make mask-changes`, respin 10 of 10 with `make lp-record`, which found only
the ring's registers and those behind them different from the revision's
RTL). Five whole sign-offs side by side do not fit the machine's 47 GB (the
four released levels alone took 40 GB), so `make signoff` runs them in two
waves: the four released levels side by side, then the respin. It took 80
minutes on 15 cores, and `make handoff` then wrote and checked the views of
all five levels in 72 s. An earlier run of the same kind at `46fb57c`
(release-1.3-a) passed as well, with the `lock` check not applicable because
that checkout lay where the locked limits were not beside it; it is not
counted. Later commits change documents and add two probes of synthesis
(`make gating-probe`, `make gating-probe-design`, at `04daa52`), which trace
the enable registers that the respin leaves ungated to the reset synchronizer's
test bypass ([runs/lp_150.rst](runs/lp_150.rst), section "Enable registers left ungated"); no
input of a level changed. CI in a clean clone with an empty HOME passed at
`cb1aa4c` (33 passed, 0 failed, 11 minutes) and again at `00cf15e`, with the
probes (33 passed, 0 failed, 12 minutes).

Commits after `7186139` add the deep-history derivative in files of its own
(`deep/`, `flow/deep/`, `designs/scawtite_trg_deep.json`, its sign-off
configuration, checks and records), and change `flow/flow.mk` and
`tests/cases/reset_cut.py` outside any level's stage inputs, and the flow
scripts that the derivative's second pass changed (`flow/flow.mk`,
`global_place_done.tcl`, `cts_repair.tcl`, `detail_place_start.tcl`), with
every new setting off for the released
levels. `rtl/`, `model/` and `tb/` are as at `e6d0918`. In a clean clone at
`4b47ed6` with `build/` empty, `make routed-def routed-def-150 lp-routed-def
revision eco` rebuilt the routed DEFs of release 1.3 byte for byte
(`18aaf08c`, `a10c2269`, `078cd7be`, `c6f70462`; the ECO's `6_final.def` is
`9a2fc43f`), as it did at `86946c8` and `4be1c31`; the commits after
`4b47ed6` change only the derivative's own placement hook and records. No
sign-off of the released levels was run again.
CI in a clean clone with an empty HOME passed at `73b7b42`, with the
derivative's steps (43 passed, 0 failed, 15 minutes), and again at `db6744b`
(43 passed, 0 failed, 24 minutes, of which the derivative's flow through
global placement took 97 s and the longest step, the first bench, 197 s).

Changes since 1.2:

- A fifth level, `scawtite_trg_150_lp`: a low-power respin of the 150 MHz
  grade with the revision's function, 114.4 mW at the workload against
  131.3 mW, with the grade's die, ports, pins, pin order, clocks, port timing
  and mean clock arrival (within 50 ps at every corner). Every mask is new.
  The specification's section "Low-power respin of the 150 MHz grade" gives
  the plan, the grade's power by unit and kind, and the levers.
- Its RTL is the revision's patched copies with two patches of its own in
  `respin/`: clock gates of four registers on the window FIFO, the status
  counts and stamps and the trigger outputs, each enable with its reset; and
  the event line as a ring, with the match vector rotated after the
  condition selects. `rtl/`, `model/` and `tb/` stay as released.
- The flow's `LOW_POWER=1`: synthesis clock gating in banks of four, every
  gate's scan enable on `scan_en`, a clock tree of buffers and inverters with
  small leaves, built early and padded at its roots to the grade's mean
  arrival, root buffers on fanout trees, the thread bank's gates spread, and
  routed slack recovery. The released levels' layouts are unchanged.
- Its own checks (`make lp-checks`, with bad inputs): the power table by unit
  and kind, the scan enable of every gate, the mean clock arrival against the
  grade's, and the grade's checks on its layout; its record against the
  revision's RTL (`make lp-record`); the trigger outputs' unit simulation
  (`make lp-unit`, and `lp-unit-mutant`); clock tree trials (`make
  lp-cts-trial`); the steps of the first attempt (`make lp-step1-route` to
  `lp-step3-route`).
- Its hand-off views (`build/handoff/grade150lp`), integration notes with its
  power, mean clock arrivals and clock gates, CI steps, and design review
  rows L1 to L4.

**Release 1.2 was at commit `b79eac6`.** At that commit `make signoff`, run
from a clean checkout with `build/` empty (run release-1.2), rebuilt all four
levels from the RTL and gave **SIGNOFF PASS** on `scawtite_trg` (30 checks
pass, `record` among them), on `scawtite_trg_eco` (31 pass), on
`scawtite_trg_150` (31 pass) and on `scawtite_trg_150_eco` (31 pass). The
routed DEFs of the 115 MHz grade, the 150 MHz grade and the revision were
byte for byte those of release 1.1 and of run rev-1 (sha256 `18aaf08c`,
`a10c2269` and `078cd7be`), so the figures of the table above stand. The own
checks passed on every level (frozen 5 of 5, ECO 5 of 5 with `make
equiv-eco`, 150 MHz grade 7 of 7 with `make equiv-150`, revision 7 of 7 with
`make equiv-revision`, `make revision-unit`, `make revision-record`, which
found exactly the five changed buses different from the released RTL, and
`make mask-changes`, which found Metal1 to Metal5 and Via1 to Via4 changed
and every base layer, TopVia1 and TopMetal1 unchanged). `make signoff` took
88 minutes on 15 cores, with four whole sign-offs side by side, and `make
handoff` then wrote and checked the views of all four levels in 2 minutes.
CI in a clean clone with an empty HOME passed at the same commit (24 passed,
0 failed, 21 minutes). An earlier release run at `d35cf12` was stopped by a
shutdown of the machine during its own checks and is not counted.

Changes since 1.1:

- A fourth level, `scawtite_trg_150_eco`: a metal-only revision of the 150 MHz
  grade in which `DROP_QUEUE`, `DROP_REPLACED` and `DROP_STALE` stop at
  `0xFFFF` until their resets, built from nine of the grade's spare gates by a
  script on its routed database. No cell is added, moved, resized or removed;
  Metal1 to Metal5 and Via1 to Via4 change, and sign-off's `frozen` check
  holds the base layers, pins, pin order and outline to the grade's. The
  interface specification gives the registers' behaviour by level, and the
  specification's section "Metal-only revision of the 150 MHz grade" gives
  the logic, the spares and the timing.
- The RTL, model and bench changes are patches in `eco/saturate/`, applied to
  copies in `build/`. The patched bench adds a saturation run through the
  ports, and `make revision-unit` saturates the stale count in a simulation of
  the window manager alone.
- The revision's own checks, its hand-off views (`build/handoff/grade150eco`),
  the mask comparison and the spare use tables in the integration notes, its
  CI steps, and design review rows R1 to R4.

**Release 1.1 was at commit `c322dd2`.** At that commit `make signoff`, run
from a clean checkout with `build/` empty (run release-1.1), rebuilt all three
levels from the RTL and gave **SIGNOFF PASS** on `scawtite_trg` (30 checks
pass, `record` among them), on `scawtite_trg_eco` (31 pass, `record` and
`frozen` among them) and on `scawtite_trg_150` (31 pass, `record` and
`frozen` among them). The 115 MHz grade's routed DEF and the 150 MHz grade's
were byte for byte those of release 1.0.1 and of run g150-8, so the figures of
the table above stand. The own checks passed on every level (frozen 5 of 5,
ECO 5 of 5 with `make equiv-eco`, 150 MHz grade 7 of 7 with `make
equiv-150`), and `make handoff` then wrote and checked the views of all three
levels in 72 s. The run took 45 minutes on 15 cores. CI in a clean clone with
an empty HOME passed at commit `8f6d162` (20 passed, 0 failed, 14 minutes).

Changes since 1.0.1:

- A third level, `scawtite_trg_150`: the same RTL with every functional
  clock scaled by 150/115 (6.666, 13.332 and 7.667 ns), on the updated kit
  from synthesis on, held by sign-off's `frozen` check to the 115 MHz grade's
  outline, ports, pin places and pin order. Its plan is the specification's
  section "The 150 MHz grade"; the sign-off of release 1.0.1's layouts at its
  clocks missed by 0.669 ns (0.732 ns on the updated kit), on the readout
  clock first ([runs/grade_150.rst](runs/grade_150.rst)).
- The functional constraints take each grade's periods from the environment
  or Tcl variables, with the 115 MHz values as defaults, and `make GRADE=150`
  (or any flow target with `-150`) builds the grade in its own folder. The
  115 MHz grade's routed layout is unchanged, byte for byte.
- For the grade: synthesis at a 10% late derate and high effort; wide enables
  built as trees through synthesis's inverter trees and kept from repair;
  hold buffers spread while legalized; shift-mode hold repaired on the routed
  layout; 224 spare cells for a later metal-only ECO, listed in the
  integration notes.
- The grade's own checks (`make grade-checks`, with bad inputs), its hand-off
  views (`build/handoff/grade150`, timing models and SDC at its clocks), its
  CI steps, and design review rows G to I.
- Bench runs at the readout limit of the grade: 7.732 ns passes, 7.733 ns
  fails at its start.
- The routed repair bars the updated kit's cells where the kit update applies.

**Release 1.0.1 is at commit `7ba6ab7`.** At that commit `make signoff`, run
from a clean checkout with `build/` empty (run release-1.0.1), rebuilt both
levels from the RTL and gave **SIGNOFF PASS** on `scawtite_trg` (30
checks pass, `record` among them) and on `scawtite_trg_eco` (31 pass,
`record` and `frozen` among them), with the figures of the table above. The
own checks passed on both (frozen: 5 of 5; ECO: 5 of 5, now with the scan
shift and four-state reset simulations, and `make equiv-eco`). The run took
41 minutes on 15 cores. Later commits change documents only.

Changes since 1.0:

- The interface specification states the readout clock requirement, a
  readout period of at most 1.16 sample periods, and what the block does
  outside it (section Readout clock); the specification derives the stale
  limit from both periods (section Memories and windows). The chip
  integration notes carry the requirement.
- The bench takes the readout period from `+readout_period_ns` (default
  10 ns), fails a run at its start when the clocks break the requirement,
  and computes every bound that rests on the clock ratio from both periods.
  All eleven runs pass at 6.666 / 13.332 / 7.667 ns; at 6.666 / 13.332 /
  10 ns every run fails at its start, where the bench of 1.0 failed six of
  eleven on flagged beats ([runs/bench_clocks.rst](runs/bench_clocks.rst)).
  `make bench`, `make bench-scaled` and `make bench-clocks-bad` run them.
- Mutant 26 is caught by queue bursts in `+test=queue_full`. Mutant 105 got a
  sweep of sample resets across the read of history address 0 in
  `+test=reset_sample` and still survives, with its reason.
- The interface specification states that a descriptor which would be the
  fifth on its way to the readout side waits in the queue (section Queue).
- The ECO level's own checks include the scan shift simulation through every
  chain, after a trace that holds its chains to the frozen chain file, and
  the four-state reset simulation, each with a bad input.
- [runs/eco.rst](runs/eco.rst) gives each ECO run a section of its own.

**Release 1.0 was at commit `c13dc9c`.** At that commit `make signoff`, run
from a clean checkout with `build/` empty, rebuilt both levels from the RTL
and gave **SIGNOFF PASS** on `scawtite_trg` (30 checks pass, `record` among
them, so its figures equal signoff-5's within 2%) and on `scawtite_trg_eco`
(31 pass, `record` and `frozen` among them). The own checks passed on both
(frozen: 5 of 5; ECO: 3 of 3, and `make equiv-eco`). The run took 38 minutes
on 15 cores.

## Documents

| Document | Contents |
|---|---|
| [doc/spec.rst](doc/spec.rst) | specification: data flow, pipeline, clocks, floorplan, sizes and margins |
| [doc/interface.rst](doc/interface.rst) | ports, registers, timing, resets and access rules |
| [doc/design_review.rst](doc/design_review.rst) | review findings, fixes and the runs that cover them |
| [doc/integration.rst](doc/integration.rst) | notes for chip integration, and the hand-off views |
| [doc/pin_order.txt](doc/pin_order.txt) | pin order of every level, written by `make pin-order` |
| [runs/runs.rst](runs/runs.rst) | table of layout runs, with records of the runs that decided something |
| [runs/closure.rst](runs/closure.rst), [runs/eco.rst](runs/eco.rst), [runs/grade_150.rst](runs/grade_150.rst), [runs/eco_150.rst](runs/eco_150.rst), [runs/lp_150.rst](runs/lp_150.rst), [runs/deep.rst](runs/deep.rst) | closure of the frozen design, the kit update's ECO, the 150 MHz grade, its metal-only revision, its low-power respin and the deep-history derivative's first pass |
| [tools/README.rst](tools/README.rst) | which tool runs each step, and their versions |

## Building and testing

You need OpenROAD-flow-scripts in `$FLOW_HOME`, the IHP SG13G2 kit in
`$PDK_ROOT`, Verilator, Yosys, OpenROAD and KLayout, and the installed
`signoff` command, which is the project's sign-off. The synthesis,
place-and-route, simulation and equivalence tools are listed in
[tools/README.rst](tools/README.rst).

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off
checks of the lock, design, testbench and mutants, the bench at scaled
clocks and its refusal of clocks that break the readout clock requirement,
the four-state reset simulation, the flow through global placement, the
floorplan and scan rules,
an early sign-off on the placed layout, and the equivalence of the placed
netlist with the RTL. For the 150 MHz grade it adds the lock, design and
bench checks at the grade's clocks, its flow through global placement with
the early sign-off, its floorplan rules and the equivalence of its placed
netlist; the grade has the same RTL, so mutants and coverage run once. For the
revision it applies the patches, runs the lock, design and bench checks with
the saturation run, and the stale count's unit simulation with its failing
twin on the released window manager. For the low-power respin it applies
its patches, runs its lock, design and bench checks, the trigger outputs'
unit simulation with its failing twin on mutant 93, its flow through global
placement with the check that every clock gate's scan enable is on
`scan_en`, and the power table on a small case. For the deep-history
derivative it applies its patches, runs its lock, design and bench checks
at 6.666 / 10.0 ns, the workload at the readout clock requirement's limit
(11.998 ns) and its refusal at 12.0 ns, its flow through global placement
with the early sign-off, the equivalence of its placed netlist and its
floorplan check with the bad case. Each of
the project's own checks that CI can reach also runs once on a bad input,
where it must fail. It ends with a line such as `19 passed, 0 failed`.

| Command | What it does |
|---|---|
| `make ci` | the tests that CI runs |
| `make bench`, `make bench-scaled` | every testbench run on the RTL, at the specification's clocks or at every clock x 115/150 (`tb/run.sh` takes `SAMPLE_PERIOD_NS` and `READOUT_PERIOD_NS`) |
| `make synth`, `make place` | synthesis, and the flow through global placement |
| `make route gds routed-def picture` | the frozen level to the routed layout, GDS and picture |
| `make route-150` (any flow target with `-150`) | the 150 MHz grade, in `build/scawtite_trg_150` |
| `make eco` | the kit update's ECO on the frozen routed database, to GDS |
| `make revision` | the metal-only revision of the 150 MHz grade, from the grade's routed database (`make revision-src`, `revision-synth` for the patched copies and their synthesis) |
| `make signoff` | every level from RTL to GDS, the four released levels' whole sign-offs side by side, then the respin's, and the own checks of each (80 minutes in release-1.3) |
| `make signoff-frozen`, `make signoff-eco`, `make signoff-150`, `make signoff-revision` | one level's sign-off and own checks |
| `make handoff` | GDS, abstract, timing models, netlist, SPEF, SDC, reports and pin order of every level, in `build/handoff` |
| `make equiv`, `make equiv-eco` | equivalence of the placed and of the ECO netlist with the RTL |
| `make checks`, `make eco-checks`, `make grade-checks`, `make revision-checks` | the project's own checks of each level; `checks-bad`, `eco-checks-bad`, `grade-checks-bad` and `revision-checks-bad` run them on bad inputs |
| `make equiv-revision`, `make revision-record`, `make revision-unit` | the revision's netlist proved against the patched RTL, its sign-off difference from the released RTL, and the stale count's unit simulation |
| `make lp-route` (any flow target with `lp-`), `make lp-step1-route` to `lp-step3-route` | the low-power respin in `build/scawtite_trg_150_lp`, and the first attempt's steps |
| `make lp-unit`, `make lp-unit-mutant` | the respin's trigger outputs in a simulation of the thread step, and its failure on mutant 93 |
| `make signoff-lp`, `make lp-checks`, `make lp-checks-bad`, `make lp-record` | the respin's whole sign-off and own checks, the checks on bad inputs, and its sign-off against the revision's RTL |
| `make power-table`, `make lp-clock-arrival` | sign-off's power by unit and kind, and the respin's mean clock arrival against the grade's |
| `make gating-probe`, `make gating-probe-design` | why synthesis leaves an enable that reads a domain's reset ungated: a small case with the reset port and test mode timed or not, and the respin's register groups one at a time (seconds; no flow input changes) |
| `make lp-cts-trial CTS_TRIAL_NAME=... CTS_TRIAL_ARGS=...` | the respin's clock trees built with other settings on its placed layout: each clock's mean arrival, clock cells and clock power in the flow's estimate |
| `make mask-changes`, `make spare-use-doc` | the revision's changed masks by layer, and its spare use tables in the integration notes |
| `make bench-readout-limit`, `make bench-readout-over` | the workload at 6.666 / 7.732 ns, which passes, and at 7.733 ns, which must fail at its start |
| `make spare-table-150` | the 150 MHz grade's spare cells, as the integration notes list them |
| `make stage-report STAGE=...`, `make cell-growth` | timing and cells of one stage, cell growth by kind |
| `make deep-route` (any flow target with `deep-`), `make deep-signoff` | the deep-history derivative in `build/scawtite_trg_deep`, and its whole sign-off with its own checks |
| `make deep-bench`, `make deep-bench-readout-limit`, `make deep-bench-readout-over`, `make deep-stale-before` | the derivative's 12 runs at its clocks, the workload at 11.998 ns and its refusal at 12.0 ns, and the grade's stale count before |
| `make deep-checks`, `make deep-checks-bad` | the derivative's own checks on its routed layout, and on bad inputs |
| `make deep-floorplan-check`, `make deep-floorplan-check-bad`, `make deep-place-timing PLACE_TIMING_STAGE=...` | its floorplan rules on the placed layout, on a bad case, and placed timing at the slow corner (each clock's worst slack; `3_place` after the repair at detailed placement) |
| `make deep-reset-flag-mutant`, `make deep-sweep-address-bad` | the sample reset run on a late reset flag and on the sweep's released rise word, each of which must fail |
| `make deep-power-sources` | regenerates `signoff/power_sources_deep.toml` from the derivative's routed DEF |

To run the bench under sign-off at other clocks, change the clocks in
`designs/scawtite_trg.json` and add `+readout_period_ns=` to every run's
plusargs there, since sign-off passes only `+period_ns`; the readout period
must stay within 1.16 sample periods (run bench-clk-9 in
[runs/bench_clocks.rst](runs/bench_clocks.rst)).
`designs/scawtite_trg_150.json` does exactly this for the 150 MHz grade.

Every result goes to `build/`, which may be a link to a scratch folder.
