# tools that the layout stages run
PNR := laypnr
PYTHON ?= python3

# synthesis
SYNTH_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SYNTH_INPUTS = $(RTL_FILES) $(wildcard constraints/*.sdc) tools/synth.tcl
SYNTH_COMMAND = gatesyn tools/synth.tcl $(SYNTH_DIR) constraints/tdc_func.sdc $(TOP) "$(DEFINES)" $(RTL_FILES)
SYNTH_VERSION := $(shell gatesyn --version 2>/dev/null)

# the reference without scan outputs, for netlists whose chains are stitched
REFERENCE_COMMAND = gatesyn ref --top $(TOP) $(addprefix -D ,$(DEFINES)) \
  --lib $(SYNTH_LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
  --lib $(SYNTH_LIB_DIR)/fakeram_256x128.lib \
  --lib $(SYNTH_LIB_DIR)/fakeram7_128x64.lib \
  --remove-port scan_out -o $(SYNTH_DIR)/ref_noscan.v $(RTL_FILES)

$(SYNTH_DIR)/inputs.sha256: FORCE
	$(call content_stamp,$(SYNTH_INPUTS),$(SYNTH_COMMAND) $(REFERENCE_COMMAND) $(SYNTH_VERSION))

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha256
	$(SYNTH_COMMAND) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -40 $(SYNTH_DIR)/synth.log; exit 1; }
	$(REFERENCE_COMMAND) > $(SYNTH_DIR)/ref_noscan.log 2>&1 || { tail -20 $(SYNTH_DIR)/ref_noscan.log; exit 1; }
	cp constraints/*.sdc $(SYNTH_DIR)/
	cp constraints/tdc_func.sdc $(SYNTH_SDC)
	grep -E "^Warning|FLOW-04[0-6]" $(SYNTH_DIR)/synth.log || true

# equivalence, NETLIST against the RTL; a placed netlist is compared with scan held off
EQCHECK_COMMAND = tools/eqcheck.sh
EQUIVALENCE_SYNTH := $(SYNTH_DIR)/eqcheck-synth/passed
EQUIVALENCE_PLACED := $(SYNTH_DIR)/eqcheck-placed/passed
PLACED_NETLIST := $(SYNTH_DIR)/placed/3_place.v

$(SYNTH_DIR)/eqcheck-synth/inputs.sha256: $(SYNTH_NETLIST) FORCE
	$(call content_stamp,$(SYNTH_NETLIST) $(SYNTH_DIR)/ref.v tools/eqcheck.sh,$(shell eqcheck --version 2>/dev/null))

$(SYNTH_DIR)/eqcheck-synth/passed: $(SYNTH_DIR)/eqcheck-synth/inputs.sha256
	$(EQCHECK_COMMAND) $(SYNTH_NETLIST) $(SYNTH_DIR) $(SYNTH_DIR)/eqcheck-synth/run $(TOP)
	touch $@

$(SYNTH_DIR)/eqcheck-placed/inputs.sha256: $(SYNTH_NETLIST) $(PLACED_NETLIST) FORCE
	$(call content_stamp,$(PLACED_NETLIST) $(SYNTH_DIR)/ref_noscan.v tools/eqcheck.sh tools/drop_port.py,$(shell eqcheck --version 2>/dev/null))

$(SYNTH_DIR)/eqcheck-placed/passed: $(SYNTH_DIR)/eqcheck-placed/inputs.sha256
	$(EQCHECK_COMMAND) $(PLACED_NETLIST) $(SYNTH_DIR) $(SYNTH_DIR)/eqcheck-placed/run $(TOP) --without-scan
	touch $@

# the placed layout's netlist, without taps and fill

$(SYNTH_DIR)/placed/inputs.sha256: $(PLACED_DB) FORCE
	$(call content_stamp,$(PLACED_DB) tools/write_netlist.tcl,$(shell $(PNR) -version 2>/dev/null))

$(PLACED_NETLIST): $(SYNTH_DIR)/placed/inputs.sha256
	DATABASE=$(PLACED_DB) NETLIST=$@ $(PNR) -exit tools/write_netlist.tcl > $(@D)/write_netlist.log 2>&1 || { tail -20 $(@D)/write_netlist.log; exit 1; }

# simulation for the project's own checks: $(SIMULATE) TOP FILELIST
SIMULATE := tools/simulate.sh
CELL_MODELS := tools/cell_models.sh

# the final layout's netlist, without taps and fill, for the shift simulation and the hand-off
$(FINAL_NETLIST): $(FINAL_DB)
	@mkdir -p $(@D)
	DATABASE=$(FINAL_DB) NETLIST=$@ $(PNR) -exit tools/write_netlist.tcl > $(@D)/write_netlist.log 2>&1 || { tail -20 $(@D)/write_netlist.log; exit 1; }

# hand-off views of the final layout, one session a corner
VIEWS_SDC := $(addprefix $(VIEWS_SDC_DIR)/,$(notdir $(wildcard constraints/*.sdc)))

# The models go to $(VIEWS_WRITTEN_DIR) with the timer's requirements at the inputs; flow/handoff.mk
# raises the arcs that the writer made easier than the timer.
$(VIEWS_WRITTEN_DIR)/$(TOP)_%.lib $(VIEWS_WRITTEN_DIR)/$(TOP)_%.arcs.tsv $(HANDOFF_DIR)/$(TOP)_%.spef: $(HANDOFF_DIR)/stamps/views $(VIEWS_SDC)
	@mkdir -p $(VIEWS_WRITTEN_DIR)
	VIEWS_TOP=$(TOP) VIEWS_CORNER=$* VIEWS_DIR=$(HANDOFF_DIR) VIEWS_LIB_DIR=$(VIEWS_WRITTEN_DIR) VIEWS_TIMER=flow/liberty_timer.tcl \
	  VIEWS_DB=$(FINAL_DB) VIEWS_SDC=$(VIEWS_SDC_DIR)/tdc_func.sdc \
	  $(PNR) -exit tools/write_views.tcl > $(HANDOFF_DIR)/views_$*.log 2>&1 || { tail -20 $(HANDOFF_DIR)/views_$*.log; exit 1; }

$(HANDOFF_DIR)/$(TOP).lef: $(HANDOFF_DIR)/stamps/views
	VIEWS_DB=$(FINAL_DB) VIEWS_LEF=$@ $(PNR) -exit tools/write_views.tcl > $(HANDOFF_DIR)/views_lef.log 2>&1 || { tail -20 $(HANDOFF_DIR)/views_lef.log; exit 1; }

# shift-mode timing model of each corner, without SPEF
$(VIEWS_WRITTEN_DIR)/$(TOP)_shift_%.lib $(VIEWS_WRITTEN_DIR)/$(TOP)_shift_%.arcs.tsv: $(HANDOFF_DIR)/stamps/views $(VIEWS_SDC)
	@mkdir -p $(VIEWS_WRITTEN_DIR)
	VIEWS_TOP=$(TOP) VIEWS_MODE=shift VIEWS_CORNER=$* VIEWS_DIR=$(HANDOFF_DIR) VIEWS_LIB_DIR=$(VIEWS_WRITTEN_DIR) \
	  VIEWS_TIMER=flow/liberty_timer.tcl VIEWS_DB=$(FINAL_DB) VIEWS_SDC=$(VIEWS_SDC_DIR)/tdc_shift.sdc \
	  $(PNR) -exit tools/write_views.tcl > $(HANDOFF_DIR)/views_shift_$*.log 2>&1 || { tail -20 $(HANDOFF_DIR)/views_shift_$*.log; exit 1; }
