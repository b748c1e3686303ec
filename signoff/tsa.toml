include = ["signoff/tsa.limits.toml", "signoff/tsa.common.toml"]
design = "$design_file"

# Another release's design configuration can be given with -D design_file=FILE,
# and another layout folder with -D flow_dir=FOLDER
[vars]
design_file = "design.json"
flow_dir = "build/flow"

[files]
synth = "$flow_dir/synth/tsa.v"
def = "$flow_dir/12_final.def"
gds = "$flow_dir/12_final.gds"

# Spare cells
# The islands' cells and the revision's spare ties drive nothing, and the
# structure check reports no constant output for them, so no [[allow]]
# entry stands for them: an entry that matches no finding fails the check.
