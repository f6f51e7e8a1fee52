#!/bin/sh
# The busiest TopMetal2 strap segment of VDD inside the core at a hundred times its current
# expect: power_maps: FAIL VDD TopMetal2 straps, rings and vias at [0-9.]+ of the DC limit
set -e
mkdir -p "$CASE_DIR/ir"
python3 - "$POWER_MAPS_IR/VDD.current.csv" "$CASE_DIR/ir/VDD.current.csv" <<'PYTHON'
import sys
source, target = sys.argv[1:]
lines = open(source).read().splitlines()
best = None
for number, line in enumerate(lines[1:], 1):
    fields = line.split(",")
    middle = ((float(fields[1]) + float(fields[4])) / 2, (float(fields[2]) + float(fields[5])) / 2)
    inside = all(500 < value < 1600 for value in middle)
    if fields[0] == fields[3] == "TopMetal2" and inside:
        if best is None or abs(float(fields[6])) > abs(float(lines[best].split(",")[6])):
            best = number
if best is None:
    sys.exit("strap_current_high: no TopMetal2 segment inside the core")
fields = lines[best].split(",")
fields[6] = f"{float(fields[6]) * 100:.4e}"
lines[best] = ",".join(fields)
open(target, "w").write("\n".join(lines) + "\n")
print(f"strap_current_high: line {best + 1} raised to {fields[6]} A")
PYTHON
cp "$POWER_MAPS_IR/VDD.voltage.csv" "$CASE_DIR/ir/"
exec $POWER_MAPS_RUN --ir "$CASE_DIR/ir" --out "$CASE_DIR/maps"
