#!/bin/sh
# A chain line of the report in a form that the parser does not know
# expect: scan_chains: FAIL .*unparsed line
set -e
sed 's/^chain 2: \([a-z_]*\), \([0-9]*\) flops/chain 2: \1, \2 cells/' "$GLS_CHAINS" > "$CASE_DIR/scan_chains.rpt"
exec python3 scripts/gls/run.py scan --netlist "$GLS_NETLIST" --chains "$CASE_DIR/scan_chains.rpt" \
    --work "$CASE_DIR" --timeout "$GLS_TIMEOUT"
