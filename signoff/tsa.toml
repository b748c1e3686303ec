include = ["signoff/tsa.limits.toml", "signoff/tsa.common.toml"]
design = "$design_file"

# Another release's design configuration can be given with -D design_file=FILE
[vars]
design_file = "design.json"

[files]
synth = "build/flow/synth/tsa.v"
def = "build/flow/12_final.def"
gds = "build/flow/12_final.gds"

# Spare cells
# The islands' cells and the revision's spare ties drive nothing, and the
# structure check reports no constant output for them, so no [[allow]]
# entry stands for them: an entry that matches no finding fails the check.
