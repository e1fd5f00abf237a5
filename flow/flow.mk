# layout stages; PNR and PYTHON come from the tools' make include
LAYOUT_DIR ?= build/layout
LAYOUT_THREADS ?= 8
LAYOUT_NETLIST ?= build/synth/tdc.v
LAYOUT_TOP ?= tdc
# the frozen outline, width and height in um; empty before the RTL freeze
LAYOUT_DIE ?=
# groups of clock gates laid out on a grid over their registers, as instance name patterns
LAYOUT_SPREAD_GATES ?=
LAYOUT_SDC ?= constraints/tdc_func.sdc
LAYOUT_SHIFT_SDC ?= constraints/tdc_shift.sdc
LAYOUT_RTL ?= $(wildcard rtl/*.sv)
LAYOUT_OPENROAD ?= openroad
LAYOUT_LEF_DIR = $(FLOW_HOME)/platforms/asap7/lef
LAYOUT_LEFS = $(foreach vt,R L SL,$(LAYOUT_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(LAYOUT_LEF_DIR)/fakeram_256x128.lef $(LAYOUT_LEF_DIR)/fakeram7_128x64.lef

LAYOUT_ENV = FLOW_DIR=flow LAYOUT_DIR=$(LAYOUT_DIR) THREADS=$(LAYOUT_THREADS) NETLIST=$(LAYOUT_NETLIST) \
  TOP=$(LAYOUT_TOP) SDC=$(LAYOUT_SDC) SHIFT_SDC=$(LAYOUT_SHIFT_SDC) RTL_FILES="$(LAYOUT_RTL)" \
  SPREAD_GATES="$(LAYOUT_SPREAD_GATES)"
LAYOUT_COMMON = flow/flow.mk flow/setup.tcl flow/rules.tcl

# a stamp is rewritten only when the content of its inputs changes
define layout_stamp
@mkdir -p $(@D)
@{ sha256sum $(1) | sed 's/ .*//'; echo "$(2)"; } | sha256sum > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# run one stage, keep its log and wall time, fail on a constraint that matches nothing
define layout_run
@test -n "$(PNR)" || { echo "layout: PNR is not set"; exit 1; }
@mkdir -p $(LAYOUT_DIR)/logs
@start=$$(date +%s); \
  $(LAYOUT_ENV) $(PNR) -exit $(1) > $(LAYOUT_DIR)/logs/$(2).log 2>&1 || \
  { tail -30 $(LAYOUT_DIR)/logs/$(2).log; rm -f $(LAYOUT_DIR)/$(2).odb; exit 1; }; \
  echo "$$(( $$(date +%s) - start )) s" > $(LAYOUT_DIR)/logs/$(2).time
@! grep -n "WARNING STA.*not found" $(LAYOUT_DIR)/logs/$(2).log || { rm -f $(LAYOUT_DIR)/$(2).odb; exit 1; }
endef

.PHONY: floorplan place cts route trunks eco finish FORCE

FLOORPLAN_INPUTS = $(LAYOUT_NETLIST) $(LAYOUT_COMMON) flow/floorplan.py flow/pins.py flow/floorplan.tcl \
  flow/pdn.tcl flow/scan_swap.tcl

$(LAYOUT_DIR)/stamps/floorplan: FORCE
	$(call layout_stamp,$(FLOORPLAN_INPUTS),$(LAYOUT_THREADS) $(LAYOUT_TOP) $(LAYOUT_DIE))

$(LAYOUT_DIR)/2_floorplan.odb: $(LAYOUT_DIR)/stamps/floorplan
	@test -n "$(PYTHON)" || { echo "layout: PYTHON is not set"; exit 1; }
	$(PYTHON) flow/floorplan.py --netlist $(LAYOUT_NETLIST) --top $(LAYOUT_TOP) $(addprefix --lef ,$(LAYOUT_LEFS)) \
	  $(if $(LAYOUT_DIE),--die $(LAYOUT_DIE)) --json $(LAYOUT_DIR)/floorplan.json --tcl $(LAYOUT_DIR)/floorplan_plan.tcl
	$(PYTHON) flow/pins.py --netlist $(LAYOUT_NETLIST) --top $(LAYOUT_TOP) --plan $(LAYOUT_DIR)/floorplan.json \
	  --tcl $(LAYOUT_DIR)/pins.tcl
	$(call layout_run,flow/floorplan.tcl,2_floorplan)

floorplan: $(LAYOUT_DIR)/2_floorplan.odb

PLACE_INPUTS = $(LAYOUT_DIR)/2_floorplan.odb $(LAYOUT_COMMON) $(wildcard constraints/*.sdc) $(LAYOUT_RTL) \
  flow/place.tcl flow/scan_stitch.tcl

$(LAYOUT_DIR)/stamps/place: $(LAYOUT_DIR)/2_floorplan.odb FORCE
	$(call layout_stamp,$(PLACE_INPUTS),$(LAYOUT_THREADS) $(LAYOUT_SDC) $(LAYOUT_SHIFT_SDC))

$(LAYOUT_DIR)/3_place.odb: $(LAYOUT_DIR)/stamps/place
	$(call layout_run,flow/place.tcl,3_place)

# congestion of the first global route, and the picture
$(LAYOUT_DIR)/reports/place_congestion.txt: $(LAYOUT_DIR)/3_place.odb
	sed -n '/Final congestion report/,/^Total/p' $(LAYOUT_DIR)/logs/3_place.log > $@.new
	grep -A10 'wire length by layer' $(LAYOUT_DIR)/logs/3_place.log >> $@.new
	@grep -q "^M6 " $@.new || { echo "layout: no congestion report in the log"; exit 1; }
	mv $@.new $@

$(LAYOUT_DIR)/3_place.png: $(LAYOUT_DIR)/3_place.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(LAYOUT_DIR)/3_place.def PICTURE=$@ \
	  $(LAYOUT_OPENROAD) -exit flow/picture.tcl > $(LAYOUT_DIR)/logs/3_place_picture.log 2>&1
	@test -s $@ || { echo "layout: no picture"; exit 1; }

place: $(LAYOUT_DIR)/3_place.odb $(LAYOUT_DIR)/reports/place_congestion.txt $(LAYOUT_DIR)/3_place.png

CTS_INPUTS = $(LAYOUT_DIR)/3_place.odb $(LAYOUT_COMMON) $(wildcard constraints/*.sdc) flow/cts.tcl

$(LAYOUT_DIR)/stamps/cts: $(LAYOUT_DIR)/3_place.odb FORCE
	$(call layout_stamp,$(CTS_INPUTS),$(LAYOUT_THREADS) $(LAYOUT_SDC) $(LAYOUT_SHIFT_SDC) $(LAYOUT_SPREAD_GATES))

$(LAYOUT_DIR)/4_cts.odb: $(LAYOUT_DIR)/stamps/cts
	$(call layout_run,flow/cts.tcl,4_cts)

cts: $(LAYOUT_DIR)/4_cts.odb

ROUTE_INPUTS = $(LAYOUT_DIR)/4_cts.odb $(LAYOUT_COMMON) $(wildcard constraints/*.sdc) flow/route.tcl

$(LAYOUT_DIR)/stamps/route: $(LAYOUT_DIR)/4_cts.odb FORCE
	$(call layout_stamp,$(ROUTE_INPUTS),$(LAYOUT_THREADS) $(LAYOUT_SDC) $(LAYOUT_SHIFT_SDC))

$(LAYOUT_DIR)/5_route.odb: $(LAYOUT_DIR)/stamps/route
	$(call layout_run,flow/route.tcl,5_route)

route: $(LAYOUT_DIR)/5_route.odb

# clock trunks that the route left below M6, routed again on the routed block
TRUNKS_INPUTS = $(LAYOUT_DIR)/5_route.odb $(LAYOUT_COMMON) $(wildcard constraints/*.sdc) flow/trunks.tcl

$(LAYOUT_DIR)/stamps/trunks: $(LAYOUT_DIR)/5_route.odb FORCE
	$(call layout_stamp,$(TRUNKS_INPUTS),$(LAYOUT_THREADS) $(LAYOUT_SDC) $(LAYOUT_SHIFT_SDC))

$(LAYOUT_DIR)/5_1_trunks.odb: $(LAYOUT_DIR)/stamps/trunks
	$(call layout_run,flow/trunks.tcl,5_1_trunks)

trunks: $(LAYOUT_DIR)/5_1_trunks.odb

# slew misses on long nets, buffered halfway on the routed block, and trunks held to M6 and M7
ECO_INPUTS = $(LAYOUT_DIR)/5_1_trunks.odb $(LAYOUT_COMMON) $(wildcard constraints/*.sdc) flow/eco.tcl

$(LAYOUT_DIR)/stamps/eco: $(LAYOUT_DIR)/5_1_trunks.odb FORCE
	$(call layout_stamp,$(ECO_INPUTS),$(LAYOUT_THREADS) $(LAYOUT_SDC) $(LAYOUT_SHIFT_SDC))

$(LAYOUT_DIR)/5_2_eco.odb: $(LAYOUT_DIR)/stamps/eco
	$(call layout_run,flow/eco.tcl,5_2_eco)

eco: $(LAYOUT_DIR)/5_2_eco.odb

# final timing on extracted wires, the GDS with the cells' layouts, and the rule counts
LAYOUT_GDS_DIR = $(FLOW_HOME)/platforms/asap7/gds
FINISH_INPUTS = $(LAYOUT_DIR)/5_2_eco.odb $(LAYOUT_COMMON) $(wildcard constraints/*.sdc) flow/finish.tcl \
  flow/gds_merge.py flow/compliance.tcl flow/ir.tcl flow/picture.tcl

$(LAYOUT_DIR)/stamps/finish: $(LAYOUT_DIR)/5_2_eco.odb FORCE
	$(call layout_stamp,$(FINISH_INPUTS),$(LAYOUT_THREADS) $(LAYOUT_SDC) $(LAYOUT_SHIFT_SDC) $(LAYOUT_GDS_PREFIX))

$(LAYOUT_DIR)/6_final.odb: $(LAYOUT_DIR)/stamps/finish
	$(call layout_run,flow/finish.tcl,6_final)
	$(PYTHON) flow/gds_merge.py --def $(LAYOUT_DIR)/6_final.def --lyt $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	  --lef $(LAYOUT_LEF_DIR)/asap7_tech_1x_201209.lef $(addprefix --lef ,$(LAYOUT_LEFS)) \
	  $(foreach vt,R L SL,--gds $(LAYOUT_GDS_DIR)/asap7sc7p5t_28_$(vt)_220121a.gds) \
	  --black-box fakeram_256x128 --black-box fakeram7_128x64 $(if $(LAYOUT_GDS_PREFIX),--prefix $(LAYOUT_GDS_PREFIX)) \
	  --out $(LAYOUT_DIR)/6_final.gds \
	  > $(LAYOUT_DIR)/logs/6_final_gds.log 2>&1 || { tail $(LAYOUT_DIR)/logs/6_final_gds.log; rm -f $@; exit 1; }
	COMPLIANCE_DEF=$(LAYOUT_DIR)/6_final.def COMPLIANCE_REPORT=$(LAYOUT_DIR)/reports/compliance.txt \
	  COMPLIANCE_CLOCKS="core_clk cfg_clk" $(LAYOUT_OPENROAD) -exit flow/compliance.tcl \
	  > $(LAYOUT_DIR)/logs/6_final_compliance.log 2>&1 || { tail $(LAYOUT_DIR)/logs/6_final_compliance.log; rm -f $@; exit 1; }
	$(LAYOUT_ENV) IR_DB=$(LAYOUT_DIR)/6_final.odb IR_SPEF=$(LAYOUT_DIR)/6_final.spef $(PNR) -exit flow/ir.tcl \
	  > $(LAYOUT_DIR)/logs/6_final_ir.log 2>&1 || { tail $(LAYOUT_DIR)/logs/6_final_ir.log; rm -f $@; exit 1; }
	grep -E "^(Net|Total power|Supply voltage|Worstcase IR drop|Percentage drop) *:" $(LAYOUT_DIR)/logs/6_final_ir.log \
	  > $(LAYOUT_DIR)/reports/ir.txt
	@test $$(grep -c "^Percentage drop" $(LAYOUT_DIR)/reports/ir.txt) -eq 2 || { echo "layout: no drop for both nets"; rm -f $@; exit 1; }
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(LAYOUT_DIR)/6_final.def PICTURE=$(LAYOUT_DIR)/6_final.png PICTURE_WIDTH=1000 PICTURE_LAYERS="M6 M7" \
	  $(LAYOUT_OPENROAD) -exit flow/picture.tcl > $(LAYOUT_DIR)/logs/6_final_picture.log 2>&1
	@test -s $(LAYOUT_DIR)/6_final.png || { echo "layout: no picture"; rm -f $@; exit 1; }

finish: $(LAYOUT_DIR)/6_final.odb
