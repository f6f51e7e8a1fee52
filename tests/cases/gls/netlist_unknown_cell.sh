#!/bin/sh
# One cell of a master that neither the kit's Liberty nor the own models define
# expect: cell_models: FAIL no model for sg13g2_nand2_9
set -e
sed '0,/^ sg13g2_nand2_1 /s// sg13g2_nand2_9 /' "$GLS_NETLIST" > "$CASE_DIR/netlist.unknown.v"
exec python3 scripts/gls/run.py bist --netlist "$CASE_DIR/netlist.unknown.v" --work "$CASE_DIR" --timeout "$GLS_TIMEOUT"
