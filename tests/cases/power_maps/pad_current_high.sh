#!/bin/sh
# Every VDD segment outside the core ring at twenty times its current
# expect: power_maps: FAIL VDD [A-Za-z0-9]+ pad connections at [0-9.]+ of the DC limit
set -e
mkdir -p "$CASE_DIR/ir"
python3 - "$POWER_MAPS_IR/VDD.current.csv" "$CASE_DIR/ir/VDD.current.csv" <<'PYTHON'
import sys
source, target = sys.argv[1:]
lines = open(source).read().splitlines()
raised = 0
for number, line in enumerate(lines[1:], 1):
    fields = line.split(",")
    middle = ((float(fields[1]) + float(fields[4])) / 2, (float(fields[2]) + float(fields[5])) / 2)
    if any(value < 332 or value > 1785 for value in middle):
        fields[6] = f"{float(fields[6]) * 20:.4e}"
        lines[number] = ",".join(fields)
        raised += 1
if raised == 0:
    sys.exit("pad_current_high: no segment outside the core ring")
open(target, "w").write("\n".join(lines) + "\n")
print(f"pad_current_high: {raised} segments raised twentyfold")
PYTHON
cp "$POWER_MAPS_IR/VDD.voltage.csv" "$CASE_DIR/ir/"
exec $POWER_MAPS_RUN --ir "$CASE_DIR/ir" --out "$CASE_DIR/maps"
