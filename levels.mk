# make TARGET builds the released tdc in build/, make TARGET LEVEL=tdc_q128 the 128-queue derivative in
# build/tdc_q128/; each level's design description names its top and holds the defines that set the queue
# count and the top for the RTL and the bench
LEVEL ?= tdc

ifeq ($(LEVEL),tdc)
LEVEL_DESIGN := design.json
LEVEL_BUILD := build
# outline frozen at the RTL freeze of tdc, width and height in um
LEVEL_DIE := 467.64 116.91
LEVEL_SIGNOFF_JOBS := 8
# the GDS keeps the cell names of its release 1.2 hand-off
LEVEL_GDS_PREFIX :=
LEVEL_SPREAD_GATES :=
else ifeq ($(LEVEL),tdc_q128)
LEVEL_DESIGN := designs/tdc_q128.json
LEVEL_BUILD := build/tdc_q128
# outline frozen at the RTL freeze of tdc_q128, 4:1 at 50% starting utilization
LEVEL_DIE := 497.88 124.47
# fewer checks side by side, since a whole run at about 150,000 cells can fill 47 GB
LEVEL_SIGNOFF_JOBS := 3
# the layout's own GDS cells, such as its vias, named apart from those of tdc for a chip library holding both
LEVEL_GDS_PREFIX := tdc_q128_
# The 128 state gates of the head writeback each clock 32 registers spread over the whole unit,
# so their middles fall within 7 by 25 um, and their trunks left wire below M6 there.
LEVEL_SPREAD_GATES := u_head_writeback.g_queue*.u_state_gate.u_icg
else
$(error LEVEL is tdc or tdc_q128, not $(LEVEL))
endif

LEVEL_CONFIG := signoff/$(LEVEL).toml
TOP := $(shell python3 -c 'import json; print(json.load(open("$(LEVEL_DESIGN)"))["top"])')
DEFINES := $(shell python3 -c 'import json; print(*(f"{k}={v}" for k, v in json.load(open("$(LEVEL_DESIGN)"))["defines"].items()))')
NUM_QUEUES := $(patsubst TDC_NUM_QUEUES=%,%,$(filter TDC_NUM_QUEUES=%,$(DEFINES)))
ifneq ($(TOP),$(LEVEL))
$(error $(LEVEL_DESIGN) names the top $(TOP), not $(LEVEL))
endif
ifeq ($(NUM_QUEUES),)
$(error $(LEVEL_DESIGN) sets no TDC_NUM_QUEUES)
endif
