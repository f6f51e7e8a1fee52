#!/bin/sh
# The passing BIST run with a stuck cell in log 2
# expect: gls_bist: BIST_RESULT expected 0x00000000, read 0x00000004
exec python3 scripts/gls/run.py bist --netlist "$GLS_NETLIST" --work "$CASE_DIR" --timeout "$GLS_TIMEOUT" \
    +fault_memory=2 +fault_address=41 +fault_bit=3 +fault_value=0 +expect_result=0
