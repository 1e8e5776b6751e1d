# HAND-OFF VIEWS
# What chip integration takes, from the final databases of both levels, into HANDOFF_DIR. Each level is
# first brought up to date by its own stages (final, abstract), and the views then follow by date. A
# level's SPEF and mode SDC files are written by flow/lib/views.tcl; the rest are copies of the stages'
# own products under the level's name.
HANDOFF_DIR     ?= build/handoff
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES   := func mbist shift tap
HANDOFF_CHECKS  ?= lef liberty spef chains

WAY_MAKE = $(MAKE) --no-print-directory BLOCK=htp_way BUILD_DIR=$(WAY_BUILD) HANDOFF_DIR=$(HANDOFF_DIR)
TOP_MAKE = $(MAKE) --no-print-directory BLOCK=htp_top BUILD_DIR=$(TOP_BUILD) PARTITION=$(WAY_BUILD) \
  HANDOFF_DIR=$(HANDOFF_DIR) GROUTE_OVERFLOW_LIMIT=$(TOP_GROUTE_OVERFLOW_LIMIT) ROUTE_VIOLATION_LIMIT=$(TOP_ROUTE_VIOLATION_LIMIT)

.PHONY: handoff handoff-level handoff-check
handoff:
	@$(WAY_MAKE) final abstract
	@$(TOP_MAKE) final abstract
	@$(WAY_MAKE) handoff-level
	@$(TOP_MAKE) handoff-level
	@$(MAKE) --no-print-directory handoff-check

# VIEWS OF ONE LEVEL
# BLOCK and BUILD_DIR name the level. The top adds the parasitics of the whole block flat, from which
# its timing views are written.
LEVEL_VIEWS := $(addprefix $(HANDOFF_DIR)/$(BLOCK),.gds .lef .v .chains \
  $(foreach c,$(HANDOFF_CORNERS),_$(c).lib _$(c).spef) $(foreach m,$(HANDOFF_MODES),_$(m).sdc)) \
  $(if $(filter htp_top,$(BLOCK)),$(HANDOFF_DIR)/htp_top_flat.spef)

handoff-level: $(LEVEL_VIEWS)

$(HANDOFF_DIR)/$(BLOCK).gds: $(BUILD_DIR)/final.gds
$(HANDOFF_DIR)/$(BLOCK).lef: $(BUILD_DIR)/$(BLOCK).lef
$(HANDOFF_DIR)/$(BLOCK).v: $(BUILD_DIR)/final.v
$(HANDOFF_DIR)/$(BLOCK).chains: $(BUILD_DIR)/$(BLOCK).chains
$(addprefix $(HANDOFF_DIR)/$(BLOCK),.gds .lef .v .chains):
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/$(BLOCK)_%.lib: $(BUILD_DIR)/$(BLOCK)_%.lib
	@mkdir -p $(@D)
	cp $< $@

# The parasitics are OpenROAD's extraction from the kit's rules (flow/lib/rcx.tcl), which gives
# sign-off's own file: the layout tool's extraction left the top's AHB hold arcs 11 ps apart from it.
# Sign-off's extraction is the same at every corner, so one file serves all three. The constraints
# follow, one mode a session, and read all three.
HANDOFF_SPEFS := $(foreach c,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(BLOCK)_$(c).spef)

# The logs take the view's name, apart from the timing views' logs of the same names.
$(HANDOFF_DIR)/%.sdc: private STEP = handoff_$(notdir $(basename $@))

$(BUILD_DIR)/final.rcx.spef: $(BUILD_DIR)/final.def flow/lib/rcx.tcl $(STAMPS)/kit
	@mkdir -p $(@D) $(LOG_DIR)
	@echo "parasitics of $(BLOCK) for the hand-off"
	@RCX_DEF=$< RCX_SPEF=$@.part openroad -exit -no_splash -threads $(THREADS) flow/lib/rcx.tcl \
	  > $(LOG_DIR)/handoff_spef.log 2>&1 && grep -q '^RCX DONE' $(LOG_DIR)/handoff_spef.log \
	  && ! grep -qE '^\[(WARNING|ERROR)' $(LOG_DIR)/handoff_spef.log \
	  || { grep -E '^\[(WARNING|ERROR)' $(LOG_DIR)/handoff_spef.log | head -10; tail -3 $(LOG_DIR)/handoff_spef.log; exit 1; }
	@mv $@.part $@

$(HANDOFF_SPEFS): $(HANDOFF_DIR)/$(BLOCK)_%.spef: $(BUILD_DIR)/final.rcx.spef
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/htp_top_flat.spef: $(BUILD_DIR)/merged/flat.spef
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/$(BLOCK)_%.sdc: $(BUILD_DIR)/final.odb $(HANDOFF_SPEFS) $(STAMPS)/views
	$(call run_layout,views,VIEW=sdc MODE=$* HANDOFF_DIR=$(HANDOFF_DIR) BENIGN_WARNINGS="$(FLAT_BENIGN_WARNINGS)")

# CHECKS
# Each view against the layout it came from, where sign-off does not judge it already: the top's LEF
# against its DEF, both levels' Liberty views against their port budgets and a flat run of the
# hand-off's own netlists and parasitics, the SPEF files against the netlists, and the chain files
# against the netlists. Sign-off's macros and lvs checks at the top judge the partition's LEF. Every
# check runs even when one before it failed, and a check that cannot run fails.
HANDOFF_CHECK_DIR = $(HANDOFF_DIR)/checks
PARTITION_COUNT  := 8

# The flat runs read the hand-off's views laid out as sign-off leaves its own.
flat_inputs = mkdir -p $(HANDOFF_CHECK_DIR)/$(1)/layout $(HANDOFF_CHECK_DIR)/$(1)/parasitics && \
  ln -sfn $(abspath $(HANDOFF_DIR)/$(1).v) $(HANDOFF_CHECK_DIR)/$(1)/layout/final.v && \
  ln -sfn $(abspath $(HANDOFF_DIR)/$(1)_slow.spef) $(HANDOFF_CHECK_DIR)/$(1)/parasitics/SS.spef && \
  ln -sfn $(abspath $(HANDOFF_DIR)/$(1)_fast.spef) $(HANDOFF_CHECK_DIR)/$(1)/parasitics/FF.spef

# $(call port_arcs,LEVEL,CORNER) writes the flat port figures of a level at SS or FF. The AHB ports
# belong to hclk and the TAP ports to tck, all others to clk. hclk and clk reach the AHB slave as
# their copies at the clock mux.
PORT_CLOCKS := ahb_*=hclk,ahb_hclk tap_*=tck trst_n=tck *=clk,ahb_clk

port_arcs = \
  FLAT_PORT_CLOCKS="$(PORT_CLOCKS)" FLAT_MODE=views FLAT_CORNER=$(2) FLAT_ROLE=$(call corner_role,$(2)) FLAT_OUT=$(HANDOFF_CHECK_DIR)/liberty_$(1) \
  FLAT_LIBS="$(call flat_libs,$(2))" FLAT_TOP=$(1) FLAT_TOP_DIR=$(HANDOFF_CHECK_DIR)/$(1) \
  $(if $(filter htp_top,$(1)),FLAT_PARTITION=htp_way FLAT_PARTITION_DIR=$(HANDOFF_CHECK_DIR)/htp_way FLAT_PARTITION_COUNT=$(PARTITION_COUNT)) \
  FLAT_SDC=constraints/$(1)/views.sdc FLAT_LIMITS=signoff/$(1).limits.toml FLAT_BENIGN_WARNINGS="$(VIEWS_BENIGN_WARNINGS)" \
  $(if $(filter htp_top,$(1)),FLAT_SPEF=$(abspath $(HANDOFF_DIR)/htp_top_flat.spef)) \
  $(call run_script,scripts/flat_port_arcs.tcl) > $(HANDOFF_CHECK_DIR)/liberty_$(1)/$(2).log 2>&1

# $(call handoff_step,NAME,COMMAND) runs one check into its log and counts a failure in the shell's failed.
handoff_step = { $(2); } > $(HANDOFF_CHECK_DIR)/$(1).log 2>&1 \
  && echo "PASS  $(1)" || { failed=$$((failed + 1)); echo "FAIL  $(1) ($(HANDOFF_CHECK_DIR)/$(1).log)"; }; \
  grep -hE '^(MISS|NOTE) |ERROR' $(HANDOFF_CHECK_DIR)/$(1).log | head -10;

# The top's views are written from the whole block flat, so its flat run reads the same parasitics.
handoff_liberty = $(call flat_inputs,$(1)) && mkdir -p $(HANDOFF_CHECK_DIR)/liberty_$(1) && \
  $(call port_arcs,$(1),SS) && $(call port_arcs,$(1),FF) && \
  python3 scripts/check_liberty.py --cell $(1) --lef $(HANDOFF_DIR)/$(1).lef \
    --libs $(foreach c,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(1)_$(c).lib) \
    --ports $(HANDOFF_CHECK_DIR)/liberty_$(1)/views.SS.ports.tsv $(HANDOFF_CHECK_DIR)/liberty_$(1)/views.FF.ports.tsv \
    --limits signoff/$(1).limits.toml signoff/$(1).toml

handoff-check:
	@mkdir -p $(HANDOFF_CHECK_DIR)
	@failed=0; \
	$(if $(filter lef,$(HANDOFF_CHECKS)),$(call handoff_step,lef_htp_top,\
	  python3 scripts/check_lef_pins.py --lef $(HANDOFF_DIR)/htp_top.lef --def $(TOP_BUILD)/final.def --macro htp_top)) \
	$(if $(filter liberty,$(HANDOFF_CHECKS)),$(foreach level,htp_way htp_top,\
	  $(call handoff_step,liberty_$(level),$(call handoff_liberty,$(level))))) \
	$(if $(filter spef,$(HANDOFF_CHECKS)),$(foreach level,htp_way htp_top,$(call handoff_step,spef_$(level),\
	  python3 scripts/check_spef.py --netlist $(HANDOFF_DIR)/$(level).v --module $(level) \
	    --spef $(foreach c,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(level)_$(c).spef)))) \
	$(if $(filter chains,$(HANDOFF_CHECKS)),$(call handoff_step,chains_htp_way,\
	  python3 scripts/check_chains.py --chains $(HANDOFF_DIR)/htp_way.chains --netlist $(HANDOFF_DIR)/htp_way.v) \
	  $(call handoff_step,chains_htp_top,\
	  python3 scripts/check_chains.py --chains $(HANDOFF_DIR)/htp_top.chains --netlist $(HANDOFF_DIR)/htp_top.v \
	    --partition-chains $(HANDOFF_DIR)/htp_way.chains)) \
	echo "hand-off checks: $$failed failed, logs in $(HANDOFF_CHECK_DIR)"; exit $$((failed > 0))
