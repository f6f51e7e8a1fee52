#!/bin/sh
# The slow model asks 0.2 ns more setup of din[4] than the netlist gives
# expect: FAIL the model differs from the netlist at [0-9]+ checks: din\[4\] setup
set -e
. tests/cases/handoff/views.inc
own_copy skarn_trg_slow.lib
python3 - "$CASE_DIR/views/skarn_trg_slow.lib" <<'PYTHON'
import re, sys
path = sys.argv[1]
text = open(path).read()
start = text.index('pin("din[4]")')
end = text.index("pin(", start + 1)
setup = text.index("timing_type : setup_rising;", start)
if setup > end:
    sys.exit("model_setup_shifted: no setup arc on din[4]")
block, count = re.subn(r'values\("(-?[0-9.]+)"\)', lambda m: f'values("{float(m.group(1)) + 0.2:.5f}")',
                       text[setup:end])
if count == 0:
    sys.exit("model_setup_shifted: no setup value on din[4]")
open(path, "w").write(text[:setup] + block + text[end:])
print(f"model_setup_shifted: {count} setup values of din[4] raised by 0.2 ns")
PYTHON
exec $HANDOFF_TIMING_RUN "$CASE_DIR/views" "$CASE_DIR/out"
