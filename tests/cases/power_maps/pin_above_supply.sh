#!/bin/sh
# One VDD pin read 50 mV above the supply, which no static analysis can give
# expect: power_maps: FAIL VDD: a pin is [0-9.]+ mV beyond the 1.2 V supply given
set -e
mkdir -p "$CASE_DIR/ir"
sed '2s/,[^,]*$/,1.250000/' "$POWER_MAPS_IR/VDD.voltage.csv" > "$CASE_DIR/ir/VDD.voltage.csv"
sed -n 2p "$CASE_DIR/ir/VDD.voltage.csv"
cp "$POWER_MAPS_IR/VDD.current.csv" "$CASE_DIR/ir/"
exec $POWER_MAPS_RUN --ir "$CASE_DIR/ir" --out "$CASE_DIR/maps"
