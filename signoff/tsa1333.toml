# Level tsa1333: the 1.333 GHz speed grade (clk_smp 0.750 ns, clk_fab 1.500 ns).
# It signs off the same layout as tsa. The flow builds that layout against
# this grade's constraints, the faster grade's.
include = ["signoff/tsa1333.limits.toml", "signoff/tsa.common.toml"]
design = "$design_file"

# Another release's design configuration can be given with -D design_file=FILE,
# and another layout folder with -D flow_dir=FOLDER
[vars]
design_file = "design_tsa1333.json"
flow_dir = "build/flow"

[files]
synth = "$flow_dir/synth/tsa.v"
def = "$flow_dir/12_final.def"
gds = "$flow_dir/12_final.gds"

# Modes: the functional SDC of this grade, written from the one source by
# scripts/grade_sdc.py, and the shift SDC of both grades
[[mode]]
name = "func"
sdc = ["constraints/func_tsa1333.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Spare cells
# The islands' cells and the revision's spare ties drive nothing, and the
# structure check reports no constant output for them, so no [[allow]]
# entry stands for them: an entry that matches no finding fails the check.
