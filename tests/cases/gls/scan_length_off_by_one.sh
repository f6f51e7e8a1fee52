#!/bin/sh
# Chain 3 listed one flop longer and chain 4 one shorter, so that the flop total still agrees
# expect: gls_scan: chain 3: the output matches at a delay of [0-9]+ cycles instead
set -e
awk '/^chain 3:/ { sub(/, [0-9]+ flops,/, ", " $4 + 1 " flops,") }
     /^chain 4:/ { sub(/, [0-9]+ flops,/, ", " $4 - 1 " flops,") }
     { print }' "$GLS_CHAINS" > "$CASE_DIR/scan_chains.rpt"
grep "^chain [34]:" "$CASE_DIR/scan_chains.rpt" | cut -d, -f1-2
exec python3 scripts/gls/run.py scan --netlist "$GLS_NETLIST" --chains "$CASE_DIR/scan_chains.rpt" \
    --work "$CASE_DIR" --timeout "$GLS_TIMEOUT"
