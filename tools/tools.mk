# -----------------------------------------------------------------------------
# tools.mk
# Tool names, pinned versions, options and tool recipes
# -----------------------------------------------------------------------------

# -----------------------------------------------------------------------------
# Tools and pinned versions
# -----------------------------------------------------------------------------
GATESYN ?= gatesyn
LAYPNR  ?= laypnr
POPPY   ?= poppy
EQCHECK ?= eqcheck

GATESYN_VERSION := gatesyn 0.19.0 source=058d8684d804 build=rules
LAYPNR_VERSION  := laypnr 0.25.0 source=a6fef608b6be build=plain
POPPY_VERSION   := poppy 2026-12-14 3b6340a265dc
EQCHECK_VERSION := eqcheck 0.14.0 source=38f893b5e77d checker=44eafcd0906e

PNR_VERSION     := $(LAYPNR_VERSION)

TOOL_VERSIONS := $(GATESYN_VERSION) $(LAYPNR_VERSION) $(POPPY_VERSION) $(EQCHECK_VERSION)

# Each tool must report exactly its pinned version
.PHONY: tools-check
tools-check:
	@test "$$($(GATESYN) --version 2>&1)" = "$(GATESYN_VERSION)" || { echo "tools: $(GATESYN) is not $(GATESYN_VERSION)"; exit 1; }
	@test "$$($(LAYPNR) --version 2>&1 | head -1)" = "$(LAYPNR_VERSION)" || { echo "tools: $(LAYPNR) is not $(LAYPNR_VERSION)"; exit 1; }
	@test "$$($(POPPY) --version 2>&1 | head -1)" = "$(POPPY_VERSION)" || { echo "tools: $(POPPY) is not $(POPPY_VERSION)"; exit 1; }
	@test "$$($(EQCHECK) --version 2>&1 | head -1)" = "$(EQCHECK_VERSION)" || { echo "tools: $(EQCHECK) is not $(EQCHECK_VERSION)"; exit 1; }
	@echo "tools: pinned versions found"

# -----------------------------------------------------------------------------
# Kit views
# -----------------------------------------------------------------------------
FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR      := $(PLATFORM_DIR)/lib/NLDM

# Slow corner, RVT first for the units; the SRAM macro last
SS_LIB_FILES := $(foreach vt,RVT LVT SLVT, \
                  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
                  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
                  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
                  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz) \
                $(LIB_DIR)/fakeram_256x128.lib

export PLATFORM_DIR
export SS_LIB_FILES

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------
SYNTH_THREADS := 8
SYNTH_INPUTS  := design.json $(RTL_FILES) constraints/func.sdc tools/synth.tcl tools/tools.mk
SYNTH_HASH    := $(call content_hash,$(SYNTH_INPUTS),$(GATESYN_VERSION) $(SS_LIB_FILES))
SYNTH_DONE    := $(SYNTH_DIR)/done.$(SYNTH_HASH)

$(SYNTH_DONE):
	rm -rf $(SYNTH_DIR)
	mkdir -p $(SYNTH_DIR)
	SYNTH_THREADS=$(SYNTH_THREADS) $(GATESYN) tools/synth.tcl $(SYNTH_DIR) constraints/func.sdc $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -30 $(SYNTH_DIR)/synth.log; echo "synthesis: failed, see $(SYNTH_DIR)/synth.log"; exit 1; }
	@if grep -E '\[(SDC-002|SDC-003)\]' $(SYNTH_DIR)/synth.log; then echo "synthesis: the constraints have lines that failed or registers without a clock"; exit 1; fi
	@grep -E '\[FLOW-04[0-2]\]' $(SYNTH_DIR)/synth.log
	@echo "synthesis: $$(awk '/^cells/ {print $$2}' $(SYNTH_DIR)/results.txt) cells, $$(awk '/^registers/ {print $$2}' $(SYNTH_DIR)/results.txt) registers, netlist $(SYNTH_NETLIST)"
	touch $@

# -----------------------------------------------------------------------------
# Layout
# -----------------------------------------------------------------------------
# The layout stages of flow/flow.mk run each script in a fresh session.
PNR := $(LAYPNR) -no_init -no_splash -exit

# -----------------------------------------------------------------------------
# Equivalence
# -----------------------------------------------------------------------------
# The checker refuses paths through links, so it runs in the real build folder.
EQUIV_ROOT := $(shell realpath -m $(BUILD_ROOT))/equiv

# Synthesized netlist against the RTL
.PHONY: equiv-synth
equiv-synth: $(SYNTH_DONE)
	tools/equiv.sh $(EQUIV_ROOT)/synth $(SYNTH_NETLIST) $(SYNTH_DIR)/stages plain $(RTL_FILES)

# Placed, scan-stitched netlist against the RTL, in functional mode
.PHONY: equiv-placed
equiv-placed: $$(PLACED_DONE)
	tools/equiv.sh $(EQUIV_ROOT)/placed $(PLACED_NETLIST) $(SYNTH_DIR)/stages scan $(RTL_FILES)

# -----------------------------------------------------------------------------
# Gate-level simulation
# -----------------------------------------------------------------------------
# The project's own gate-level checks run each testbench through this hook.
GATE_SIM := $(abspath tools/gate_sim.sh)

export POPPY
export GATE_SIM
