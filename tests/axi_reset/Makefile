# -----------------------------------------------------------------------------
# Makefile
# AXI4-Lite port of the block across a port reset
# -----------------------------------------------------------------------------
ROOT       := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
BUILD_ROOT ?= $(ROOT)/build/tests/axi_reset
GATE_SIM   ?= $(ROOT)/tools/gate_sim.sh
SIM        ?= hook
THREADS    ?= 4

MAKEFLAGS += --no-print-directory

MODELS := $(ROOT)/tb/models/ICGx1_ASAP7_75t_R.sv \
          $(ROOT)/tb/models/fakeram_256x128.sv

BENCH := $(ROOT)/tests/axi_reset/axi_reset_monitor.sv \
         $(ROOT)/tests/axi_reset/axi_reset_stand_in.sv \
         $(ROOT)/tests/axi_reset/axi_reset_tb.sv

CASES := case-clean case-pending case-stream

.PHONY: all soundness cases stand-in-clean stand-in-pending frozen-pending late-handshake \
        $(CASES) FORCE

all: soundness cases

# -----------------------------------------------------------------------------
# Designs
# -----------------------------------------------------------------------------
# DESIGN is a design description, absolute or under the repository root. The
# default is the fixed RTL of the ECO, and the frozen RTL serves the
# soundness step. Each design has a build folder of its own.
FIXED_DESIGN  := $(ROOT)/build/eco_rtl/design.json
FROZEN_DESIGN := $(ROOT)/design.json
DESIGN        ?= build/eco_rtl/design.json
DESIGN_FILE   := $(abspath $(if $(filter /%,$(DESIGN)),$(DESIGN),$(ROOT)/$(DESIGN)))

design_name = $(if $(filter $(FROZEN_DESIGN),$(1)),frozen,$(notdir $(patsubst %/,%,$(dir $(1)))))
design_file = $(if $(filter frozen,$(1)),$(FROZEN_DESIGN),$(DESIGN_FILE))
design_rtl  = $(addprefix $(ROOT)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(wildcard $(1)) 2> /dev/null))

DESIGN_NAME := $(call design_name,$(DESIGN_FILE))

# The fixed RTL is rebuilt from the patch whenever the patch or rtl/ changes
ifeq ($(DESIGN_FILE),$(FIXED_DESIGN))
$(FIXED_DESIGN): FORCE
	@mkdir -p $(BUILD_ROOT)
	@$(MAKE) -C $(ROOT) eco-rtl > $(BUILD_ROOT)/eco_rtl.log 2>&1 \
	  || { cat $(BUILD_ROOT)/eco_rtl.log; echo "axi_reset: make eco-rtl failed"; exit 1; }
	@echo "axi_reset: fixed RTL $(patsubst $(ROOT)/%,%,$@) is up to date"
endif

# -----------------------------------------------------------------------------
# Simulator
# -----------------------------------------------------------------------------
# SIM=hook runs the project's four-state simulator from unknown values,
# SIM=verilator runs Verilator from random register values.
.SECONDEXPANSION:

$(BUILD_ROOT)/%/files.f: $$(call design_file,$$*) $$(call design_rtl,$$(call design_file,$$*)) $(MODELS) $(BENCH)
	@test -f $< || { echo "axi_reset: no design description $<"; exit 1; }
	@mkdir -p $(dir $@)
	@printf '%s\n' $(MODELS) $(call design_rtl,$<) $(BENCH) > $@
	@echo "axi_reset: file list of $* ($(patsubst $(ROOT)/%,%,$<)) in $(patsubst $(ROOT)/%,%,$@)"

.PRECIOUS: $(BUILD_ROOT)/%/files.f $(BUILD_ROOT)/%/verilator/axi_reset_tb

$(BUILD_ROOT)/%/verilator/axi_reset_tb: $(BUILD_ROOT)/%/files.f
	@mkdir -p $(dir $@)
	@verilator --binary --timing --timescale 1ns/1ps -j $(THREADS) --assert \
	  -Wno-fatal -Wno-lint -Wno-style --top-module axi_reset_tb \
	  -Mdir $(dir $@)obj -o ../axi_reset_tb -f $< \
	  > $(dir $@)build.log 2>&1 || { tail -20 $(dir $@)build.log; echo "axi_reset: Verilator build of $* failed"; exit 1; }
	@echo "axi_reset: Verilator model of $* in $(patsubst $(ROOT)/%,%,$@)"

ifeq ($(SIM),verilator)
run_input = $(BUILD_ROOT)/$(1)/verilator/axi_reset_tb
run       = $(call run_input,$(1)) +verilator+seed+1 +verilator+rand+reset+2
else ifeq ($(SIM),hook)
run_input = $(BUILD_ROOT)/$(1)/files.f
run       = $(GATE_SIM) axi_reset_tb $(call run_input,$(1))
else
$(error SIM is $(SIM), not hook or verilator)
endif

log_dir = $(BUILD_ROOT)/$(1)/$(SIM)

# -----------------------------------------------------------------------------
# Soundness
# -----------------------------------------------------------------------------
# Each run below must fail, and its log must hold the expected monitor lines.
# The stand-in slave resets synchronously at E, rvalid to 1, and keeps awready
# and wready high in reset.
STAND_IN_LOG := $(call log_dir,$(DESIGN_NAME))

soundness: stand-in-clean stand-in-pending frozen-pending late-handshake

stand-in-clean: $(call run_input,$(DESIGN_NAME))
	@mkdir -p $(STAND_IN_LOG)
	@! $(call run,$(DESIGN_NAME)) +case=clean +stand_in > $(STAND_IN_LOG)/stand_in_clean.log 2>&1 \
	  || { echo "axi_reset: the stand-in slave passed the clean case"; exit 1; }
	@grep -q "^FAIL axi_reset_monitor: reset 1: rvalid high while cfg_rst_n is low, at edges E+1 E+2 E+3 E+4$$" \
	  $(STAND_IN_LOG)/stand_in_clean.log \
	  || { echo "axi_reset: no rvalid line in $(STAND_IN_LOG)/stand_in_clean.log"; exit 1; }
	@grep -q "^FAIL axi_reset_monitor: reset 1: awready high from E+3 to R+2, at edges E+3 E+4 R+1 R+2$$" \
	  $(STAND_IN_LOG)/stand_in_clean.log \
	  || { echo "axi_reset: no awready line in $(STAND_IN_LOG)/stand_in_clean.log"; exit 1; }
	@echo "axi_reset: stand-in slave fails the clean case on rvalid from E+1 to R and awready from E+3 to R+2"

# The stand-in's rvalid leaves reset at 1, so it is high at R+1 with no read
# since R. The read offered after R is then accepted at R+2 and answered at
# R+3, where arready, the inverse of rvalid, is low.
stand-in-pending: $(call run_input,$(DESIGN_NAME))
	@mkdir -p $(STAND_IN_LOG)
	@! $(call run,$(DESIGN_NAME)) +case=pending +stand_in > $(STAND_IN_LOG)/stand_in_pending.log 2>&1 \
	  || { echo "axi_reset: the stand-in slave passed the pending case"; exit 1; }
	@grep -q "^FAIL axi_reset_monitor: reset 1: rvalid high after R with no read accepted since R, at edges R+1$$" \
	  $(STAND_IN_LOG)/stand_in_pending.log \
	  || { echo "axi_reset: no lost rvalid line in $(STAND_IN_LOG)/stand_in_pending.log"; exit 1; }
	@grep -q "^FAIL axi_reset_monitor: reset 1: arready not high at R+3, at edges R+3$$" \
	  $(STAND_IN_LOG)/stand_in_pending.log \
	  || { echo "axi_reset: no arready line in $(STAND_IN_LOG)/stand_in_pending.log"; exit 1; }
	@echo "axi_reset: stand-in slave fails the pending case on rvalid at R+1 and arready at R+3"

# The frozen RTL presents both pending responses at E+1 and E+2, and nothing
# else may fail.
FROZEN_LOG := $(call log_dir,frozen)

frozen-pending: $(call run_input,frozen)
	@mkdir -p $(FROZEN_LOG)
	@! $(call run,frozen) +case=pending > $(FROZEN_LOG)/frozen_pending.log 2>&1 \
	  || { echo "axi_reset: the frozen RTL passed the pending case"; exit 1; }
	@printf '%s\n' \
	  "FAIL axi_reset_monitor: reset 1: bvalid high while cfg_rst_n is low, at edges E+1 E+2" \
	  "FAIL axi_reset_monitor: reset 1: rvalid high while cfg_rst_n is low, at edges E+1 E+2" \
	  > $(FROZEN_LOG)/frozen_pending.expected
	@grep '^FAIL' $(FROZEN_LOG)/frozen_pending.log | diff $(FROZEN_LOG)/frozen_pending.expected - \
	  || { echo "axi_reset: the frozen RTL fails the pending case on other lines"; exit 1; }
	@echo "axi_reset: frozen RTL fails the pending case on bvalid and rvalid at E+1 E+2 alone"

# A late master that holds its valids up to E+3 meets the stand-in's readies
# there. Handshakes at E+1 and E+2 are allowed, and the master's valids are
# its premise, so neither may fail.
late-handshake: $(call run_input,$(DESIGN_NAME))
	@mkdir -p $(STAND_IN_LOG)
	@! $(call run,$(DESIGN_NAME)) +case=stream +hold_edges=4 +stand_in > $(STAND_IN_LOG)/stand_in_stream.log 2>&1 \
	  || { echo "axi_reset: the stand-in slave passed the stream case"; exit 1; }
	@grep -q "^FAIL axi_reset_monitor: reset 1: AW handshake from E+3 to R+2, at edges E+3$$" \
	  $(STAND_IN_LOG)/stand_in_stream.log \
	  || { echo "axi_reset: no AW handshake line in $(STAND_IN_LOG)/stand_in_stream.log"; exit 1; }
	@! grep -q "^FAIL axi_reset_monitor: .*(master)" $(STAND_IN_LOG)/stand_in_stream.log \
	  || { echo "axi_reset: the late master's valids were counted as faults"; exit 1; }
	@echo "axi_reset: stand-in slave fails the stream case on an AW handshake at E+3 alone"

# -----------------------------------------------------------------------------
# Cases
# -----------------------------------------------------------------------------
CASE_LOG := $(call log_dir,$(DESIGN_NAME))

cases: $(CASES)

case-clean:   RESETS := 1 reset
case-pending: RESETS := 1 reset
case-stream:  RESETS := 3 resets

$(CASES): case-%: $(call run_input,$(DESIGN_NAME))
	@mkdir -p $(CASE_LOG)
	@$(call run,$(DESIGN_NAME)) +case=$* > $(CASE_LOG)/$*.log 2>&1 \
	  || { grep -E '^(FAIL|FATAL)' $(CASE_LOG)/$*.log; echo "axi_reset: case $* failed on $(DESIGN_NAME), see $(CASE_LOG)/$*.log"; exit 1; }
	@! grep -q -E '^(FAIL|FATAL)' $(CASE_LOG)/$*.log \
	  || { echo "axi_reset: case $* printed failures, see $(CASE_LOG)/$*.log"; exit 1; }
	@grep -q "^axi_reset_monitor: PASS, $(RESETS), no fault of the slave$$" $(CASE_LOG)/$*.log \
	  || { echo "axi_reset: no monitor PASS line for $(RESETS) in $(CASE_LOG)/$*.log"; exit 1; }
	@grep -q "^axi_reset_tb: case $* PASSED$$" $(CASE_LOG)/$*.log \
	  || { echo "axi_reset: no PASSED line in $(CASE_LOG)/$*.log"; exit 1; }
	@echo "axi_reset: case $* passes on $(DESIGN_NAME), $(RESETS)"

FORCE:
