#!/bin/sh
# The memory enable of log 3 driven unknown
# expect: gls_reset: [1-9][0-9]* memory clock edges with an unknown control pin
set -e
python3 - "$GLS_NETLIST" "$CASE_DIR/netlist.cut.v" <<'PYTHON'
import re
import sys
source, target = sys.argv[1:]
text = open(source).read()
start = text.index("\\u_core.u_log.g_log[3].u_ram.u_macro ")
end = text.index(";", start)
cell, count = re.subn(r"\.A_MEN\([^()]*\)", ".A_MEN(1'bx)", text[start:end])
if count != 1:
    sys.exit("reset_memory_enable_unknown: no A_MEN pin on log 3")
open(target, "w").write(text[:start] + cell + text[end:])
print("reset_memory_enable_unknown: A_MEN of log 3 driven unknown")
PYTHON
exec python3 scripts/gls/run.py reset --netlist "$CASE_DIR/netlist.cut.v" --work "$CASE_DIR" --timeout "$GLS_TIMEOUT"
