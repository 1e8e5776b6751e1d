BLOCK     ?= htp_way
THREADS   ?= 8
BUILD_DIR ?= build/$(BLOCK)

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:

# KIT
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR      := $(PLATFORM_DIR)/lib/NLDM
VTS          := LVT SLVT
TECH_LEF     := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
SC_LEFS      := $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef

# Liberty of the standard cells at one corner (SS, TT or FF), for every flavour in VTS.
cell_libs = $(foreach vt,$(VTS),$(addprefix $(LIB_DIR)/asap7sc7p5t_,\
  AO_$(vt)_$(1)_nldm_211120.lib.gz INVBUF_$(vt)_$(1)_nldm_220122.lib.gz OA_$(vt)_$(1)_nldm_211120.lib.gz \
  SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz SEQ_$(vt)_$(1)_nldm_220123.lib))

# The smallest cells (poor pin access), flops with Q, which have no scan twin, and the scan flops, which
# only scan insertion places. Flops with an asynchronous clear have no twin either and stay off the chains.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* SDF*

# LEVELS
RTL_FILES := rtl/htp_pkg.sv $(filter-out rtl/htp_pkg.sv,$(sort $(wildcard rtl/*.sv)))

ifeq ($(BLOCK),htp_way)
  CLOCKS             := clk
  BLACKBOXES         :=
  MACRO_LEFS         := $(PLATFORM_DIR)/lef/fakeram_256x64.lef
  MACRO_LIBS_slow    := $(LIB_DIR)/fakeram_256x64.lib
  MACRO_LIBS_typical := $(LIB_DIR)/fakeram_256x64.lib
  MACRO_LIBS_fast    := $(LIB_DIR)/fakeram_256x64.lib
  MACRO_VIEWS        :=
endif

# The top takes the partition as a macro, by the views that 'make abstract BLOCK=htp_way' writes.
ifeq ($(BLOCK),htp_top)
  PARTITION          := build/htp_way
  CLOCKS             := clk hclk tck
  BLACKBOXES         := htp_way
  MACRO_LEFS         := $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PARTITION)/htp_way.lef
  MACRO_LIBS_slow    := $(LIB_DIR)/fakeram_256x64.lib $(PARTITION)/htp_way_slow.lib
  MACRO_LIBS_typical := $(LIB_DIR)/fakeram_256x64.lib $(PARTITION)/htp_way_typical.lib
  MACRO_LIBS_fast    := $(LIB_DIR)/fakeram_256x64.lib $(PARTITION)/htp_way_fast.lib
  MACRO_VIEWS        := $(PARTITION)/htp_way.lef $(foreach c,slow typical fast,$(PARTITION)/htp_way_$(c).lib)
endif

SLOW_LIB_FILES    := $(call cell_libs,SS) $(MACRO_LIBS_slow)
TYPICAL_LIB_FILES := $(call cell_libs,TT) $(MACRO_LIBS_typical)
FAST_LIB_FILES    := $(call cell_libs,FF) $(MACRO_LIBS_fast)
SDC_FILE          := constraints/$(BLOCK)/flow.sdc
SDC_SOURCES       := $(wildcard constraints/$(BLOCK)/*.sdc)
BLOCK_SCRIPTS     := $(wildcard flow/$(BLOCK)/*.tcl)
LIB_SCRIPTS        = flow/lib/common.tcl flow/lib/checks.tcl flow/lib/report.tcl $(LAYOUT_HOOK_FILES)

export BLOCK THREADS BUILD_DIR PLATFORM_DIR TECH_LEF SC_LEFS MACRO_LEFS DONT_USE_CELLS SDC_FILE
export SLOW_LIB_FILES TYPICAL_LIB_FILES FAST_LIB_FILES

include tools/tools.mk

# STAGES
# Every stage reads the database of the one before and writes its own, with a DEF beside it.
.PHONY: synth floorplan scan global place abstract early clean-block

synth:     $(BUILD_DIR)/synth.v
floorplan: $(BUILD_DIR)/1_floorplan.odb
scan:      $(BUILD_DIR)/2_scan.odb
global:    $(BUILD_DIR)/3_global.odb
place:     $(BUILD_DIR)/4_place.odb

$(BUILD_DIR)/synth.v: $(RTL_FILES) $(SDC_SOURCES) $(MACRO_VIEWS) tools/synth.tcl
	$(call run_synth)

$(BUILD_DIR)/1_floorplan.odb: $(BUILD_DIR)/synth.v flow/lib/floorplan.tcl $(LIB_SCRIPTS) $(BLOCK_SCRIPTS) $(SDC_SOURCES)
	$(call run_layout,floorplan)

$(BUILD_DIR)/2_scan.odb: $(BUILD_DIR)/1_floorplan.odb flow/lib/scan.tcl $(LIB_SCRIPTS)
	$(call run_layout,scan)

$(BUILD_DIR)/3_global.odb: $(BUILD_DIR)/2_scan.odb flow/lib/global.tcl $(LIB_SCRIPTS) $(SDC_SOURCES)
	$(call run_layout,global)

# The netlist that CI proves against the RTL is written with the globally placed database.
$(BUILD_DIR)/3_global.v: $(BUILD_DIR)/3_global.odb ;

$(BUILD_DIR)/4_place.odb: $(BUILD_DIR)/3_global.odb flow/lib/place.tcl $(LIB_SCRIPTS) $(SDC_SOURCES)
	$(call run_layout,place)

# ABSTRACT
# The partition's LEF and one Liberty view per corner, for the level above. Each corner is written in a
# session of its own, because a session with several corners gives every view the slow clock-to-output.
ABSTRACT_SOURCE ?= 4_place
ABSTRACT_VIEWS  := $(BUILD_DIR)/$(BLOCK).lef $(foreach c,slow typical fast,$(BUILD_DIR)/$(BLOCK)_$(c).lib)
export ABSTRACT_SOURCE

abstract: $(ABSTRACT_VIEWS)

$(BUILD_DIR)/$(BLOCK).lef: $(BUILD_DIR)/$(ABSTRACT_SOURCE).odb flow/lib/abstract.tcl $(LIB_SCRIPTS) $(SDC_SOURCES)
	$(call run_layout,abstract,CORNER=slow VIEW=lef)

$(BUILD_DIR)/$(BLOCK)_%.lib: $(BUILD_DIR)/$(ABSTRACT_SOURCE).odb flow/lib/abstract.tcl $(LIB_SCRIPTS) $(SDC_SOURCES)
	$(call run_layout,abstract,CORNER=$* VIEW=lib)

# The top's views of the partition come from the partition's own build.
ifneq ($(MACRO_VIEWS),)
$(MACRO_VIEWS) &:
	$(MAKE) abstract BLOCK=htp_way BUILD_DIR=$(PARTITION)
endif

# EARLY SIGN-OFF
# Constraints and taps of the globally placed layout against the level's limits.
early: $(BUILD_DIR)/3_global.odb
	signoff run signoff/$(BLOCK).toml --early $(BUILD_DIR)/3_global.def

clean-block:
	rm -rf $(BUILD_DIR)
