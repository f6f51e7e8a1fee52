#!/bin/sh
# An ir folder without the per-pin voltages
# expect: power_maps: ERROR missing .*VDD.voltage.csv
set -e
mkdir -p "$CASE_DIR/ir"
rm -f "$CASE_DIR/ir/VDD.voltage.csv"
cp "$POWER_MAPS_IR/VDD.current.csv" "$CASE_DIR/ir/"
exec $POWER_MAPS_RUN --ir "$CASE_DIR/ir" --out "$CASE_DIR/maps"
