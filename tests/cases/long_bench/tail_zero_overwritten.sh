#!/bin/sh
# trg_out with the bus held 13 core cycles, and a model that expects the same: a first beat 13 cycles after a
# frame whose beat 5 is not zero loads over its return to zero, which only the frame checker can see
# expect: ERROR trg_data changed to 0x40 [0-9]+ ps after a change that no trg_clk rising edge sampled
set -e
sed 's/(tail_left == .0)/(tail_left < 2'"'"'d2)/' rtl/trg_out.sv > "$CASE_DIR/trg_out.sv"
sed 's/FRAME_CYCLES = 14;/FRAME_CYCLES = 13;/' model/skarn_model_pkg.sv > "$CASE_DIR/skarn_model_pkg.sv"
! cmp -s rtl/trg_out.sv "$CASE_DIR/trg_out.sv"
! cmp -s model/skarn_model_pkg.sv "$CASE_DIR/skarn_model_pkg.sv"
exec python3 scripts/long_bench/run.py --work "$CASE_DIR/work" --timeout "$LONG_BENCH_TIMEOUT" \
    --replace rtl/trg_out.sv="$CASE_DIR/trg_out.sv" --replace model/skarn_model_pkg.sv="$CASE_DIR/skarn_model_pkg.sv" \
    +test=frame_tail
