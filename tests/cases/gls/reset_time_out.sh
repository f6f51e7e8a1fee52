#!/bin/sh
# A simulation limit shorter than the run
# expect: gls_reset: FAIL simulation timed out
exec python3 scripts/gls/run.py reset --netlist "$GLS_NETLIST" --work "$CASE_DIR" --timeout 1
