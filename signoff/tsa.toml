include = ["signoff/tsa.limits.toml", "signoff/tsa.common.toml"]
design = "design.json"

[files]
synth = "build/flow/synth/tsa.v"
def = "build/flow/12_final.def"
gds = "build/flow/12_final.gds"
