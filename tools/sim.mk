# ============================================================================
# sim.mk : testbench build and runs with Poppy
# ============================================================================

# Use from the project root: make -f tools/sim.mk bench [-j4]

SIM_DIR     ?= build/bench
SIM_TOOL    ?= poppy verilate
SIM_THREADS ?= 4

# RTL list: the integrator's rtl/files.f, else every unit with the package first
SIM_RTL     := $(if $(wildcard rtl/files.f),\
                 $(shell grep -Ev '^[[:space:]]*(#|//|$$)' rtl/files.f),\
                 rtl/rfd_pkg.sv $(filter-out rtl/rfd_pkg.sv,$(sort $(wildcard rtl/*.sv))))
SIM_MODELS  := sim/fakeram_256x128.sv sim/fakeram7_64x256.sv sim/cells/ICGx2_ASAP7_75t_R.sv
SIM_BENCH   := $(shell grep -Ev '^[[:space:]]*(#|//|$$)' tb/files.f)
SIM_CASES   := $(wildcard tests/cases/*.hex)

# Runs, named as test or test.seed
SIM_RUNS    := workload latency random.1 random.2 watermark config backpressure \
               wrap reset reset_short stale golden
SIM_BINARY  := $(SIM_DIR)/obj/rfd_tb

.PHONY: bench bench-build $(addprefix bench-,$(SIM_RUNS))

bench: $(addprefix bench-,$(SIM_RUNS))
	@echo "bench: $(words $(SIM_RUNS)) runs passed"

bench-build: $(SIM_BINARY)

$(SIM_BINARY): $(SIM_RTL) $(SIM_MODELS) $(SIM_BENCH) tb/files.f
	@mkdir -p $(SIM_DIR)
	$(SIM_TOOL) --binary --timing -Wno-fatal --timescale 1ns/1ps \
	  --top-module rfd_tb -j $(SIM_THREADS) -Mdir $(SIM_DIR)/obj -o rfd_tb \
	  $(SIM_RTL) $(SIM_MODELS) $(SIM_BENCH) > $(SIM_DIR)/build.log 2>&1 \
	  || { tail -40 $(SIM_DIR)/build.log; exit 1; }

# A run passes only when its last bench line is BENCH PASS, with no failure
# or assertion message anywhere in its log
$(addprefix bench-,$(SIM_RUNS)): bench-%: $(SIM_BINARY) $(SIM_CASES)
	@test="$(basename $*)"; seed="$(patsubst .%,%,$(suffix $*))"; \
	start=$$(date +%s%N); \
	$(SIM_BINARY) +test=$$test $${seed:++seed=$$seed} > $(SIM_DIR)/$*.log 2>&1; \
	status=$$?; \
	milliseconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	last=$$(grep -E '^BENCH (PASS|FAIL)' $(SIM_DIR)/$*.log | tail -1); \
	if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] \
	   && ! grep -qE '^(BENCH FAIL|%Error|ERROR)' $(SIM_DIR)/$*.log; then \
	  printf '%-14s PASS %6d ms\n' $* $$milliseconds; \
	else \
	  printf '%-14s FAIL %6d ms, see %s\n' $* $$milliseconds $(SIM_DIR)/$*.log; \
	  grep -E '^(%Error|ERROR|BENCH FAIL)' $(SIM_DIR)/$*.log | head -5; \
	  exit 1; \
	fi
