# Release 1.4: a metal-only ECO on release 1.3's routed database
# The change is mapped onto the spare-cell islands and rewired by script;
# only the nets whose pins changed are routed again, on M2 to M4.
include = ["signoff/tsa.limits.toml", "signoff/tsa.common.toml"]
name = "tsa-eco2"
design = "$design_file"

# The bench of release 1.4 runs on release 1.3's RTL with
# -D design_file=build/eco/base.json, where it must fail
[vars]
design_file = "build/eco/design.json"

[files]
synth = "build/eco/synth/tsa.v"
def = "build/eco/flow/12_final.def"
gds = "build/eco/flow/12_final.gds"

# Spare cells
# As in tsa.toml: the islands' cells left free drive nothing and draw no
# finding of the structure check, so no [[allow]] entry stands for them.

[frozen]
start = "build/flow/12_final.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
layers = ["V4", "M5", "V5", "M6", "V6", "M7"]
reason = "a metal-only change on the spare cells: no cell is added, removed, moved or resized, and the nets whose pins changed are routed again on M2 to M4 alone, with every other net held, so the masks from V4 up are release 1.3's"

# The ECO's own bounds
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# Nets whose pins change, as the rewiring stage lists them before routing
# (rewire.rpt): 88 spare inputs off their ties, 138 spare pins on, 2 register
# inputs and 5 revision loads moved, on 112 nets in all
[[goal]]
figure = "nets_rerouted"
max = 112
