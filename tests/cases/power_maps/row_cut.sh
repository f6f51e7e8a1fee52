#!/bin/sh
# A current table whose last line lost its current field
# expect: power_maps: ERROR .*VDD.current.csv:[0-9]+: 6 fields, expected 7
set -e
mkdir -p "$CASE_DIR/ir"
sed '$s/,[^,]*$//' "$POWER_MAPS_IR/VDD.current.csv" > "$CASE_DIR/ir/VDD.current.csv"
tail -1 "$CASE_DIR/ir/VDD.current.csv"
cp "$POWER_MAPS_IR/VDD.voltage.csv" "$CASE_DIR/ir/"
exec $POWER_MAPS_RUN --ir "$CASE_DIR/ir" --out "$CASE_DIR/maps"
