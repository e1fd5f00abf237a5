include = ["signoff/tdc.limits.toml", "signoff/common.toml"]
design = "design.json"
# The clock check's timing audit at SS ran past the 60-minute time-out on a shared machine.
patience = 3

[files]
synth = "build/synth/tdc.v"
def = "build/layout/6_final.def"
gds = "build/layout/6_final.gds"
