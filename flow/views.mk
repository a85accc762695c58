# -----------------------------------------------------------------------------
# views.mk
# Hand-off views built from the final layout
# -----------------------------------------------------------------------------

# -----------------------------------------------------------------------------
# Settings
# -----------------------------------------------------------------------------
VIEWS_DIR      ?= $(LAYOUT_ROOT)/views
VIEWS_THREADS  ?= 4
VIEWS_DATABASE := $(LAYOUT_DIR)/final.odb
VIEWS_SPEF     := $(LAYOUT_DIR)/vt_recovery.spef
VIEWS_GDS      := $(FINAL_DIR)/$(DESIGN).gds
VIEWS_RUN_DIR   = $(abspath $(VIEWS_DIR))/run

VIEWS_CORNERS  := slow typical fast
VIEWS_MODES    := func shift

VIEWS_ENV = PLATFORM_DIR=$(PLATFORM_DIR) \
            RESULTS_DIR=$(abspath $(LAYOUT_DIR)) \
            REPORTS_DIR=$(VIEWS_RUN_DIR) \
            THREADS=$(VIEWS_THREADS) \
            SDC_FILE=$(abspath constraints/func.sdc) \
            SHIFT_SDC_FILE=$(abspath constraints/shift.sdc) \
            VIEW_DATABASE=$(abspath $(VIEWS_DATABASE)) \
            VIEW_SPEF=$(abspath $(VIEWS_SPEF)) \
            VIEWS_DIR=$(abspath $(VIEWS_DIR)) \
            OUTLINE_SETTINGS=$(if $(OUTLINE_SETTINGS),$(abspath $(OUTLINE_SETTINGS)))

# -----------------------------------------------------------------------------
# Views stage
# -----------------------------------------------------------------------------
# Like a layout stage, the stamp is named by the hash of the scripts, the
# common layout files and the final stage's stamp.
VIEWS_INPUTS := flow/views.mk flow/views.tcl $(LAYOUT_COMMON)
VIEWS_HASH   := $(call content_hash,$(VIEWS_INPUTS),$(notdir $(FINAL_DONE)) $(PNR_VERSION) $(VIEWS_THREADS))
VIEWS_DONE   := $(VIEWS_DIR)/views.done.$(VIEWS_HASH)

# The LEF, Liberty and SDC views are kept in views/, so their stamp lines of
# the place-and-route tool come out after the sessions.
# One session of flow/views.tcl: its settings, then the name of its log
view_session = $(VIEWS_ENV) $(1) $(PNR) flow/views.tcl > $(VIEWS_RUN_DIR)/$(2).log 2>&1 || { tail -20 $(VIEWS_RUN_DIR)/$(2).log; echo "views: $(2) failed, see $(VIEWS_RUN_DIR)/$(2).log"; exit 1; }; grep -h '^views:' $(VIEWS_RUN_DIR)/$(2).log

# The recipe reads its folder, database, parasitics and GDS from the
# variables above, which the ECO variant's views set for their own target.
define views_recipe
	@test -n "$(FINAL_DONE)" || { echo "views: flow/flow.mk sets no FINAL_DONE, so there is no final layout"; exit 1; }
	@test -n "$(PNR)" || { echo "views: PNR, the place-and-route command that runs one Tcl script and exits, is not set"; exit 1; }
	rm -f $(VIEWS_DIR)/views.done.* $(VIEWS_DIR)/$(DESIGN)* $(VIEWS_DIR)/SHA256SUMS
	mkdir -p $(VIEWS_DIR) $(VIEWS_RUN_DIR)
	@start=$$SECONDS; \
	cp $(VIEWS_GDS) $(VIEWS_DIR)/$(DESIGN).gds; \
	$(call view_session,VIEW=abstract,abstract); \
	$(call view_session,VIEW=netlist,netlist); \
	for corner in $(VIEWS_CORNERS); do \
	  $(call view_session,VIEW=liberty VIEW_MODE=func VIEW_CORNER=$$corner,liberty_func_$$corner); \
	done; \
	$(call view_session,VIEW=liberty VIEW_MODE=shift VIEW_CORNER=slow,liberty_shift_slow); \
	for corner in $(VIEWS_CORNERS); do \
	  $(call view_session,VIEW=spef VIEW_CORNER=$$corner,spef_$$corner); \
	done; \
	for mode in $(VIEWS_MODES); do \
	  $(call view_session,VIEW=sdc VIEW_MODE=$$mode,sdc_$$mode); \
	done; \
	cd $(VIEWS_DIR) && sed -i '/generated-by: /d' $(DESIGN).lef $(DESIGN)_*.lib $(DESIGN)_*.sdc; \
	sha256sum $(DESIGN).gds $(DESIGN).lef $(DESIGN)*.lib $(DESIGN)*.v $(DESIGN)*.spef $(DESIGN)*.sdc > SHA256SUMS; \
	echo "views: $(VIEWS_DIR) written in $$((SECONDS - start)) s"
	touch $@
endef

$(VIEWS_DONE): | $(FINAL_DONE)
	$(views_recipe)

# -----------------------------------------------------------------------------
# Spare cell map
# -----------------------------------------------------------------------------
# The views stage empties the folder first, so the map is written after it.
SPARE_MAP := $(VIEWS_DIR)/$(DESIGN)_spares.csv

.PHONY: spare-map
spare-map: $(VIEWS_DONE)
	python3 scripts/spare_map.py $(FINAL_DIR)/$(DESIGN).def $(SPARE_MAP)

.PHONY: views
views: $(VIEWS_DONE) spare-map

# -----------------------------------------------------------------------------
# Measured tables of the integration notes
# -----------------------------------------------------------------------------
# Every figure of the notes' measured tables comes from the views, the final
# layout or the sign-off run's report, one corner a session where timing is
# involved. INTEGRATION_SIGNOFF names the output folder of that run.
INTEGRATION_DIR     ?= $(LAYOUT_ROOT)/integration
INTEGRATION_SIGNOFF ?= $(SIGNOFF_OUT)/$(LEVEL)
INTEGRATION_TABLES  := $(INTEGRATION_DIR)/tables.txt
INTEGRATION_CORNERS := slow typical fast

INTEGRATION_ENV = PLATFORM_DIR=$(PLATFORM_DIR) \
                  RESULTS_DIR=$(abspath $(LAYOUT_DIR)) \
                  REPORTS_DIR=$(abspath $(INTEGRATION_DIR)) \
                  THREADS=$(VIEWS_THREADS) \
                  SDC_FILE=$(abspath constraints/func.sdc) \
                  VIEWS_DIR=$(abspath $(VIEWS_DIR)) \
                  OUTLINE_SETTINGS=$(if $(OUTLINE_SETTINGS),$(abspath $(OUTLINE_SETTINGS)))

# One session: its command, the name of its log and the prefix of its lines
integration_session = $(1) > $(INTEGRATION_DIR)/$(2).log 2>&1 \
  || { tail -5 $(INTEGRATION_DIR)/$(2).log; echo "integration-tables: $(2) failed, see $(INTEGRATION_DIR)/$(2).log"; status=1; }; \
  grep -h '^$(3):' $(INTEGRATION_DIR)/$(2).log >> $(INTEGRATION_TABLES) || true

.PHONY: integration-tables
integration-tables: $(VIEWS_DONE)
	rm -rf $(INTEGRATION_DIR)
	mkdir -p $(INTEGRATION_DIR)
	@status=0; \
	$(call integration_session,python3 scripts/abstract_pins.py $(VIEWS_DIR)/$(DESIGN).lef,abstract,abstract_pins); \
	for corner in $(INTEGRATION_CORNERS); do \
	  $(call integration_session,$(INTEGRATION_ENV) CLOCK_CORNER=$$corner CLOCK_DATABASE=$(abspath $(VIEWS_DATABASE)) CLOCK_SPEF=$(abspath $(VIEWS_SPEF)) $(PNR) scripts/integration_tables.tcl,clock_$$corner,integration_tables); \
	  $(call integration_session,$(INTEGRATION_ENV) PORT_CORNER=$$corner PORT_DESIGN=$(abspath $(VIEWS_DATABASE)) PORT_SPEF=$(abspath $(VIEWS_SPEF)) $(PNR) scripts/port_slack.tcl,port_database_$$corner,port_slack); \
	  $(call integration_session,$(INTEGRATION_ENV) PORT_CORNER=$$corner PORT_DESIGN=$(abspath $(FINAL_DIR))/$(DESIGN).def PORT_SPEF=$(abspath $(VIEWS_SPEF)) openroad -no_init -no_splash -exit scripts/port_slack.tcl,port_def_$$corner,port_slack); \
	done; \
	for model in func_ss:slow func_tt:typical func_ff:fast shift_ss:slow; do \
	  $(call integration_session,MODEL_SOURCE=$(abspath $(VIEWS_DIR))/$(DESIGN)_$${model%%:*}.lib MODEL_CORNER=$${model##*:} MODEL_NETLIST=$(abspath $(VIEWS_DIR))/$(DESIGN).v MODEL_WORK=$(abspath $(INTEGRATION_DIR)) sta -no_init -no_splash -exit scripts/model_pins.tcl,model_$${model%%:*},model_pins); \
	done; \
	for corner in slow fast; do \
	  $(call integration_session,$(INTEGRATION_ENV) MODEL_SOURCE=$(abspath $(FINAL_DIR))/$(DESIGN).def MODEL_SPEF=$(abspath $(VIEWS_SPEF)) MODEL_CORNER=$$corner openroad -no_init -no_splash -exit scripts/model_pins.tcl,model_def_$$corner,model_pins); \
	done; \
	$(call integration_session,python3 scripts/model_gap.py $(INTEGRATION_TABLES),model_gap,model_gap); \
	$(call integration_session,python3 scripts/signoff_figures.py $(INTEGRATION_SIGNOFF),signoff,signoff_figures); \
	cat $(INTEGRATION_TABLES); \
	test $$status -eq 0 && echo "integration-tables: $(INTEGRATION_TABLES) written"
