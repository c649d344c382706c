#!/usr/bin/env bash
# Steps of make ci
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

# Run one step and count it
step() {
    local name=$1
    shift
    local started=$SECONDS
    echo "ci: $name"
    if "$@"; then
        passed=$((passed + 1))
        echo "ci: $name passed in $((SECONDS - started)) s"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "ci: $name FAILED after $((SECONDS - started)) s"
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

mkdir -p build/ci

step "function" signoff_step build/ci/function.log signoff/scawtite_trg.toml \
    --only lock,design,bench,mutants,coverage --out build/signoff/ci_function
step "bench with every clock scaled to 150 MHz on clk_sample" make bench-scaled
step "bench fails at its start on clocks that break the readout clock requirement" make bench-clocks-bad
step "reset from unknown state on the RTL" make reset-x
step "reset simulation fails on a missing reset" make reset-x-bad
step "flow through global placement" make place placed-def
step "floorplan and scan rules" make floorplan-check
step "floorplan check fails on a bad case" make floorplan-check-bad
step "cell growth table fails on an unparsed layout" make cell-growth-bad
step "ECO hold cell check fails over 10% of cell area" make hold-cells-eco-bad
step "early sign-off on the placed layout" signoff_step build/ci/early.log signoff/scawtite_trg.toml \
    --early build/scawtite_trg/scawtite_trg.placed.def --out build/signoff/ci_early
step "equivalence of the placed netlist" make equiv
step "equivalence check fails on a bad netlist" make equiv-bad

# 150 MHz grade
# The grade has the same RTL, so the mutants and coverage above serve it too.
# Its sign-off extracts with the updated kit's rules, which make writes.
step "150 MHz grade: extraction rules of the updated kit" make kit-update-rules-150
step "150 MHz grade: lock, design and bench at its clocks" signoff_step build/ci/function_150.log \
    signoff/scawtite_trg_150.toml --only lock,design,bench --out build/signoff/ci_function_150
step "150 MHz grade: flow through global placement" make place-150 placed-def-150
step "150 MHz grade: floorplan and scan rules" make grade-floorplan
step "150 MHz grade: early sign-off on the placed layout" signoff_step build/ci/early_150.log \
    signoff/scawtite_trg_150.toml --early build/scawtite_trg_150/scawtite_trg.placed.def --out build/signoff/ci_early_150
step "150 MHz grade: equivalence of the placed netlist" make equiv-150
step "spare cell table fails on a floating spare input" make spare-table-bad-150

# Metal-only revision of the 150 MHz grade
# Its RTL, model and bench are patched copies, and the stale count saturates
# only in the window manager's own simulation.
step "revision: patched copies of the RTL, model and bench" make revision-src
step "revision: lock, design and bench at the grade's clocks" signoff_step build/ci/function_rev.log \
    signoff/scawtite_trg_150_eco.toml --only lock,design,bench --out build/signoff/ci_function_rev
step "revision: stale count saturates in the window manager's simulation" make revision-unit
step "revision: the same simulation fails on the released window manager" make revision-unit-released

# Low-power respin of the 150 MHz grade
# Its RTL is the revision's with the respin's two patches; mutants and coverage
# run on it in its whole sign-off. The mean clock arrival check needs a routed
# layout and a sign-off run, so it and its bad input run in make lp-checks and
# lp-checks-bad, not here.
LP_PLACED=build/scawtite_trg_150_lp/scawtite_trg.placed.v
POWER_SMALL="small=tests/cases/power_small.tsv=tests/cases/power_small.v"
step "respin: patched copies of the RTL" make lp-src
step "respin: lock, design and bench at the grade's clocks" signoff_step build/ci/function_lp.log \
    signoff/scawtite_trg_150_lp.toml --only lock,design,bench --out build/signoff/ci_function_lp
step "respin: trigger outputs in the thread step's simulation" make lp-unit
step "respin: the same simulation fails on the timestamp gate's mutant" make lp-unit-mutant
step "respin: flow through global placement" make lp-place lp-placed-netlist
step "respin: every clock gate's scan enable on scan_en" make gate-scan-enable GATE_NETLIST=$LP_PLACED
step "respin: scan enable check fails on a gate left tied" make gate-scan-enable-bad GATE_NETLIST=$LP_PLACED \
    GATE_CHECK_DIR=build/ci/gate_scan_enable
step "power table of a small case" make power-table POWER_TABLE_RUNS="$POWER_SMALL" POWER_TABLE_OUT=build/ci/power_small
step "power table fails on bad inputs" make power-table-bad POWER_TABLE_RUNS="$POWER_SMALL" \
    POWER_TABLE_BAD_DIR=build/ci/power_table_bad

# Deep-history derivative
# Its RTL, model and bench are the respin's copies with the derivative's own
# patches, and it has its own outline and floorplan.
step "deep: patched copies of the RTL, model and bench" make deep-src
step "deep: extraction rules of the updated kit" make deep-kit-update-rules
step "deep: lock, design and bench at its clocks" signoff_step build/ci/function_deep.log \
    signoff/scawtite_trg_deep.toml --only lock,design,bench --out build/signoff/ci_function_deep
step "deep: bench at the readout clock requirement's limit" make deep-bench-readout-limit
step "deep: bench fails at its start above the requirement" make deep-bench-readout-over
step "deep: flow through global placement" make deep-place deep-placed-def deep-placed-netlist
step "deep: floorplan and scan rules" make deep-floorplan-check
step "deep: floorplan check fails on a bad case" make deep-floorplan-check-bad
step "deep: early sign-off on the placed layout" signoff_step build/ci/early_deep.log \
    signoff/scawtite_trg_deep.toml --early build/scawtite_trg_deep/scawtite_trg.placed.def --out build/signoff/ci_early_deep
step "deep: equivalence of the placed netlist" make deep-equiv

for name in "${failures[@]}"; do
    echo "ci: failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
