#!/bin/sh
# The failing BIST run without its stuck cell
# expect: gls_bist: BIST_RESULT expected 0x00000020, read 0x00000000
exec python3 scripts/gls/run.py bist --netlist "$GLS_NETLIST" --work "$CASE_DIR" --timeout "$GLS_TIMEOUT" +expect_result=20
