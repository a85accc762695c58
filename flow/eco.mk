# -----------------------------------------------------------------------------
# eco.mk
# Metal-only ECO stage on the released layout
# -----------------------------------------------------------------------------

# -----------------------------------------------------------------------------
# Settings
# -----------------------------------------------------------------------------
# The variant of each outline is built in that outline's build folder, from
# its final database and with patches written against its netlist. The
# variant carries the fix of the AXI4-Lite response valids. The rehearsal
# patch of release 1.2 stays as the fixture on which the refusals of used
# spares and the scan faults beside a clone are shown.
ECO_DIR           := $(LAYOUT_ROOT)/eco
ECO_REHEARSAL_DIR := $(LAYOUT_ROOT)/eco_rehearsal
ECO_THREADS       ?= $(LAYOUT_THREADS)

ifeq ($(OUTLINE),wide)
ECO_PATCH           ?= eco/wide_axi_reset_valid.eco
ECO_REHEARSAL_PATCH := eco/wide_rehearsal.eco
ECO_BAD_NEW         := eco/wide_bad_not_spare.eco eco/wide_bad_pin.eco
ECO_BAD_USED        := eco/wide_bad_used_gate.eco eco/wide_bad_used_flop.eco
else
ECO_PATCH           ?= eco/axi_reset_valid.eco
ECO_REHEARSAL_PATCH := eco/rehearsal.eco
ECO_BAD_NEW         := eco/bad_not_spare.eco eco/bad_pin.eco
ECO_BAD_USED        := eco/bad_used_gate.eco eco/bad_used_flop.eco
endif

# The stage reads the released database with its fill and the parasitics
# that the final stage timed it with.
ECO_START      := $(LAYOUT_DIR)/final.odb
ECO_SPEF       := $(LAYOUT_DIR)/vt_recovery.spef

eco_env = PLATFORM_DIR=$(PLATFORM_DIR) \
          RESULTS_DIR=$(abspath $(1)) \
          REPORTS_DIR=$(abspath $(1))/reports \
          THREADS=$(ECO_THREADS) \
          SDC_FILE=$(abspath constraints/func.sdc) \
          PYTHON_EXE=$(PYTHON_EXE) \
          ECO_START=$(2) \
          ECO_SPEF=$(abspath $(ECO_SPEF)) \
          ECO_PATCH=$(abspath $(3)) \
          OUTLINE_SETTINGS=$(if $(OUTLINE_SETTINGS),$(abspath $(OUTLINE_SETTINGS)))

# -----------------------------------------------------------------------------
# ECO build variant
# -----------------------------------------------------------------------------
# The stamp follows the patch, the stage's scripts and the outline's final
# stamp, so a new layout or a changed patch redoes the ECO.
ECO_COMMON := flow/metal_eco.tcl flow/eco.mk flow/gds_merge.py $(LAYOUT_COMMON)
ECO_HASH   := $(call content_hash,$(ECO_COMMON) $(ECO_PATCH),$(notdir $(FINAL_DONE)) $(PNR_VERSION) $(ECO_THREADS))
ECO_DONE   := $(ECO_DIR)/done.$(ECO_HASH)

# One ECO stage: its folder and its patch
define eco_stage
	@test -n "$(PNR)" || { echo "eco: PNR, the place-and-route command that runs one Tcl script and exits, is not set"; exit 1; }
	rm -rf $(1)
	mkdir -p $(1)/reports
	@start=$$SECONDS; \
	$(call eco_env,$(1),$(abspath $(ECO_START)),$(2)) $(PNR) flow/metal_eco.tcl > $(1)/metal_eco.log 2>&1 \
	  || { tail -30 $(1)/metal_eco.log; echo "eco: failed, see $(1)/metal_eco.log"; exit 1; }; \
	grep -h '^metal_eco:\|^stage \|^gds_merge:' $(1)/metal_eco.log; \
	echo "eco: $(2) took $$((SECONDS - start)) s"
	touch $@
endef

$(ECO_DONE): | $(FINAL_DONE)
	$(call eco_stage,$(ECO_DIR),$(ECO_PATCH))

ECO_REHEARSAL_HASH := $(call content_hash,$(ECO_COMMON) $(ECO_REHEARSAL_PATCH),$(notdir $(FINAL_DONE)) $(PNR_VERSION) $(ECO_THREADS))
ECO_REHEARSAL_DONE := $(ECO_REHEARSAL_DIR)/done.$(ECO_REHEARSAL_HASH)

$(ECO_REHEARSAL_DONE): | $(FINAL_DONE)
	$(call eco_stage,$(ECO_REHEARSAL_DIR),$(ECO_REHEARSAL_PATCH))

.PHONY: metal-eco
metal-eco: $(ECO_DONE)

# -----------------------------------------------------------------------------
# Patch check, with one bad patch for each refusal
# -----------------------------------------------------------------------------
# A spare in use exists only once a patch has gone in, so those two bad
# patches run on the rehearsal's database, which uses a gate and a flop, and
# the others on the final one.
.PHONY: eco-patch-fault
eco-patch-fault: $(ECO_REHEARSAL_DONE)
	@status=0; \
	for patch in $(ECO_BAD_NEW) $(ECO_BAD_USED); do \
	  case " $(ECO_BAD_USED) " in *" $$patch "*) start=$(abspath $(ECO_REHEARSAL_DIR))/lielupe_ce.odb ;; *) start=$(abspath $(ECO_START)) ;; esac; \
	  name=$$(basename $$patch .eco); \
	  mkdir -p $(ECO_REHEARSAL_DIR)/fault/$$name/reports; \
	  if $(call eco_env,$(ECO_REHEARSAL_DIR)/fault/$$name,$$start,$$patch) $(PNR) flow/metal_eco.tcl > $(ECO_REHEARSAL_DIR)/fault/$$name.log 2>&1; then \
	    echo "eco-patch-fault: $$patch was accepted"; status=1; continue; fi; \
	  expected=$$(sed -n 's/^# Refusal: //p' $$patch); \
	  if ! grep -q "^metal_eco: refused $$name.eco line [0-9]*: $$expected" $(ECO_REHEARSAL_DIR)/fault/$$name.log; then \
	    echo "eco-patch-fault: $$patch failed without the refusal '$$expected'"; status=1; continue; fi; \
	  grep -h '^metal_eco: refused' $(ECO_REHEARSAL_DIR)/fault/$$name.log; \
	done; \
	test $$status -eq 0 && echo "eco-patch-fault: every bad patch was refused as it must be"

# -----------------------------------------------------------------------------
# Hand-off views of the ECO variant
# -----------------------------------------------------------------------------
# The views stage runs on the ECO's database, its extraction and its merged
# GDS, so the models hold the arcs that the patch adds.
ECO_VIEWS_DIR  := $(ECO_DIR)/views
ECO_VIEWS_HASH := $(call content_hash,$(VIEWS_INPUTS) flow/eco.mk,$(notdir $(ECO_DONE)) $(PNR_VERSION) $(VIEWS_THREADS))
ECO_VIEWS_DONE := $(ECO_VIEWS_DIR)/views.done.$(ECO_VIEWS_HASH)

$(ECO_VIEWS_DONE): VIEWS_DIR      := $(ECO_VIEWS_DIR)
$(ECO_VIEWS_DONE): VIEWS_DATABASE := $(ECO_DIR)/$(DESIGN).odb
$(ECO_VIEWS_DONE): VIEWS_SPEF     := $(ECO_DIR)/$(DESIGN).spef
$(ECO_VIEWS_DONE): VIEWS_GDS      := $(ECO_DIR)/$(DESIGN).gds
$(ECO_VIEWS_DONE): | $(ECO_DONE)
	$(views_recipe)

.PHONY: eco-views
eco-views: $(ECO_VIEWS_DONE)
