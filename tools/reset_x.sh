#!/usr/bin/env bash
# Four-state reset simulation
set -uo pipefail

work_dir=${1:-}
shift || true
check_dir=$(cd "$(dirname "$0")/../checks" && pwd)
threads=${RESET_THREADS:-4}
started=$SECONDS

fail() {
    echo "reset: $*"
    echo "check reset_x: FAIL ($*)"
    exit 1
}

[ -n "$work_dir" ] && [ $# -gt 0 ] || fail "usage: reset_x.sh WORK_DIR SOURCE..."
command -v poppy > /dev/null || fail "the simulator poppy is not installed"
for file in "$@" ${RESET_MACRO_MODELS:-}; do
    [ -s "$file" ] || fail "no source at $file"
done
mkdir -p "$work_dir" || fail "cannot make $work_dir"

# Build and run from unknown state
# Every register and memory word starts unknown, and the SRAMs run their
# functional models.
echo "reset: simulating $# source files from unknown state"
timeout 900 poppy sim --top reset_x_tb --seed 1 --threads "$threads" --build-threads "$threads" \
    --cache "$work_dir/cache" +define+FUNCTIONAL -nospecify \
    ${RESET_MACRO_MODELS:-} "$@" "$check_dir/reset_x_tb.sv" \
    > "$work_dir/sim.log" 2>&1
status=$?
grep '^reset:' "$work_dir/sim.log"
if [ "$status" -ne 0 ] && ! grep -q '^reset: FAIL' "$work_dir/sim.log"; then
    tail -20 "$work_dir/sim.log"
fi
summary=$(sed -n 's/^reset: \(PASS\|FAIL\), //p' "$work_dir/sim.log" | tail -1)
[ -n "$summary" ] || fail "the simulation ended with exit $status and no verdict, see $work_dir/sim.log"
if [ "$status" -ne 0 ] || ! grep -q '^reset: PASS' "$work_dir/sim.log"; then
    echo "check reset_x: FAIL ($summary)"
    exit 1
fi
echo "check reset_x: PASS ($summary, $((SECONDS - started)) s)"
