#!/bin/sh
# A run that does not end within its time limit fails
# expect: long_bench: test=frame_tail: FAIL timed out after 20 s
exec python3 scripts/long_bench/run.py --work "$CASE_DIR/work" --timeout 20 +test=frame_tail
