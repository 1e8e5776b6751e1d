# TOOLS
SYNTH  ?= gatesyn
LAYOUT ?= laypnr
EQUIV  ?= eqcheck
TIMER  := /usr/bin/time -f '%e s wall, %M kB peak'

LOG_DIR = $(BUILD_DIR)/logs
STEP    = $(notdir $(basename $@))

# Versions go into the stages' stamps, so that a new tool redoes its stages. Each is asked once a run.
SYNTH_VERSION  = $(eval SYNTH_VERSION := $$(shell $(SYNTH) --version))$(SYNTH_VERSION)
LAYOUT_VERSION = $(eval LAYOUT_VERSION := $$(shell $(LAYOUT) -version))$(LAYOUT_VERSION)

# SYNTHESIS
# Standard cells at the slow corner, the macros' views last.
SYNTH_EFFORT ?= medium

run_synth = @echo "synthesis of $(BLOCK)" && mkdir -p $(LOG_DIR) && \
  SYNTH_TOP=$(BLOCK) SYNTH_NETLIST=$@ SYNTH_REPORTS=$(BUILD_DIR)/reports/synth \
  SYNTH_STAGES=$(BUILD_DIR)/synth_stages SYNTH_EFFORT=$(SYNTH_EFFORT) \
  SYNTH_FILES="$(RTL_FILES)" SYNTH_BLACKBOXES="$(BLACKBOXES)" SYNTH_LIBS="$(SLOW_LIB_FILES)" \
  SYNTH_DONT_USE="$(DONT_USE_CELLS)" SYNTH_SDC=$(SDC_FILE) SYNTH_SDC_DIR=/opt/signoff \
  $(TIMER) -o $(LOG_DIR)/synth.time $(SYNTH) tools/synth.tcl > $(LOG_DIR)/synth.log 2>&1 \
  || { tail -20 $(LOG_DIR)/synth.log; exit 1; }
SYNTH_COMMAND := $(value run_synth)

# LAYOUT
# Steps of laypnr's own are hooks that the flow sources where they exist.
export LAYOUT_HOOKS := tools/hooks
LAYOUT_HOOK_FILES := $(wildcard $(LAYOUT_HOOKS)/*.tcl)

# One session per step; the step's script is flow/lib/STEP.tcl, and extra variables come as the second argument.
run_layout = @echo "$(STEP) of $(BLOCK)" && mkdir -p $(LOG_DIR) && \
  $(2) $(TIMER) -o $(LOG_DIR)/$(STEP).time \
  $(LAYOUT) -exit -no_splash -threads $(THREADS) flow/lib/$(1).tcl > $(LOG_DIR)/$(STEP).log 2>&1 \
  || { tail -30 $(LOG_DIR)/$(STEP).log; exit 1; }
LAYOUT_COMMAND := $(value run_layout)

# A script outside the stages, such as the floorplan check, in the flow's settings.
run_script = $(LAYOUT) -exit -no_splash -threads $(THREADS) $(1)

# A script of one's own in the flow's settings, for a look at a saved stage: make layout-script SCRIPT=x.tcl
.PHONY: layout-script
layout-script:
	$(call run_script,$(SCRIPT))

# EQUIVALENCE
# The last netlist of the flow against the RTL in functional mode: scan_en is held low, and the scan
# outputs are taken off both sides since stitching rewires them. eqcheck refuses a path through a link
# and inputs in its working folder, so it runs in the build folder's real path with the inputs one
# folder below. With several clocks the pulse guard is off, and crossings are left to sign-off.
# Where the reference holds an unknown value, golden_x follows tools/equiv_x_BLOCK.txt, which lists
# each such place with the reason that no run from reset reaches it (tools/equiv_findings.py): free
# with none, dont_care with exactly the listed ones, and the job stops on any other.
EQUIV_NETLIST ?= $(BUILD_DIR)/3_global.v
EQUIV_DIR      = $(abspath $(realpath $(BUILD_DIR)))/equiv
EQUIV_WALL    ?= 1800
EQUIV_X_LIST  ?= tools/equiv_x_$(BLOCK).txt
SCAN_OUTPUTS  := scan_out
comma := ,
empty :=
space := $(empty) $(empty)

.PHONY: equiv
equiv: $(EQUIV_NETLIST) $(BUILD_DIR)/synth.v
	@echo "equivalence of $(EQUIV_NETLIST) and the RTL"
	@rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in $(LOG_DIR)
	@$(SYNTH) ref --top $(BLOCK) --ignore-assertions --threads $(THREADS) $(addprefix --lib ,$(SLOW_LIB_FILES)) \
	  $(addprefix --blackbox ,$(BLACKBOXES)) $(addprefix --remove-port ,$(SCAN_OUTPUTS)) \
	  --findings $(EQUIV_DIR)/findings.txt -o $(EQUIV_DIR)/in/ref.v $(RTL_FILES) > $(LOG_DIR)/equiv_ref.log 2>&1
	@python3 tools/equiv_findings.py $(EQUIV_X_LIST) $(EQUIV_DIR)/findings.txt > $(EQUIV_DIR)/golden_x.txt
	@cp $(EQUIV_DIR)/findings.txt $(LOG_DIR)/equiv_findings.txt
	@python3 tools/remove_ports.py $(SCAN_OUTPUTS) < $(EQUIV_NETLIST) > $(EQUIV_DIR)/in/net.v
	@cp -r $(BUILD_DIR)/synth_stages $(EQUIV_DIR)/in/stages
	@{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(BLOCK)'"; \
	  echo "verilog_design2_top: '$(BLOCK)'"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(strip $(abspath $(SLOW_LIB_FILES))))]"; \
	  echo "clock: [$(subst $(space),$(comma) ,$(CLOCKS))]"; \
	  $(if $(word 2,$(CLOCKS)),echo "control_rule: off";) \
	  echo "constants: {scan_en: 0}"; \
	  echo "mode: replace"; \
	  echo "golden_x: $$(cat $(EQUIV_DIR)/golden_x.txt)"; \
	  echo "coarse_cells: true"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: $(EQUIV_WALL)"; \
	  echo "report_json: report.json"; \
	} > $(EQUIV_DIR)/job.yaml
	@cd $(EQUIV_DIR) && $(TIMER) -o time.txt $(EQUIV) --config job.yaml > equiv.log 2>&1; \
	  status=$$?; cp equiv.log time.txt $(CURDIR)/$(LOG_DIR)/; tail -5 equiv.log; exit $$status

# FOUR-STATE SIMULATION
# $(call run_sim4,TOP,FILES,PLUSARGS) compiles and runs at once, and exits with 1 on an error or a
# failed assertion.
SIM4 ?= poppy

run_sim4 = $(SIM4) sim --top $(1) --seed 1 --timescale 1ns/1ps --threads $(THREADS) $(2) $(3)

# NETLIST SIMULATION
# $(call run_netsim,TOP,LIBRARIES,FILES,PLUSARGS,INCLUDE_DIRS,DEFINES) for make/netsim.mk. The cell
# models are read as libraries, so only the cells in use are compiled, and specify blocks are left
# out: a netlist runs at zero delay from an unknown start.
NETSIM_THREADS ?= 2

run_netsim = $(SIM4) sim --top $(1) --seed 1 --timescale 1ns/1ps --threads $(NETSIM_THREADS) -nospecify \
  $(addprefix -v ,$(2)) $(addprefix -I ,$(5)) $(addprefix +define+,$(6)) $(3) $(4)

# TOOL CHECK
# CI stops here when a tool of the flow is missing, rather than at the first stage that needs it.
.PHONY: tools-check
tools-check:
	@for tool in $(SYNTH) $(LAYOUT) $(EQUIV) $(SIM4); do \
	  command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done; echo "tools present: $(SYNTH) $(LAYOUT) $(EQUIV) $(SIM4)"

# FLAT TIMING AND LAYOUT FIGURES
# Warnings of laypnr that the project's own timing scripts (make/layout.mk) do not count against the
# constraints: nets without parasitics, which those scripts judge on their own, and the pins of a
# partition's timing view that case analysis ties, which only the top alone has.
FLAT_BENIGN_WARNINGS := STA-3366 STA-3793

# HAND-OFF CHECKS
# The flat runs that check the timing views read each level's views mode, whose flow-mode bounds name
# the partitions' pins (u_way*/rst_n). Flat, those pins are no endpoints, so laypnr drops the bounds
# with STA-3440; the paths from the reset ports are then timed whole, as the views time them.
VIEWS_BENIGN_WARNINGS := $(FLAT_BENIGN_WARNINGS) STA-3440
