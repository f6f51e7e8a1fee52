#!/bin/sh
# One VDD segment moved into the seal ring, where the grid has no shape
# expect: power_maps: FAIL VDD: 1 segments match no shape of the database
set -e
mkdir -p "$CASE_DIR/ir"
sed '2s/^\([A-Za-z0-9]*\),[^,]*,[^,]*,\([A-Za-z0-9]*\),[^,]*,[^,]*,/\1,5.0000,5.0000,\2,5.0000,5.0000,/' \
    "$POWER_MAPS_IR/VDD.current.csv" > "$CASE_DIR/ir/VDD.current.csv"
sed -n 2p "$CASE_DIR/ir/VDD.current.csv"
cp "$POWER_MAPS_IR/VDD.voltage.csv" "$CASE_DIR/ir/"
exec $POWER_MAPS_RUN --ir "$CASE_DIR/ir" --out "$CASE_DIR/maps"
