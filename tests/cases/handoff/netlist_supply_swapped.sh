#!/bin/sh
# One standard cell of the netlist with supplies has its VDD pin on VSS
# expect: supply pin VDD is on VSS, not VDD
set -e
. tests/cases/handoff/views.inc
own_copy skarn_trg_pg.v
python3 - "$CASE_DIR/views/skarn_trg_pg.v" <<'PYTHON'
import sys
path = sys.argv[1]
text = open(path).read()
at = text.index(" sg13g2_nand2_1 ")
pin = text.index(".VDD(VDD)", at)
open(path, "w").write(text[:pin] + ".VDD(VSS)" + text[pin + len(".VDD(VDD)"):])
print("netlist_supply_swapped: " + text[at:text.index("(", at)].strip() + " has VDD on VSS")
PYTHON
exec $HANDOFF_DESIGN_RUN "$CASE_DIR/views"
