# FLAT TIMING
# The top and its eight partitions timed as one design, from sign-off's final netlists and extracted
# parasitics of both levels, in every mode: setup at the slow corner, hold at the fast one, each mode
# and corner in a session of its own. Sign-off times the top with the partition's view and never flat.
# The run fails on a negative slack, a missing file, a loaded net without parasitics or a warning while
# the constraints are read; its reports go to FLAT_DIR.
SIGNOFF_OUT        ?= build/signoff
FLAT_DIR           ?= build/flat/timing
FLAT_MODES         ?= func mbist shift tap
FLAT_CORNERS       := SS FF
FLAT_TOP_DIR       ?= $(SIGNOFF_OUT)/htp_top
FLAT_PARTITION_DIR ?= $(SIGNOFF_OUT)/htp_way
FLAT_SDC_DIR       ?= constraints/htp_top
FLAT_COMPARE       ?= 1
FLAT_PATHS         ?= 10
FLAT_CLOCKS        ?= propagated

corner_role = $(if $(filter SS,$(1)),slow,fast)
flat_libs   = $(call cell_libs,$(1)) $(LIB_DIR)/fakeram_256x64.lib

# $(call flat_session,MODE,CORNER) runs one session and notes its verdict in the shell's failed.
flat_session = \
  FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_ROLE=$(call corner_role,$(2)) FLAT_LIBS="$(call flat_libs,$(2))" \
  FLAT_TOP=htp_top FLAT_TOP_DIR=$(FLAT_TOP_DIR) FLAT_PARTITION=htp_way FLAT_PARTITION_DIR=$(FLAT_PARTITION_DIR) \
  FLAT_PARTITION_COUNT=8 FLAT_SDC=$(FLAT_SDC_DIR)/$(1).sdc FLAT_LIMITS=signoff/htp_top.limits.toml \
  FLAT_OUT=$(FLAT_DIR) FLAT_COMPARE=$(FLAT_COMPARE) FLAT_PATHS=$(FLAT_PATHS) FLAT_CLOCKS=$(FLAT_CLOCKS) \
  FLAT_BENIGN_WARNINGS="$(FLAT_BENIGN_WARNINGS)" FLAT_SPEF=$(FLAT_SPEF) FLAT_NETS=$(FLAT_NETS) \
  $(TIMER) -o $(FLAT_DIR)/$(1).$(2).time $(call run_script,scripts/flat_timing.tcl) > $(FLAT_DIR)/$(1).$(2).log 2>&1 \
  && echo "PASS  $(1) $(2)" || { failed=1; echo "FAIL  $(1) $(2) ($(FLAT_DIR)/$(1).$(2).log)"; }; \
  grep -hE '^FLAT (ERROR|MISS)' $(FLAT_DIR)/$(1).$(2).log | head -5; \
  cat $(FLAT_DIR)/$(1).$(2).rpt >> $(FLAT_DIR)/report.txt 2> /dev/null || echo "$(1) $(2): no report" >> $(FLAT_DIR)/report.txt;

.PHONY: flat-timing
flat-timing:
	@mkdir -p $(FLAT_DIR) && rm -f $(FLAT_DIR)/report.txt
	@failed=0; \
	$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(call flat_session,$(mode),$(corner)))) \
	echo "flat timing report: $(FLAT_DIR)/report.txt"; exit $$failed

# FLAT TIMING ACROSS THE LEVELS
# Neither level's extraction sees the other's wires: the top's corridor wires on M6 run over the
# partition's M5, and each is extracted with nothing there. Here the top's DEF with every partition
# copy laid in flat (scripts/flat_def.py) is extracted once, by OpenROAD from the kit's rules as
# sign-off extracts each level (flow/lib/rcx.tcl), and timed in every mode as flat-timing does. The
# same sessions on each level's own parasitics follow the same nets (the top's corridor nets, the
# partition's nets under a corridor by row, and the nets across a partition's edge), and
# scripts/flat_compare.py sets the two runs side by side. Sign-off's extraction is the same at
# every corner, so one file serves both.
MERGED_DIR    ?= build/flat/merged
MERGED_LAYER  ?= M6
MERGED_UNDER  ?= M5
MERGED_LEFS    = $(TECH_LEF) $(SC_LEFS) $(PLATFORM_DIR)/lef/fakeram_256x64.lef
MERGED_SPEF   ?= $(MERGED_DIR)/flat.spef

# $(call merged_parasitics,DIR,TOP_DEF,PARTITION_DEF) writes DIR/flat.def, DIR/nets.tsv and DIR/flat.spef.
# A warning of the extraction fails it.
merged_parasitics = \
  @mkdir -p $(1) && rm -f $(1)/flat.spef && echo "flat DEF of both levels in $(1)" && \
  python3 scripts/flat_def.py --top $(2) --partition $(3) --lef $(MERGED_LEFS) --corridor-layer $(MERGED_LAYER) \
    --under-layer $(MERGED_UNDER) --out $(1)/flat.def --nets $(1)/nets.tsv > $(1)/flat_def.log 2>&1 \
    || { grep -E 'MISS|FAILED|Error' $(1)/flat_def.log | head -10; exit 1; }; \
  grep -vE '^(MISS|NOTE) ' $(1)/flat_def.log; \
  echo "extraction of both levels"; \
  RCX_DEF=$(1)/flat.def RCX_SPEF=$(1)/flat.spef.part MACRO_LEFS="$(PLATFORM_DIR)/lef/fakeram_256x64.lef" \
    $(TIMER) -o $(1)/rcx.time openroad -exit -no_splash -threads $(THREADS) flow/lib/rcx.tcl > $(1)/rcx.log 2>&1 \
    && grep -q '^RCX DONE' $(1)/rcx.log && ! grep -qE '^\[(WARNING|ERROR)' $(1)/rcx.log \
    || { grep -E '^\[(WARNING|ERROR)' $(1)/rcx.log | head -10; tail -3 $(1)/rcx.log; exit 1; }; \
  grep 'RCX-0045' $(1)/rcx.log; mv $(1)/flat.spef.part $(1)/flat.spef

.PHONY: flat-merged flat-merged-parasitics
flat-merged-parasitics:
	$(call merged_parasitics,$(MERGED_DIR),$(FLAT_TOP_DIR)/layout/final.def,$(FLAT_PARTITION_DIR)/layout/final.def)

flat-merged: flat-merged-parasitics
	@failed=0; \
	$(MAKE) --no-print-directory flat-timing FLAT_DIR=$(MERGED_DIR)/own FLAT_NETS=$(MERGED_DIR)/nets.tsv > $(MERGED_DIR)/own.log 2>&1 & own=$$!; \
	$(MAKE) --no-print-directory flat-timing FLAT_DIR=$(MERGED_DIR)/merged FLAT_NETS=$(MERGED_DIR)/nets.tsv \
	  FLAT_SPEF=$(MERGED_SPEF) > $(MERGED_DIR)/merged.log 2>&1 || failed=1; \
	wait $$own || { failed=1; echo "FAIL  the run on each level's own parasitics ($(MERGED_DIR)/own.log)"; }; \
	echo "on merged parasitics:"; cat $(MERGED_DIR)/merged.log; \
	python3 scripts/flat_compare.py --own $(MERGED_DIR)/own --merged $(MERGED_DIR)/merged --modes $(FLAT_MODES) \
	  --corners $(FLAT_CORNERS) --out $(MERGED_DIR)/compare.txt || failed=1; \
	echo "merged flat timing: $(MERGED_DIR)/merged/report.txt, comparison $(MERGED_DIR)/compare.txt"; exit $$failed

# ESTIMATES FOR FLAT TIMING
# Netlists and placement estimates of parasitics from a stage's databases, laid out as sign-off lays
# out its own, for a flat run before sign-off has run. Before the clock trees (ESTIMATE_STAGE earlier
# than 5_cts) the clocks arrive late and far apart, so such a run wants FLAT_CLOCKS=ideal:
#   make flat-estimates ESTIMATE_STAGE=4_place
#   make flat-timing SIGNOFF_OUT=build/flat/estimates FLAT_COMPARE=0 FLAT_CLOCKS=ideal
ESTIMATE_OUT   ?= build/flat/estimates
ESTIMATE_STAGE ?= 4_place
ESTIMATE_BUILD ?= build
ESTIMATE_LEVELS ?= htp_way htp_top

.PHONY: flat-estimates
flat-estimates:
	@mkdir -p $(ESTIMATE_OUT)
	@for level in $(ESTIMATE_LEVELS); do \
	  ESTIMATE_DB=$(ESTIMATE_BUILD)/$$level/$(ESTIMATE_STAGE).odb ESTIMATE_OUT=$(ESTIMATE_OUT)/$$level \
	  ESTIMATE_CORNERS="$(FLAT_CORNERS)" $(call run_script,scripts/flat_estimates.tcl) > $(ESTIMATE_OUT)/$$level.log 2>&1 \
	  || { tail -5 $(ESTIMATE_OUT)/$$level.log; exit 1; }; \
	  grep '^ESTIMATE' $(ESTIMATE_OUT)/$$level.log; \
	done

# LAYOUT FIGURES
# What sign-off does not measure: the SLVT share of each level and of the whole block, the utilization
# of the partition and of each region of the top, the width of the top's channels, clock arrival and
# skew at both levels and flat, at the slow and fast corner, and the register stages from key to
# result in the flat netlist. The run fails when a limit is missed or a figure cannot be computed. The
# layouts are each level's FIGURES_STAGE DEF, the timing comes from sign-off's netlists and parasitics
# in the functional mode, and the top alone reads the partition by the views that sign-off used.
FIGURES_DIR    ?= build/figures
FIGURES_BUILD  ?= build
FIGURES_STAGE  ?= final
FIGURES_VIEWS  ?= $(FIGURES_BUILD)/htp_way
FIGURES_DEF_htp_way ?= $(FIGURES_BUILD)/htp_way/$(FIGURES_STAGE).def
FIGURES_DEF_htp_top ?= $(FIGURES_BUILD)/htp_top/$(FIGURES_STAGE).def
FIGURES_RUNS   := htp_way htp_top flat

view_corner = $(if $(filter SS,$(1)),slow,fast)

figures_layout = \
  FIGURES_PART=layout FIGURES_LEVEL=$(1) FIGURES_DEF=$(FIGURES_DEF_$(1)) \
  FIGURES_MACRO_LEFS="$(PLATFORM_DIR)/lef/fakeram_256x64.lef $(if $(filter htp_top,$(1)),$(FIGURES_VIEWS)/htp_way.lef)" \
  FIGURES_TOP=htp_top FIGURES_PARTITION=htp_way FIGURES_PARTITION_COUNT=8 FIGURES_OUT=$(FIGURES_DIR) \
  $(call run_script,scripts/layout_figures.tcl) > $(FIGURES_DIR)/layout_$(1).log 2>&1 \
  || { failed=1; echo "FAIL  layout of $(1) ($(FIGURES_DIR)/layout_$(1).log)"; grep -h 'ERROR' $(FIGURES_DIR)/layout_$(1).log | head -5; };

# $(call figures_timing,RUN,CORNER): the partition alone, the top alone, or both flat.
figures_timing = \
  FIGURES_PART=timing FIGURES_NAME=$(1) FIGURES_OUT=$(FIGURES_DIR) FLAT_MODE=func FLAT_CORNER=$(2) \
  FLAT_OUT=$(FIGURES_DIR)/$(1) FLAT_LIBS="$(call flat_libs,$(2)) $(if $(filter htp_top,$(1)),$(FIGURES_VIEWS)/htp_way_$(call view_corner,$(2)).lib)" \
  FLAT_TOP=$(if $(filter htp_way,$(1)),htp_way,htp_top) \
  FLAT_TOP_DIR=$(if $(filter htp_way,$(1)),$(FLAT_PARTITION_DIR),$(FLAT_TOP_DIR)) \
  FLAT_SDC=constraints/$(if $(filter htp_way,$(1)),htp_way,htp_top)/func.sdc \
  FLAT_LIMITS=signoff/$(if $(filter htp_way,$(1)),htp_way,htp_top).limits.toml \
  $(if $(filter flat,$(1)),FLAT_PARTITION=htp_way FLAT_PARTITION_DIR=$(FLAT_PARTITION_DIR) FLAT_PARTITION_COUNT=8) \
  FIGURES_LATENCY=$(if $(filter flat.SS,$(1).$(2)),1,0) FIGURES_LATENCY_LIMIT=30 FIGURES_MACROS="fakeram_256x64 htp_way" \
  FLAT_BENIGN_WARNINGS="$(FLAT_BENIGN_WARNINGS)" \
  $(call run_script,scripts/layout_figures.tcl) > $(FIGURES_DIR)/timing_$(1)_$(2).log 2>&1 \
  || { failed=1; echo "FAIL  timing of $(1) at $(2) ($(FIGURES_DIR)/timing_$(1)_$(2).log)"; grep -h 'ERROR' $(FIGURES_DIR)/timing_$(1)_$(2).log | head -5; };

.PHONY: figures
figures:
	@mkdir -p $(FIGURES_DIR) && rm -f $(FIGURES_DIR)/*.tsv
	@failed=0; \
	$(foreach level,htp_way htp_top,$(call figures_layout,$(level))) \
	$(foreach run,$(FIGURES_RUNS),$(foreach corner,$(FLAT_CORNERS),$(call figures_timing,$(run),$(corner)))) \
	FIGURES_PART=summary FIGURES_OUT=$(FIGURES_DIR) FIGURES_TOP=htp_top FIGURES_PARTITION=htp_way \
	  FIGURES_TIMING_RUNS="$(FIGURES_RUNS)" FIGURES_CORNERS="$(FLAT_CORNERS)" \
	  $(call run_script,scripts/layout_figures.tcl) > $(FIGURES_DIR)/summary.log 2>&1 || failed=1; \
	grep -E '^(PASS|MISS|NOTE) |ERROR|limits missed' $(FIGURES_DIR)/summary.log; \
	echo "figures: $(FIGURES_DIR)/figures.tsv, $(FIGURES_DIR)/report.txt"; exit $$failed

# POWER BREAKDOWN
# Each level's sign-off power by kind and by unit, with the registers' clock pins apart, from the
# level's sign-off run in POWER_SIGNOFF_OUT (its instance table, activity and extraction) and its
# final netlist. Reports go to POWER_DIR/LEVEL; the run fails where either script does.
POWER_SIGNOFF_OUT ?= $(SIGNOFF_OUT)
POWER_DIR         ?= build/power
POWER_LEVELS      ?= htp_way htp_top

.PHONY: power-breakdown
power-breakdown:
	@failed=0; for level in $(POWER_LEVELS); do \
	  mkdir -p $(POWER_DIR)/$$level; rm -f $(POWER_DIR)/$$level/*; \
	  if POWER_SIGNOFF=$(POWER_SIGNOFF_OUT)/$$level POWER_TOP=$$level POWER_OUT=$(POWER_DIR)/$$level \
	       $(call run_script,scripts/power_split.tcl) > $(POWER_DIR)/$$level/split.log 2>&1 \
	     && grep -q '^SPLIT DONE' $(POWER_DIR)/$$level/split.log \
	     && python3 scripts/power_breakdown.py --level $$level --signoff $(POWER_SIGNOFF_OUT)/$$level \
	          --netlist $(POWER_SIGNOFF_OUT)/$$level/layout/final.v --split $(POWER_DIR)/$$level \
	          --tsv $(POWER_DIR)/$$level/breakdown.tsv > $(POWER_DIR)/$$level/breakdown.txt; then \
	    cat $(POWER_DIR)/$$level/breakdown.txt; \
	  else \
	    failed=1; echo "FAILED  power breakdown of $$level ($(POWER_DIR)/$$level)"; \
	    grep -h 'ERROR\|FAILED' $(POWER_DIR)/$$level/*.log $(POWER_DIR)/$$level/breakdown.txt 2> /dev/null | head -5; \
	  fi; \
	done; exit $$failed
