#!/bin/sh
# The scan input of the last flop of chain 4 left floating
# expect: gls_scan: chain 4: [0-9]+ of [0-9]+ bits wrong and [1-9][0-9]* unknown
set -e
python3 - "$GLS_CHAINS" "$GLS_NETLIST" "$CASE_DIR/netlist.cut.v" <<'PYTHON'
import re
import sys
report, source, target = sys.argv[1:]
last = re.search(r"^chain 4: .*, last (\S+)$", open(report).read(), re.MULTILINE).group(1).replace("\\", "")
text = open(source).read()
start = text.find(f"\\{last} ")
if start < 0:
    start = text.index(f" {last} ")
end = text.index(";", start)
cell, count = re.subn(r"\.SCD\([^()]*\)", ".SCD(1'bz)", text[start:end])
if count != 1:
    sys.exit(f"scan_net_cut: no SCD pin on {last}")
open(target, "w").write(text[:start] + cell + text[end:])
print(f"scan_net_cut: SCD of {last} left floating")
PYTHON
exec python3 scripts/gls/run.py scan --netlist "$CASE_DIR/netlist.cut.v" --chains "$GLS_CHAINS" \
    --work "$CASE_DIR" --timeout "$GLS_TIMEOUT"
