# hand-off views: GDS, LEF abstract, Liberty and SPEF per corner, netlist and constraints
HANDOFF_VIEWS := $(HANDOFF_DIR)/tdc.gds $(HANDOFF_DIR)/tdc.v $(HANDOFF_DIR)/tdc.lef \
  $(foreach corner,$(VIEW_CORNERS),$(HANDOFF_DIR)/tdc_$(corner).lib $(HANDOFF_DIR)/tdc_$(corner).spef) \
  $(addprefix $(HANDOFF_DIR)/sdc/,$(notdir $(wildcard constraints/*.sdc)))

handoff: $(HANDOFF_VIEWS)

$(HANDOFF_DIR)/tdc.gds: $(FINAL_GDS)
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/tdc.v: $(FINAL_NETLIST)
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/sdc/%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	cp $< $@

# The views are timed without the input driving cell, which the timing model would count into every arc.
$(VIEWS_SDC_DIR)/%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	grep -v "^set_driving_cell" $< > $@

$(HANDOFF_DIR)/stamps/views: FORCE
	$(call content_stamp,$(FINAL_DB) $(wildcard constraints/*.sdc) tools/write_views.tcl,$(VIEW_CORNERS))
