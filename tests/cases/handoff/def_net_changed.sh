#!/bin/sh
# One signal net of the DEF reaches another pin of a cell than the netlists say
# expect: net _00000_ joins .* in only one of the netlist and the DEF
set -e
. tests/cases/handoff/views.inc
own_copy skarn_trg.def
python3 - "$CASE_DIR/views/skarn_trg.def" <<'PYTHON'
import re, sys
path = sys.argv[1]
text = open(path).read()
start = text.index("\n    - _00000_ ")
end = text.index("\n", start + 1)
line, count = re.subn(r"\( (\S+) A \)", r"( \1 B )", text[start:end], count=1)
if count != 1:
    sys.exit("def_net_changed: net _00000_ reaches no pin A")
open(path, "w").write(text[:start] + line + text[end:])
print("def_net_changed:" + line)
PYTHON
exec $HANDOFF_DESIGN_RUN "$CASE_DIR/views"
