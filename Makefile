# newbridge-harq: build flow

include flow/common.mk

.PHONY: all synth-lane floorplan-lane abstract-lane place-lane cts-lane route-lane gds-lane views-lane \
  check-lane ci-lane clean-lane repair-lane fix-lane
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
export LANE_WIDTH ?= 274.320
export LANE_HEIGHT ?= 131.016
export LANE_UTILIZATION ?= 0.54
export LANE_CHANNEL ?= 15.0
export LANE_HALO ?= 2.0
# The clock pin's x on the south edge, at the centroid of the lane's clock sinks
export LANE_CLOCK_X ?= 156.6

# Levels of the lane's clock trunk above the taps and cluster gates, about four of them a branch
export LANE_TRUNK_LEVELS ?= 5

# Synthesis maps logic in LVT alone, with Kogge-Stone carry lookahead for adders and
# comparators. SLVT is left to timing repair, where our cell report holds it to 32% of cells.
export SYNTH_VTS ?= LVT
export SYNTH_EXTRA_MAP ?= -extra-map $(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
export SYNTH_LIBS := $(call kit_plain,$(call corner_libs,SS,$(SYNTH_VTS)))
export SYNTH_CELL_LIBS := $(call kit_plain,$(SLOW_LIBS))
export SYNTH_FLOP_LIB := $(call kit_plain,$(filter %SEQ_$(firstword $(VTS))_SS_nldm_220123.lib,$(SLOW_LIBS)))

# Plain Liberty for Yosys, unpacked once before stages that run side by side
.PHONY: kit
kit: $(SYNTH_CELL_LIBS) $(SYNTH_LIBS) $(SYNTH_FLOP_LIB)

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
	$(call stamp,$(FLOORPLAN_INPUTS),$(LANE_WIDTH) $(LANE_HEIGHT) $(LANE_CHANNEL) $(LANE_HALO) $(LANE_CLOCK_X) $(LANE_UTILIZATION) $(DONT_USE) $(VTS) $(TOOL_VERSIONS))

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
CHECK_INPUTS := $(LANE_DIR)/place/$(LANE).odb scripts/check_floorplan.tcl scripts/lane_clock_pin.tcl \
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

# Clock tree, detailed placement and timing repair against the built tree
CTS_INPUTS := $(LANE_DIR)/place/$(LANE).odb flow/cts_lane.tcl flow/clock_trunk.tcl flow/clock_gates.tcl flow/clock_drive.tcl \
  flow/corners.tcl flow/clock_slew.tcl \
  flow/bank_clocks.tcl flow/scan_restitch.tcl flow/scan_enable_tree.tcl \
  flow/report_lane.tcl constraints/$(LANE)_func.sdc scripts/cell_report.tcl
$(LANE_DIR)/stamp/cts: $(CTS_INPUTS) FORCE
	$(call stamp,$(CTS_INPUTS),$(LANE_CHAINS) $(LANE_TRUNK_LEVELS) $(THREADS) $(DONT_USE) $(VTS) $(TOOL_VERSIONS))

$(LANE_DIR)/cts/$(LANE).odb: $(LANE_DIR)/stamp/cts
	@mkdir -p $(@D)
	LANE_DIR=$(LANE_DIR) $(call run_openroad,flow/cts_lane.tcl,$(@D)/cts.log)
	REPORT_ODB=$@ REPORT_FILE=$(@D)/cell_report.txt \
	  $(call run_openroad,scripts/cell_report.tcl,$(@D)/cell_report.log)

cts-lane: $(LANE_DIR)/cts/$(LANE).odb

# Global route, repair and detailed route
ROUTE_INPUTS := $(LANE_DIR)/cts/$(LANE).odb flow/route_lane.tcl flow/corners.tcl \
  flow/report_lane.tcl constraints/$(LANE)_func.sdc
$(LANE_DIR)/stamp/route: $(ROUTE_INPUTS) FORCE
	$(call stamp,$(ROUTE_INPUTS),$(THREADS) $(DONT_USE) $(VTS) $(TOOL_VERSIONS))

$(LANE_DIR)/route/$(LANE).odb: $(LANE_DIR)/stamp/route
	@mkdir -p $(@D)
	LANE_DIR=$(LANE_DIR) $(call run_openroad,flow/route_lane.tcl,$(@D)/route.log)

route-lane: $(LANE_DIR)/route/$(LANE).odb

# Repair on the routed database with extracted parasitics, fill: the final database and DEF
REPAIR_SCRIPTS := flow/repair.tcl flow/read_design.tcl flow/flavour.tcl flow/corners.tcl flow/detailed_route.tcl flow/fill.tcl flow/clock_slew.tcl \
  flow/report_lane.tcl scripts/cell_report.tcl
REPAIR_INPUTS := $(LANE_DIR)/route/$(LANE).odb $(REPAIR_SCRIPTS) constraints/$(LANE)_func.sdc
$(LANE_DIR)/stamp/repair: $(REPAIR_INPUTS) FORCE
	$(call stamp,$(REPAIR_INPUTS),$(THREADS) $(DONT_USE) $(VTS) $(TOOL_VERSIONS))

$(LANE_DIR)/repair/$(LANE).odb: $(LANE_DIR)/stamp/repair
	@mkdir -p $(@D)
	DESIGN=$(LANE) DESIGN_DIR=$(LANE_DIR) SIGNAL_LAYERS=M2-M6 CLOCK_LAYERS=M4-M6 REPAIR_REROUTE=0 \
	  REPAIR_OUT=repair $(call run_openroad,flow/repair.tcl,$(LANE_DIR)/repair/repair.log)
	REPORT_ODB=$@ REPORT_FILE=$(LANE_DIR)/repair/cell_report.txt \
	  $(call run_openroad,scripts/cell_report.tcl,$(LANE_DIR)/repair/cell_report.log)

repair-lane: $(LANE_DIR)/repair/$(LANE).odb

# Last fixes placed and routed on the repaired lane by the change stage: clock-path slew on the
# routed wires, delay cells at the hold endpoints under 10 ps, and flavour swaps for setup margin
# and slew.
# The final database, DEF, netlist and parasitics are the change stage's. About 23 GB.
FIX_INPUTS := $(LANE_DIR)/repair/$(LANE).odb flow/lane_fix.tcl flow/flavour.tcl flow/clock_slew.tcl flow/change_route.tcl flow/corners.tcl \
  flow/detailed_route.tcl flow/fill.tcl constraints/$(LANE)_func.sdc scripts/cell_report.tcl
$(LANE_DIR)/stamp/fix: $(FIX_INPUTS) FORCE
	$(call stamp,$(FIX_INPUTS),$(THREADS) $(DONT_USE) $(VTS) $(TOOL_VERSIONS))

$(LANE_DIR)/final/$(LANE).odb: $(LANE_DIR)/stamp/fix
	@mkdir -p $(@D) $(LANE_DIR)/fix
	DESIGN=$(LANE) CHANGE_DB=$(LANE_DIR)/repair/$(LANE).odb CHANGE_EDITS=flow/lane_fix.tcl \
	  CHANGE_DIR=$(LANE_DIR)/fix CHANGE_SDC=constraints/$(LANE)_func.sdc SIGNAL_LAYERS=M2-M6 \
	  CLOCK_LAYERS=M4-M6 $(call run_openroad,flow/change_route.tcl,$(LANE_DIR)/fix/change.log)
	for kind in def v spef odb; do cp $(LANE_DIR)/fix/$(LANE).$$kind $(@D)/$(LANE).$$kind.tmp; done
	for kind in def v spef odb; do mv $(@D)/$(LANE).$$kind.tmp $(@D)/$(LANE).$$kind; done
	REPORT_ODB=$@ REPORT_FILE=$(LANE_DIR)/fix/cell_report.txt \
	  $(call run_openroad,scripts/cell_report.tcl,$(LANE_DIR)/fix/cell_report.log)

fix-lane: $(LANE_DIR)/final/$(LANE).odb

# Clock tree and slack figures of the final lane, whose mean register arrival the top's tree reads
FINAL_REPORT_INPUTS := $(LANE_DIR)/final/$(LANE).odb flow/report_final.tcl flow/read_design.tcl flow/report_lane.tcl
$(LANE_DIR)/stamp/final_report: $(FINAL_REPORT_INPUTS) FORCE
	$(call stamp,$(FINAL_REPORT_INPUTS),$(TOOL_VERSIONS))

$(LANE_DIR)/final/final.rpt: $(LANE_DIR)/stamp/final_report
	DESIGN=$(LANE) DESIGN_DIR=$(LANE_DIR) \
	  $(call run_openroad,flow/report_final.tcl,$(LANE_DIR)/final/final_report.log)

# GDS from the final DEF, with the kit's cell layouts; the SRAM stays a black box
GDS_INPUTS := $(LANE_DIR)/final/$(LANE).odb flow/gds_lane.py
$(LANE_DIR)/stamp/gds: $(GDS_INPUTS) FORCE
	$(call stamp,$(GDS_INPUTS),$(TOOL_VERSIONS))

$(LANE_DIR)/final/$(LANE).gds: $(LANE_DIR)/stamp/gds
	$(PYTHON) flow/gds_lane.py $(LANE_DIR)/final/$(LANE).def $@.tmp.gds 2>&1 | tee $(@D)/gds.log
	mv $@.tmp.gds $@

gds-lane: $(LANE_DIR)/final/$(LANE).gds

# Views of the routed lane for the top: Liberty one corner a session, and the abstract LEF
VIEW_INPUTS := $(LANE_DIR)/final/$(LANE).odb flow/views_lane.tcl constraints/$(LANE)_func.sdc
$(LANE_DIR)/stamp/views: $(VIEW_INPUTS) FORCE
	$(call stamp,$(VIEW_INPUTS),$(VTS) $(TOOL_VERSIONS))

$(LANE_DIR)/views/$(LANE)_%.lib: $(LANE_DIR)/stamp/views
	@mkdir -p $(@D)
	LANE_DIR=$(LANE_DIR) VIEW_CORNER=$* VIEW_LIBS="$(call corner_libs,$*,$(VTS))" \
	  $(call run_openroad,flow/views_lane.tcl,$(@D)/views_$*.log)

$(LANE_DIR)/views/$(LANE).lef: $(LANE_DIR)/views/$(LANE)_SS.lib
	test -f $@

views-lane: $(foreach corner,SS TT FF,$(LANE_DIR)/views/$(LANE)_$(corner).lib) $(LANE_DIR)/views/$(LANE).lef

# CI: the lane through global placement. Each stage stops on an illegal macro, an unconnected
# supply pin, a constraint that matches nothing or an unconstrained endpoint.
ci-lane: place-lane check-lane

clean-lane:
	rm -rf $(LANE_DIR)

# Top level, written beside the lane
-include flow/top.mk

# A netlist change placed and routed on the routed lane, with unchanged cells locked. It needs
# about 23 GB and 100 minutes on 4 threads: never run it beside a lane route.
CHANGE_EDITS ?= tests/cases/change_20_buffers.tcl
CHANGE_INPUTS := $(LANE_DIR)/final/$(LANE).odb $(CHANGE_EDITS) flow/change_route.tcl flow/corners.tcl \
  flow/detailed_route.tcl flow/fill.tcl constraints/$(LANE)_func.sdc
$(LANE_DIR)/change/$(LANE).odb: $(CHANGE_INPUTS)
	@mkdir -p $(@D)
	DESIGN=$(LANE) CHANGE_DB=$< CHANGE_EDITS=$(CHANGE_EDITS) CHANGE_DIR=$(@D) \
	  CHANGE_SDC=constraints/$(LANE)_func.sdc SIGNAL_LAYERS=M2-M6 CLOCK_LAYERS=M4-M6 \
	  $(call run_openroad,flow/change_route.tcl,$(@D)/change.log)

.PHONY: change-lane
change-lane: $(LANE_DIR)/change/$(LANE).odb

# Late change, as an ECO beside the frozen design
include eco/eco.mk

# Hand-off views of both designs
include flow/handoff.mk

# Proofs of the surviving control mutants
include formal/formal.mk

# Layout picture of the README, drawn from the ECO top and the ECO lane
.PHONY: picture
picture: $(ECO_TOP_DIR)/final/$(TOP).gds $(ECO_LANE_DIR)/final/$(LANE).odb scripts/layout_picture.py
	$(OPENROAD) -python -no_splash -exit scripts/layout_picture.py $(ECO_TOP_DIR)/final/$(TOP).odb \
	  $(ECO_LANE_DIR)/final/$(LANE).odb doc/harq_layout.png > build/picture.log 2>&1

# Continuous integration, the test command of the README
.PHONY: ci
ci:
	scripts/ci.sh


# Own checks on the final netlists and across the hierarchy, run by make signoff
.PHONY: scan-shift reset-xcheck-netlist check-hierarchy check-clock-slew signoff
scan-shift:
	scripts/scan_shift.sh lane top

reset-xcheck-netlist:
	scripts/reset_xcheck_netlist.sh

# Flat timing of the top with its four lanes in every mode at SS, TT and FF, then insertion, skew,
# the lane's late arrivals against its mean, clock pin slew, utilization, channels, SLVT share and
# lane pins, from both levels' sign-off outputs
check-hierarchy:
	scripts/check_hierarchy.sh

# Slew at every clock-path pin of each level against its SDC's limit, in both modes at SS, TT
# and FF, on the sign-off layouts and parasitics
check-clock-slew:
	scripts/check_clock_slew.sh harq_lane harq

# Every level from its sources to GDS, the signoff command at each level and our own checks
signoff:
	scripts/signoff.sh frozen

# The same for the ECO design, on the frozen design's routed databases
.PHONY: signoff-eco
signoff-eco:
	scripts/signoff.sh eco
