# -----------------------------------------------------------------------------
# eco.mk
# Synthesis and equivalence of the ECO variants' fixed RTL
# -----------------------------------------------------------------------------

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------
# The fixed RTL is synthesized as the release's RTL is, and its netlist is the
# reference of the ECO variants' equivalence proofs.
ECO_SYNTH_NETLIST := $(ECO_SYNTH_DIR)/synth.v
ECO_SYNTH_INPUTS  := $(SYNTH_INPUTS) tools/eco.mk $(ECO_RTL_PATCH)
ECO_SYNTH_HASH    := $(call content_hash,$(ECO_SYNTH_INPUTS),$(GATESYN_VERSION) $(SS_LIB_FILES))
ECO_SYNTH_DONE    := $(ECO_SYNTH_DIR)/done.$(ECO_SYNTH_HASH)

$(ECO_SYNTH_DONE): $(ECO_RTL_DONE)
	rm -rf $(ECO_SYNTH_DIR)
	mkdir -p $(ECO_SYNTH_DIR)
	SYNTH_THREADS=$(SYNTH_THREADS) $(GATESYN) tools/synth.tcl $(ECO_SYNTH_DIR) constraints/func.sdc $(ECO_RTL_FILES) > $(ECO_SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -30 $(ECO_SYNTH_DIR)/synth.log; echo "synthesis: failed, see $(ECO_SYNTH_DIR)/synth.log"; exit 1; }
	@if grep -E '\[(SDC-002|SDC-003)\]' $(ECO_SYNTH_DIR)/synth.log; then echo "synthesis: the constraints have lines that failed or registers without a clock"; exit 1; fi
	@echo "synthesis: $$(awk '/^cells/ {print $$2}' $(ECO_SYNTH_DIR)/results.txt) cells, $$(awk '/^registers/ {print $$2}' $(ECO_SYNTH_DIR)/results.txt) registers, netlist $(ECO_SYNTH_NETLIST)"
	touch $@

.PHONY: eco-synth
eco-synth: $(ECO_SYNTH_DONE)

# -----------------------------------------------------------------------------
# Equivalence
# -----------------------------------------------------------------------------
# The ECO netlist keeps the release's synthesis stages as hints, since every
# cell but the patch's spares comes from that synthesis.
ECO_EQUIV_FAULT := $(EQUIV_ROOT)/eco_fault_$(OUTLINE)

# The final netlist without the patch must differ at a response valid
.PHONY: equiv-eco-fault
equiv-eco-fault: $$(FINAL_DONE) $(ECO_RTL_DONE)
	@mkdir -p $(ECO_EQUIV_FAULT)
	@if tools/equiv.sh $(ECO_EQUIV_FAULT) $(FINAL_DIR)/$(DESIGN).v $(SYNTH_DIR)/stages scan $(ECO_RTL_FILES) > $(ECO_EQUIV_FAULT).log 2>&1; then \
	  echo "equiv-eco: the final netlist without the patch was proved equal to the fixed RTL"; exit 1; fi
	@grep -q 'Verdict: NOT-EQUIVALENT (exit 1)' $(ECO_EQUIV_FAULT)/eqcheck.log \
	  && grep -q 'Found difference for PO: s_axi_[br]valid ' $(ECO_EQUIV_FAULT)/eqcheck.log \
	  || { echo "equiv-eco: the final netlist without the patch failed, but not at a response valid"; exit 1; }
	@echo "equiv-eco: the final netlist without the patch differs from the fixed RTL at a response valid, as it must"

.PHONY: equiv-eco
equiv-eco: equiv-eco-fault $$(ECO_DONE) $(ECO_RTL_DONE)
	tools/equiv.sh $(EQUIV_ROOT)/eco_$(OUTLINE) $(ECO_NETLIST) $(SYNTH_DIR)/stages scan $(ECO_RTL_FILES)
