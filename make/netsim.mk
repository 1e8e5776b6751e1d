# NETLIST SIMULATION
# The top's netlist always runs with the partition's netlist in its eight places.
NETSIM_DIR    ?= build/netsim
WAY_NETLIST   ?= build/htp_way/final.v
TOP_NETLIST   ?= build/htp_top/final.v
WAY_CHAINS    ?= build/htp_way/htp_way.chains
TOP_CHAINS    ?= build/htp_top/htp_top.chains
NETSIM_WALL   ?= 1800
NETSIM_PERIOD ?= 0.943

NETSIM_SRAM      = tb/htp_fault_pkg.sv tb/fakeram_256x64.sv
NETSIM_CELLS     = $(NETSIM_DIR)/cells/asap7_L.v $(NETSIM_DIR)/cells/asap7_SL.v
NETSIM_CELL_KIT ?= $(PLATFORM_DIR)/verilog/stdcell
NETSIM_RTL_CELLS = tb/asap7_cells.sv tb/asap7_isolation_cells.sv

.PHONY: scan-sim capture-sim bist-sim xcheck-sim

# $(call netsim_need,FILES) stops with a message when an input is missing.
netsim_need = for file in $(1); do [ -f $$file ] || { echo "FAIL missing input $$file"; exit 1; }; done

# $(call netsim_cells,NETLISTS) writes the kit's cell models for the LVT and SLVT flavours, and fails
# when a netlist uses a cell without a model.
netsim_cells = python3 scripts/netsim_cells.py --kit $(NETSIM_CELL_KIT) --out $(NETSIM_DIR)/cells \
  --netlists $(1) > $(NETSIM_DIR)/logs/cells_$@.log || { cat $(NETSIM_DIR)/logs/cells_$@.log; exit 1; }

# $(call netsim_run,NAME,TOP,LIBRARIES,FILES,PLUSARGS,INCLUDE_DIRS,DEFINES,PASS_LINE) runs one
# simulation into $(NETSIM_DIR)/logs/NAME.log. It passes when the simulator exits with 0 and the log
# holds the bench's PASS_LINE. The shell variable failed counts the failed runs of a target.
netsim_run = start=$${EPOCHREALTIME/./}; \
  timeout $(NETSIM_WALL) $(call run_netsim,$(2),$(3),$(4),$(5),$(6),$(7)) < /dev/null \
    > $(NETSIM_DIR)/logs/$(1).log 2>&1; \
  status=$$?; \
  milliseconds=$$(( ($${EPOCHREALTIME/./} - start) / 1000 )); \
  grep -E '^(FIGURE|chain |scenario |ERROR|result |candidate |shifting )' $(NETSIM_DIR)/logs/$(1).log | head -40; \
  if [ $$status -eq 0 ] && grep -q '^$(8)' $(NETSIM_DIR)/logs/$(1).log; then verdict=PASS; \
  else verdict=FAIL; failed=$$((failed + 1)); \
    grep -q '^ERROR' $(NETSIM_DIR)/logs/$(1).log || tail -5 $(NETSIM_DIR)/logs/$(1).log; fi; \
  echo "$$verdict $(1) ($$milliseconds ms, exit $$status, $(NETSIM_DIR)/logs/$(1).log)"

# SCAN SHIFT
# Both chains of the partition alone, then the sixteen chains of the top. The chain lengths and
# inversions reach the bench as an include written from the chain file.
SCAN_WAY_FILES = $(NETSIM_SRAM) $(WAY_NETLIST) tb/htp_scan_tb.sv
SCAN_TOP_FILES = $(NETSIM_SRAM) $(WAY_NETLIST) $(TOP_NETLIST) tb/htp_scan_tb.sv

scan-sim:
	@mkdir -p $(NETSIM_DIR)/logs $(NETSIM_DIR)/scan-way $(NETSIM_DIR)/scan-top
	@rm -f $(NETSIM_DIR)/scan-way/chains.svh $(NETSIM_DIR)/scan-top/chains.svh
	@$(call netsim_need,$(WAY_NETLIST) $(WAY_CHAINS) $(TOP_NETLIST) $(TOP_CHAINS))
	@$(call netsim_cells,$(WAY_NETLIST) $(TOP_NETLIST))
	@failed=0; \
	python3 scripts/scan_chains.py shift --chains $(WAY_CHAINS) --out $(NETSIM_DIR)/scan-way/chains.svh \
	  > $(NETSIM_DIR)/logs/chains_way.log || failed=$$((failed + 1)); \
	$(call netsim_run,scan_way,htp_scan_tb,$(NETSIM_CELLS),$(SCAN_WAY_FILES),,$(NETSIM_DIR)/scan-way,SCAN_PARTITION,SCAN SHIFT PASS); \
	python3 scripts/scan_chains.py shift --chains $(TOP_CHAINS) --partition-chains $(WAY_CHAINS) \
	  --out $(NETSIM_DIR)/scan-top/chains.svh > $(NETSIM_DIR)/logs/chains_top.log || failed=$$((failed + 1)); \
	$(call netsim_run,scan_top,htp_scan_tb,$(NETSIM_CELLS),$(SCAN_TOP_FILES),,$(NETSIM_DIR)/scan-top,,SCAN SHIFT PASS); \
	exit $$failed

# SCAN CAPTURE
# The partition only: the scenarios and the flops they observe are in scripts/scan_chains.py.
CAPTURE_FILES = $(NETSIM_SRAM) $(WAY_NETLIST) tb/htp_capture_tb.sv

capture-sim:
	@mkdir -p $(NETSIM_DIR)/logs $(NETSIM_DIR)/capture
	@rm -f $(NETSIM_DIR)/capture/capture.svh
	@$(call netsim_need,$(WAY_NETLIST) $(WAY_CHAINS))
	@$(call netsim_cells,$(WAY_NETLIST))
	@python3 scripts/scan_chains.py capture --chains $(WAY_CHAINS) --netlist $(WAY_NETLIST) \
	  --out $(NETSIM_DIR)/capture/capture.svh
	@failed=0; \
	$(call netsim_run,capture_way,htp_capture_tb,$(NETSIM_CELLS),$(CAPTURE_FILES),,$(NETSIM_DIR)/capture,,SCAN CAPTURE PASS); \
	exit $$failed

# MEMORY BIST
# The top testbench's bist run, unchanged, on the netlists.
BIST_FILES = rtl/htp_pkg.sv $(NETSIM_SRAM) $(WAY_NETLIST) $(TOP_NETLIST) \
  tb/htp_model_pkg.sv tb/htp_tb_pkg.sv tb/htp_tb_if.sv tb/htp_tb.sv

bist-sim:
	@mkdir -p $(NETSIM_DIR)/logs
	@$(call netsim_need,$(WAY_NETLIST) $(TOP_NETLIST))
	@$(call netsim_cells,$(WAY_NETLIST) $(TOP_NETLIST))
	@failed=0; \
	$(call netsim_run,bist_top,htp_tb,$(NETSIM_CELLS),$(BIST_FILES),+test=bist +period_ns=$(NETSIM_PERIOD),,,BENCH PASS); \
	exit $$failed

# FOUR-STATE CHECK AFTER RESET
# The RTL first, then the netlists, at each level.
XCHECK_RTL_FILES = $(NETSIM_SRAM) $(NETSIM_RTL_CELLS) $(DESIGN_FILES)
XCHECK_WAY_FILES = rtl/htp_pkg.sv $(NETSIM_SRAM) $(WAY_NETLIST) tb/htp_way_xcheck_tb.sv
XCHECK_TOP_FILES = rtl/htp_pkg.sv $(NETSIM_SRAM) $(WAY_NETLIST) $(TOP_NETLIST) tb/htp_xcheck_tb.sv
XCHECK_ARGS      = +period_ns=$(NETSIM_PERIOD)

xcheck-sim:
	@mkdir -p $(NETSIM_DIR)/logs
	@$(call netsim_need,$(WAY_NETLIST) $(TOP_NETLIST))
	@$(call netsim_cells,$(WAY_NETLIST) $(TOP_NETLIST))
	@failed=0; \
	$(call netsim_run,xcheck_rtl_way,htp_way_xcheck_tb,,$(XCHECK_RTL_FILES) tb/htp_way_xcheck_tb.sv,$(XCHECK_ARGS),,,XCHECK PASS); \
	$(call netsim_run,xcheck_rtl_top,htp_xcheck_tb,,$(XCHECK_RTL_FILES) tb/htp_xcheck_tb.sv,$(XCHECK_ARGS),,,XCHECK PASS); \
	$(call netsim_run,xcheck_way,htp_way_xcheck_tb,$(NETSIM_CELLS),$(XCHECK_WAY_FILES),$(XCHECK_ARGS),,,XCHECK PASS); \
	$(call netsim_run,xcheck_top,htp_xcheck_tb,$(NETSIM_CELLS),$(XCHECK_TOP_FILES),$(XCHECK_ARGS),,,XCHECK PASS); \
	exit $$failed
