#!/bin/sh
# The slow model asks 0.37 ns less setup of ring_frame, about its OCV margin, than the netlist needs
# expect: FAIL the model differs from the netlist at [0-9]+ checks: ring_frame setup
set -e
. tests/cases/handoff/views.inc
own_copy skarn_trg_slow.lib
python3 - "$CASE_DIR/views/skarn_trg_slow.lib" <<'PYTHON'
import re, sys
path = sys.argv[1]
text = open(path).read()
start = text.index('pin("ring_frame")')
end = text.index("pin(", start + 1)
setup = text.index("timing_type : setup_rising;", start)
if setup > end:
    sys.exit("model_ocv_left_out: no setup arc on ring_frame")
block, count = re.subn(r'values\("(-?[0-9.]+)"\)', lambda m: f'values("{float(m.group(1)) - 0.37:.5f}")',
                       text[setup:end])
if count == 0:
    sys.exit("model_ocv_left_out: no setup value on ring_frame")
open(path, "w").write(text[:setup] + block + text[end:])
print(f"model_ocv_left_out: {count} setup values of ring_frame lowered by 0.37 ns")
PYTHON
exec $HANDOFF_TIMING_RUN "$CASE_DIR/views" "$CASE_DIR/out"
