# Tools, kit views and content stamps shared by every level

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

THREADS ?= 8
PYTHON ?= $(or $(PYTHON_EXE),python3)
YOSYS ?= yosys
OPENROAD ?= openroad

# Yosys's abc hangs where TMPDIR is long or TERM is unset or dumb
export TMPDIR := /tmp
export TERM := xterm

# Kit
FLOW_HOME ?= /opt/orfs/flow
export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
export TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export SRAM_LEF := $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export SRAM_LIB := $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
export THREADS

LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
vt_tag = $(patsubst %VT,%,$(1))
cell_lef = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(call vt_tag,$(1))_1x_220121a.lef
corner_libs = $(foreach vt,$(2),\
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)

# Threshold flavours: the first gives flops, taps and ties
VTS := LVT RVT SLVT
export CELL_LEFS := $(foreach vt,$(VTS),$(call cell_lef,$(vt)))
export SLOW_LIBS := $(call corner_libs,SS,$(VTS))
export TYPICAL_LIBS := $(call corner_libs,TT,$(VTS))
export FAST_LIBS := $(call corner_libs,FF,$(VTS))
export PRIMARY_VT := $(call vt_tag,$(firstword $(VTS)))

# Cells the flow never uses. The x1p and xp cells are the platform's own exclusion. DFFHQx4,
# DFFLQx4 and DFFASRHQN have no scan twin, and scan flops and clock gates come only from our
# scripts and the RTL.
export DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQN*

# Yosys reads plain Liberty only
KIT_DIR := build/kit
$(KIT_DIR)/%.lib: $(LIB_DIR)/%.lib.gz
	@mkdir -p $(@D)
	gunzip -c $< > $@.tmp && mv $@.tmp $@
$(KIT_DIR)/%.lib: $(LIB_DIR)/%.lib
	@mkdir -p $(@D)
	cp $< $@
kit_plain = $(patsubst $(LIB_DIR)/%,$(KIT_DIR)/%,$(patsubst %.gz,%,$(1)))

TOOL_VERSIONS := $(shell $(YOSYS) -V 2>/dev/null) $(shell $(OPENROAD) -version 2>/dev/null)

# Content stamps
# A stage's stamp holds one sha256 over its input files and settings, and is rewritten only
# when that sum changes. Make then reruns a stage on new content, never on the new dates of
# a fresh checkout. $(1) is the file list, $(2) the settings.
define stamp
	@mkdir -p $(@D)
	@{ printf '%s\n' '$(strip $(2))'; sha256sum $(sort $(1)); } | sha256sum | cut -d' ' -f1 > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "$(@F): inputs changed"; fi
endef

# Runs a tool with its log beside the stage's outputs
run_openroad = $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit $(1) 2>&1 | tee $(2)
run_yosys = $(YOSYS) -q -c $(1) -l $(2)

.PHONY: FORCE
FORCE:
