#!/bin/sh
# Read-back of the hand-off timing views at one corner: the netlist and the model, each at
# nominal and at derated delays, in sessions of their own (scripts/handoff_check.tcl).
# The model must give the netlist's port slacks at nominal delays within the tolerance;
# at derated delays the differences are written to OUT_DIR and printed, not judged.
# usage: scripts/handoff_check.sh CORNER TOLERANCE_NS HANDOFF_DIR OUT_DIR
set -e
corner=$1
tolerance=$2
handoff_dir=$3
out_dir=$4
if [ -z "$corner" ] || [ -z "$handoff_dir" ] || [ -z "$out_dir" ] || [ -z "$tolerance" ]; then
    echo "handoff_check: FAIL usage: scripts/handoff_check.sh CORNER TOLERANCE_NS HANDOFF_DIR OUT_DIR"
    exit 1
fi
mkdir -p "$out_dir"
for delays in nominal derated; do
    for view in netlist model; do
        log=$out_dir/${view}_${corner}_$delays.log
        compare=""
        if [ $view = model ]; then
            compare=$out_dir/netlist_${corner}_$delays.slack
        fi
        if [ $delays = nominal ]; then
            export TOLERANCE_NS=$tolerance
        else
            unset TOLERANCE_NS
        fi
        if ! HANDOFF_DIR=$handoff_dir CORNER=$corner VIEW=$view DELAYS=$delays \
                SLACK_FILE=$out_dir/${view}_${corner}_$delays.slack COMPARE_FILE=$compare \
                openroad -no_init -no_splash -exit -threads 4 scripts/handoff_check.tcl > "$log" 2>&1; then
            grep "^handoff_check:" "$log" || tail -n 5 "$log"
            echo "handoff_check: FAIL $view $corner $delays (log $log)"
            exit 1
        fi
        if ! grep -q "slacks of [0-9]* ports" "$log"; then
            tail -n 5 "$log"
            echo "handoff_check: FAIL $view $corner $delays ended without its slacks (log $log)"
            exit 1
        fi
        grep "^handoff_check:" "$log"
    done
done
