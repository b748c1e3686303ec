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
reason = "gates of release 1.1 left without loads once their registers took the new cones, and swept by the patch"
# Swept gates of release 1.1 whose registers took new cones
except = [
  "_37485_", "_37496_", "_37499_", "_37503_", "_37504_", "_37508_",
  "_37510_", "_37511_", "_37512_", "_37513_", "_37514_", "_37515_",
  "_37516_", "_37518_", "_37629_", "_37630_", "_37631_", "_37634_",
  "_37635_", "_37636_", "_38295_", "_38298_", "_38299_", "_38302_",
  "_38305_", "_38308_", "_38311_", "_38314_", "_38317_", "_38321_",
  "_38324_", "_38327_", "_38330_", "_38333_", "_38336_", "_38339_",
  "_38342_", "_38345_", "rebuffer1429",
]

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
