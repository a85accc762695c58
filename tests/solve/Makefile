# -----------------------------------------------------------------------------
# Makefile
# Unit checks of the solve engine and its program
# -----------------------------------------------------------------------------
ROOT      := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
BUILD ?= $(ROOT)/build/tests/solve
PYTHON    ?= python3
JOBS      ?= 1000
SEED      ?= 1

RTL := $(ROOT)/rtl/lielupe_pkg.sv \
       $(ROOT)/rtl/solve_program_pkg.sv \
       $(ROOT)/tb/models/ICGx1_ASAP7_75t_R.sv \
       $(ROOT)/rtl/clock_gate.sv \
       $(ROOT)/rtl/solve_field_round.sv \
       $(ROOT)/rtl/solve_regfile.sv \
       $(ROOT)/rtl/solve_lane.sv \
       $(ROOT)/rtl/isqrt_unit.sv \
       $(ROOT)/rtl/solve_record.sv \
       $(ROOT)/rtl/solve_seq.sv \
       $(ROOT)/rtl/solve_engine.sv

BENCH := $(ROOT)/tests/solve/solve_engine_tb.sv
CSRC  := $(ROOT)/tests/solve/solve_dpi.c $(ROOT)/model/solve.c

.PHONY: all program faults selects spacing writes lint sim sim-3 sim-fail sim-damaged

all: program faults selects spacing writes lint sim sim-3 sim-fail sim-damaged

# -----------------------------------------------------------------------------
# Program
# -----------------------------------------------------------------------------
# The committed table must be what the script writes now.
program:
	mkdir -p $(BUILD)
	$(PYTHON) $(ROOT)/scripts/solve_schedule.py --output $(BUILD)/solve_program_pkg.sv
	diff $(ROOT)/rtl/solve_program_pkg.sv $(BUILD)/solve_program_pkg.sv

# Every fault and the one-lane program must be refused with its reason.
faults:
	mkdir -p $(BUILD)
	! $(PYTHON) $(ROOT)/scripts/solve_schedule.py --lanes 1 2> $(BUILD)/lanes1.log
	grep -q "1 lane(s) give 48 issue slots" $(BUILD)/lanes1.log
	! $(PYTHON) $(ROOT)/scripts/solve_schedule.py --lanes 2 --fault overlap 2> $(BUILD)/overlap.log
	grep -q "reads W10 from entry 10 in cycle .* finds S21" $(BUILD)/overlap.log
	! $(PYTHON) $(ROOT)/scripts/solve_schedule.py --lanes 2 --fault lane 2> $(BUILD)/lane.log
	grep -q "lane 0 issues twice" $(BUILD)/lane.log
	! $(PYTHON) $(ROOT)/scripts/solve_schedule.py --lanes 2 --fault isqrt 2> $(BUILD)/isqrt.log
	grep -q "isqrt_multiply used twice" $(BUILD)/isqrt.log
	! $(PYTHON) $(ROOT)/scripts/solve_schedule.py --lanes 2 --fault early 2> $(BUILD)/early.log
	grep -q "factor10 of RB 0 reads I0 .* finds R00" $(BUILD)/early.log

# -----------------------------------------------------------------------------
# Lane write selects across contexts
# -----------------------------------------------------------------------------
# Every lane write select of every context is listed as reachable or not from
# the other contexts. The select of entry 5 by lane 1 in context 2 must stay
# unreachable, and a table that reads entry 5 past the next RB's write must be
# refused.
selects:
	mkdir -p $(BUILD)
	$(PYTHON) $(ROOT)/scripts/solve_schedule.py --selects --unreachable 2:1:5:2 > $(BUILD)/selects.log
	grep -q "^lanes 2  lane 1  entry 5   context 2  unreachable" $(BUILD)/selects.log
	grep "lane write selects" $(BUILD)/selects.log
	! $(PYTHON) $(ROOT)/scripts/solve_schedule.py --lanes 2 --fault extend --unreachable 2:1:5:2 \
	  2> $(BUILD)/extend.log
	grep -q "lane 1 select of entry 5 in context 2 is reachable.* in cycle 69" $(BUILD)/extend.log

# The job spacing and context order that the select analysis assumes are
# proved on the sequencer, and each damaged claim must give a counterexample.
SPACING_TASKS  := lanes2 lanes3
SPACING_FAULTS := fault_spacing fault_context

spacing:
	mkdir -p $(BUILD)
	cd $(ROOT)/tests/solve && for task in $(SPACING_TASKS); do \
	  sby -f -d $(BUILD)/spacing_$$task solve_seq_spacing.sby $$task > $(BUILD)/spacing_$$task.log \
	    || exit 1; \
	  grep -q "DONE (PASS, rc=0)" $(BUILD)/spacing_$$task.log || exit 1; \
	done
	cd $(ROOT)/tests/solve && for task in $(SPACING_FAULTS); do \
	  ! sby -f -d $(BUILD)/spacing_$$task solve_seq_spacing.sby $$task > $(BUILD)/spacing_$$task.log \
	    || exit 1; \
	  grep -q "failed assertion solve_seq_spacing" $(BUILD)/spacing_$$task.log || exit 1; \
	done

# A lane write lands in issue cycle + 4 with its issue's context, and a domain
# reset drops the RBs in flight and the lane writes after it. Both are proved
# on the engine, and each damaged claim must fail on its own assertion. Each
# task runs one abc process with a 240 s limit, and a time-out fails.
WRITES_TASKS  := reset_lanes2 reset_lanes3 timing_lanes2 timing_lanes3
WRITES_FAULTS := fault_reset:reset_kept fault_row:issue_cycle fault_timing:write_issue

writes:
	mkdir -p $(BUILD)
	cd $(ROOT)/tests/solve && for task in $(WRITES_TASKS); do \
	  sby -f -j 1 -d $(BUILD)/writes_$$task solve_lane_writes.sby $$task > $(BUILD)/writes_$$task.log \
	    || exit 1; \
	  grep -q "DONE (PASS, rc=0)" $(BUILD)/writes_$$task.log || exit 1; \
	done
	cd $(ROOT)/tests/solve && for pair in $(WRITES_FAULTS); do \
	  task=$${pair%%:*}; claim=$${pair##*:}; \
	  ! sby -f -j 1 -d $(BUILD)/writes_$$task solve_lane_writes.sby $$task > $(BUILD)/writes_$$task.log \
	    || exit 1; \
	  grep -q "DONE (FAIL, rc=2)" $(BUILD)/writes_$$task.log || exit 1; \
	  grep -q "failed assertion solve_lane_writes.*\.$$claim at" $(BUILD)/writes_$$task.log || exit 1; \
	done

# -----------------------------------------------------------------------------
# Lint
# -----------------------------------------------------------------------------
# Unused parameters of the shared package are expected with this unit alone.
lint:
	mkdir -p $(BUILD)
	for lanes in 2 3; do \
	  verilator --lint-only -Wall -Wno-UNUSEDPARAM -GN_LANES=$$lanes --top-module solve_engine $(RTL) \
	    || exit 1; \
	done

# -----------------------------------------------------------------------------
# Simulation against the model
# -----------------------------------------------------------------------------
$(BUILD)/lanes%/solve_tb: $(RTL) $(BENCH) $(CSRC)
	mkdir -p $(BUILD)/lanes$*
	verilator --binary --timing --assert --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style \
	  --top-module solve_engine_tb -GN_LANES=$* -Mdir $(BUILD)/lanes$*/obj -o ../solve_tb \
	  $(RTL) $(BENCH) $(CSRC) -CFLAGS "-O1 -I$(ROOT)/model" > $(BUILD)/lanes$*/build.log

sim: $(BUILD)/lanes2/solve_tb
	$< +jobs=$(JOBS) +seed=$(SEED) | tee $(BUILD)/lanes2/sim.log
	grep -q "solve_engine_tb: PASS" $(BUILD)/lanes2/sim.log

sim-3: $(BUILD)/lanes3/solve_tb
	$< +jobs=$(JOBS) +seed=$(SEED) | tee $(BUILD)/lanes3/sim.log
	grep -q "solve_engine_tb: PASS" $(BUILD)/lanes3/sim.log

# One expected record is corrupted, and the bench must report it.
sim-fail: $(BUILD)/lanes2/solve_tb
	! $< +jobs=20 +corrupt=7 > $(BUILD)/lanes2/fail.log 2>&1
	grep -q "record of RB 7 .* differs from the model" $(BUILD)/lanes2/fail.log

# Damaged tables, written past the generator's check, must be caught in the
# RTL: colliding inverse square roots by the unit's assertion, an overlapping
# entry lifetime by the comparison with the model.
$(BUILD)/damaged_%/solve_tb: $(RTL) $(BENCH) $(CSRC) $(ROOT)/scripts/solve_schedule.py
	mkdir -p $(BUILD)/damaged_$*
	$(PYTHON) $(ROOT)/scripts/solve_schedule.py --lanes 2 3 --fault $* --unchecked \
	  --output $(BUILD)/damaged_$*/solve_program_pkg.sv 2> $(BUILD)/damaged_$*/schedule.log
	verilator --binary --timing --assert --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style \
	  --top-module solve_engine_tb -GN_LANES=2 -Mdir $(BUILD)/damaged_$*/obj -o ../solve_tb \
	  $(firstword $(RTL)) $(BUILD)/damaged_$*/solve_program_pkg.sv $(wordlist 3,100,$(RTL)) \
	  $(BENCH) $(CSRC) -CFLAGS "-O1 -I$(ROOT)/model" > $(BUILD)/damaged_$*/build.log

sim-damaged: $(BUILD)/damaged_isqrt/solve_tb $(BUILD)/damaged_overlap/solve_tb
	! $(BUILD)/damaged_isqrt/solve_tb +jobs=10 > $(BUILD)/damaged_isqrt/sim.log 2>&1
	grep -q "Assertion failed .* isqrt_unit: " $(BUILD)/damaged_isqrt/sim.log
	! $(BUILD)/damaged_overlap/solve_tb +jobs=10 > $(BUILD)/damaged_overlap/sim.log 2>&1
	grep -q "differs from the model" $(BUILD)/damaged_overlap/sim.log
