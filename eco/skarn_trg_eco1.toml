include = ["signoff/skarn_trg.limits.toml", "signoff/skarn_trg.common.toml"]
design = "build/eco1/design.json"

# Patched RTL's synthesis by the flow's own script, and the ECO's layout
[files]
synth = "build/eco1/flow/1_synth.v"
odb = "build/eco1/flow/final.odb"
gds = "build/eco1/flow/final.gds"

# Release 1.1's routed database as make builds it. The fill and decap cells that made room
# are not judged here; every other change is one of the ECO's own classes.
[frozen]
start = "build/flow/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["_43947_", "_43968_", "_58625_", "u_core.u_cfg.force_command_reg", "u_core.u_seq.force_waiting_reg"]
reason = "the force command's edit list replaces three gates (_43947_ and _43968_, the two roots of the trigger registers' enable, and _58625_, the ID's term in read-back bit 0) and adds two scan flops, each on a core_clk leaf that had five sinks; added gates and antenna diodes are not changes of placement"

# The ECO's own targets, from its edit list (see the plan, section ECO 1)
[[goal]]
figure = "cells_added"
max = 30

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 92
