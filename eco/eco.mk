# ECO of the late change: patched copies of the RTL and testbench, and the bench check of its test

.PHONY: eco-src eco-bench-check

ECO_DIR := build/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := eco/rtl.patch eco/tb.patch
ECO_SOURCES := $(sort $(shell find rtl tb -type f))

# Patched copies
# A patch that no longer applies exactly stops the stage, so that a change in rtl/ or tb/ is
# looked at before the ECO moves onto it.
$(ECO_DIR)/stamp/src: $(ECO_PATCHES) $(ECO_SOURCES) FORCE
	$(call stamp,$(ECO_PATCHES) $(ECO_SOURCES),)

$(ECO_SRC)/patch.log: $(ECO_DIR)/stamp/src
	rm -rf $(ECO_SRC) $(ECO_SRC).tmp
	mkdir -p $(ECO_SRC).tmp
	cp -r rtl tb $(ECO_SRC).tmp/
	for patch in $(ECO_PATCHES); do \
	  patch -d $(ECO_SRC).tmp -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch < $$patch || exit 1; \
	done 2>&1 | tee $(ECO_SRC).tmp/patch.log
	mv $(ECO_SRC).tmp $(ECO_SRC)

eco-src: $(ECO_SRC)/patch.log

# Bench builds of the patched testbench, one on the frozen RTL and one on the ECO's
ECO_TEST ?= erased_new_data
ECO_JOBS ?= 2
eco_design_files = $(shell $(PYTHON) -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
ECO_FROZEN_RTL := $(call eco_design_files,designs/harq.json)
ECO_RTL := $(call eco_design_files,designs/harq_eco.json)
ECO_BENCH_FILES := $(ECO_SRC)/tb/models/fakeram_256x128.v $(ECO_SRC)/tb/models/ICGx1_ASAP7_75t_R.v \
  $(ECO_SRC)/tb/harq_model.sv $(ECO_SRC)/tb/harq_tb.sv
VERILATOR ?= verilator

# The model is compiled without optimization: its largest file takes six minutes at -O1 and well
# under one without, and the test simulates only a few microseconds.
ECO_VERILATOR_FLAGS := --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
  --top-module harq_tb -o bench --output-groups 4 --output-split-cfuncs 1000 \
  -MAKEFLAGS OPT_FAST= -MAKEFLAGS OPT_GLOBAL=-O1

ECO_BENCH_INPUTS = designs/harq.json designs/harq_eco.json $(ECO_SRC)/patch.log $(ECO_FROZEN_RTL) $(ECO_RTL) \
  $(ECO_BENCH_FILES)
$(ECO_DIR)/stamp/bench: $(ECO_SRC)/patch.log $(ECO_FROZEN_RTL) designs/harq.json designs/harq_eco.json FORCE
	$(call stamp,$(ECO_BENCH_INPUTS),$(ECO_VERILATOR_FLAGS) $(shell $(VERILATOR) --version))

$(ECO_DIR)/bench_frozen/bench: ECO_BENCH_RTL = $(ECO_FROZEN_RTL)
$(ECO_DIR)/bench_eco/bench: ECO_BENCH_RTL = $(ECO_RTL)
$(ECO_DIR)/bench_frozen/bench $(ECO_DIR)/bench_eco/bench: $(ECO_DIR)/stamp/bench
	rm -rf $(@D)
	mkdir -p $(@D)
	$(VERILATOR) $(ECO_VERILATOR_FLAGS) -j $(ECO_JOBS) --Mdir $(@D) \
	  $(ECO_BENCH_RTL) $(ECO_BENCH_FILES) > $(ECO_DIR)/$(notdir $(@D)).log 2>&1

# The ECO's test must fail on the frozen RTL and pass on the ECO's
eco-bench-check: $(ECO_DIR)/bench_frozen/bench $(ECO_DIR)/bench_eco/bench eco/bench_check.sh
	eco/bench_check.sh $(ECO_TEST) $(ECO_DIR)/bench_frozen/bench $(ECO_DIR)/bench_eco/bench $(ECO_DIR)/bench_check

# Synthesis of the ECO lane with the frozen lane's script and settings
.PHONY: eco-synth
ECO_LANE_DIR := $(ECO_DIR)/$(LANE)
ECO_LANE_RTL := $(call eco_design_files,designs/$(LANE)_eco.json)
ECO_SYNTH_INPUTS = designs/$(LANE)_eco.json $(ECO_SRC)/patch.log $(ECO_LANE_RTL) flow/synth.tcl
$(ECO_LANE_DIR)/stamp/synth: $(ECO_SRC)/patch.log designs/$(LANE)_eco.json flow/synth.tcl FORCE
	$(call stamp,$(ECO_SYNTH_INPUTS),$(SYNTH_VTS) $(SYNTH_EXTRA_MAP) $(DONT_USE) $(LANE_PERIOD_PS) $(TOOL_VERSIONS))

$(ECO_LANE_DIR)/synth/$(LANE).v: $(ECO_LANE_DIR)/stamp/synth $(SYNTH_CELL_LIBS)
	@mkdir -p $(@D)
	LANE_RTL="$(ECO_LANE_RTL)" SYNTH_DIR=$(@D) LANE_TOP=$(LANE) $(call run_yosys,flow/synth.tcl,$(@D)/synth.log)

eco-synth: $(ECO_LANE_DIR)/synth/$(LANE).v

# Netlist patch of the ECO on the frozen routed lane
# The registers whose next state differs between the frozen and the ECO synthesis are found by
# proof, their cones in the ECO netlist are cut where the frozen database already carries the
# same function, and the patch is proved on the frozen database's netlist before the data file
# for eco/lane_patch.tcl is written. The frozen netlists are read, never built, from here.
# The clock tree stage splits gates into parts that the ECO's synthesis lacks, so the patched
# netlist's parts are folded onto their gates (eco/fold_gates.py) before that proof by name.
.PHONY: eco-patch
ECO_PATCH_DIR := $(ECO_LANE_DIR)/patch
ECO_SYNTH_NETLIST := $(ECO_LANE_DIR)/synth/$(LANE).v
ECO_FROZEN_SYNTH := $(LANE_DIR)/synth/$(LANE).v
ECO_FROZEN_FINAL := $(LANE_DIR)/final/$(LANE).v
ECO_PATCH_INPUTS = $(ECO_SYNTH_NETLIST) $(ECO_FROZEN_SYNTH) $(ECO_FROZEN_FINAL) eco/lane_compare.tcl eco/lane_cone.py \
  eco/fold_gates.py
$(ECO_LANE_DIR)/stamp/patch: $(ECO_SYNTH_NETLIST) FORCE
	$(call stamp,$(ECO_PATCH_INPUTS),$(TOOL_VERSIONS) $(shell $(PYTHON) --version))

$(ECO_PATCH_DIR)/lane_patch_data.tcl: $(ECO_LANE_DIR)/stamp/patch $(SYNTH_CELL_LIBS)
	rm -rf $(ECO_PATCH_DIR).tmp
	mkdir -p $(ECO_PATCH_DIR).tmp
	COMPARE_GOLD=$(ECO_FROZEN_SYNTH) COMPARE_GATE=$(ECO_SYNTH_NETLIST) COMPARE_DIR=$(ECO_PATCH_DIR).tmp/compare_synth \
	  $(call run_yosys,eco/lane_compare.tcl,$(ECO_PATCH_DIR).tmp/compare_synth.log)
	$(PYTHON) eco/lane_cone.py --eco $(ECO_SYNTH_NETLIST) --frozen $(ECO_FROZEN_FINAL) \
	  --differing $(ECO_PATCH_DIR).tmp/compare_synth/differing.txt --libs $(SYNTH_CELL_LIBS) $(SRAM_LIB) \
	  --work $(ECO_PATCH_DIR).tmp/work --data $(ECO_PATCH_DIR).tmp/lane_patch_data.tcl \
	  --patched $(ECO_PATCH_DIR).tmp/patched.v | tee $(ECO_PATCH_DIR).tmp/lane_cone.log
	$(PYTHON) eco/fold_gates.py $(ECO_PATCH_DIR).tmp/patched.v $(ECO_PATCH_DIR).tmp/patched_folded.v
	COMPARE_GOLD=$(ECO_SYNTH_NETLIST) COMPARE_GATE=$(ECO_PATCH_DIR).tmp/patched_folded.v COMPARE_DIR=$(ECO_PATCH_DIR).tmp/compare_patched \
	  $(call run_yosys,eco/lane_compare.tcl,$(ECO_PATCH_DIR).tmp/compare_patched.log)
	@if [ -s $(ECO_PATCH_DIR).tmp/compare_patched/differing.txt ]; then \
	  echo "eco-patch: the patched frozen netlist differs from the ECO netlist at:"; \
	  cat $(ECO_PATCH_DIR).tmp/compare_patched/differing.txt; exit 1; fi
	rm -rf $(ECO_PATCH_DIR)
	mv $(ECO_PATCH_DIR).tmp $(ECO_PATCH_DIR)

eco-patch: $(ECO_PATCH_DIR)/lane_patch_data.tcl

# The patch on the frozen database through the change stage's lines up to legalization, and its
# proof against the ECO netlist; without the edits the same proof must fail. It opens the routed
# lane twice in OpenROAD, one session after the other.
.PHONY: eco-patch-check
ECO_CHECK_DIR ?= $(ECO_LANE_DIR)/patch_check
eco-patch-check: $(ECO_PATCH_DIR)/lane_patch_data.tcl eco/lane_patch.tcl eco/lane_patch_check.tcl eco/patch_check.sh
	OPENROAD="$(OPENROAD)" YOSYS="$(YOSYS)" eco/patch_check.sh $(ECO_PATCH_DIR) $(ECO_SYNTH_NETLIST) $(ECO_CHECK_DIR)

# The ECO lane: the patch placed and routed on the frozen routed lane by the change stage, with
# every unchanged cell locked. About 75 minutes and 26 GB on 8 threads: never beside a lane route
# or two sign-off runs.
.PHONY: eco-lane
ECO_LANE_INPUTS := $(LANE_DIR)/final/$(LANE).odb $(ECO_PATCH_DIR)/lane_patch_data.tcl eco/lane_patch.tcl \
  flow/change_route.tcl flow/corners.tcl flow/detailed_route.tcl flow/fill.tcl constraints/$(LANE)_func.sdc
$(ECO_LANE_DIR)/stamp/change: $(ECO_LANE_INPUTS) FORCE
	$(call stamp,$(ECO_LANE_INPUTS),$(THREADS) $(DONT_USE) $(VTS) $(TOOL_VERSIONS))

$(ECO_LANE_DIR)/change/$(LANE).odb: $(ECO_LANE_DIR)/stamp/change
	@mkdir -p $(@D)
	DESIGN=$(LANE) CHANGE_DB=$(LANE_DIR)/final/$(LANE).odb CHANGE_EDITS=eco/lane_patch.tcl \
	  ECO_PATCH_DATA=$(ECO_PATCH_DIR)/lane_patch_data.tcl CHANGE_DIR=$(@D) \
	  CHANGE_SDC=constraints/$(LANE)_func.sdc SIGNAL_LAYERS=M2-M6 CLOCK_LAYERS=M4-M6 \
	  $(call run_openroad,flow/change_route.tcl,$(@D)/change.log)

# Setup margin of the routed patch by flavour swaps, which change no wire. A few minutes.
ECO_TIMING_INPUTS := $(ECO_LANE_DIR)/change/$(LANE).odb eco/lane_timing.tcl flow/flavour.tcl flow/corners.tcl \
  constraints/$(LANE)_func.sdc
$(ECO_LANE_DIR)/stamp/timing: $(ECO_LANE_DIR)/change/$(LANE).odb FORCE
	$(call stamp,$(ECO_TIMING_INPUTS),$(THREADS) $(VTS) $(TOOL_VERSIONS))

$(ECO_LANE_DIR)/final/$(LANE).odb: $(ECO_LANE_DIR)/stamp/timing
	@mkdir -p $(@D) $(ECO_LANE_DIR)/timing
	ECO_TIMING_IN=$(ECO_LANE_DIR)/change ECO_TIMING_DIR=$(ECO_LANE_DIR)/timing \
	  $(call run_openroad,eco/lane_timing.tcl,$(ECO_LANE_DIR)/timing/timing.log)
	for kind in def v spef odb; do cp $(ECO_LANE_DIR)/timing/$(LANE).$$kind $(@D)/$(LANE).$$kind.tmp; done
	for kind in def v spef odb; do mv $(@D)/$(LANE).$$kind.tmp $(@D)/$(LANE).$$kind; done

eco-lane: $(ECO_LANE_DIR)/final/$(LANE).odb

# GDS, Liberty views and abstract of the ECO lane, by the frozen lane's scripts
.PHONY: eco-lane-views
$(ECO_LANE_DIR)/stamp/gds: $(ECO_LANE_DIR)/final/$(LANE).odb flow/gds_lane.py FORCE
	$(call stamp,$(ECO_LANE_DIR)/final/$(LANE).def flow/gds_lane.py,$(TOOL_VERSIONS))

$(ECO_LANE_DIR)/final/$(LANE).gds: $(ECO_LANE_DIR)/stamp/gds
	$(PYTHON) flow/gds_lane.py $(ECO_LANE_DIR)/final/$(LANE).def $@.tmp.gds 2>&1 | tee $(@D)/gds.log
	mv $@.tmp.gds $@

ECO_VIEW_INPUTS := $(ECO_LANE_DIR)/final/$(LANE).odb flow/views_lane.tcl constraints/$(LANE)_func.sdc
$(ECO_LANE_DIR)/stamp/views: $(ECO_LANE_DIR)/final/$(LANE).odb FORCE
	$(call stamp,$(ECO_VIEW_INPUTS),$(VTS) $(TOOL_VERSIONS))

$(ECO_LANE_DIR)/views/$(LANE)_%.lib: $(ECO_LANE_DIR)/stamp/views
	@mkdir -p $(@D)
	LANE_DIR=$(ECO_LANE_DIR) VIEW_CORNER=$* VIEW_LIBS="$(call corner_libs,$*,$(VTS))" \
	  $(call run_openroad,flow/views_lane.tcl,$(@D)/views_$*.log)

$(ECO_LANE_DIR)/views/$(LANE).lef: $(ECO_LANE_DIR)/views/$(LANE)_SS.lib
	test -f $@

eco-lane-views: $(ECO_LANE_DIR)/final/$(LANE).gds $(foreach corner,SS TT FF,$(ECO_LANE_DIR)/views/$(LANE)_$(corner).lib) \
  $(ECO_LANE_DIR)/views/$(LANE).lef $(ECO_LANE_DIR)/final/frozen.toml

# The [frozen] table of the ECO lane's sign-off, from the change stage's list. signoff compares it
# with the committed copy that its configuration includes.
FROZEN_TABLE_INPUTS := $(ECO_LANE_DIR)/final/$(LANE).odb $(LANE_DIR)/final/$(LANE).odb eco/frozen_table.py
$(ECO_LANE_DIR)/stamp/frozen_table: $(FROZEN_TABLE_INPUTS) FORCE
	$(call stamp,$(FROZEN_TABLE_INPUTS),$(TOOL_VERSIONS))

$(ECO_LANE_DIR)/final/frozen.toml: $(ECO_LANE_DIR)/stamp/frozen_table
	$(PYTHON) eco/frozen_table.py $(ECO_LANE_DIR)/change/changed_cells.txt $@.tmp --start $(LANE_DIR)/final/$(LANE).odb
	mv $@.tmp $@

# The ECO top: the frozen top's database as it is, streamed with the ECO lane's GDS
.PHONY: eco-top
ECO_TOP_DIR := $(ECO_DIR)/$(TOP)
$(ECO_DIR)/stamp/top: $(TOP_DIR)/final/$(TOP).odb $(ECO_LANE_DIR)/final/$(LANE).gds FORCE
	$(call stamp,$(TOP_DIR)/final/$(TOP).odb $(TOP_DIR)/final/$(TOP).def $(ECO_LANE_DIR)/final/$(LANE).gds flow/gds_top.py,$(TOOL_VERSIONS))

$(ECO_TOP_DIR)/final/$(TOP).gds: $(ECO_DIR)/stamp/top
	@mkdir -p $(@D)
	for kind in def v spef odb; do cp $(TOP_DIR)/final/$(TOP).$$kind $(@D)/$(TOP).$$kind; done
	LANE_GDS=$(ECO_LANE_DIR)/final/$(LANE).gds LANE_VIEW_DIR=$(ECO_LANE_DIR)/views \
	  $(PYTHON) flow/gds_top.py $(@D)/$(TOP).def $@.tmp.gds 2>&1 | tee $(@D)/gds.log
	mv $@.tmp.gds $@

eco-top: eco-lane-views $(ECO_TOP_DIR)/final/$(TOP).gds
