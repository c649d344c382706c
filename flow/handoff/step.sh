#!/usr/bin/env bash
# One hand-off step, logged and timed
set -uo pipefail

folder=$1
step=$2
shift 2
mkdir -p "$folder/logs" || exit 1
log="$folder/logs/$step.log"

# Run the step
started=$(date +%s.%N)
"$@" > "$log" 2>&1
status=$?
seconds=$(awk -v start="$started" -v end="$(date +%s.%N)" 'BEGIN { printf "%.1f", end - start }')

# Report it
grep -E '^(check |handoff: )' "$log"
if [ $status -ne 0 ]; then
    tail -20 "$log"
    echo "handoff: $(basename "$folder") $step failed after $seconds s, see $log"
    exit $status
fi
echo "$step $seconds" > "$folder/logs/$step.time"
echo "handoff: $(basename "$folder") $step in $seconds s"
