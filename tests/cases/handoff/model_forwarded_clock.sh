#!/bin/sh
# The slow model's trg_clk arcs start at trg_clk itself, as the model writer made them while
# the forwarded clock was defined on that pin
# expect: FAIL the model does not read cleanly: .*timing group from output port
set -e
. tests/cases/handoff/views.inc
own_copy skarn_trg_slow.lib
python3 - "$CASE_DIR/views/skarn_trg_slow.lib" <<'PYTHON'
import re, sys
path = sys.argv[1]
text = open(path).read()
start = text.index('pin("trg_clk")')
end = text.index("pin(", start + 1)
block, count = re.subn(r'related_pin : "core_clk"', 'related_pin : "trg_clk"', text[start:end])
if count == 0:
    sys.exit("model_forwarded_clock: no arc from core_clk on trg_clk")
open(path, "w").write(text[:start] + block + text[end:])
print(f"model_forwarded_clock: {count} arcs of trg_clk now start at trg_clk")
PYTHON
exec $HANDOFF_TIMING_RUN "$CASE_DIR/views" "$CASE_DIR/out"
