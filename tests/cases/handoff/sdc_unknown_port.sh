#!/bin/sh
# The functional SDC view names a port that the die does not have
# expect: FAIL the SDC view does not read cleanly: .*port 'trg_valid' not found
set -e
. tests/cases/handoff/views.inc
own_copy skarn_trg_func.sdc
echo "set_load -pin_load 10.0000 [get_ports {trg_valid}]" >> "$CASE_DIR/views/skarn_trg_func.sdc"
exec $HANDOFF_TIMING_RUN "$CASE_DIR/views" "$CASE_DIR/out"
