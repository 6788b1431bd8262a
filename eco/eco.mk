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
