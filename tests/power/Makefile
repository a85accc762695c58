# -----------------------------------------------------------------------------
# Makefile
# SRAM access counts of the workload test
# -----------------------------------------------------------------------------
ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
BUILD   ?= $(ROOT)/build/tests/power
TEST    ?= workload
SEED    ?= 1
THREADS ?= 4

# -----------------------------------------------------------------------------
# Sources
# -----------------------------------------------------------------------------
# RTL_DIR or RTL can point at an exported release to count its accesses.
RTL_DIR ?= $(ROOT)/rtl
RTL_FILES := \
	lielupe_pkg.sv \
	solve_program_pkg.sv \
	reset_sync.sv \
	clock_gate.sv \
	sram_256x128.sv \
	cfg_regs.sv \
	dmrs_in.sv \
	gold_seq.sv \
	ls_unit.sv \
	rb_buffer.sv \
	cov_unit.sv \
	tracker.sv \
	front_end.sv \
	isqrt_unit.sv \
	solve_regfile.sv \
	solve_lane.sv \
	solve_seq.sv \
	solve_field_round.sv \
	solve_record.sv \
	solve_engine.sv \
	weight_buffer.sv \
	pass_through.sv \
	lielupe_ce.sv
RTL ?= $(addprefix $(RTL_DIR)/,$(RTL_FILES))

MODELS := \
	$(ROOT)/tb/models/ICGx1_ASAP7_75t_R.sv \
	$(ROOT)/tb/models/fakeram_256x128.sv

BENCH := \
	$(ROOT)/tb/lielupe_ce_tb.sv \
	$(ROOT)/tests/power/access_count.sv

.PHONY: counts clean

# -----------------------------------------------------------------------------
# Run
# -----------------------------------------------------------------------------
# The bench opens tests/cases by a relative path, so it runs from the root.
counts: $(BUILD)/access_count
	cd $(ROOT) && $(BUILD)/access_count +verilator+seed+$(SEED) +test=$(TEST) +period_ns=1.017 \
		> $(BUILD)/$(TEST).log
	grep -q "^BENCH PASS" $(BUILD)/$(TEST).log
	grep "^ACCESS" $(BUILD)/$(TEST).log

# -----------------------------------------------------------------------------
# Build
# -----------------------------------------------------------------------------
$(BUILD)/access_count: $(RTL) $(MODELS) $(BENCH)
	mkdir -p $(BUILD)
	verilator --binary --timing --timescale 1ns/1ps -j $(THREADS) -O2 \
		-Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD \
		--x-initial unique --x-assign unique \
		--top-module access_count -Mdir $(BUILD) -o access_count \
		$(MODELS) $(RTL) $(BENCH)

clean:
	rm -rf $(BUILD)
