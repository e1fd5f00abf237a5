SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.PHONY: all synth eqcheck eqcheck-placed signoff own-checks ci ci-signoff ci-tests ci-early ci-placed model FORCE

THREADS ?= 4
export THREADS
export FLOW_HOME ?= /opt/orfs/flow

RTL_FILES := $(shell python3 -c 'import json; print(*json.load(open("design.json"))["files"])')
SYNTH_DIR := build/synth
SYNTH_NETLIST := $(SYNTH_DIR)/tdc.v
SYNTH_SDC := $(SYNTH_DIR)/tdc.sdc

# A stage reruns when the hashes of its inputs or its command change, never on a date alone.
# content_stamp rewrites the stamp only when that text differs, so its date follows the content.
define content_stamp
@mkdir -p $(@D)
@{ sha256sum $(1); echo '$(2)'; } > $@.next
@if cmp -s $@.next $@; then rm -f $@.next; else mv -f $@.next $@; fi
endef

all: synth

# layout stages
LAYOUT_DIR := build/layout
LAYOUT_THREADS := $(THREADS)
LAYOUT_NETLIST := $(SYNTH_NETLIST)
LAYOUT_RTL := $(RTL_FILES)
PLACED_DB := $(LAYOUT_DIR)/3_place.odb
PLACED_DEF := $(LAYOUT_DIR)/3_place.def
FLOORPLAN_PLAN := $(LAYOUT_DIR)/floorplan.json
FINAL_DEF := $(LAYOUT_DIR)/6_final.def

include tools/tools.mk
include flow/flow.mk

$(LAYOUT_DIR)/stamps/floorplan: $(SYNTH_NETLIST)
$(PLACED_DEF) $(FLOORPLAN_PLAN): $(PLACED_DB)
$(FINAL_DEF): $(LAYOUT_DIR)/6_final.odb

synth: $(SYNTH_NETLIST)

eqcheck: $(SYNTH_DIR)/eqcheck-synth/passed

eqcheck-placed: $(SYNTH_DIR)/eqcheck-placed/passed

# sign-off, from a clean checkout to GDS, then the project's own checks
SIGNOFF_CONFIG := signoff/tdc.toml

signoff: synth finish
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS)
	$(MAKE) own-checks

own-checks: $(PLACED_DEF) $(FINAL_DEF)
	python3 checks/placed_design.py --def $(PLACED_DEF) --plan $(FLOORPLAN_PLAN) --settings flow/rules.tcl
	python3 checks/vt_mix.py $(FINAL_DEF)

# continuous integration; every step is a prerequisite, so make -k runs them all
CI_SIGNOFF_CHECKS := lock,design,bench,mutants
PYTEST := $(shell python3 -m pytest --version >/dev/null 2>&1 && echo python3 -m pytest || echo /usr/bin/python3 -m pytest)

ci: ci-signoff ci-tests eqcheck-placed ci-early ci-placed

ci-signoff:
	signoff run $(SIGNOFF_CONFIG) --only $(CI_SIGNOFF_CHECKS) --out build/signoff-ci -j $(THREADS)

ci-tests:
	$(PYTEST) -q tests

ci-early: $(PLACED_DEF)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) --out build/signoff-early -j $(THREADS)

ci-placed: $(PLACED_DEF) $(FLOORPLAN_PLAN)
	python3 checks/placed_design.py --def $(PLACED_DEF) --plan $(FLOORPLAN_PLAN) --settings flow/rules.tcl
	python3 checks/vt_mix.py $(PLACED_DEF)

# protocol models, outside CI
model:
	$(MAKE) -f model/model.mk model

FORCE:
