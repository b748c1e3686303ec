# Release 1.2: the functional ECO on release 1.1's routed database
include = ["signoff/tsa.limits.toml", "signoff/tsa.common.toml"]
name = "tsa-eco1"
design = "$design_file"

# The bench of release 1.2 runs on release 1.1's RTL with
# -D design_file=build/eco/base.json, where it must fail
[vars]
design_file = "build/eco/design.json"

[files]
synth = "build/eco/synth/tsa.v"
def = "build/eco/flow/12_final.def"
gds = "build/eco/flow/12_final.gds"

[frozen]
start = "build/flow/12_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "release 1.2 changes two registers' logic on release 1.1's routed layout"

# The ECO's own bounds
[[goal]]
figure = "cells_added"
max = 100

[[goal]]
figure = "moved_less_resized"
value = "cells_moved - cells_resized"
max = 0

[[goal]]
figure = "cells_removed"

[[goal]]
figure = "nets_rerouted"
