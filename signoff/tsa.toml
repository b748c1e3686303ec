include = ["signoff/tsa.limits.toml", "signoff/tsa.common.toml"]
design = "design.json"

[files]
synth = "build/flow/synth/tsa.v"
def = "build/flow/12_final.def"
gds = "build/flow/12_final.gds"

# Spare cells
[[allow]]
what = "constant_output"
names = ["spare_*"]
reason = "spare-cell islands and the revision's spare tie cells: their inputs are tied in the island and their outputs are left open until a metal-only change connects them"
