CI in lanes side by side
========================

CI ran its 43 steps one after another. Most of its time went to the five
sign-off runs of the bench, and each of those builds mostly in one long
serial compile, so the machine stood mostly idle under it. At ``c71b353`` a
clean clone with an empty HOME took 2,565 s (43 passed, 0 failed) while
other work ran on the machine (mean one-minute load 9.6, CI included).

``make ci`` now makes the patched copies and the updated kit's extraction
rules first, one at a time, because later lanes read them. It then runs six
lanes in the background. Each lane is a fixed list of steps with its own log
in ``build/ci/lanes``. A lane starts once the lanes before it have started
and its threads are free within 12. The placed lane also waits for the flow
lane to end. Every tool in a lane gets the lane's thread count (``signoff run
-j``, ``BENCH_JOBS``, ``DEEP_BENCH_JOBS``, ``EQUIV_THREADS``,
``CHECK_THREADS``), and the flow keeps its own ``FLOW_THREADS`` of 8.

======== ======= ======================================================
Lane     Threads Steps
======== ======= ======================================================
function 4       lock, design, bench, mutants and coverage
flow     8       four flows through global placement, with the floorplan,
                 scan enable and cell growth checks and their bad inputs
bench    4       scaled bench and clock refusals, reset simulations
grade    2       lock, design and bench of the grade and the revision
respin   2       lock, design and bench of the respin and the derivative
placed   4       early sign-off and equivalence of three placed layouts,
                 unit simulations, small table checks
======== ======= ======================================================

Makes in different lanes check the patched copies' stamps at the same time.
Each of them wrote the same ``src.sha.new``, so one could remove the file
that another was about to compare. The flow's stamp macro now writes the new
hash to a file named after its own shell (``40f438d``). The hashes are
unchanged. The lanes' logs are printed whole at the end, in the order of the
table. Every step is listed before its lane runs, so a step without a
verdict counts as failed, and a lane that ends with a status other than 0
also fails CI.

The figures below come from clean clones in a scratch folder, each run with ``env -i`` and an empty HOME. The load is the mean one-minute load
of the machine during the run, sampled every 5 s (every 30 s in the serial
run), with CI included.

==================================== ======== ======= ============= =========
Run                                  Commit   Wall    Result        Load
==================================== ======== ======= ============= =========
serial                               c71b353  2,565 s 43 passed, 0  9.6
lanes, grade and respin last         8b118c8  1,215 s 43 passed, 0  14.0
mutants after the flow               (trial)  1,214 s 43 passed, 0  14.3
grade and respin at the flow's end   582b26d  1,675 s 43 passed, 0  17.5
same, again                          582b26d  1,139 s 43 passed, 0  10.9
==================================== ======== ======= ============= =========

The runs of ``8b118c8`` and ``582b26d`` were made at commits of a side
branch with the same trees. A trial order was dropped. In it the mutants and coverage lane started only
after the flow, and the run gained nothing. Mutants and coverage are the
longest chain and slow down most on a loaded machine. They took 342 s in the
serial run and 659 to 805 s in the lanes. So they start first, beside the
flow. The first run of ``582b26d`` ran into other sign-off runs that filled
46 GB of the machine. It spent 2,678 s in the kernel against 216 to 229 s in
the other runs, and its wall time does not compare. The second run's lanes
took 780 s (function), 413 s (flow), 452 s (bench), 505 s (grade), 535 s
(respin) and 355 s (placed). The lane runs kept 4.5 to 5.0 threads running
on average, with at most 6.6 GB resident in CI's processes.

In the clone of the last run, a temporary edit left the floorplan check's
bad case empty. ``bash .ci/run`` then ended with exit 2 after 659 s. The
flow lane reported ``11 passed, 1 failed`` with ``flow: the floorplan check
passed a bad floorplan``, and the summary read ``ci: failed: floorplan check
fails on a bad case`` and ``42 passed, 1 failed``. The edit was reverted and
never committed. A run of ``.ci/steps.sh`` with stand-in ``make`` and
``signoff`` commands checked the counting. A lane killed at its first step
was reported as ``lane bench ended with status 137``, and its six steps
counted as failed (37 passed, 6 failed, exit 1).

The lock check was not applicable in any of these clones, since no locked
limits lay beside them. The wall times
depend on the other work on the machine, which varied from run to run.
