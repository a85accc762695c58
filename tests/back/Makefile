# -----------------------------------------------------------------------------
# Makefile
# Unit checks of the weight buffer, registers and pass-through
# -----------------------------------------------------------------------------
ROOT      := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
BUILD_DIR ?= $(ROOT)/build/tests/back
SEED      ?= 1

RTL := $(ROOT)/rtl/lielupe_pkg.sv \
       $(ROOT)/tb/models/fakeram_256x128.sv \
       $(ROOT)/tb/models/ICGx1_ASAP7_75t_R.sv \
       $(ROOT)/rtl/reset_sync.sv \
       $(ROOT)/rtl/clock_gate.sv \
       $(ROOT)/rtl/sram_256x128.sv \
       $(ROOT)/rtl/weight_buffer.sv \
       $(ROOT)/rtl/cfg_regs.sv \
       $(ROOT)/rtl/pass_through.sv

BENCH := $(ROOT)/tests/back/back_tb.sv

.PHONY: all lint sim sim-fail sim-strict

all: lint sim sim-fail

# -----------------------------------------------------------------------------
# Lint
# -----------------------------------------------------------------------------
# Unused parameters of the shared package are expected with these units alone.
lint:
	for top in weight_buffer cfg_regs pass_through; do \
	  verilator --lint-only -Wall -Wno-UNUSEDPARAM --top-module $$top $(RTL) || exit 1; \
	done

# -----------------------------------------------------------------------------
# Simulation
# -----------------------------------------------------------------------------
# Registers start from random values, and the first resets clear them.
$(BUILD_DIR)/back_tb: $(RTL) $(BENCH)
	mkdir -p $(BUILD_DIR)
	verilator --binary --timing --timescale 1ns/1ps -j 4 --x-assign unique --x-initial unique \
	  --top-module back_tb -Mdir $(BUILD_DIR)/obj -o ../back_tb \
	  $(RTL) $(BENCH) > $(BUILD_DIR)/build.log 2>&1

sim: $(BUILD_DIR)/back_tb
	$< +seed=$(SEED) +verilator+seed+$(SEED) +verilator+rand+reset+2 | tee $(BUILD_DIR)/sim.log
	grep -q "^back: 14 passed, 0 failed" $(BUILD_DIR)/sim.log

# One expected word is corrupted, and the bench must report it.
sim-fail: $(BUILD_DIR)/back_tb
	! $< +seed=$(SEED) +corrupt_word=401 > $(BUILD_DIR)/fail.log 2>&1
	grep -q "read of RB 100 word 1 accepted in cycle .* returned wrong data" $(BUILD_DIR)/fail.log

# Also checks the data of a read accepted at the last edge before a core
# reset. It fails while the SRAM wrapper clears its read-data enable in reset.
sim-strict: $(BUILD_DIR)/back_tb
	$< +seed=$(SEED) +strict_reset_reads | tee $(BUILD_DIR)/strict.log
	grep -q "^back: 14 passed, 0 failed" $(BUILD_DIR)/strict.log
