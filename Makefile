# newbridge-harq: build flow

include flow/common.mk

.PHONY: all synth-lane floorplan-lane abstract-lane place-lane check-lane ci-lane clean-lane
all: place-lane

# Lane partition
LANE := harq_lane
LANE_DIR := build/$(LANE)
export LANE_PERIOD_PS := 941
export LANE_CHAINS ?= 8

# RTL from the design file, kit models left out
LANE_RTL ?= $(filter-out tb/%,$(shell $(PYTHON) -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(LANE).json))
export LANE_RTL

# Outline and floorplan settings. The outline holds the banks and the cells after scan, the
# tree and repair at 54%. The height is 0.024 um above a multiple of 0.048 um, so that the
# mirrored copies at the top stay on the M4 track grid.
export LANE_WIDTH ?= 265.920
export LANE_HEIGHT ?= 131.016
export LANE_UTILIZATION ?= 0.54
export LANE_CHANNEL ?= 15.0
export LANE_HALO ?= 2.0

# Synthesis maps logic in LVT alone, with Kogge-Stone carry lookahead for adders and
# comparators. SLVT is left to timing repair, where our cell report holds it to 32% of cells.
export SYNTH_VTS ?= LVT
export SYNTH_EXTRA_MAP ?= -extra-map $(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
export SYNTH_LIBS := $(call kit_plain,$(call corner_libs,SS,$(SYNTH_VTS)))
export SYNTH_CELL_LIBS := $(call kit_plain,$(SLOW_LIBS))
export SYNTH_FLOP_LIB := $(call kit_plain,$(filter %SEQ_$(firstword $(VTS))_SS_nldm_220123.lib,$(SLOW_LIBS)))

LANE_SDC := constraints/$(LANE)_func.sdc constraints/$(LANE)_shift.sdc
KIT_TCL := flow/kit.tcl

# Synthesis
SYNTH_INPUTS := $(LANE_RTL) flow/synth.tcl scripts/cell_report.tcl
$(LANE_DIR)/stamp/synth: $(SYNTH_INPUTS) FORCE
	$(call stamp,$(SYNTH_INPUTS),$(SYNTH_VTS) $(SYNTH_EXTRA_MAP) $(DONT_USE) $(LANE_PERIOD_PS) $(TOOL_VERSIONS))

$(LANE_DIR)/synth/$(LANE).v: $(LANE_DIR)/stamp/synth $(SYNTH_CELL_LIBS)
	@mkdir -p $(@D)
	SYNTH_DIR=$(@D) LANE_TOP=$(LANE) $(call run_yosys,flow/synth.tcl,$(@D)/synth.log)
	REPORT_NETLIST=$@ REPORT_TOP=$(LANE) REPORT_FILE=$(@D)/cell_report.txt \
	  $(call run_openroad,scripts/cell_report.tcl,$(@D)/cell_report.log)

synth-lane: $(LANE_DIR)/synth/$(LANE).v

# Floorplan: scan flops, outline, banks, pins, taps and power grid
FLOORPLAN_INPUTS := $(LANE_DIR)/synth/$(LANE).v flow/floorplan_lane.tcl flow/scan_replace.tcl \
  flow/pdn_lane.tcl $(KIT_TCL)
$(LANE_DIR)/stamp/floorplan: $(FLOORPLAN_INPUTS) FORCE
	$(call stamp,$(FLOORPLAN_INPUTS),$(LANE_WIDTH) $(LANE_HEIGHT) $(LANE_CHANNEL) $(LANE_HALO) $(LANE_UTILIZATION) $(DONT_USE) $(VTS) $(TOOL_VERSIONS))

$(LANE_DIR)/floorplan/$(LANE).odb: $(LANE_DIR)/stamp/floorplan
	@mkdir -p $(@D)
	LANE_DIR=$(LANE_DIR) $(call run_openroad,flow/floorplan_lane.tcl,$(@D)/floorplan.log)

floorplan-lane: $(LANE_DIR)/floorplan/$(LANE).odb

# Early abstract for the top, at the planned outline with pins and supply pins
$(LANE_DIR)/stamp/abstract: $(LANE_DIR)/floorplan/$(LANE).odb flow/abstract_lane.tcl FORCE
	$(call stamp,$(LANE_DIR)/floorplan/$(LANE).odb flow/abstract_lane.tcl,$(TOOL_VERSIONS))

$(LANE_DIR)/abstract/$(LANE).lef: $(LANE_DIR)/stamp/abstract
	@mkdir -p $(@D)
	LANE_DIR=$(LANE_DIR) $(call run_openroad,flow/abstract_lane.tcl,$(@D)/abstract.log)

abstract-lane: $(LANE_DIR)/abstract/$(LANE).lef

# Global placement, scan stitching and placed timing
PLACE_INPUTS := $(LANE_DIR)/floorplan/$(LANE).odb flow/place_lane.tcl flow/scan_stitch.tcl \
  $(KIT_TCL) $(LANE_SDC) scripts/cell_report.tcl
$(LANE_DIR)/stamp/place: $(PLACE_INPUTS) FORCE
	$(call stamp,$(PLACE_INPUTS),$(LANE_CHAINS) $(THREADS) $(DONT_USE) $(TOOL_VERSIONS))

$(LANE_DIR)/place/$(LANE).odb: $(LANE_DIR)/stamp/place
	@mkdir -p $(@D)
	LANE_DIR=$(LANE_DIR) $(call run_openroad,flow/place_lane.tcl,$(@D)/place.log)
	REPORT_ODB=$@ REPORT_FILE=$(@D)/cell_report.txt \
	  $(call run_openroad,scripts/cell_report.tcl,$(@D)/cell_report.log)

place-lane: $(LANE_DIR)/place/$(LANE).odb

# Floorplan and scan targets, and both modes' constraints, on the placed lane
CHECK_INPUTS := $(LANE_DIR)/place/$(LANE).odb scripts/check_floorplan.tcl \
  scripts/check_constraints.tcl $(KIT_TCL) $(LANE_SDC)
$(LANE_DIR)/stamp/check: $(CHECK_INPUTS) FORCE
	$(call stamp,$(CHECK_INPUTS),$(LANE_WIDTH) $(LANE_HEIGHT) $(LANE_CHAINS) $(LANE_HALO) $(LANE_CHANNEL) $(TOOL_VERSIONS))

$(LANE_DIR)/place/check_floorplan.rpt: $(LANE_DIR)/stamp/check
	for sdc in $(LANE_SDC); do \
	  CHECK_ODB=$(LANE_DIR)/place/$(LANE).odb CHECK_SDC=$$sdc \
	    $(call run_openroad,scripts/check_constraints.tcl,$(LANE_DIR)/place/check_$$(basename $$sdc .sdc).log) || exit 1; \
	done
	CHECK_ODB=$(LANE_DIR)/place/$(LANE).odb CHECK_REPORT=$@.tmp \
	  $(call run_openroad,scripts/check_floorplan.tcl,$(LANE_DIR)/place/check_floorplan.log)
	mv $@.tmp $@

check-lane: $(LANE_DIR)/place/check_floorplan.rpt

# CI: the lane through global placement. Each stage stops on an illegal macro, an unconnected
# supply pin, a constraint that matches nothing or an unconstrained endpoint.
ci-lane: place-lane check-lane

clean-lane:
	rm -rf $(LANE_DIR)

# Top level, written beside the lane
-include flow/top.mk

# Continuous integration, the test command of the README
.PHONY: ci
ci:
	scripts/ci.sh

