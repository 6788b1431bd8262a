# Hand-off views of the frozen design and the ECO, in one folder with a manifest

.PHONY: handoff pin-order

HANDOFF_DIR ?= build/handoff
SIGNOFF_DIR := build/signoff
SIGNOFF_VERSION := $(shell signoff --version 2>/dev/null)
FLAT_VIEWS ?= scripts/flat_views.sh

# Lane pin order
# Pins are placed at the lane's floorplan and frozen from there, so the file is written from the
# floorplan database. The top's floorplan check reads it, in CI too, where only the placed lane exists.
export LANE_PIN_ORDER ?= $(LANE_DIR)/floorplan/pin_order.txt
PIN_ORDER_INPUTS := $(LANE_DIR)/floorplan/$(LANE).odb scripts/pin_order.tcl
$(LANE_DIR)/stamp/pin_order: $(PIN_ORDER_INPUTS) FORCE
	$(call stamp,$(PIN_ORDER_INPUTS),$(TOOL_VERSIONS))

$(LANE_PIN_ORDER): $(LANE_DIR)/stamp/pin_order
	@mkdir -p $(@D)
	PIN_ODB=$(LANE_DIR)/floorplan/$(LANE).odb PIN_FILE=$@.tmp $(call run_openroad,scripts/pin_order.tcl,$(@D)/pin_order.log)
	mv $@.tmp $@

pin-order: $(LANE_PIN_ORDER)

TOP_CHECK_INPUTS += $(LANE_PIN_ORDER)
$(TOP_DIR)/stamp/check: $(LANE_PIN_ORDER)
check-hierarchy: $(LANE_PIN_ORDER)

# Sign-off exports
# A run writes the layout's netlist, the parasitics at each corner and its report. The hand-off
# can be made from a run that fails, so the recipe asks only for the report, and the verdict is
# written beside the views.
signoff_exports = $(SIGNOFF_DIR)/$(1)/layout/final.v $(SIGNOFF_DIR)/$(1)/report.json \
  $(foreach corner,SS TT FF,$(SIGNOFF_DIR)/$(1)/parasitics/$(corner).spef)

# A configuration's stamp covers the configuration, the files that it includes and names, and the
# RTL, bench and constraints that its design file lists. scripts/signoff.sh writes it before each
# run, so that a later make finds the run's exports up to date.
$(SIGNOFF_DIR)/stamp/%: scripts/signoff_inputs.py FORCE
	@mkdir -p $(@D)
	@inputs=$$(python3 scripts/signoff_inputs.py signoff/$*.toml) && \
	  { printf '%s\n' '$(SIGNOFF_VERSION)'; sha256sum $$inputs scripts/signoff_inputs.py; } | sha256sum | cut -d' ' -f1 > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "$(@F): inputs changed"; fi

$(call signoff_exports,$(LANE)) &: $(LANE_DIR)/final/$(LANE).odb $(LANE_DIR)/final/$(LANE).gds $(SIGNOFF_DIR)/stamp/$(LANE)
	signoff run signoff/$(LANE).toml -j 4 --record; test -f $(SIGNOFF_DIR)/$(LANE)/report.json

$(call signoff_exports,$(TOP)) &: $(TOP_DIR)/final/$(TOP).odb $(TOP_DIR)/final/$(TOP).gds \
  $(LANE_DIR)/views/$(LANE).lef $(foreach corner,SS TT FF,$(LANE_DIR)/views/$(LANE)_$(corner).lib) $(SIGNOFF_DIR)/stamp/$(TOP)
	signoff run signoff/$(TOP).toml -j 4 --record; test -f $(SIGNOFF_DIR)/$(TOP)/report.json

$(call signoff_exports,$(LANE)_eco) &: $(ECO_LANE_DIR)/final/$(LANE).odb $(ECO_LANE_DIR)/final/$(LANE).gds \
  $(ECO_LANE_DIR)/final/frozen.toml $(SIGNOFF_DIR)/stamp/$(LANE)_eco
	signoff run signoff/$(LANE)_eco.toml -j 4 --record; test -f $(SIGNOFF_DIR)/$(LANE)_eco/report.json

$(call signoff_exports,$(TOP)_eco) &: $(ECO_TOP_DIR)/final/$(TOP).gds $(ECO_LANE_DIR)/views/$(LANE).lef \
  $(foreach corner,SS TT FF,$(ECO_LANE_DIR)/views/$(LANE)_$(corner).lib) $(SIGNOFF_DIR)/stamp/$(TOP)_eco
	signoff run signoff/$(TOP)_eco.toml -j 4 --record; test -f $(SIGNOFF_DIR)/$(TOP)_eco/report.json

# ECO files that the ECO's rules write beside their targets
$(ECO_LANE_DIR)/final/$(LANE).def $(ECO_LANE_DIR)/change/changed_cells.txt $(ECO_LANE_DIR)/change/lane_patch.rpt: \
  | $(ECO_LANE_DIR)/final/$(LANE).odb
	test -f $@

$(ECO_TOP_DIR)/final/$(TOP).odb $(ECO_TOP_DIR)/final/$(TOP).def: | $(ECO_TOP_DIR)/final/$(TOP).gds
	test -f $@

# Clock figures of the ECO lane, by the frozen lane's report
ECO_FINAL_REPORT_INPUTS := $(ECO_LANE_DIR)/final/$(LANE).odb flow/report_final.tcl flow/read_design.tcl flow/report_lane.tcl
$(ECO_LANE_DIR)/stamp/final_report: $(ECO_FINAL_REPORT_INPUTS) FORCE
	$(call stamp,$(ECO_FINAL_REPORT_INPUTS),$(TOOL_VERSIONS))

$(ECO_LANE_DIR)/final/final.rpt: $(ECO_LANE_DIR)/stamp/final_report
	DESIGN=$(LANE) DESIGN_DIR=$(ECO_LANE_DIR) \
	  $(call run_openroad,flow/report_final.tcl,$(ECO_LANE_DIR)/final/final_report.log)

# Inputs of each half
handoff_lane_views = $(1)/views/$(LANE).lef $(foreach corner,SS TT FF,$(1)/views/$(LANE)_$(corner).lib)
FROZEN_HANDOFF_INPUTS := $(LANE_DIR)/final/$(LANE).gds $(TOP_DIR)/final/$(TOP).gds \
  $(LANE_DIR)/final/$(LANE).odb $(TOP_DIR)/final/$(TOP).odb $(LANE_DIR)/final/final.rpt \
  $(call handoff_lane_views,$(LANE_DIR)) $(call signoff_exports,$(LANE)) $(call signoff_exports,$(TOP))
ECO_HANDOFF_INPUTS := $(ECO_LANE_DIR)/final/$(LANE).gds $(ECO_TOP_DIR)/final/$(TOP).gds \
  $(ECO_LANE_DIR)/final/$(LANE).odb $(ECO_LANE_DIR)/final/$(LANE).def $(ECO_TOP_DIR)/final/$(TOP).odb \
  $(ECO_TOP_DIR)/final/$(TOP).def $(ECO_LANE_DIR)/final/final.rpt $(call handoff_lane_views,$(ECO_LANE_DIR)) \
  $(ECO_LANE_DIR)/change/changed_cells.txt $(ECO_LANE_DIR)/change/lane_patch.rpt \
  $(call signoff_exports,$(LANE)_eco) $(call signoff_exports,$(TOP)_eco)
HANDOFF_SCRIPTS := scripts/handoff.sh scripts/pin_order.tcl scripts/standalone_sdc.tcl scripts/port_budgets.tcl \
  $(FLAT_VIEWS)

# The folder is replaced only when every item passes. The manifest names the commit and whether
# the tree was clean, so either one changing makes the folder again; no sign-off run follows from
# that alone.
HANDOFF_SOURCES := $(LANE_SDC) $(TOP_SDC) $(HANDOFF_SCRIPTS)
HANDOFF_COMMIT := $(shell git describe --always --abbrev=40 --dirty 2>/dev/null)
$(HANDOFF_DIR).stamp: $(HANDOFF_SOURCES) FORCE
	$(call stamp,$(HANDOFF_SOURCES),$(TOOL_VERSIONS) $(HANDOFF_COMMIT))

$(HANDOFF_DIR)/manifest.txt: $(FROZEN_HANDOFF_INPUTS) $(ECO_HANDOFF_INPUTS) $(LANE_PIN_ORDER) $(HANDOFF_DIR).stamp
	LANE_DIR=$(LANE_DIR) TOP_DIR=$(TOP_DIR) ECO_LANE_DIR=$(ECO_LANE_DIR) ECO_TOP_DIR=$(ECO_TOP_DIR) \
	  SIGNOFF_DIR=$(SIGNOFF_DIR) FLAT_VIEWS=$(FLAT_VIEWS) OPENROAD="$(OPENROAD)" PYTHON=$(PYTHON) \
	  scripts/handoff.sh $(HANDOFF_DIR) 2>&1 | tee $(HANDOFF_DIR).log

handoff: $(HANDOFF_DIR)/manifest.txt
