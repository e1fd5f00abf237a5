# hand-off views: GDS, LEF abstract, Liberty and SPEF per corner, netlist, constraints, rules and rule counts
PIN_PLAN ?= $(LAYOUT_DIR)/pins.tcl

HANDOFF_VIEWS = $(HANDOFF_DIR)/$(TOP).gds $(HANDOFF_DIR)/$(TOP).v $(HANDOFF_DIR)/$(TOP).lef \
  $(foreach corner,$(VIEW_CORNERS),$(HANDOFF_DIR)/$(TOP)_$(corner).lib $(HANDOFF_DIR)/$(TOP)_$(corner).spef) \
  $(foreach corner,$(VIEW_CORNERS),$(HANDOFF_DIR)/$(TOP)_shift_$(corner).lib) \
  $(HANDOFF_SDC) \
  $(HANDOFF_DIR)/rules.tcl $(HANDOFF_DIR)/compliance.txt $(SCAN_VIEWS)

.PHONY: handoff-checks

# scan description for the chip's test insertion
SCAN_VIEWS := $(HANDOFF_DIR)/$(TOP)_scan.def $(HANDOFF_DIR)/$(TOP)_scan_chains.json

$(SCAN_VIEWS) &: $(FINAL_DEF) $(SCAN_CHAINS) flow/scan_def.py
	@mkdir -p $(HANDOFF_DIR)
	python3 flow/scan_def.py --def $(FINAL_DEF) --chains $(SCAN_CHAINS) $(addprefix --lef ,$(LAYOUT_LEFS)) \
	  --scan-def $(HANDOFF_DIR)/$(TOP)_scan.def --chain-file $(HANDOFF_DIR)/$(TOP)_scan_chains.json

# constraints by mode with the port budgets resolved, one corner a session, because the reference
# register nearest the mean clock arrival differs between the corners
HANDOFF_MODES := func shift
HANDOFF_SDC := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(VIEW_CORNERS),$(HANDOFF_DIR)/sdc/$(TOP)_$(mode)_$(corner).sdc)) \
  $(HANDOFF_DIR)/sdc/tdc_boundary.sdc $(HANDOFF_DIR)/sdc/tdc_exceptions.sdc

define handoff_sdc_rule
$(HANDOFF_DIR)/sdc/$(TOP)_$(1)_$(2).sdc: $(FINAL_DB) $(HANDOFF_DIR)/$(TOP)_$(2).spef $(wildcard constraints/*.sdc) flow/handoff_sdc.tcl flow/asap7_libs.tcl
	@mkdir -p $$(@D)
	rm -f $(HANDOFF_DIR)/sdc/$(TOP)_$(1).sdc
	HANDOFF_SDC_DB=$(FINAL_DB) HANDOFF_SDC_CORNER=$(2) HANDOFF_SDC_SPEF=$(HANDOFF_DIR)/$(TOP)_$(2).spef \
	  HANDOFF_SDC_SOURCE=constraints/tdc_$(1).sdc HANDOFF_SDC_OUT=$$@.new \
	  $(PNR) -exit flow/handoff_sdc.tcl > $(HANDOFF_DIR)/sdc_$(1)_$(2).log 2>&1 || \
	  { tail -20 $(HANDOFF_DIR)/sdc_$(1)_$(2).log; rm -f $$@.new; exit 1; }
	mv $$@.new $$@
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call handoff_sdc_rule,$(mode),$(corner)))))

handoff: $(HANDOFF_VIEWS)

$(HANDOFF_DIR)/$(TOP).gds: $(FINAL_GDS)
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/$(TOP).v: $(FINAL_NETLIST)
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/sdc/%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/rules.tcl: flow/rules.tcl
	@mkdir -p $(@D)
	cp $< $@

# the three rule counts, taken again on the final DEF so that they belong to this layout
$(HANDOFF_DIR)/compliance.txt: $(FINAL_DEF) flow/compliance.tcl
	@mkdir -p $(@D)
	COMPLIANCE_DEF=$(FINAL_DEF) COMPLIANCE_REPORT=$@.new COMPLIANCE_CLOCKS="core_clk cfg_clk" \
	  $(LAYOUT_OPENROAD) -exit flow/compliance.tcl > $(HANDOFF_DIR)/compliance.log 2>&1 || \
	  { tail -25 $(HANDOFF_DIR)/compliance.log; rm -f $@.new; exit 1; }
	@for count in unpadded_pin_dense_cells reserved_m7_track_shapes clock_trunk_shapes_below_m6; do \
	  grep -qx "$$count 0" $@.new || { echo "handoff: $$count is not 0, see $@.new"; exit 1; }; done
	mv $@.new $@

# The views are timed without the input driving cell, which the timing model would count into every arc.
$(VIEWS_SDC_DIR)/%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	grep -v "^set_driving_cell" $< > $@

$(HANDOFF_DIR)/stamps/views: $(FINAL_DB) FORCE
	$(call content_stamp,$(FINAL_DB) $(wildcard constraints/*.sdc) tools/write_views.tcl flow/liberty_timer.tcl,$(VIEW_CORNERS))

# The timing models as written, with the arcs that are easier than the block's own timer raised to it
# (a full adder's carry-to-sum arc is timed differently by the writer); the list stands in each model.
$(HANDOFF_DIR)/$(TOP)_%.lib: $(VIEWS_WRITTEN_DIR)/$(TOP)_%.lib $(VIEWS_WRITTEN_DIR)/$(TOP)_%.arcs.tsv flow/liberty_offsets.py
	python3 flow/liberty_offsets.py --model $(VIEWS_WRITTEN_DIR)/$(TOP)_$*.lib --timer $(VIEWS_WRITTEN_DIR)/$(TOP)_$*.arcs.tsv \
	  --out $@.new > $(HANDOFF_DIR)/offsets_$*.txt || { cat $(HANDOFF_DIR)/offsets_$*.txt; rm -f $@.new; exit 1; }
	mv $@.new $@

# kept, so that the models as written and the timer's requirements stay beside the delivered models
.SECONDARY: $(foreach stem,$(VIEW_CORNERS) $(addprefix shift_,$(VIEW_CORNERS)),\
  $(VIEWS_WRITTEN_DIR)/$(TOP)_$(stem).lib $(VIEWS_WRITTEN_DIR)/$(TOP)_$(stem).arcs.tsv)

# checks of the views; each one runs, and any miss fails the target
handoff-checks: $(HANDOFF_VIEWS) $(PIN_PLAN) $(FINAL_NETLIST)
	status=0; \
	python3 checks/lef_reserved_tracks.py --lef $(HANDOFF_DIR)/$(TOP).lef --closed || status=1; \
	python3 checks/abstract_route.py --lef $(HANDOFF_DIR)/$(TOP).lef --router $(PNR) --work $(CHECKS_DIR)/abstract_route \
	  --threads $(THREADS) || status=1; \
	python3 checks/lef_abstract.py --lef $(HANDOFF_DIR)/$(TOP).lef --def $(FINAL_DEF) --pins $(PIN_PLAN) \
	  --netlist $(HANDOFF_DIR)/$(TOP).v --top $(TOP) || status=1; \
	python3 checks/liberty_arcs.py --db $(FINAL_DB) --sdc $(VIEWS_SDC_DIR)/tdc_func.sdc --views $(HANDOFF_DIR) \
	  --corners $(VIEW_CORNERS) --cell $(TOP) --router $(PNR) --work $(CHECKS_DIR)/liberty_arcs --threads $(THREADS) || status=1; \
	python3 checks/liberty_arcs.py --mode shift --db $(FINAL_DB) --sdc $(VIEWS_SDC_DIR)/tdc_shift.sdc --views $(HANDOFF_DIR) \
	  --corners $(VIEW_CORNERS) --cell $(TOP) --router $(PNR) --work $(CHECKS_DIR)/liberty_arcs_shift --threads $(THREADS) || status=1; \
	python3 checks/handoff_views.py --netlist $(HANDOFF_DIR)/$(TOP).v --gds $(HANDOFF_DIR)/$(TOP).gds --lef $(HANDOFF_DIR)/$(TOP).lef \
	  $(foreach corner,$(VIEW_CORNERS),--liberty $(HANDOFF_DIR)/$(TOP)_$(corner).lib --spef $(HANDOFF_DIR)/$(TOP)_$(corner).spef) \
	  --top $(TOP) --cell-prefix '$(LAYOUT_GDS_PREFIX)' --router $(PNR) --work $(CHECKS_DIR)/handoff_views || status=1; \
	python3 checks/scan_description.py --netlist $(FINAL_NETLIST) $(addprefix --lef ,$(LAYOUT_LEFS)) \
	  --scan-def $(HANDOFF_DIR)/$(TOP)_scan.def --chain-file $(HANDOFF_DIR)/$(TOP)_scan_chains.json \
	  --routed-def $(FINAL_DEF) --top $(TOP) || status=1; \
	python3 checks/handoff_sdc.py --sdc-dir $(HANDOFF_DIR)/sdc --netlist $(HANDOFF_DIR)/$(TOP).v --spef-dir $(HANDOFF_DIR) \
	  --db $(FINAL_DB) --cell $(TOP) --constraints-cell tdc --corners $(VIEW_CORNERS) --router $(PNR) --work $(CHECKS_DIR)/handoff_sdc --threads $(THREADS) || status=1; \
	exit $$status
