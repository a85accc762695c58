# -----------------------------------------------------------------------------
# Makefile
# Build, check and sign-off targets of the channel estimator
# -----------------------------------------------------------------------------
SHELL       := /bin/bash
.SHELLFLAGS := -euo pipefail -c
.DEFAULT_GOAL := check
.SECONDEXPANSION:

DESIGN     := lielupe_ce
BUILD_ROOT := build/$(DESIGN)

# The release's outline, or the wide derivative's from the same netlist.
# The release is held to release 1.3, whose scan enable meets its tree root
# and whose hold repair put buffers ahead of 29 port buffers, so its ports
# are held to buffers alone rather than to a port buffer of their own.
OUTLINE ?= release
ifeq ($(OUTLINE),release)
LEVEL            := $(DESIGN)
CONFIG           := signoff/$(DESIGN).toml
OUTLINE_SETTINGS :=
OUTLINE_ASPECT   := 1.0 1.3 long
OUTLINE_BAD      := tests/cases/floorplan_bad.def
PORT_BUFFER_RULE := buffers
else ifeq ($(OUTLINE),wide)
LEVEL            := $(DESIGN)-wide
CONFIG           := signoff/$(DESIGN)_wide.toml
OUTLINE_SETTINGS := flow/settings_wide.tcl
OUTLINE_ASPECT   := 1.28 1.30 width
OUTLINE_BAD      := tests/cases/outline_tall.def
PORT_BUFFER_RULE := own
else
$(error OUTLINE is $(OUTLINE), not release or wide)
endif
LAYOUT_ROOT := build/$(LEVEL)
RTL_FILES  := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# A stage is redone when the content of its inputs changes, never for a date.
# Its stamp is named by the sha256 of its input files, their names and any
# extra words (versions, options, the hash of the stage before).
content_hash = $(firstword $(shell { sha256sum $(1) 2> /dev/null; echo '$(2)'; } | sha256sum))

# -----------------------------------------------------------------------------
# Stages
# -----------------------------------------------------------------------------
SYNTH_DIR     := $(BUILD_ROOT)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/synth.v

# The fixed RTL of the ECO variants is a copy of rtl/ with the patch applied,
# shared by both outlines.
ECO_RTL_PATCH ?= eco/axi_reset_valid.patch
ECO_RTL_ROOT  := build/eco_rtl
ECO_DESIGN    := $(ECO_RTL_ROOT)/design.json
ECO_RTL_FILES := $(addprefix $(ECO_RTL_ROOT)/,$(RTL_FILES))
ECO_RTL_HASH  := $(call content_hash,$(ECO_RTL_PATCH) design.json $(RTL_FILES),)
ECO_RTL_DONE  := $(ECO_RTL_ROOT)/done.$(ECO_RTL_HASH)
ECO_SYNTH_DIR := $(ECO_RTL_ROOT)/synth

include tools/tools.mk
include tools/eco.mk
-include flow/flow.mk
-include flow/views.mk
-include flow/eco.mk

.PHONY: synth
synth: $(SYNTH_DONE)

# -----------------------------------------------------------------------------
# Fixed RTL of the ECO variants
# -----------------------------------------------------------------------------
# design.json of the copy names the copied files and keeps the bench, so the
# sign-off of an ECO variant tests and proves the fixed RTL.
$(ECO_RTL_DONE): $(ECO_RTL_PATCH) design.json $(RTL_FILES)
	rm -rf $(ECO_RTL_ROOT)
	mkdir -p $(ECO_RTL_ROOT)
	cp --parents $(RTL_FILES) $(ECO_RTL_ROOT)
	patch --no-backup-if-mismatch -p1 -d $(ECO_RTL_ROOT) < $(ECO_RTL_PATCH) > $(ECO_RTL_ROOT)/patch.log \
	  || { cat $(ECO_RTL_ROOT)/patch.log; echo "eco-rtl: $(ECO_RTL_PATCH) does not apply to rtl/"; exit 1; }
	python3 -c 'import json, sys; design = json.load(open("design.json")); design["files"] = ["$(ECO_RTL_ROOT)/" + name for name in design["files"]]; json.dump(design, open(sys.argv[1], "w"), indent=2)' $(ECO_DESIGN)
	@echo "eco-rtl: $(ECO_RTL_PATCH) applied to a copy of rtl/ in $(ECO_RTL_ROOT)"
	touch $@

.PHONY: eco-rtl
eco-rtl: $(ECO_RTL_DONE)

# -----------------------------------------------------------------------------
# Sign-off runs
# -----------------------------------------------------------------------------
SIGNOFF_JOBS   := 8
SIGNOFF_OUT    := build/signoff
ECO_CONFIG     := signoff/$(DESIGN)_eco.toml
BENCH_CHECKS   := lock,design,bench,mutants,coverage

# A whole run with SIGNOFF_RECORD=--record writes runs/signoff.csv, which the
# record check of later runs compares against.
SIGNOFF_RECORD ?=

.PHONY: signoff-bench
signoff-bench:
	signoff run $(CONFIG) -j $(SIGNOFF_JOBS) --only $(BENCH_CHECKS) --out $(SIGNOFF_OUT)/$(DESIGN).bench

# The fixed RTL of the ECO variants, with the same testbench
.PHONY: signoff-bench-eco
signoff-bench-eco: $(ECO_RTL_DONE)
	signoff run $(ECO_CONFIG) -j $(SIGNOFF_JOBS) --only $(BENCH_CHECKS) --out $(SIGNOFF_OUT)/$(DESIGN)-eco.bench

# AXI4-Lite port across a cfg_clk reset, on the fixed and the frozen RTL
.PHONY: axi-reset
axi-reset: $(ECO_RTL_DONE)
	$(MAKE) -C tests/axi_reset

.PHONY: sram-bench
sram-bench:
	$(MAKE) -C tests/sram BUILD_DIR=$(abspath $(BUILD_ROOT))/tests/sram all

.PHONY: signoff-early
signoff-early: $$(PLACED_DONE)
	@test -n "$(PLACED_DEF)" || { echo "early: no placed DEF, flow/flow.mk must set PLACED_DEF"; exit 1; }
	signoff run $(CONFIG) -j $(SIGNOFF_JOBS) --early $(PLACED_DEF) --out $(SIGNOFF_OUT)/$(LEVEL).early

.PHONY: signoff-synth-early
signoff-synth-early: $(SYNTH_DONE)
	signoff run $(CONFIG) -j $(SIGNOFF_JOBS) --early $(SYNTH_NETLIST) --out $(SIGNOFF_OUT)/$(LEVEL).synth_early

# -----------------------------------------------------------------------------
# Project checks beyond the sign-off command
# -----------------------------------------------------------------------------
# Each check first runs its failing case, which must fail, then the design.
CHECKS_DIR    ?= $(LAYOUT_ROOT)/checks
FINAL_NETLIST ?= $(FINAL_DIR)/$(DESIGN).v
FINAL_DEF     ?= $(FINAL_DIR)/$(DESIGN).def
VT_FROM       ?= $(FINAL_DEF)

# Scan shift through every chain of the final netlist
.PHONY: scan-shift-fault
scan-shift-fault: $$(FINAL_DONE)
	mkdir -p $(CHECKS_DIR)
	@if python3 scripts/scan_shift.py $(FINAL_NETLIST) $(CHECKS_DIR)/scan_shift_fault --bypass 3 > $(CHECKS_DIR)/scan_shift_fault.log 2>&1; then \
	  echo "scan-shift: the chain with a bypassed flop passed"; exit 1; fi
	@grep -q '^scan_shift: chain  3 .* FAIL$$' $(CHECKS_DIR)/scan_shift_fault.log && grep -q '^scan_shift: 15 chains passed, 1 failed' $(CHECKS_DIR)/scan_shift_fault.log \
	  || { echo "scan-shift: the bypassed flop did not fail chain 3 alone"; exit 1; }
	@if python3 scripts/scan_shift.py tests/cases/scan_unbalanced.v $(CHECKS_DIR)/scan_unbalanced > $(CHECKS_DIR)/scan_unbalanced.log 2>&1; then \
	  echo "scan-shift: the bad case tests/cases/scan_unbalanced.v passed"; exit 1; fi
	@grep -q '^scan_shift: FAIL core_clk chains spread 20.0%' $(CHECKS_DIR)/scan_unbalanced.log \
	  || { echo "scan-shift: the bad case did not fail the balance"; exit 1; }
	@if python3 scripts/scan_shift.py $(FINAL_NETLIST) $(CHECKS_DIR)/scan_unstitched --unstitch 3 > $(CHECKS_DIR)/scan_unstitched.log 2>&1; then \
	  echo "scan-shift: the netlist with a flop cut out of chain 3 passed"; exit 1; fi
	@grep -q '^scan_shift: FAIL 1 scan flops neither stitched nor spare' $(CHECKS_DIR)/scan_unstitched.log \
	  || { echo "scan-shift: the flop cut out of chain 3 was not found off the chains"; exit 1; }
	@echo "scan-shift: the bypassed flop, the unbalanced chains and the unstitched flop failed as they must"

.PHONY: scan-shift
scan-shift: scan-shift-fault
	python3 scripts/scan_shift.py $(FINAL_NETLIST) $(CHECKS_DIR)/scan_shift

# Control outputs known after both resets, synthesized and final netlists
.PHONY: reset-x-fault
reset-x-fault: $(SYNTH_DONE)
	mkdir -p $(CHECKS_DIR)
	@for reset in core cfg; do \
	  if python3 scripts/gate_sim.py reset_x_tb tests/gate/reset_x_tb.sv $(SYNTH_NETLIST) $(CHECKS_DIR)/reset_x_no_$$reset +fault=$$reset > $(CHECKS_DIR)/reset_x_no_$$reset.log 2>&1; then \
	    echo "reset-x: the run without $${reset}_rst_n passed"; exit 1; fi; \
	  grep -q ' is x at cycle ' $(CHECKS_DIR)/reset_x_no_$$reset.log || { echo "reset-x: the run without $${reset}_rst_n showed no unknown output"; exit 1; }; \
	done
	@echo "reset-x: the runs without core_rst_n and without cfg_rst_n failed as they must"

.PHONY: reset-x-synth
reset-x-synth: reset-x-fault
	python3 scripts/gate_sim.py reset_x_tb tests/gate/reset_x_tb.sv $(SYNTH_NETLIST) $(CHECKS_DIR)/reset_x_synth

.PHONY: reset-x-final
reset-x-final: reset-x-fault $$(FINAL_DONE)
	python3 scripts/gate_sim.py reset_x_tb tests/gate/reset_x_tb.sv $(FINAL_NETLIST) $(CHECKS_DIR)/reset_x_final

# Pass-through latency of the final netlist
.PHONY: pt-latency-fault
pt-latency-fault: $$(FINAL_DONE)
	mkdir -p $(CHECKS_DIR)
	@if python3 scripts/gate_sim.py pt_latency_tb tests/gate/pt_latency_tb.sv $(FINAL_NETLIST) $(CHECKS_DIR)/pt_latency_fault --swap 'pt_out[0]' 'pt_out[1]' > $(CHECKS_DIR)/pt_latency_fault.log 2>&1; then \
	  echo "pt-latency: the netlist with pt_out[0] and pt_out[1] swapped passed"; exit 1; fi
	@grep -q '^pt_latency: .* [1-9][0-9]* misses' $(CHECKS_DIR)/pt_latency_fault.log || { echo "pt-latency: the swapped bits gave no miss"; exit 1; }
	@echo "pt-latency: the swapped bits failed as they must"

.PHONY: pt-latency
pt-latency: pt-latency-fault
	python3 scripts/gate_sim.py pt_latency_tb tests/gate/pt_latency_tb.sv $(FINAL_NETLIST) $(CHECKS_DIR)/pt_latency

# Vt mix and TT leakage; VT_FROM may name another stage's DEF, netlist or database
.PHONY: vt-report-fault
vt-report-fault:
	mkdir -p $(CHECKS_DIR)
	@if VT_DESIGN=tests/cases/vt_mix_bad.v VT_TOP=vt_mix_bad VT_OUTPUT=$(abspath $(CHECKS_DIR))/vt_fault \
	  $(PNR) scripts/vt_report.tcl > $(CHECKS_DIR)/vt_report_fault.log 2>&1; then \
	  echo "vt-report: the bad case tests/cases/vt_mix_bad.v passed"; exit 1; fi
	@grep -q '^vt_report: FAIL slvt' $(CHECKS_DIR)/vt_report_fault.log && grep -q '^vt_report: FAIL rvt' $(CHECKS_DIR)/vt_report_fault.log \
	  || { echo "vt-report: the bad case did not fail both limits"; exit 1; }
	@echo "vt-report: the bad case failed both limits as it must"

.PHONY: vt-report
vt-report: vt-report-fault $$(FINAL_DONE)
	VT_DESIGN=$(VT_FROM) VT_OUTPUT=$(abspath $(CHECKS_DIR))/vt VT_SDC=constraints/func.sdc \
	  $(PNR) scripts/vt_report.tcl > $(CHECKS_DIR)/vt_report.log 2>&1 || { grep '^vt_report' $(CHECKS_DIR)/vt_report.log; exit 1; }
	@grep '^vt_report' $(CHECKS_DIR)/vt_report.log

# Outline, aspect and utilization of the final DEF, against the outline's settings
OUTLINE_ENV = OUTLINE_SETTINGS=$(OUTLINE_SETTINGS) OUTLINE_ASPECT="$(OUTLINE_ASPECT)"

.PHONY: outline-final-fault
outline-final-fault:
	mkdir -p $(CHECKS_DIR)
	@if $(OUTLINE_ENV) OUTLINE_DEF=$(OUTLINE_BAD) openroad -exit -no_init scripts/outline_report.tcl > $(CHECKS_DIR)/outline_fault.log 2>&1; then \
	  echo "outline-final: the bad case $(OUTLINE_BAD) passed"; exit 1; fi
	@grep -q '^outline_report: FAIL aspect' $(CHECKS_DIR)/outline_fault.log || { echo "outline-final: the bad case did not fail the aspect"; exit 1; }
	@echo "outline-final: the bad case failed the aspect as it must"

.PHONY: outline-final
outline-final: outline-final-fault $$(FINAL_DONE)
	$(OUTLINE_ENV) OUTLINE_DEF=$(FINAL_DEF) openroad -exit -no_init scripts/outline_report.tcl > $(CHECKS_DIR)/outline.log 2>&1 \
	  || { grep '^outline_report' $(CHECKS_DIR)/outline.log; exit 1; }
	@grep '^outline_report' $(CHECKS_DIR)/outline.log

# Spare cells and register coverage of the final DEF
.PHONY: spare-report-fault
spare-report-fault: $$(FINAL_DONE)
	mkdir -p $(CHECKS_DIR)
	@if $(OUTLINE_ENV) PLATFORM_DIR=$(PLATFORM_DIR) python3 scripts/spare_report.py $(FINAL_DEF) --plant $(CHECKS_DIR)/spare_fault > $(CHECKS_DIR)/spare_fault.log 2>&1; then \
	  echo "spare-report: the DEF with planted faults passed"; exit 1; fi
	@for item in cells clusters tie open vt coverage; do \
	  grep -q "^spare_report: FAIL $$item " $(CHECKS_DIR)/spare_fault.log || { echo "spare-report: the planted faults did not fail $$item"; exit 1; }; done
	@if $(OUTLINE_ENV) PLATFORM_DIR=$(PLATFORM_DIR) python3 scripts/spare_report.py tests/cases/spares_small.def > $(CHECKS_DIR)/spare_small.log 2>&1; then \
	  echo "spare-report: the bad case tests/cases/spares_small.def passed"; exit 1; fi
	@grep -q '^spare_report: FAIL area ' $(CHECKS_DIR)/spare_small.log || { echo "spare-report: the bad case did not fail the area"; exit 1; }
	@rm -f $(CHECKS_DIR)/spare_fault/spares_planted.def
	@echo "spare-report: the planted faults and the small case failed as they must"

.PHONY: spare-report
spare-report: spare-report-fault
	$(OUTLINE_ENV) PLATFORM_DIR=$(PLATFORM_DIR) python3 scripts/spare_report.py $(FINAL_DEF)

# Every signal port on its own port buffer, from detailed placement on
PORT_BUFFER_STAGES := place_detail cts route_global route_detail eco vt_recovery
PORT_BUFFER_BAD    := tests/cases/port_timing_buffer.def

.PHONY: port-buffers-fault
port-buffers-fault:
	mkdir -p $(CHECKS_DIR)
	@if python3 scripts/port_buffers.py --rule own $(PORT_BUFFER_BAD) > $(CHECKS_DIR)/port_buffers_fault.log 2>&1; then \
	  echo "port-buffers: the bad case $(PORT_BUFFER_BAD) passed the own rule"; exit 1; fi
	@grep -q '^port_buffers: FAIL .* 2 failed, ' $(CHECKS_DIR)/port_buffers_fault.log \
	  && grep -q '^port_buffers:   eq_req_addr\[0\] input meets buffer rebuffer1040 .* with no port buffer behind it$$' $(CHECKS_DIR)/port_buffers_fault.log \
	  || { echo "port-buffers: the bad case did not fail eq_req_addr[0] on its timing buffer"; exit 1; }
	@if python3 scripts/port_buffers.py --rule buffers $(PORT_BUFFER_BAD) > $(CHECKS_DIR)/port_buffers_logic.log 2>&1; then \
	  echo "port-buffers: the bad case $(PORT_BUFFER_BAD) passed the buffers rule"; exit 1; fi
	@grep -q '^port_buffers: FAIL .* 1 failed, ' $(CHECKS_DIR)/port_buffers_logic.log \
	  && grep -q '^port_buffers:   eq_req_valid input meets logic ' $(CHECKS_DIR)/port_buffers_logic.log \
	  || { echo "port-buffers: the bad case did not fail eq_req_valid alone on logic"; exit 1; }
	@echo "port-buffers: the timing buffer and the port on logic failed as they must"

.PHONY: port-buffers
port-buffers: port-buffers-fault $$(FINAL_DONE)
	python3 scripts/port_buffers.py --rule $(PORT_BUFFER_RULE) $(foreach stage,$(PORT_BUFFER_STAGES),$(LAYOUT_DIR)/$(stage).def) $(FINAL_DEF)

# Release 1.3's final DEF and GDS, unchanged by the derivative's flow
RELEASE_CHECKSUMS := signoff/release_1_3.checksums
FINAL_GDS         ?= $(FINAL_DIR)/$(DESIGN).gds
release_checksum   = $$(awk '$$1 == "$(1)" {print $$2}' $(RELEASE_CHECKSUMS))

.PHONY: release-checksum-fault
release-checksum-fault: $$(FINAL_DONE)
	mkdir -p $(CHECKS_DIR)
	@sed '0,/^DIEAREA/s/^DIEAREA ( 0 0 )/DIEAREA ( 0 1 )/' $(FINAL_DEF) > $(CHECKS_DIR)/release_moved.def
	@if test "$$(sha256sum < $(CHECKS_DIR)/release_moved.def | cut -d ' ' -f 1)" = "$(call release_checksum,def)"; then \
	  echo "release-checksum: the DEF with its die moved by 1 nm kept the checksum"; exit 1; fi
	@head -c 1000000 $(FINAL_GDS) > $(CHECKS_DIR)/release_cut.gds
	@if python3 scripts/gds_digest.py $(CHECKS_DIR)/release_cut.gds --expect $(call release_checksum,gds) > $(CHECKS_DIR)/release_cut.log 2>&1; then \
	  echo "release-checksum: the GDS cut after 1 MB passed"; exit 1; fi
	@grep -q '^gds_digest: FAIL .* stream ends inside' $(CHECKS_DIR)/release_cut.log || { echo "release-checksum: the cut GDS failed without its reason"; exit 1; }
	@rm -f $(CHECKS_DIR)/release_moved.def $(CHECKS_DIR)/release_cut.gds
	@echo "release-checksum: the moved DEF and the cut GDS failed as they must"

.PHONY: release-checksum
release-checksum: release-checksum-fault
	@test -n "$(call release_checksum,def)" -a -n "$(call release_checksum,gds)" || { echo "release-checksum: $(RELEASE_CHECKSUMS) holds no def or gds line"; exit 1; }
	@test "$$(sha256sum < $(FINAL_DEF) | cut -d ' ' -f 1)" = "$(call release_checksum,def)" \
	  || { echo "release-checksum: FAIL $(FINAL_DEF) is not the DEF of release 1.3"; exit 1; }
	python3 scripts/gds_digest.py $(FINAL_GDS) --expect $(call release_checksum,gds)
	@echo "release-checksum: $(FINAL_DEF) and its GDS are those of release 1.3"

# ECO variant, from the netlist that the ECO stage writes
ECO_NETLIST           ?= $(ECO_DIR)/$(DESIGN).v
ECO_REHEARSAL_NETLIST := $(ECO_REHEARSAL_DIR)/$(DESIGN).v
ECO_CHECKS_DIR        ?= $(CHECKS_DIR)/eco
ECO_SCAN_CASES        := $(ECO_CHECKS_DIR)/scan_cases

# Scan shift through the chains of the ECO netlist, with the patch's forks.
# The bad cases are cut from the rehearsal's netlist, whose clone forks a
# chain, because the fix of the response valids touches no flop.
.PHONY: scan-shift-eco-fault
scan-shift-eco-fault: $$(ECO_REHEARSAL_DONE)
	mkdir -p $(ECO_CHECKS_DIR)
	python3 tests/cases/eco_scan_faults.py $(ECO_REHEARSAL_NETLIST) $(ECO_REHEARSAL_PATCH) $(ECO_SCAN_CASES)
	@for case in spare_on_chain unnamed_fork replaced_drives; do \
	  if python3 scripts/scan_shift.py $(ECO_SCAN_CASES)/$$case.v $(ECO_CHECKS_DIR)/scan_$$case --patch $(ECO_REHEARSAL_PATCH) --trace-only \
	    > $(ECO_CHECKS_DIR)/scan_$$case.log 2>&1; then \
	    echo "scan-shift-eco: the bad case $$case passed"; exit 1; fi; \
	done
	@grep -q '^scan_shift: FAIL spare flops on the chains that the patch does not name: ' $(ECO_CHECKS_DIR)/scan_spare_on_chain.log \
	  || { echo "scan-shift-eco: the unused spare flop on a chain was not found"; exit 1; }
	@grep -q '^scan_shift: FAIL chain [ 0-9]* forks after [0-9]* flops to .*, a fork that no patch names$$' $(ECO_CHECKS_DIR)/scan_unnamed_fork.log \
	  || { echo "scan-shift-eco: the fork that the patch does not name was not found"; exit 1; }
	@grep -q '^scan_shift: FAIL replaced flop .* still drives the scan input of ' $(ECO_CHECKS_DIR)/scan_replaced_drives.log \
	  || { echo "scan-shift-eco: the replaced flop on a scan input was not found"; exit 1; }
	@rm -f $(ECO_SCAN_CASES)/*.v
	@echo "scan-shift-eco: the unused spare on a chain, the unnamed fork and the replaced flop on a chain failed as they must"

.PHONY: scan-shift-eco
scan-shift-eco: scan-shift-eco-fault $$(ECO_DONE)
	python3 scripts/scan_shift.py $(ECO_NETLIST) $(ECO_CHECKS_DIR)/scan_shift --patch $(ECO_PATCH)

# Control outputs known after both resets, ECO netlist
.PHONY: reset-x-eco-fault
reset-x-eco-fault: $$(ECO_DONE)
	mkdir -p $(ECO_CHECKS_DIR)
	@for reset in core cfg; do \
	  if python3 scripts/gate_sim.py reset_x_tb tests/gate/reset_x_tb.sv $(ECO_NETLIST) $(ECO_CHECKS_DIR)/reset_x_no_$$reset +fault=$$reset > $(ECO_CHECKS_DIR)/reset_x_no_$$reset.log 2>&1; then \
	    echo "reset-x-eco: the run without $${reset}_rst_n passed"; exit 1; fi; \
	  grep -q ' is x at cycle ' $(ECO_CHECKS_DIR)/reset_x_no_$$reset.log || { echo "reset-x-eco: the run without $${reset}_rst_n showed no unknown output"; exit 1; }; \
	done
	@echo "reset-x-eco: the runs without core_rst_n and without cfg_rst_n failed as they must"

.PHONY: reset-x-eco
reset-x-eco: reset-x-eco-fault
	python3 scripts/gate_sim.py reset_x_tb tests/gate/reset_x_tb.sv $(ECO_NETLIST) $(ECO_CHECKS_DIR)/reset_x

# Pass-through latency of the ECO netlist
.PHONY: pt-latency-eco-fault
pt-latency-eco-fault: $$(ECO_DONE)
	mkdir -p $(ECO_CHECKS_DIR)
	@if python3 scripts/gate_sim.py pt_latency_tb tests/gate/pt_latency_tb.sv $(ECO_NETLIST) $(ECO_CHECKS_DIR)/pt_latency_fault --swap 'pt_out[0]' 'pt_out[1]' > $(ECO_CHECKS_DIR)/pt_latency_fault.log 2>&1; then \
	  echo "pt-latency-eco: the netlist with pt_out[0] and pt_out[1] swapped passed"; exit 1; fi
	@grep -q '^pt_latency: .* [1-9][0-9]* misses' $(ECO_CHECKS_DIR)/pt_latency_fault.log || { echo "pt-latency-eco: the swapped bits gave no miss"; exit 1; }
	@rm -f $(ECO_CHECKS_DIR)/pt_latency_fault/planted.v
	@echo "pt-latency-eco: the swapped bits failed as they must"

.PHONY: pt-latency-eco
pt-latency-eco: pt-latency-eco-fault
	python3 scripts/gate_sim.py pt_latency_tb tests/gate/pt_latency_tb.sv $(ECO_NETLIST) $(ECO_CHECKS_DIR)/pt_latency

ECO_PROJECT_CHECKS := equiv-eco scan-shift-eco reset-x-eco pt-latency-eco

# The derivative shares the synthesized netlist, whose reset check the release runs.
ifeq ($(OUTLINE),release)
PROJECT_CHECKS  := release-checksum scan-shift reset-x-synth reset-x-final pt-latency vt-report outline-final clock-report \
                   spare-report port-buffers eco-patch-fault $(ECO_PROJECT_CHECKS)
else
PROJECT_CHECKS  := floorplan-check scan-shift reset-x-final pt-latency vt-report outline-final clock-report spare-report \
                   port-buffers eco-patch-fault $(ECO_PROJECT_CHECKS)
endif
SIGNOFF_SCRIPTS := project-checks

.PHONY: project-checks
project-checks:
	@passed=0; failed=0; \
	for step in $(PROJECT_CHECKS); do \
	  echo "project-checks: $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "project-checks: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# -----------------------------------------------------------------------------
# Continuous integration
# -----------------------------------------------------------------------------
# The layout stages, PLACED_DONE, PLACED_DEF and PLACED_NETLIST and the
# floorplan check come from flow/flow.mk; without it the check cannot run.
.PHONY: flow-present
flow-present:
	@test -f flow/flow.mk || { echo "check: flow/flow.mk is missing, so the layout stages cannot run"; exit 1; }
	@test -n "$(PLACED_DONE)" || { echo "check: flow/flow.mk sets no PLACED_DONE"; exit 1; }

CHECK_STEPS = tools-check signoff-bench signoff-bench-eco axi-reset sram-bench synth flow-present $(PLACED_DONE) equiv-placed signoff-early floorplan-check check-wide

# The wide derivative from the same netlist, placed and held to its floorplan
.PHONY: check-wide
check-wide:
	$(MAKE) --no-print-directory OUTLINE=wide place_detail
	$(MAKE) --no-print-directory OUTLINE=wide floorplan-check

.PHONY: check
check:
	@passed=0; \
	for step in $(CHECK_STEPS); do \
	  echo "check: $$step"; \
	  $(MAKE) --no-print-directory $$step || { echo "check: $$passed passed, 1 failed"; exit 1; }; \
	  passed=$$((passed + 1)); \
	done; \
	echo "check: $$passed passed, 0 failed"

# -----------------------------------------------------------------------------
# Full sign-off, outside continuous integration
# -----------------------------------------------------------------------------
# The project's own sign-off scripts add their targets to SIGNOFF_SCRIPTS.
# The release is built and signed off first, then its ECO variant of
# eco/axi_reset_valid.eco, then the wide derivative from the same netlist and
# its ECO variant of eco/wide_axi_reset_valid.eco. The sign-off runs go one
# after the other, because two side by side outgrew the machine's 47 GB and
# the kernel stopped the second.
WIDE_CONFIG     := signoff/$(DESIGN)_wide.toml
WIDE_ECO_CONFIG := signoff/$(DESIGN)_wide_eco.toml

.PHONY: signoff
signoff: tools-check
	$(MAKE) OUTLINE=release synth
	$(MAKE) OUTLINE=release flow-present
	$(MAKE) OUTLINE=release final
	$(MAKE) OUTLINE=release release-checksum
	$(MAKE) OUTLINE=release views
	$(MAKE) OUTLINE=release equiv-synth
	$(MAKE) OUTLINE=release eco-synth
	$(MAKE) OUTLINE=release metal-eco
	$(MAKE) OUTLINE=release eco-views
	$(MAKE) OUTLINE=wide final
	$(MAKE) OUTLINE=wide views
	$(MAKE) OUTLINE=wide metal-eco
	$(MAKE) OUTLINE=wide eco-views
	@mkdir -p $(SIGNOFF_OUT)
	@status=0; \
	signoff run signoff/$(DESIGN).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) || status=1; \
	signoff run $(ECO_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) || status=1; \
	signoff run $(WIDE_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) || status=1; \
	signoff run $(WIDE_ECO_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) || status=1; \
	for outline in release wide; do \
	  for script in $(SIGNOFF_SCRIPTS); do \
	    $(MAKE) --no-print-directory OUTLINE=$$outline $$script || status=1; \
	  done; \
	done; \
	exit $$status

.PHONY: clean
clean:
	rm -rf $(BUILD_ROOT) $(SIGNOFF_OUT)
