#!/usr/bin/env bash
# Equivalence check of one netlist
set -euo pipefail

# Stop with exit 5 when the check cannot run
# Exit 1 must come from the checker alone, because it marks a netlist as wrong.
trap 'echo "equiv: the check could not run"; exit 5' ERR
if [ $# -ne 2 ]; then
    echo "usage: equiv_check.sh FOLDER NETLIST" >&2
    exit 5
fi
for name in EQUIV_EXE EQUIV_TOP EQUIV_REFERENCE EQUIV_LIBS EQUIV_CLOCKS EQUIV_REMOVED_PORTS \
    EQUIV_GOLDEN_X EQUIV_THREADS EQUIV_WALL_S; do
    if [ -z "${!name:-}" ]; then
        echo "equiv: $name is not set" >&2
        exit 5
    fi
done
folder=$1
netlist=$(realpath "$2")
tools=$(cd "$(dirname "$0")" && pwd -P)
started=$SECONDS

# Work in the real folder
# eqcheck refuses a path through a symbolic link and inputs in its working
# folder, so the build link is resolved and the inputs go one folder below.
mkdir -p "$folder"
cd "$(cd "$folder" && pwd -P)"
rm -rf in out job.yaml
mkdir in out
echo "equiv: $netlist against the RTL, in $(pwd)"

# Copy the inputs
cp "$EQUIV_REFERENCE" in/reference.v
cp "$EQUIV_REFERENCE.boxes" in/reference.v.boxes
ports=()
for port in $EQUIV_REMOVED_PORTS; do
    ports+=(--port "$port")
done
python3 "$tools/remove_ports.py" --top "$EQUIV_TOP" "${ports[@]}" "$netlist" in/netlist.v

# Join words for the job
join() {
    local separator=$1 result="" item
    shift
    for item in "$@"; do
        result+="${result:+$separator}$item"
    done
    echo "$result"
}
quoted() {
    local item
    for item in "$@"; do
        echo "'$item'"
    done
}

# Write the job
# control_rule is off because the design has three clocks. The SRAMs have no
# function in their Liberty, so they are boxes compared at their pins.
constants=()
for constant in $EQUIV_CONSTANTS; do
    constants+=("${constant%%:*}: ${constant#*:}")
done
cat > job.yaml <<EOF
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/netlist.v', 'in/reference.v.boxes']
verilog_design1_top: '$EQUIV_TOP'
verilog_design2_top: '$EQUIV_TOP'
liberty_files: [$(join ', ' $(quoted $EQUIV_LIBS))]
mode: replace
golden_x: $EQUIV_GOLDEN_X
coarse_cells: true
clock: [$(join ', ' $(quoted $EQUIV_CLOCKS))]
control_rule: off
constants: {$(join ', ' "${constants[@]}")}
threads: $EQUIV_THREADS
budget_wall_s: $EQUIV_WALL_S
report_json: out/report.json
log_file: out/eqcheck.log
EOF

# Run the check
echo "equiv: running $EQUIV_EXE on $EQUIV_THREADS threads, at most $EQUIV_WALL_S s"
trap - ERR
set +e
"$EQUIV_EXE" --config job.yaml 2>&1 | tee out/eqcheck.txt
status=${PIPESTATUS[0]}
set -e

# Report the verdict
# Only exit 0 is a pass; 2 means no answer, which can hide a real fault.
python3 - out/report.json <<'EOF' 2>/dev/null || echo "equiv: no readable report"
import json
import sys

report = json.load(open(sys.argv[1]))
stores = report.get("counted", {}).get("stores", ["?", "?"])
print(f"equiv: {report.get('verdict')}, stored bits {stores[0]} in the RTL and {stores[1]} in the netlist")
EOF
if [ "$status" -eq 0 ]; then
    echo "equiv: passed in $((SECONDS - started)) s"
else
    echo "equiv: FAILED with exit $status after $((SECONDS - started)) s, see $(pwd)/out"
fi
exit "$status"
