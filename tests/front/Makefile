# -----------------------------------------------------------------------------
# Makefile
# Front end unit check against the reference model
# -----------------------------------------------------------------------------
ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
BUILD   ?= $(ROOT)/build/front_check
SEED    ?= 1
ROUNDS  ?= 4
THREADS ?= 4

RTL := \
	$(ROOT)/rtl/lielupe_pkg.sv \
	$(ROOT)/rtl/clock_gate.sv \
	$(ROOT)/rtl/sram_256x128.sv \
	$(ROOT)/rtl/gold_seq.sv \
	$(ROOT)/rtl/dmrs_in.sv \
	$(ROOT)/rtl/ls_unit.sv \
	$(ROOT)/rtl/rb_buffer.sv \
	$(ROOT)/rtl/cov_unit.sv \
	$(ROOT)/rtl/tracker.sv \
	$(ROOT)/rtl/front_end.sv \
	$(ROOT)/tb/models/ICGx1_ASAP7_75t_R.sv \
	$(ROOT)/tb/models/fakeram_256x128.sv \
	$(ROOT)/tests/front/front_harness.sv

.PHONY: check lint clean

check: $(BUILD)/Vfront_harness
	$(BUILD)/Vfront_harness +seed=$(SEED) +rounds=$(ROUNDS)

lint:
	verilator --lint-only -Wall -Wno-UNUSEDPARAM --top-module front_end \
		$(filter-out %fakeram_256x128.sv %sram_256x128.sv %front_harness.sv,$(RTL))

$(BUILD)/front.o: $(ROOT)/model/front.c $(ROOT)/model/lielupe_model.h
	mkdir -p $(BUILD)
	gcc -std=c99 -O2 -Wall -Wextra -Werror -I$(ROOT)/model -c $< -o $@

$(BUILD)/Vfront_harness: $(RTL) $(ROOT)/tests/front/front_check.cpp $(BUILD)/front.o
	verilator --cc --exe --build -j $(THREADS) --assert -O2 -Wno-fatal -Wno-lint \
		--top-module front_harness -Mdir $(BUILD) \
		-CFLAGS "-O2 -I$(ROOT)/model" -LDFLAGS "$(BUILD)/front.o" \
		$(RTL) $(ROOT)/tests/front/front_check.cpp

clean:
	rm -rf $(BUILD)
