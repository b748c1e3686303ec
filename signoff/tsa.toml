# Level tsa: the 1.2 GHz speed grade (clk_smp 0.833 ns, clk_fab 1.666 ns).
# It signs off the same layout as tsa1333, which the flow builds against the
# faster grade's constraints.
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

# Modes: the functional SDC of this grade, written from the one source by
# scripts/grade_sdc.py, and the shift SDC of both grades
[[mode]]
name = "func"
sdc = ["constraints/func_tsa.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Spare cells
# The islands' cells and the revision's spare ties drive nothing, and the
# structure check reports no constant output for them, so no [[allow]]
# entry stands for them: an entry that matches no finding fails the check.
