# -----------------------------------------------------------------------------
# Makefile
# Gated SRAM wrapper against the free-clock reference
# -----------------------------------------------------------------------------
ROOT      := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
BUILD_DIR ?= $(ROOT)/build/tests/sram
SEEDS     ?= 1 2 3
CYCLES    ?= 40000
THREADS   ?= 4

MODELS := $(ROOT)/tb/models/fakeram_256x128.sv \
          $(ROOT)/tb/models/ICGx1_ASAP7_75t_R.sv

RTL := $(ROOT)/rtl/clock_gate.sv \
       $(ROOT)/rtl/sram_256x128.sv

BENCH := $(ROOT)/tests/sram/sram_tb.sv

VERILATOR_FLAGS := --binary --timing --timescale 1ns/1ps -j $(THREADS) --assert \
                   --x-assign unique --x-initial unique --top-module sram_tb

.PHONY: all sim sim-fail

all: sim sim-fail

# -----------------------------------------------------------------------------
# Simulation
# -----------------------------------------------------------------------------
# Registers and both memories start from random values, and the first reset
# and the fill clear them.
$(BUILD_DIR)/sram_tb: $(MODELS) $(RTL) $(BENCH)
	mkdir -p $(BUILD_DIR)
	verilator $(VERILATOR_FLAGS) -Mdir $(BUILD_DIR)/obj -o ../sram_tb \
	  $(MODELS) $(RTL) $(BENCH) > $(BUILD_DIR)/build.log 2>&1

sim: $(BUILD_DIR)/sram_tb
	for seed in $(SEEDS); do \
	  $< +seed=$$seed +verilator+seed+$$seed +verilator+rand+reset+2 +cycles=$(CYCLES) \
	    > $(BUILD_DIR)/sim_$$seed.log 2>&1; \
	  status=$$?; \
	  grep "^sram:" $(BUILD_DIR)/sim_$$seed.log; \
	  test $$status -eq 0 || exit 1; \
	  grep -q "^sram: [0-9]* cycles, [0-9]* reads, [0-9]* writes, accesses equal, 0 mismatches" \
	    $(BUILD_DIR)/sim_$$seed.log || exit 1; \
	done

# -----------------------------------------------------------------------------
# Failure checks
# -----------------------------------------------------------------------------
# A write with write_load dropped breaks the stimulus contract, so the macro
# must write a stale word. The wrapper's own assertion fires in the same cycle
# and would end the run, so the error limit is raised to reach the bench check.
sim-fail: sim-fail-drop sim-fail-gate

.PHONY: sim-fail-drop sim-fail-gate

sim-fail-drop: $(BUILD_DIR)/sram_tb
	! $< +seed=1 +verilator+seed+1 +verilator+rand+reset+2 +cycles=4000 +drop_write=100 \
	  +verilator+error+limit+100 > $(BUILD_DIR)/fail_drop.log 2>&1
	grep -q "ERROR cycle .* gate_address=1: macro write of address .* with data .*, expected" \
	  $(BUILD_DIR)/fail_drop.log
	grep -q "ERROR cycle .* gate_address=0: macro write of address .* with data .*, expected" \
	  $(BUILD_DIR)/fail_drop.log

# The mutant wrapper opens the macro gate on ce instead of ce_q, so the macro
# clock leads the request by one cycle and accesses are lost.
$(BUILD_DIR)/mutant/sram_256x128.sv: $(ROOT)/rtl/sram_256x128.sv
	mkdir -p $(BUILD_DIR)/mutant
	sed 's/\.enable    (ce_q)/.enable    (ce)/' $< > $@
	test $$(diff $< $@ | grep -c '^>') -eq 1

$(BUILD_DIR)/mutant/sram_tb: $(MODELS) $(BUILD_DIR)/mutant/sram_256x128.sv $(BENCH)
	verilator $(VERILATOR_FLAGS) -Mdir $(BUILD_DIR)/mutant/obj -o ../sram_tb \
	  $(MODELS) $(ROOT)/rtl/clock_gate.sv $(BUILD_DIR)/mutant/sram_256x128.sv $(BENCH) \
	  > $(BUILD_DIR)/mutant/build.log 2>&1

sim-fail-gate: $(BUILD_DIR)/mutant/sram_tb
	! $< +seed=1 +verilator+seed+1 +verilator+rand+reset+2 +cycles=4000 \
	  > $(BUILD_DIR)/fail_gate.log 2>&1
	grep -q "ERROR cycle .* gate_address=1: 0 macro accesses in the cycle, expected 1" \
	  $(BUILD_DIR)/fail_gate.log
	grep -q "ERROR cycle .* gate_address=0: macro clock edge with ce_in low in functional mode" \
	  $(BUILD_DIR)/fail_gate.log
