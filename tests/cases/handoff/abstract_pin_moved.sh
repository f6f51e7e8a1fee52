#!/bin/sh
# The abstract's din[0] pin lies 10 um north of its bond pad
# expect: pin din\[0\] has other shapes in the abstract than in the DEF
set -e
. tests/cases/handoff/views.inc
own_copy skarn_trg.lef
python3 - "$CASE_DIR/views/skarn_trg.lef" <<'PYTHON'
import sys
path = sys.argv[1]
lines = open(path).read().splitlines()
pin = None
moved = 0
for number, line in enumerate(lines):
    words = line.split()
    if words[:1] == ["PIN"]:
        pin = words[1]
    if pin == "din[0]" and words[:1] == ["RECT"]:
        x1, y1, x2, y2 = (float(word) for word in words[1:5])
        lines[number] = f"        RECT  {x1:g} {y1 + 10:g} {x2:g} {y2 + 10:g} ;"
        moved += 1
if moved == 0:
    sys.exit("abstract_pin_moved: no shape of din[0] in the abstract")
open(path, "w").write("\n".join(lines) + "\n")
print(f"abstract_pin_moved: {moved} shapes of din[0] moved 10 um north")
PYTHON
exec $HANDOFF_DESIGN_RUN "$CASE_DIR/views"
