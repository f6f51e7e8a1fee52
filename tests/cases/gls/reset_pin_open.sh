#!/bin/sh
# The reset of the ring register's top flop, which drives ring_dout, tied off
# expect: gls_reset: [0-9]+ samples with an unknown output pad
set -e
python3 - "$GLS_NETLIST" "$CASE_DIR/netlist.cut.v" <<'PYTHON'
import re
import sys
source, target = sys.argv[1:]
text = open(source).read()
start = text.index("\\u_core.u_ring.shift[47]_reg ")
end = text.index(";", start)
cell, count = re.subn(r"\.RESET_B\([^()]*\)", ".RESET_B(1'b1)", text[start:end])
if count != 1:
    sys.exit("reset_pin_open: no RESET_B pin on u_core.u_ring.shift[47]_reg")
open(target, "w").write(text[:start] + cell + text[end:])
print("reset_pin_open: RESET_B of u_core.u_ring.shift[47]_reg tied high")
PYTHON
exec python3 scripts/gls/run.py reset --netlist "$CASE_DIR/netlist.cut.v" --work "$CASE_DIR" --timeout "$GLS_TIMEOUT"
