SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.PHONY: all synth equivalence equivalence-placed signoff own-checks cell-breakdown handoff handoff-names ci ci-level ci-signoff ci-tests ci-early ci-placed model FORCE \
  check-floorplan check-vt-mix check-rules check-scan-shift check-reset-x check-clock-tree \
  check-macro-spacing check-ring

THREADS ?= 4
export THREADS
export FLOW_HOME ?= /opt/orfs/flow

# LEVEL, TOP, DEFINES, NUM_QUEUES and the level's design description, build folder and configuration
include levels.mk

RTL_FILES := $(shell python3 -c 'import json; print(*json.load(open("$(LEVEL_DESIGN)"))["files"])')
SYNTH_DIR := $(LEVEL_BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v
SYNTH_SDC := $(SYNTH_DIR)/$(TOP).sdc

# A stage reruns when the hashes of its inputs or its command change, never on a date alone.
# content_stamp rewrites the stamp only when that text differs, so its date follows the content.
define content_stamp
@mkdir -p $(@D)
@{ sha256sum $(1); echo '$(2)'; } > $@.next
@if cmp -s $@.next $@; then rm -f $@.next; else mv -f $@.next $@; fi
endef

all: synth

# layout stages
LAYOUT_DIR := $(LEVEL_BUILD)/layout
LAYOUT_THREADS := $(THREADS)
LAYOUT_TOP := $(TOP)
LAYOUT_DIE := $(LEVEL_DIE)
LAYOUT_GDS_PREFIX := $(LEVEL_GDS_PREFIX)
LAYOUT_SPREAD_GATES := $(LEVEL_SPREAD_GATES)
LAYOUT_NETLIST := $(SYNTH_NETLIST)
LAYOUT_RTL := $(RTL_FILES)
PLACED_DB := $(LAYOUT_DIR)/3_place.odb
PLACED_DEF := $(LAYOUT_DIR)/3_place.def
FLOORPLAN_PLAN := $(LAYOUT_DIR)/floorplan.json
FINAL_DEF := $(LAYOUT_DIR)/6_final.def
FINAL_DB := $(LAYOUT_DIR)/6_final.odb
FINAL_SPEF := $(LAYOUT_DIR)/6_final.spef
FINAL_GDS := $(LAYOUT_DIR)/6_final.gds
SCAN_CHAINS := $(LAYOUT_DIR)/scan_chains.txt
CHECKS_DIR := $(LEVEL_BUILD)/checks
FINAL_NETLIST := $(CHECKS_DIR)/$(TOP).v
HANDOFF_DIR := $(LEVEL_BUILD)/handoff
VIEWS_SDC_DIR := $(HANDOFF_DIR)/views_sdc
VIEWS_WRITTEN_DIR := $(HANDOFF_DIR)/written
VIEW_CORNERS := SS TT FF

include tools/tools.mk
include flow/flow.mk
include flow/handoff.mk

# both levels' views in one chip library: no cell, via, site or library name that both define
handoff-names:
	python3 checks/library_names.py --level tdc=build/handoff --level tdc_q128=build/tdc_q128/handoff
include flow/picture.mk

$(LAYOUT_DIR)/stamps/floorplan: $(SYNTH_NETLIST)
$(PLACED_DEF) $(FLOORPLAN_PLAN) $(SCAN_CHAINS): $(PLACED_DB)
$(FINAL_DEF) $(FINAL_SPEF) $(FINAL_GDS): $(FINAL_DB)

synth: $(SYNTH_NETLIST)

equivalence: $(EQUIVALENCE_SYNTH)

equivalence-placed: $(EQUIVALENCE_PLACED)

# sign-off, from a clean checkout to GDS, then the project's own checks; both run, and either fails the target
SIGNOFF_CONFIG := $(LEVEL_CONFIG)
SIGNOFF_OUT := $(LEVEL_BUILD)/signoff/$(LEVEL)
SIGNOFF_FLAGS ?=
SIGNOFF_JOBS ?= $(LEVEL_SIGNOFF_JOBS)

signoff: synth floorplan place cts route trunks eco finish
	status=0; \
	signoff run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) -k own-checks || status=1; \
	exit $$status

# where the cells go, in the synthesized and the routed netlist
cell-breakdown: $(SYNTH_NETLIST) $(FINAL_NETLIST)
	python3 flow/cell_breakdown.py $(SYNTH_NETLIST) --queues $(NUM_QUEUES) $(addprefix --lef ,$(LAYOUT_LEFS)) \
	  > $(CHECKS_DIR)/cells_synthesized.txt
	python3 flow/cell_breakdown.py $(FINAL_NETLIST) --queues $(NUM_QUEUES) $(addprefix --lef ,$(LAYOUT_LEFS)) \
	  > $(CHECKS_DIR)/cells_placed.txt
	head -20 $(CHECKS_DIR)/cells_synthesized.txt $(CHECKS_DIR)/cells_placed.txt

# the project's own checks, on what the sign-off command does not measure
own-checks: check-floorplan check-macro-spacing check-vt-mix check-rules check-scan-shift check-reset-x check-clock-tree \
  check-ring

check-floorplan: $(PLACED_DEF) $(FLOORPLAN_PLAN)
	python3 checks/placed_design.py --def $(PLACED_DEF) --plan $(FLOORPLAN_PLAN) --settings flow/rules.tcl

# neighbouring macros kept apart by the layers' spacing, since their views obstruct up to their edges
MACRO_LEF_DIR := $(FLOW_HOME)/platforms/asap7/lef
MACRO_SPACING = python3 checks/macro_spacing.py --tech-lef $(MACRO_LEF_DIR)/asap7_tech_1x_201209.lef \
  --lef $(MACRO_LEF_DIR)/fakeram_256x128.lef --lef $(MACRO_LEF_DIR)/fakeram7_128x64.lef

check-macro-spacing: $(FINAL_DEF)
	$(MACRO_SPACING) --def $(FINAL_DEF)

check-vt-mix: $(FINAL_DEF)
	python3 checks/vt_mix.py $(FINAL_DEF)

# the flow's rule counts, on the routed block
check-rules: $(FINAL_DEF)
	python3 checks/rule_counts.py --def $(FINAL_DEF) --openroad $(LAYOUT_OPENROAD) --work $(CHECKS_DIR)/rules

LIBERTY_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
MACRO_MODELS := $(shell python3 -c 'import json; print(*[m["model"] for m in json.load(open("$(LEVEL_DESIGN)"))["macros"]])')

check-scan-shift: $(FINAL_NETLIST) $(SCAN_CHAINS)
	python3 checks/scan_shift.py --netlist $(FINAL_NETLIST) --chains $(SCAN_CHAINS) \
	  $(foreach macro,$(MACRO_MODELS),--macro-model $(macro)) --liberty-dir $(LIBERTY_DIR) --cell-models $(CELL_MODELS) \
	  --simulate $(SIMULATE) --top $(TOP) --work $(CHECKS_DIR)/scan_shift

check-reset-x:
	python3 checks/reset_x.py --design $(LEVEL_DESIGN) --simulate $(SIMULATE) --work $(CHECKS_DIR)/reset_x

# the testbench's ring of 65536 on its own, which a level may leave out of its sign-off runs for time
check-ring:
	python3 checks/bench_run.py --design $(LEVEL_DESIGN) --simulate $(SIMULATE) --work $(CHECKS_DIR)/bench_run +test=ring_65536

check-clock-tree: $(FINAL_DB) $(FINAL_SPEF)
	python3 checks/clock_tree.py --db $(FINAL_DB) --spef $(FINAL_SPEF) --sdc constraints/tdc_func.sdc \
	  --router $(PNR) --work $(CHECKS_DIR)/clock_tree --parallel $(THREADS)

# continuous integration: both levels side by side, each on half the threads, then the unit tests;
# every step is a prerequisite, so make -k runs them all
CI_LEVELS := tdc tdc_q128
CI_SIGNOFF_CHECKS := lock,design,bench,coverage,mutants
CI_THREADS = $(shell echo $$(( $(THREADS) / 2 > 1 ? $(THREADS) / 2 : 1 )))
PYTEST := $(shell python3 -m pytest --version >/dev/null 2>&1 && echo python3 -m pytest || echo /usr/bin/python3 -m pytest)

ci: ci-tests $(addprefix ci-level-,$(CI_LEVELS))

ci-level-%:
	$(MAKE) --no-print-directory -j 1 -k ci-level LEVEL=$* THREADS=$(CI_THREADS)

ci-level: ci-signoff equivalence-placed ci-early ci-placed check-ring

ci-signoff:
	signoff run $(SIGNOFF_CONFIG) --only $(CI_SIGNOFF_CHECKS) --out $(LEVEL_BUILD)/signoff-ci -j $(THREADS)

ci-tests:
	$(PYTEST) -q tests

ci-early: $(PLACED_DEF)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) --out $(LEVEL_BUILD)/signoff-early -j $(THREADS)

ci-placed: $(PLACED_DEF) $(FLOORPLAN_PLAN)
	python3 checks/placed_design.py --def $(PLACED_DEF) --plan $(FLOORPLAN_PLAN) --settings flow/rules.tcl
	python3 checks/vt_mix.py $(PLACED_DEF)
	$(MACRO_SPACING) --def $(PLACED_DEF)

# protocol models, outside CI
model:
	$(MAKE) -f model/model.mk model

FORCE:
