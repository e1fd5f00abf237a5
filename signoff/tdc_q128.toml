include = ["signoff/tdc_q128.limits.toml", "signoff/common.toml"]
design = "designs/tdc_q128.json"
# The clock check's timing audit at SS ran past the 60-minute time-out on a shared machine.
patience = 3

[files]
synth = "build/tdc_q128/synth/tdc_q128.v"
def = "build/tdc_q128/layout/6_final.def"
gds = "build/tdc_q128/layout/6_final.gds"
