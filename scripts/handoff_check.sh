#!/bin/sh
# Read-back of the hand-off timing views at one corner: the netlist and the model, each at
# nominal and at derated delays, in sessions of their own (scripts/handoff_check.tcl).
# At derated delays the model must give the netlist's input slacks within the tolerance, and
# no output slack more than that above the netlist's; at nominal delays the differences are
# written to OUT_DIR and printed, not judged.
# With MODE..., only the netlist is read, with the SDC view of each mode at derated delays.
# usage: scripts/handoff_check.sh CORNER TOLERANCE_NS HANDOFF_DIR OUT_DIR [MODE...]
set -e
corner=$1
tolerance=$2
handoff_dir=$3
out_dir=$4
if [ -z "$corner" ] || [ -z "$tolerance" ] || [ -z "$handoff_dir" ] || [ -z "$out_dir" ]; then
    echo "handoff_check: FAIL usage: scripts/handoff_check.sh CORNER TOLERANCE_NS HANDOFF_DIR OUT_DIR [MODE...]"
    exit 1
fi
shift 4
mkdir -p "$out_dir"

# One session: VIEW DELAYS MODE NAME [COMPARE_FILE]
session() {
    log=$out_dir/$4.log
    if ! HANDOFF_DIR=$handoff_dir CORNER=$corner VIEW=$1 DELAYS=$2 MODE=$3 \
            SLACK_FILE=$out_dir/$4.slack COMPARE_FILE=$5 \
            openroad -no_init -no_splash -exit -threads 4 scripts/handoff_check.tcl > "$log" 2>&1; then
        grep "^handoff_check:" "$log" || tail -n 5 "$log"
        echo "handoff_check: FAIL $1 $3 $corner $2 (log $log)"
        exit 1
    fi
    if ! grep -q "slacks of [0-9]* ports" "$log"; then
        tail -n 5 "$log"
        echo "handoff_check: FAIL $1 $3 $corner $2 ended without its slacks (log $log)"
        exit 1
    fi
    grep "^handoff_check:" "$log"
}

if [ $# -gt 0 ]; then
    unset TOLERANCE_NS
    for mode in "$@"; do
        session netlist derated "$mode" "netlist_${mode}_${corner}_derated"
    done
    exit 0
fi

for delays in nominal derated; do
    if [ $delays = derated ]; then
        export TOLERANCE_NS=$tolerance
    else
        unset TOLERANCE_NS
    fi
    session netlist $delays func "netlist_${corner}_$delays"
    session model $delays func "model_${corner}_$delays" "$out_dir/netlist_${corner}_$delays.slack"
done
