include = ["signoff/tdc.limits.toml", "signoff/common.toml"]
design = "design.json"

[files]
synth = "build/synth/tdc.v"
def = "build/layout/6_final.def"
gds = "build/layout/6_final.gds"
