#!/bin/sh
# The slow SPEF has lost the parasitics of its first net
# expect: FAIL the SPEF misses 1 nets
set -e
. tests/cases/handoff/views.inc
own_copy skarn_trg_slow.spef
python3 - "$CASE_DIR/views/skarn_trg_slow.spef" <<'PYTHON'
import sys
path = sys.argv[1]
text = open(path).read()
start = text.index("\n*D_NET ")
end = text.index("\n*END", start) + len("\n*END")
print(f"spef_net_missing: taken out {text[start:text.index(chr(10), start + 1)].strip()}")
open(path, "w").write(text[:start] + text[end:])
PYTHON
exec $HANDOFF_TIMING_RUN "$CASE_DIR/views" "$CASE_DIR/out"
