#!/bin/sh
# The abstract has lost the pin ring_dout
# expect: FAIL pin ring_dout is in the netlist but not in the abstract
set -e
. tests/cases/handoff/views.inc
own_copy skarn_trg.lef
python3 - "$CASE_DIR/views/skarn_trg.lef" <<'PYTHON'
import sys
path = sys.argv[1]
lines = open(path).read().splitlines()
kept = []
skipping = False
removed = 0
for line in lines:
    words = line.split()
    if words[:2] == ["PIN", "ring_dout"]:
        skipping = True
        removed += 1
    if not skipping:
        kept.append(line)
    if skipping and words[:2] == ["END", "ring_dout"]:
        skipping = False
if removed != 1:
    sys.exit("abstract_pin_missing: no pin ring_dout in the abstract")
open(path, "w").write("\n".join(kept) + "\n")
print("abstract_pin_missing: pin ring_dout taken out")
PYTHON
exec $HANDOFF_TIMING_RUN "$CASE_DIR/views" "$CASE_DIR/out"
