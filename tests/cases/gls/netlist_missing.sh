#!/bin/sh
# A netlist path that does not exist
# expect: gls_reset: FAIL missing netlist
exec python3 scripts/gls/run.py reset --netlist "$CASE_DIR/absent.v" --work "$CASE_DIR" --timeout "$GLS_TIMEOUT"
