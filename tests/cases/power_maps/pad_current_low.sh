#!/bin/sh
# The segments at the south-east core pad's bond pad carry a twentieth of their current,
# as when the pad's connection to the core ring is broken
# expect: power_maps: FAIL VDD pad u_pad_vdd_e0 carries [0-9.]+ mA, under a quarter of the [0-9.]+ mA share
set -e
mkdir -p "$CASE_DIR/ir"
python3 - "$POWER_MAPS_IR/VDD.current.csv" "$CASE_DIR/ir/VDD.current.csv" <<'PYTHON'
import sys
source, target = sys.argv[1:]
lines = open(source).read().splitlines()
scaled = 0
for number, line in enumerate(lines[1:], 1):
    fields = line.split(",")
    if any(1976 <= float(fields[x]) <= 2046 and 328 <= float(fields[x + 1]) <= 398 for x in (1, 4)):
        fields[6] = f"{float(fields[6]) / 20:.3e}"
        lines[number] = ",".join(fields)
        scaled += 1
if scaled == 0:
    sys.exit("pad_current_low: no segment at the bond pad")
open(target, "w").write("\n".join(lines) + "\n")
print(f"pad_current_low: {scaled} segments scaled to a twentieth")
PYTHON
cp "$POWER_MAPS_IR/VDD.voltage.csv" "$CASE_DIR/ir/"
exec $POWER_MAPS_RUN --ir "$CASE_DIR/ir" --out "$CASE_DIR/maps"
