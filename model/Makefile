# -----------------------------------------------------------------------------
# Makefile
# Builds the reference model and writes the testbench vectors
# -----------------------------------------------------------------------------
CFLAGS  ?= -O2 -std=c11 -Wall -Wextra
BUILD   ?= ../build/model
CASES   ?= ../tests/cases

SOURCES = main.c front.c solve.c
HEADERS = lielupe_model.h
PROGRAM = $(BUILD)/lielupe_model
SCENARIOS = workload latency resets_core resets_cfg errors contention saturation rounding config \
            inflight axi

.PHONY: all vectors check-vectors clean

all: vectors

$(PROGRAM): $(SOURCES) $(HEADERS)
	mkdir -p $(BUILD)
	$(CC) $(CFLAGS) -o $@ $(SOURCES) -lm

vectors: $(PROGRAM)
	mkdir -p $(CASES)
	$(PROGRAM) $(CASES)

# Fails when the committed vectors differ from what the model writes now
check-vectors: $(PROGRAM)
	rm -rf $(BUILD)/cases
	mkdir -p $(BUILD)/cases
	$(PROGRAM) $(BUILD)/cases
	for name in $(SCENARIOS); do \
	  cmp $(BUILD)/cases/$$name.vec $(CASES)/$$name.vec || exit 1; \
	done

clean:
	rm -f $(PROGRAM)
