#!/usr/bin/env bash
# Sign-off reports for the hand-off
set -uo pipefail

run=$REPORTS_RUN
out=$REPORTS_OUT

fail() {
    echo "handoff: $*"
    exit 1
}

# Copy the run's verdict and figures
cp "$run/report.json" "$out/signoff.json" || fail "cannot copy $run/report.json"

# Copy the timing reports by mode and corner
# Sign-off writes the worst paths of each group, so the reports are short.
copied=0
for mode in $REPORTS_MODES; do
    for corner in $REPORTS_CORNERS; do
        for name in $REPORTS_NAMES; do
            source="$run/timing/$mode/$corner/$name.rpt"
            if [ -s "$source" ]; then
                cp "$source" "$out/timing/${mode}_${corner}_$name.rpt" || fail "cannot copy $source"
                copied=$((copied + 1))
            elif [ "$name" = setup ] || [ "$name" = hold ]; then
                fail "no $name report at $source"
            fi
        done
    done
done
echo "reports: $copied timing reports"

# Copy the drop logs and the worst nodes of each supply
# VDD is worst at its lowest voltage and VSS at its highest.
for net in VDD VSS; do
    cp "$run/ir/$net.log" "$out/ir/$net.log" || fail "cannot copy $run/ir/$net.log"
    voltages="$run/ir/$net.voltage.csv"
    [ -s "$voltages" ] || fail "no node voltages at $voltages"
    order=-g
    [ $net = VSS ] && order=-gr
    { head -1 "$voltages"; tail -n +2 "$voltages" | sort -t, -k6,6 $order | head -20; } > "$out/ir/${net}_worst_nodes.csv"
    grep -E 'Worstcase IR drop|Percentage drop' "$out/ir/$net.log" | sed "s/^/reports: $net /"
done
