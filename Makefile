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
KIT_SCRIPTS  := $(PLATFORM_DIR)/openRoad/make_tracks.tcl $(PLATFORM_DIR)/setRC.tcl $(PLATFORM_DIR)/rcx_patterns.rules
SDC_HELPER   := /opt/signoff/sdc.tcl

# Liberty of the standard cells at one corner (SS, TT or FF), for every flavour in VTS.
cell_libs = $(foreach vt,$(VTS),$(addprefix $(LIB_DIR)/asap7sc7p5t_,\
  AO_$(vt)_$(1)_nldm_211120.lib.gz INVBUF_$(vt)_$(1)_nldm_220122.lib.gz OA_$(vt)_$(1)_nldm_211120.lib.gz \
  SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz SEQ_$(vt)_$(1)_nldm_220123.lib))

# The smallest cells (poor pin access), flops with Q, which have no scan twin, and the scan flops, which
# only scan insertion places. Flops with an asynchronous clear have no twin either and stay off the chains.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* SDF*

# LEVELS
# Each level's RTL is the file list of its sign-off design description, so that a change to the top's
# units leaves the partition's stages alone.
# $(call json_value,FILE,KEYS) prints the value at KEYS of a JSON file, a list as its items.
json_value = $(shell python3 -c 'import json, sys; v = json.load(open(sys.argv[1]))$(2); print(*(v if isinstance(v, list) else [v]))' $(1))

ifeq ($(BLOCK),htp_way)
  RTL_FILES          := $(call json_value,designs/htp_way.json,["files"])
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
  RTL_FILES          := $(call json_value,design.json,["files"])
  PARTITION          ?= build/htp_way
  CLOCKS             := clk hclk tck
  BLACKBOXES         := htp_way
  MACRO_LEFS         := $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PARTITION)/htp_way.lef
  MACRO_LIBS_slow    := $(LIB_DIR)/fakeram_256x64.lib $(PARTITION)/htp_way_slow.lib
  MACRO_LIBS_typical := $(LIB_DIR)/fakeram_256x64.lib $(PARTITION)/htp_way_typical.lib
  MACRO_LIBS_fast    := $(LIB_DIR)/fakeram_256x64.lib $(PARTITION)/htp_way_fast.lib
  MACRO_VIEWS        := $(PARTITION)/htp_way.lef $(foreach c,slow typical fast,$(PARTITION)/htp_way_$(c).lib)
  PARTITION_CHAINS   := $(PARTITION)/htp_way.chains
  export PARTITION
endif

SLOW_LIB_FILES    := $(call cell_libs,SS) $(MACRO_LIBS_slow)
TYPICAL_LIB_FILES := $(call cell_libs,TT) $(MACRO_LIBS_typical)
FAST_LIB_FILES    := $(call cell_libs,FF) $(MACRO_LIBS_fast)
SDC_FILE          := constraints/$(BLOCK)/flow.sdc
SDC_SOURCES       := $(wildcard constraints/$(BLOCK)/*.sdc) $(SDC_HELPER)
LEVEL_SCRIPTS     := flow/$(BLOCK)/setup.tcl flow/$(BLOCK)/clock.tcl
LIB_SCRIPTS        = flow/lib/common.tcl flow/lib/checks.tcl flow/lib/report.tcl $(LAYOUT_HOOK_FILES)

export BLOCK THREADS BUILD_DIR PLATFORM_DIR TECH_LEF SC_LEFS MACRO_LEFS DONT_USE_CELLS SDC_FILE
export SLOW_LIB_FILES TYPICAL_LIB_FILES FAST_LIB_FILES

include tools/tools.mk
include make/layout.mk
include make/netsim.mk
include make/formal.mk

# CONTENT STAMPS
# The checkout is laid anew for every session and CI run, so the dates of its files say nothing, while
# the build folder survives. Every stage therefore waits on a stamp of its own in stamps/, which holds
# the hashes of its input files and its settings and is rewritten only when they differ. Products of
# the build itself are still compared by date.
STAMPS := $(BUILD_DIR)/stamps

define newline


endef

# $(call stamp,FILES,SETTINGS) writes the stamp $@ from the files' hashes and the named make variables.
stamp = $(shell mkdir -p $(@D))$(file >$@.new,$(foreach name,$(2),$(name) = $($(name))$(newline)))\
  @sha256sum $(1) >> $@.new && \
  if cmp -s $@ $@.new; then rm $@.new; \
  else echo "$@ changed: $$(if [ -f $@ ]; then diff $@ $@.new | \
    awk '/^[<>] /{n = ($$3 == "=") ? $$2 : $$3; if (!(n in seen)) {seen[n]; printf "%s ", n}}'; else echo new; fi)"; \
    mv $@.new $@; fi

.PHONY: FORCE
FORCE:

# The kit, the macros' views and the SDC helper, hashed once for all stages.
KIT_FILES = $(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS) $(sort $(SLOW_LIB_FILES) $(TYPICAL_LIB_FILES) $(FAST_LIB_FILES)) \
  $(KIT_SCRIPTS) $(PARTITION_CHAINS)

$(STAMPS)/kit: FORCE $(if $(MACRO_VIEWS),partition-views)
	$(call stamp,$(KIT_FILES))

$(STAMPS)/synth: $(STAMPS)/kit $(RTL_FILES) $(SDC_SOURCES) tools/synth.tcl FORCE
	$(call stamp,$(filter-out FORCE,$^),BLOCK BLACKBOXES DONT_USE_CELLS SYNTH_EFFORT SYNTH_VERSION SYNTH_COMMAND)

LAYOUT_SETTINGS := BLOCK DONT_USE_CELLS LAYOUT_VERSION LAYOUT_COMMAND

$(STAMPS)/floorplan: flow/$(BLOCK)/floorplan.tcl flow/$(BLOCK)/power.tcl $(wildcard signoff/$(BLOCK).bumps.toml)
$(STAMPS)/eco: flow/$(BLOCK)/eco.tcl flow/lib/rcx.tcl
$(STAMPS)/place: flow/lib/stitch.tcl flow/lib/chains.tcl
$(STAMPS)/final: flow/lib/chains.tcl
$(STAMPS)/abstract: ABSTRACT_SETTINGS = ABSTRACT_SOURCE
$(STAMPS)/groute: GROUTE_SETTINGS = GROUTE_OVERFLOW_LIMIT
$(STAMPS)/route $(STAMPS)/eco $(STAMPS)/final: ROUTE_SETTINGS = ROUTE_VIOLATION_LIMIT
$(STAMPS)/%: flow/lib/%.tcl $(STAMPS)/kit $(LIB_SCRIPTS) $(LEVEL_SCRIPTS) $(SDC_SOURCES) FORCE
	$(call stamp,$(filter-out FORCE,$^),$(LAYOUT_SETTINGS) $(ABSTRACT_SETTINGS) $(GROUTE_SETTINGS) $(ROUTE_SETTINGS))

# The top brings the partition's views up to date first, under a lock on the partition's build folder.
# Variables given to the top's make on its command line stay with the top: make would pass them on
# in MAKEFLAGS and in the environment.
command_line_variables = $(foreach name,$(.VARIABLES),$(if $(filter command line,$(origin $(name))),$(name)))

.PHONY: partition-views
partition-views: MAKEOVERRIDES =
partition-views:
	@mkdir -p $(PARTITION)
	@env $(addprefix -u ,$(command_line_variables)) flock $(PARTITION)/.lock \
	  $(MAKE) --no-print-directory abstract BLOCK=htp_way BUILD_DIR=$(PARTITION) THREADS=$(THREADS)

# STAGES
# Every stage reads the database of the one before and writes its own, with a DEF beside it.
.PHONY: synth floorplan scan global place cts groute route eco final abstract early check clean-block

synth:     $(BUILD_DIR)/synth.v
floorplan: $(BUILD_DIR)/1_floorplan.odb
scan:      $(BUILD_DIR)/2_scan.odb
global:    $(BUILD_DIR)/3_global.odb
place:     $(BUILD_DIR)/4_place.odb
cts:       $(BUILD_DIR)/5_cts.odb
groute:    $(BUILD_DIR)/6_groute.odb
route:     $(BUILD_DIR)/7_route.odb
eco:       $(BUILD_DIR)/8_eco.odb
final:     $(BUILD_DIR)/final.gds

$(BUILD_DIR)/synth.v: $(STAMPS)/synth
	$(call run_synth)

$(BUILD_DIR)/1_floorplan.odb: $(BUILD_DIR)/synth.v $(STAMPS)/floorplan
	$(call run_layout,floorplan)

$(BUILD_DIR)/2_scan.odb: $(BUILD_DIR)/1_floorplan.odb $(STAMPS)/scan
	$(call run_layout,scan)

$(BUILD_DIR)/3_global.odb: $(BUILD_DIR)/2_scan.odb $(STAMPS)/global
	$(call run_layout,global)

# The netlist that CI proves against the RTL is written with the globally placed database.
$(BUILD_DIR)/3_global.v $(BUILD_DIR)/3_global.def: $(BUILD_DIR)/3_global.odb ;

$(BUILD_DIR)/4_place.odb: $(BUILD_DIR)/3_global.odb $(STAMPS)/place
	$(call run_layout,place)

$(BUILD_DIR)/4_place.def $(BUILD_DIR)/$(BLOCK).chains: $(BUILD_DIR)/4_place.odb ;

# Clock trees and the repair behind them.
$(BUILD_DIR)/5_cts.odb: $(BUILD_DIR)/4_place.odb $(STAMPS)/cts
	$(call run_layout,cts)

# Global route of the layout with its clock trees, and repair on the routed estimates. The stage fails
# when the overflow, in tracks over all layers, is above GROUTE_OVERFLOW_LIMIT, after its reports are
# written.
GROUTE_OVERFLOW_LIMIT ?= 0

$(BUILD_DIR)/6_groute.odb: $(BUILD_DIR)/5_cts.odb $(STAMPS)/groute
	$(call run_layout,groute,GROUTE_OVERFLOW_LIMIT=$(GROUTE_OVERFLOW_LIMIT))

# Detailed route. The stage fails when the router's check leaves more markers than
# ROUTE_VIOLATION_LIMIT, after its reports are written; a first pass through a congested layout may
# raise the limit to reach sign-off at all.
ROUTE_VIOLATION_LIMIT ?= 0

$(BUILD_DIR)/7_route.odb: $(BUILD_DIR)/6_groute.odb $(STAMPS)/route
	$(call run_layout,route,ROUTE_VIOLATION_LIMIT=$(ROUTE_VIOLATION_LIMIT))

# Rounds of repair on extracted wires, and the level's own edits in flow/BLOCK/eco.tcl.
$(BUILD_DIR)/8_eco.odb: $(BUILD_DIR)/7_route.odb $(STAMPS)/eco
	$(call run_layout,eco,ROUTE_VIOLATION_LIMIT=$(ROUTE_VIOLATION_LIMIT))

# Fill and the hand-off views: database, DEF, netlist, SDC and SPEF, then the GDS with the cells'
# own layouts. The macros of the kit have no layout of their own.
GDS_FILES   = $(foreach vt,$(VTS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(firstword $(subst LVT,L,$(subst SLVT,SL,$(vt))))_220121a.gds) \
  $(if $(filter htp_top,$(BLOCK)),$(PARTITION)/final.gds)
GDS_EMPTY   = ^fakeram_256x64$$
KLAYOUT_LYT = $(PLATFORM_DIR)/KLayout/asap7.lyt
PYTHON_EXE ?= python3

$(BUILD_DIR)/final.odb $(BUILD_DIR)/final.def $(BUILD_DIR)/final.v &: $(BUILD_DIR)/8_eco.odb $(STAMPS)/final
	$(call run_layout,final,ROUTE_VIOLATION_LIMIT=$(ROUTE_VIOLATION_LIMIT))

$(BUILD_DIR)/final.gds: $(BUILD_DIR)/final.def flow/lib/gds.py $(GDS_FILES)
	@echo "GDS of $(BLOCK)"
	@$(PYTHON_EXE) flow/lib/gds.py $< $@.part $(KLAYOUT_LYT) --lef $(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS) \
	  --gds $(GDS_FILES) --allow-empty '$(GDS_EMPTY)' > $(LOG_DIR)/gds.log 2>&1 || { tail -5 $(LOG_DIR)/gds.log; exit 1; }
	@mv $@.part $@

# ABSTRACT
# The partition's LEF and one Liberty view per corner, for the level above. Each corner is written in a
# session of its own, because a session with several corners gives every view the slow clock-to-output.
ABSTRACT_SOURCE ?= final
ABSTRACT_VIEWS  := $(BUILD_DIR)/$(BLOCK).lef $(foreach c,slow typical fast,$(BUILD_DIR)/$(BLOCK)_$(c).lib)
export ABSTRACT_SOURCE

abstract: $(ABSTRACT_VIEWS)

$(BUILD_DIR)/$(BLOCK).lef: $(BUILD_DIR)/$(ABSTRACT_SOURCE).odb $(STAMPS)/abstract
	$(call run_layout,abstract,CORNER=slow VIEW=lef)

ifneq ($(BLOCK),htp_top)
$(BUILD_DIR)/$(BLOCK)_%.lib: $(BUILD_DIR)/$(ABSTRACT_SOURCE).odb $(STAMPS)/abstract
	$(call run_layout,abstract,CORNER=$* VIEW=lib)
endif

# The top's timing views come from the whole block flat, both levels' netlists with the parasitics
# of one extraction of both levels' wires (flow/lib/flat_views.tcl), since the top's corridor wires
# run over the partitions' own. The flat inputs are laid out as sign-off lays out its own.
ifeq ($(BLOCK),htp_top)
MERGED_BUILD := $(BUILD_DIR)/merged
view_corner_name = $(if $(filter slow,$(1)),SS,$(if $(filter fast,$(1)),FF,TT))

$(STAMPS)/merged: scripts/flat_def.py flow/lib/rcx.tcl $(STAMPS)/kit FORCE
	$(call stamp,$(filter-out FORCE,$^),MERGED_LAYER MERGED_UNDER)

$(MERGED_BUILD)/flat.spef: $(BUILD_DIR)/final.def $(PARTITION)/final.def $(STAMPS)/merged
	$(call merged_parasitics,$(MERGED_BUILD),$(BUILD_DIR)/final.def,$(PARTITION)/final.def)

$(STAMPS)/flat_views: scripts/flat_load.tcl

$(BUILD_DIR)/$(BLOCK)_%.lib: $(MERGED_BUILD)/flat.spef $(BUILD_DIR)/final.v $(PARTITION)/final.v $(BUILD_DIR)/$(BLOCK).lef \
  $(STAMPS)/flat_views
	@mkdir -p $(MERGED_BUILD)/htp_top/layout $(MERGED_BUILD)/htp_way/layout
	@ln -sfn $(abspath $(BUILD_DIR)/final.v) $(MERGED_BUILD)/htp_top/layout/final.v
	@ln -sfn $(abspath $(PARTITION)/final.v) $(MERGED_BUILD)/htp_way/layout/final.v
	$(call run_layout,flat_views,VIEW_FILE=$@ VIEW_LEF=$(BUILD_DIR)/$(BLOCK).lef FLAT_MODE=views \
	  FLAT_CORNER=$(call view_corner_name,$*) FLAT_LIBS="$(call flat_libs,$(call view_corner_name,$*))" \
	  FLAT_TOP=htp_top FLAT_TOP_DIR=$(MERGED_BUILD)/htp_top FLAT_PARTITION=htp_way \
	  FLAT_PARTITION_DIR=$(MERGED_BUILD)/htp_way FLAT_PARTITION_COUNT=8 FLAT_SPEF=$(MERGED_BUILD)/flat.spef \
	  FLAT_SDC=constraints/htp_top/views.sdc FLAT_LIMITS=signoff/htp_top.limits.toml FLAT_OUT=$(MERGED_BUILD)/views \
	  FLAT_BENIGN_WARNINGS="$(VIEWS_BENIGN_WARNINGS)")
endif

# LAYOUT PICTURE
# A picture of a stage's DEF for the documents, drawn by OpenROAD without a display.
PICTURE_STAGE ?= final
PICTURE_WIDTH ?= 2000
PICTURE       ?= doc/images/$(BLOCK)_$(PICTURE_STAGE).png
PICTURE_HIDE  ?= M8 M9 V7 V8                      # the top's supply straps, which hide all below

.PHONY: picture
picture: $(BUILD_DIR)/$(PICTURE_STAGE).def
	@QT_QPA_PLATFORM=offscreen DEF=$< PICTURE=$(PICTURE) WIDTH=$(PICTURE_WIDTH) HIDE_LAYERS="$(PICTURE_HIDE)" \
	  LEFS="$(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS)" openroad -exit -no_splash scripts/layout_picture.tcl \
	  > $(LOG_DIR)/picture.log 2>&1 || { tail -5 $(LOG_DIR)/picture.log; exit 1; }
	@echo "picture of $< in $(PICTURE)"

# FLOORPLAN CHECK
# The placed layout and the flow's settings against the floorplan and scan targets. CHECK_STAGE picks
# the globally placed layout (3_global) or the legalized one (4_place). Chains are judged once the flow
# stitches them (CHAINS_EXPECTED=1), and at the top each partition adds PARTITION_CHAIN_LENGTH flops.
CHECK_STAGE            ?= 3_global
CHAINS_EXPECTED        ?= 0
PARTITION_CHAIN_LENGTH ?= 0

check: $(BUILD_DIR)/$(CHECK_STAGE).def
	@echo "floorplan check of $<"
	@mkdir -p $(LOG_DIR)
	@DESIGN=$< CHAINS_EXPECTED=$(CHAINS_EXPECTED) PARTITION_CHAIN_LENGTH=$(PARTITION_CHAIN_LENGTH) \
	  $(call run_script,scripts/check_floorplan.tcl) > $(LOG_DIR)/check_$(CHECK_STAGE).log 2>&1; \
	  status=$$?; grep -E '^(PASS|MISS|NOTE)  |items checked' $(LOG_DIR)/check_$(CHECK_STAGE).log \
	  || tail -20 $(LOG_DIR)/check_$(CHECK_STAGE).log; exit $$status

# EARLY SIGN-OFF
# Constraints and taps of the globally placed layout against the level's limits.
SIGNOFF_FLAGS ?= -j $(THREADS)

early: $(BUILD_DIR)/3_global.def
	signoff run signoff/$(BLOCK).toml $(SIGNOFF_FLAGS) --early $<

clean-block:
	rm -rf $(BUILD_DIR)

# SIMULATION
# The testbench and the RTL as design.json lists them, with models of the SRAM macro and of the kit
# cells that the RTL instantiates. Each entry of the bench's plusargs is one run, with the first clock's
# period added last, and a run passes when its last line is BENCH PASS.
SIM_DIR    ?= build/sim
SIM_MODELS := tb/htp_fault_pkg.sv tb/fakeram_256x64.sv tb/asap7_cells.sv tb/asap7_isolation_cells.sv
SIM_WALL   ?= 600
SIM_4STATE ?= +test=resets

design_json = $(call json_value,design.json,$(1))
DESIGN_FILES = $(call design_json,["files"])
BENCH_FILES  = $(call design_json,["bench"]["files"])
BENCH_TOP    = $(call design_json,["bench"]["top"])
BENCH_PERIOD = $(call design_json,["clocks"][0]["period_ns"])
SIM_FILES    = $(SIM_MODELS) $(DESIGN_FILES) $(BENCH_FILES)
SIM_BINARY   = $(SIM_DIR)/verilator/$(BENCH_TOP)

VERILATOR         ?= verilator
VERILATOR_VERSION  = $(shell $(VERILATOR) --version)
VERILATOR_COMMAND := $(VERILATOR) --binary --timing --assert -Wno-fatal --timescale 1ns/1ps

$(SIM_DIR)/stamps/bench: design.json FORCE
	$(call stamp,$(SIM_FILES),BENCH_TOP VERILATOR_VERSION VERILATOR_COMMAND)

$(SIM_DIR)/verilator/%: $(SIM_DIR)/stamps/bench
	@echo "verilating $*"
	@$(VERILATOR_COMMAND) -j $(THREADS) --top-module $* --Mdir $(@D) -o $* $(SIM_FILES) \
	  > $(SIM_DIR)/verilate.log 2>&1 || { grep -m 20 '%Error' $(SIM_DIR)/verilate.log; exit 1; }

# The bench prints BENCH PASS or BENCH FAIL last; lines of the simulator's own that follow are dropped.
bench_verdict = grep -v '^- ' $(1) | tail -1 | grep -qx 'BENCH PASS' && ! grep -q 'BENCH FAIL' $(1)

.PHONY: sim sim-4state
sim: $(SIM_BINARY)
	@python3 -c 'import json; print(*json.load(open("design.json"))["bench"]["plusargs"], sep="\n")' | \
	{ failed=0; \
	  while read -r arguments; do \
	    name=$$(echo $$arguments | tr -d + | tr ' ' ,); \
	    start=$${EPOCHREALTIME/./}; \
	    timeout $(SIM_WALL) $(SIM_BINARY) $$arguments +period_ns=$(BENCH_PERIOD) < /dev/null > $(SIM_DIR)/$$name.log 2>&1; \
	    status=$$?; \
	    if [ $$status -eq 0 ] && $(call bench_verdict,$(SIM_DIR)/$$name.log); then verdict=PASS; \
	    else verdict=FAIL; failed=1; fi; \
	    milliseconds=$$(( ($${EPOCHREALTIME/./} - start) / 1000 )); \
	    echo "$$verdict $$name ($$milliseconds ms, exit $$status, $(SIM_DIR)/$$name.log)"; \
	  done; exit $$failed; }

sim-4state: $(SIM_DIR)/stamps/bench
	@echo "four-state run $(SIM_4STATE)"
	@$(call run_sim4,$(BENCH_TOP),$(SIM_FILES),$(SIM_4STATE) +period_ns=$(BENCH_PERIOD)) \
	  > $(SIM_DIR)/4state.log 2>&1; status=$$?; tail -3 $(SIM_DIR)/4state.log; \
	  [ $$status -eq 0 ] && $(call bench_verdict,$(SIM_DIR)/4state.log)

# SIGN-OFF
# Every level from its sources to GDS, sign-off of the partition and then of the top, then the
# project's own scripts on the final netlists and layouts, the floorplan check among them. Each step runs even when one before it
# failed, as far as its inputs exist, and the target fails if any step did. It runs outside CI.
# TOP_GROUTE_OVERFLOW_LIMIT and TOP_ROUTE_VIOLATION_LIMIT let a first pass take the top through a
# congested route to sign-off; the partition always keeps the limits at 0.
TOP_GROUTE_OVERFLOW_LIMIT ?= 0
TOP_ROUTE_VIOLATION_LIMIT ?= 0

SIGNOFF_STEPS = \
  "$(MAKE) --no-print-directory final abstract BLOCK=htp_way BUILD_DIR=$(WAY_BUILD) GROUTE_OVERFLOW_LIMIT=0 ROUTE_VIOLATION_LIMIT=0" \
  "signoff run signoff/htp_way.toml $(SIGNOFF_FLAGS)" \
  "$(MAKE) --no-print-directory final BLOCK=htp_top BUILD_DIR=$(TOP_BUILD) PARTITION=$(WAY_BUILD) \
    GROUTE_OVERFLOW_LIMIT=$(TOP_GROUTE_OVERFLOW_LIMIT) ROUTE_VIOLATION_LIMIT=$(TOP_ROUTE_VIOLATION_LIMIT)" \
  "signoff run signoff/htp_top.toml $(SIGNOFF_FLAGS)" \
  "$(MAKE) --no-print-directory check BLOCK=htp_way BUILD_DIR=$(WAY_BUILD) CHECK_STAGE=final CHAINS_EXPECTED=1" \
  "$(MAKE) --no-print-directory check BLOCK=htp_top BUILD_DIR=$(TOP_BUILD) PARTITION=$(WAY_BUILD) CHECK_STAGE=final \
    CHAINS_EXPECTED=1 PARTITION_CHAIN_LENGTH=\$$(awk '/^chain 0 /{print \$$8}' $(WAY_BUILD)/htp_way.chains)" \
  "$(MAKE) --no-print-directory flat-timing" \
  "$(MAKE) --no-print-directory flat-merged" \
  "$(MAKE) --no-print-directory figures" \
  "$(MAKE) --no-print-directory scan-sim" \
  "$(MAKE) --no-print-directory capture-sim" \
  "$(MAKE) --no-print-directory bist-sim" \
  "$(MAKE) --no-print-directory xcheck-sim" \
  "$(MAKE) --no-print-directory power-breakdown"

.PHONY: signoff
signoff:
	@failed=0; for step in $(SIGNOFF_STEPS); do \
	  echo "SIGNOFF STEP $$step"; start=$$SECONDS; \
	  if eval "$$step"; then echo "SIGNOFF STEP passed in $$((SECONDS - start)) s: $$step"; \
	  else failed=$$((failed + 1)); echo "SIGNOFF STEP failed in $$((SECONDS - start)) s: $$step"; fi; \
	done; echo "make signoff: $$failed steps failed"; exit $$((failed > 0))

# CI
# Three lines of work side by side, each on CI_THREADS threads: sign-off's lock, design, testbench,
# coverage and mutant checks of the top, the same of the partition, and the flow: the partition
# through global placement with its proof and floorplan check and its early sign-off, then the top's
# synthesis (which builds the partition's views) and its early sign-off on that netlist. Within a
# line the first failure stops the rest; ci fails if any line does.
WAY_BUILD  ?= build/htp_way
TOP_BUILD  ?= build/htp_top
CI_THREADS ?= 4

CI_FUNCTION ?= lock,design,bench,coverage,mutants
CI_SIGNOFF   = signoff run signoff/$(1).toml -j $(CI_THREADS) --only $(CI_FUNCTION) --out build/signoff/$(1).function

ci_step = @echo "CI $(1)"; start=$$SECONDS; $(1) && echo "CI done in $$((SECONDS - start)) s: $(1)"

.PHONY: ci ci-function-htp_top ci-function-htp_way ci-flow
ci:
	@start=$$SECONDS; $(MAKE) --no-print-directory -j 3 --output-sync=target \
	  ci-function-htp_top ci-function-htp_way ci-flow; status=$$?; \
	  echo "ci: $$([ $$status -eq 0 ] && echo passed || echo failed) in $$((SECONDS - start)) s"; exit $$status

ci-function-htp_top:
	$(call ci_step,$(call CI_SIGNOFF,htp_top))

ci-function-htp_way:
	$(call ci_step,$(call CI_SIGNOFF,htp_way))

ci-flow:
	$(call ci_step,$(MAKE) --no-print-directory formal global equiv check BLOCK=htp_way BUILD_DIR=$(WAY_BUILD) THREADS=$(CI_THREADS))
	$(call ci_step,$(MAKE) --no-print-directory early BLOCK=htp_way BUILD_DIR=$(WAY_BUILD) SIGNOFF_FLAGS="-j $(CI_THREADS)")
	$(call ci_step,$(MAKE) --no-print-directory synth BLOCK=htp_top BUILD_DIR=$(TOP_BUILD) PARTITION=$(WAY_BUILD) THREADS=$(CI_THREADS))
	@test -f signoff/htp_top.toml || { echo "CI signoff/htp_top.toml is missing"; exit 1; }
	$(call ci_step,signoff run signoff/htp_top.toml -j $(CI_THREADS) --early $(TOP_BUILD)/synth.v)

include make/handoff.mk
