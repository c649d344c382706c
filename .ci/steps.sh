#!/usr/bin/env bash
# Steps of make ci
set -uo pipefail
cd "$(dirname "$0")/.."

lanes_dir=build/ci/lanes
mkdir -p build/ci
rm -rf "$lanes_dir" && mkdir -p "$lanes_dir"

# Run one step and record its verdict
# With listing set, only the step's name is printed, so that every step of a
# lane is known before the lane runs.
step() {
    local name=$1
    shift
    if [ -n "${listing:-}" ]; then
        echo "$name"
        return 0
    fi
    local started=$SECONDS
    echo "ci: $name"
    if "$@"; then
        echo "ci: $name passed in $((SECONDS - started)) s"
        echo "passed" >> "$results"
    else
        echo "ci: $name FAILED after $((SECONDS - started)) s"
        echo "failed" >> "$results"
    fi
}

# Sign-off verdict must not be FAIL or ERROR
signoff_step() {
    local log=$1
    shift
    signoff run "$@" 2>&1 | tee "$log"
    local status=${PIPESTATUS[0]}
    [ "$status" -eq 0 ] && grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)' "$log"
}

LP_PLACED=build/scawtite_trg_150_lp/scawtite_trg.placed.v
POWER_SMALL="small=tests/cases/power_small.tsv=tests/cases/power_small.v"

# Patched copies and extraction rules
# Later lanes read these side by side, so they are made first, one at a time.
setup() {
    step "revision: patched copies of the RTL, model and bench" make revision-src
    step "respin: patched copies of the RTL" make lp-src
    step "deep: patched copies of the RTL, model and bench" make deep-src
    step "150 MHz grade: extraction rules of the updated kit" make kit-update-rules-150
    step "deep: extraction rules of the updated kit" make deep-kit-update-rules
}

# Lock, design and bench with mutants and coverage
# The 150 MHz grade has the same RTL, so these mutants and coverage serve it too.
lane_function() {
    step "function" signoff_step build/ci/function.log signoff/scawtite_trg.toml \
        --only lock,design,bench,mutants,coverage -j "$threads" --out build/signoff/ci_function
}

# Flow through global placement of every level
# The floorplan checks run the router with the flow's own thread count, so
# they stay in this lane.
lane_flow() {
    step "flow through global placement" make place placed-def placed-netlist
    step "floorplan and scan rules" make floorplan-check
    step "floorplan check fails on a bad case" make floorplan-check-bad
    step "cell growth table fails on an unparsed layout" make cell-growth-bad

    step "150 MHz grade: flow through global placement" make place-150 placed-def-150 placed-netlist-150
    step "150 MHz grade: floorplan and scan rules" make grade-floorplan

    step "respin: flow through global placement" make lp-place lp-placed-netlist
    step "respin: every clock gate's scan enable on scan_en" make gate-scan-enable GATE_NETLIST=$LP_PLACED
    step "respin: scan enable check fails on a gate left tied" make gate-scan-enable-bad GATE_NETLIST=$LP_PLACED \
        GATE_CHECK_DIR=build/ci/gate_scan_enable

    step "deep: flow through global placement" make deep-place deep-placed-def deep-placed-netlist
    step "deep: floorplan and scan rules" make deep-floorplan-check
    step "deep: floorplan check fails on a bad case" make deep-floorplan-check-bad
}

# Benches and simulations outside sign-off
lane_bench() {
    step "bench with every clock scaled to 150 MHz on clk_sample" make bench-scaled BENCH_JOBS="$threads"
    step "bench fails at its start on clocks that break the readout clock requirement" \
        make bench-clocks-bad BENCH_JOBS="$threads"
    step "reset from unknown state on the RTL" make reset-x CHECK_THREADS="$threads"
    step "reset simulation fails on a missing reset" make reset-x-bad CHECK_THREADS="$threads"
    step "deep: bench at the readout clock requirement's limit" make deep-bench-readout-limit DEEP_BENCH_JOBS="$threads"
    step "deep: bench fails at its start above the requirement" make deep-bench-readout-over DEEP_BENCH_JOBS="$threads"
}

# Lock, design and bench of the 150 MHz grade and of the revision
lane_grade() {
    step "150 MHz grade: lock, design and bench at its clocks" signoff_step build/ci/function_150.log \
        signoff/scawtite_trg_150.toml --only lock,design,bench -j "$threads" --out build/signoff/ci_function_150
    step "revision: lock, design and bench at the grade's clocks" signoff_step build/ci/function_rev.log \
        signoff/scawtite_trg_150_eco.toml --only lock,design,bench -j "$threads" --out build/signoff/ci_function_rev
}

# Lock, design and bench of the low-power respin and of the derivative
# Mutants and coverage of the respin run in its whole sign-off. Its mean
# clock arrival check needs a routed layout and a sign-off run, so it and its
# bad input run in make lp-checks and lp-checks-bad, not here.
lane_respin() {
    step "respin: lock, design and bench at the grade's clocks" signoff_step build/ci/function_lp.log \
        signoff/scawtite_trg_150_lp.toml --only lock,design,bench -j "$threads" --out build/signoff/ci_function_lp
    step "deep: lock, design and bench at its clocks" signoff_step build/ci/function_deep.log \
        signoff/scawtite_trg_deep.toml --only lock,design,bench -j "$threads" --out build/signoff/ci_function_deep
}

# Early sign-off and equivalence of each placed layout, and the small checks
# The revision's stale count saturates only in the window manager's own
# simulation. The unit benches build with four jobs.
lane_placed() {
    step "early sign-off on the placed layout" signoff_step build/ci/early.log signoff/scawtite_trg.toml \
        --early build/scawtite_trg/scawtite_trg.placed.def -j "$threads" --out build/signoff/ci_early
    step "equivalence of the placed netlist" make equiv EQUIV_THREADS="$threads"
    step "equivalence check fails on a bad netlist" make equiv-bad EQUIV_THREADS="$threads"

    step "150 MHz grade: early sign-off on the placed layout" signoff_step build/ci/early_150.log \
        signoff/scawtite_trg_150.toml --early build/scawtite_trg_150/scawtite_trg.placed.def -j "$threads" \
        --out build/signoff/ci_early_150
    step "150 MHz grade: equivalence of the placed netlist" make equiv-150 EQUIV_THREADS="$threads"

    step "deep: early sign-off on the placed layout" signoff_step build/ci/early_deep.log \
        signoff/scawtite_trg_deep.toml --early build/scawtite_trg_deep/scawtite_trg.placed.def -j "$threads" \
        --out build/signoff/ci_early_deep
    step "deep: equivalence of the placed netlist" make deep-equiv EQUIV_THREADS="$threads"

    step "ECO hold cell check fails over 10% of cell area" make hold-cells-eco-bad CHECK_THREADS="$threads"
    step "spare cell table fails on a floating spare input" make spare-table-bad-150
    step "revision: stale count saturates in the window manager's simulation" make revision-unit
    step "revision: the same simulation fails on the released window manager" make revision-unit-released
    step "respin: trigger outputs in the thread step's simulation" make lp-unit
    step "respin: the same simulation fails on the timestamp gate's mutant" make lp-unit-mutant
    step "power table of a small case" make power-table POWER_TABLE_RUNS="$POWER_SMALL" POWER_TABLE_OUT=build/ci/power_small
    step "power table fails on bad inputs" make power-table-bad POWER_TABLE_RUNS="$POWER_SMALL" \
        POWER_TABLE_BAD_DIR=build/ci/power_table_bad
}

# Lanes in the order they start, with their threads and the lane they wait for
# CI keeps to 12 of the machine's 15 cores. A lane starts once the lanes
# before it have started, its threads are free and the lane it waits for has
# ended. The flow lane takes the flow's own FLOW_THREADS.
ci_threads=12
flow_threads=$(sed -n 's/^FLOW_THREADS ?= *\([0-9][0-9]*\) *$/\1/p' flow/config.mk)
lanes=(function flow bench grade respin placed)
declare -A lane_threads=([function]=4 [flow]=$flow_threads [bench]=4 [grade]=2 [respin]=2 [placed]=4)
declare -A lane_after=([placed]=flow)

for lane in "${lanes[@]}"; do
    threads=${lane_threads[$lane]}
    if ! [ "${threads:-0}" -ge 1 ] 2>/dev/null || [ "$threads" -gt "$ci_threads" ]; then
        echo "ci: lane $lane would take '$threads' threads, of $ci_threads"
        exit 1
    fi
done

# Run the setup
results=$lanes_dir/setup.results
: > "$results"
setup

# Start one lane in the background
declare -A lane_pid=() lane_started=() lane_status=()
start_lane() {
    local lane=$1
    lane_started[$lane]=$SECONDS
    (
        threads=${lane_threads[$lane]}
        results=$lanes_dir/$lane.results
        : > "$results"
        "lane_$lane"
        exit 0
    ) > "$lanes_dir/$lane.log" 2>&1 &
    lane_pid[$lane]=$!
    echo "ci: lane $lane started with ${lane_threads[$lane]} threads, log in $lanes_dir/$lane.log"
}

# Run the lanes within the thread budget
free=$ci_threads
next=0
declare -A pid_lane=()
while [ "$next" -lt "${#lanes[@]}" ] || [ "${#pid_lane[@]}" -gt 0 ]; do
    while [ "$next" -lt "${#lanes[@]}" ]; do
        lane=${lanes[$next]}
        after=${lane_after[$lane]:-}
        [ "${lane_threads[$lane]}" -le "$free" ] || break
        [ -z "$after" ] || [ -n "${lane_status[$after]:-}" ] || break
        start_lane "$lane"
        pid_lane[${lane_pid[$lane]}]=$lane
        free=$((free - lane_threads[$lane]))
        next=$((next + 1))
    done
    wait -n -p ended "${!pid_lane[@]}"
    status=$?
    lane=${pid_lane[$ended]}
    unset "pid_lane[$ended]"
    lane_status[$lane]=$status
    free=$((free + lane_threads[$lane]))
    echo "ci: lane $lane ended with status $status after $((SECONDS - lane_started[$lane])) s," \
        "$(grep -c '^passed$' "$lanes_dir/$lane.results") passed, $(grep -c '^failed$' "$lanes_dir/$lane.results") failed"
done

# Print every lane's log and count every step
# A step without a verdict, as in a lane that crashed, counts as failed.
passed=0
failed=0
failures=()
for lane in setup "${lanes[@]}"; do
    if [ "$lane" = setup ]; then
        mapfile -t names < <(listing=1 threads=0 setup)
    else
        echo "ci: ---- lane $lane ----"
        cat "$lanes_dir/$lane.log"
        mapfile -t names < <(listing=1 threads=0 "lane_$lane")
        if [ "${lane_status[$lane]}" -ne 0 ]; then
            failures+=("lane $lane ended with status ${lane_status[$lane]}")
        fi
    fi
    mapfile -t verdicts < "$lanes_dir/$lane.results"
    for index in "${!names[@]}"; do
        case "${verdicts[$index]:-}" in
            passed) passed=$((passed + 1)) ;;
            failed) failed=$((failed + 1)); failures+=("${names[$index]}") ;;
            *) failed=$((failed + 1)); failures+=("${names[$index]} (no verdict)") ;;
        esac
    done
done

for name in "${failures[@]}"; do
    echo "ci: failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "${#failures[@]}" -eq 0 ]
