# PROPERTIES OF THE RTL
# Proofs of properties that other checks rest on, by SymbiYosys on the partition's RTL, with the
# testbench's cell models and an SRAM whose read data is free. Each proof writes its script into
# FORMAL_DIR and passes only on the prover's PASS.
#
# read-slot: the read of a slot's action offset past the last slot, which the RTL leaves unknown, is
# never selected after reset (formal/htp_way_read_slot.sv). The partition's equivalence proof reads
# that one unknown as a don't-care (tools/equiv_x_htp_way.txt); this proof shows that no run from
# reset depends on it.
FORMAL_DIR   ?= build/formal
FORMAL_WALL  ?= 900
FORMAL_RTL    = $(call json_value,designs/htp_way.json,["files"])
FORMAL_FILES  = $(FORMAL_RTL) tb/asap7_cells.sv tb/asap7_isolation_cells.sv formal/fakeram_256x64_open.sv

.PHONY: formal
formal: $(FORMAL_DIR)/read_slot.sby
	@echo "property read-slot of htp_way"
	@rm -rf $(FORMAL_DIR)/read_slot
	@cd $(FORMAL_DIR) && { timeout $(FORMAL_WALL) sby -f read_slot.sby > read_slot.log 2>&1; status=$$?; \
	  grep -E 'summary|DONE' read_slot.log | tail -4; \
	  [ $$status -eq 0 ] && grep -q 'DONE (PASS, rc=0)' read_slot.log; }

# The proof of one property: $(call formal_script,CHECK_FILE) for the partition's top.
formal_script = printf '%s\n' '[options]' 'mode prove' 'multiclock on' '' '[engines]' 'abc pdr' '' \
  '[script]' 'read_slang $(notdir $(FORMAL_FILES) $(1)) --top htp_way' 'hierarchy -top htp_way' 'flatten' \
  'setundef -undriven -anyseq' 'prep -top htp_way' '' '[files]' $(abspath $(FORMAL_FILES) $(1))

$(FORMAL_DIR)/read_slot.sby: formal/htp_way_read_slot.sv $(FORMAL_FILES) FORCE
	@mkdir -p $(@D)
	@$(call formal_script,formal/htp_way_read_slot.sv) > $@
