# Top level harq: spine and four placements of the lane

.PHONY: synth-top lane-views floorplan-top pdn-top place-top check-top ci-top cts-top route-top repair-top gds-top clean-top

TOP := harq
TOP_DIR := build/$(TOP)
export TOP_DIR
export TOP_PERIOD_PS := 941

# RTL from the design file, the bench left out
TOP_JSON := designs/$(TOP).json
TOP_RTL ?= $(filter-out tb/%,$(shell $(PYTHON) -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(TOP_JSON)))
export TOP_RTL

TOP_SDC := constraints/$(TOP)_func.sdc constraints/$(TOP)_shift.sdc

# Lane views from floorplan to placement: the routed lane's abstract and slow Liberty. CI, which
# places only the lane, names the early abstract and the placed lane's Liberty instead.
export LANE_LEF ?= $(LANE_DIR)/views/$(LANE).lef
export LANE_LIB_SLOW ?= $(LANE_DIR)/views/$(LANE)_SS.lib
EARLY_LANE_VIEWS := LANE_LEF=$(LANE_DIR)/abstract/$(LANE).lef LANE_LIB_SLOW=$(TOP_DIR)/lane_views/$(LANE)_SS.lib

# Floorplan settings: channels beside the lanes and the spine's width, all in um
export TOP_EDGE_CHANNEL ?= 6.0
export TOP_MIDDLE_CHANNEL ?= 6.0
export TOP_NORTH_CHANNEL ?= 6.0
export TOP_SOUTH_CHANNEL ?= 6.0
export TOP_SPINE ?= 30.0
export TOP_HALO ?= 1.0

# Synthesis
$(TOP_DIR)/stamp/synth: $(TOP_RTL) flow/synth_top.tcl FORCE
	$(call stamp,$(TOP_RTL) flow/synth_top.tcl,$(SYNTH_VTS) $(DONT_USE) $(TOP_PERIOD_PS) $(TOOL_VERSIONS))

$(TOP_DIR)/synth/$(TOP).v: $(TOP_DIR)/stamp/synth $(SYNTH_CELL_LIBS) $(SYNTH_FLOP_LIB) $(SRAM_LIB)
	@mkdir -p $(@D)
	SYNTH_DIR=$(@D) $(call run_yosys,flow/synth_top.tcl,$(@D)/synth.log)

synth-top: $(TOP_DIR)/synth/$(TOP).v

# Lane views for timing, written from the placed lane, one corner per session
LANE_VIEW_INPUTS := $(LANE_DIR)/place/$(LANE).odb flow/lane_views.tcl constraints/$(LANE)_func.sdc
$(TOP_DIR)/stamp/lane_views: $(LANE_VIEW_INPUTS) FORCE
	$(call stamp,$(LANE_VIEW_INPUTS),$(VTS) $(TOOL_VERSIONS))

$(TOP_DIR)/lane_views/$(LANE)_%.lib: $(TOP_DIR)/stamp/lane_views
	@mkdir -p $(@D)
	LANE_DIR=$(LANE_DIR) VIEW_CORNER=$* VIEW_LIBS="$(call corner_libs,$*,$(VTS))" \
	  $(call run_openroad,flow/lane_views.tcl,$(@D)/lane_views_$*.log)

lane-views: $(foreach corner,SS TT FF,$(TOP_DIR)/lane_views/$(LANE)_$(corner).lib)

# Floorplan: scan flops, outline, lanes, rows, taps and pins
TOP_FLOORPLAN_INPUTS := $(TOP_DIR)/synth/$(TOP).v $(LANE_LEF) flow/floorplan_top.tcl flow/scan_replace.tcl $(KIT_TCL)
$(TOP_DIR)/stamp/floorplan: $(TOP_FLOORPLAN_INPUTS) FORCE
	$(call stamp,$(TOP_FLOORPLAN_INPUTS),$(TOP_EDGE_CHANNEL) $(TOP_MIDDLE_CHANNEL) $(TOP_NORTH_CHANNEL) $(TOP_SOUTH_CHANNEL) $(TOP_SPINE) $(TOP_HALO) $(DONT_USE) $(VTS) $(TOOL_VERSIONS))

$(TOP_DIR)/floorplan/$(TOP).odb: $(TOP_DIR)/stamp/floorplan
	@mkdir -p $(@D)
	$(call run_openroad,flow/floorplan_top.tcl,$(@D)/floorplan.log)

floorplan-top: $(TOP_DIR)/floorplan/$(TOP).odb

# Power grid and bump feed points
TOP_PDN_INPUTS := $(TOP_DIR)/floorplan/$(TOP).odb $(LANE_LEF) flow/pdn_top.tcl $(KIT_TCL)
$(TOP_DIR)/stamp/pdn: $(TOP_PDN_INPUTS) FORCE
	$(call stamp,$(TOP_PDN_INPUTS),$(TOP_HALO) $(TOOL_VERSIONS))

$(TOP_DIR)/pdn/$(TOP).odb: $(TOP_DIR)/stamp/pdn
	@mkdir -p $(@D)
	$(call run_openroad,flow/pdn_top.tcl,$(@D)/pdn.log)

pdn-top: $(TOP_DIR)/pdn/$(TOP).odb

# Global placement, scan stitching, port buffers and placed timing
TOP_PLACE_INPUTS := $(TOP_DIR)/pdn/$(TOP).odb $(LANE_LEF) $(LANE_LIB_SLOW) flow/place_top.tcl flow/scan_stitch_top.tcl \
  $(KIT_TCL) $(TOP_SDC)
$(TOP_DIR)/stamp/place: $(TOP_PLACE_INPUTS) FORCE
	$(call stamp,$(TOP_PLACE_INPUTS),$(THREADS) $(DONT_USE) $(TOOL_VERSIONS))

$(TOP_DIR)/place/$(TOP).odb: $(TOP_DIR)/stamp/place
	@mkdir -p $(@D)
	$(call run_openroad,flow/place_top.tcl,$(@D)/place.log)
	REPORT_ODB=$@ REPORT_FILE=$(@D)/cell_report.txt \
	  $(call run_openroad,scripts/cell_report.tcl,$(@D)/cell_report.log)

place-top: $(TOP_DIR)/place/$(TOP).odb

# Floorplan and scan targets on the placed top
TOP_CHECK_INPUTS := $(TOP_DIR)/place/$(TOP).odb scripts/check_floorplan_top.tcl
$(TOP_DIR)/stamp/check: $(TOP_CHECK_INPUTS) FORCE
	$(call stamp,$(TOP_CHECK_INPUTS),$(TOOL_VERSIONS))

$(TOP_DIR)/place/check_floorplan.rpt: $(TOP_DIR)/stamp/check
	CHECK_ODB=$(TOP_DIR)/place/$(TOP).odb CHECK_REPORT=$@.tmp \
	  $(call run_openroad,scripts/check_floorplan_top.tcl,$(TOP_DIR)/place/check_floorplan.log)
	mv $@.tmp $@

check-top: $(TOP_DIR)/place/check_floorplan.rpt

# Views of the routed lane for the stages after placement
export LANE_VIEW_DIR ?= $(LANE_DIR)/views
export LANE_CLOCK_REPORT ?= $(LANE_DIR)/final/final.rpt
LANE_VIEWS := $(foreach corner,SS TT FF,$(LANE_VIEW_DIR)/$(LANE)_$(corner).lib)

# Clock trees: the spine's tree, the lane trunk and the spine's delay to the lanes
TOP_CTS_INPUTS := $(TOP_DIR)/place/$(TOP).odb flow/cts_top.tcl flow/clock_gates.tcl flow/corners.tcl flow/clock_slew.tcl \
  flow/scan_enable_tree.tcl \
  flow/report_lane.tcl constraints/$(TOP)_func.sdc $(LANE_VIEWS) $(LANE_CLOCK_REPORT)
$(TOP_DIR)/stamp/cts: $(TOP_CTS_INPUTS) FORCE
	$(call stamp,$(TOP_CTS_INPUTS),$(THREADS) $(DONT_USE) $(VTS) $(TOOL_VERSIONS))

$(TOP_DIR)/cts/$(TOP).odb: $(TOP_DIR)/stamp/cts
	@mkdir -p $(@D)
	$(call run_openroad,flow/cts_top.tcl,$(@D)/cts.log)

cts-top: $(TOP_DIR)/cts/$(TOP).odb

# Routing
TOP_ROUTE_INPUTS := $(TOP_DIR)/cts/$(TOP).odb flow/route_top.tcl flow/corners.tcl flow/report_lane.tcl \
  constraints/$(TOP)_func.sdc $(LANE_VIEWS)
$(TOP_DIR)/stamp/route: $(TOP_ROUTE_INPUTS) FORCE
	$(call stamp,$(TOP_ROUTE_INPUTS),$(THREADS) $(DONT_USE) $(VTS) $(TOOL_VERSIONS))

$(TOP_DIR)/route/$(TOP).odb: $(TOP_DIR)/stamp/route
	@mkdir -p $(@D)
	$(call run_openroad,flow/route_top.tcl,$(@D)/route.log)

route-top: $(TOP_DIR)/route/$(TOP).odb

# Repair on the extracted wires and fill: the final database, DEF and netlist
TOP_REPAIR_INPUTS := $(TOP_DIR)/route/$(TOP).odb $(REPAIR_SCRIPTS) constraints/$(TOP)_func.sdc $(LANE_VIEWS)
$(TOP_DIR)/stamp/repair: $(TOP_REPAIR_INPUTS) FORCE
	$(call stamp,$(TOP_REPAIR_INPUTS),$(THREADS) $(DONT_USE) $(VTS) $(TOOL_VERSIONS))

# Flavour swaps alone, so that no wire changes: the incremental route of 12 nets with hold
# buffers left the clk port's wire short of the trunk buffer.
$(TOP_DIR)/final/$(TOP).odb: $(TOP_DIR)/stamp/repair
	@mkdir -p $(@D) $(TOP_DIR)/repair
	DESIGN=$(TOP) DESIGN_DIR=$(TOP_DIR) SIGNAL_LAYERS=M2-M7 CLOCK_LAYERS=M4-M7 REPAIR_REROUTE=0 \
	  $(call run_openroad,flow/repair.tcl,$(TOP_DIR)/repair/repair.log)
	REPORT_ODB=$@ REPORT_FILE=$(TOP_DIR)/repair/cell_report.txt \
	  $(call run_openroad,scripts/cell_report.tcl,$(TOP_DIR)/repair/cell_report.log)

repair-top: $(TOP_DIR)/final/$(TOP).odb

# GDS of the top with the lane's GDS and the kit's cells merged in
LANE_GDS ?= $(LANE_DIR)/final/$(LANE).gds
TOP_GDS_INPUTS := $(TOP_DIR)/final/$(TOP).odb $(LANE_GDS) flow/gds_top.py
$(TOP_DIR)/stamp/gds: $(TOP_GDS_INPUTS) FORCE
	$(call stamp,$(TOP_GDS_INPUTS),$(TOOL_VERSIONS))

$(TOP_DIR)/final/$(TOP).gds: $(TOP_DIR)/stamp/gds
	LANE_GDS=$(LANE_GDS) $(PYTHON) flow/gds_top.py $(TOP_DIR)/final/$(TOP).def $@.tmp.gds 2>&1 | tee $(@D)/gds.log
	mv $@.tmp.gds $@

gds-top: $(TOP_DIR)/final/$(TOP).gds

# CI: the top through global placement on the lane's early views, with its floorplan checks
ci-top:
	$(MAKE) lane-views place-top check-top $(EARLY_LANE_VIEWS)

clean-top:
	rm -rf $(TOP_DIR)
