# Testbench runs

BENCH_RUNS := workload unique duplicate stale_run rb_errors framing backpressure aging ecc csr resets reuse
BENCH_PERIOD_NS := 0.7407
BENCH_DIR := build/bench
BENCH_VERILATOR_DIR := $(BENCH_DIR)/verilator

# Judge one run's log
# A run passes when it exits 0, prints no BENCH FAIL and its last own line is
# BENCH PASS. Simulator notices after the end are not the bench's lines.
define bench_judge
if [ $$status -eq 0 ] && [ "$$(grep -E '^(BENCH|FIGURE|\[)' $(1) | tail -n 1)" = "BENCH PASS" ] \
   && ! grep -q "BENCH FAIL" $(1); then \
  echo "bench $$run: pass ($$seconds s)"; \
else \
  echo "bench $$run: FAIL ($$seconds s), see $(1)"; \
  grep -m 1 "BENCH FAIL" $(1) || true; \
  failed=1; \
fi
endef

.PHONY: bench bench-verilator

# Run every bench run in the simulator
# SIM comes from tools/tools.mk, and the runs start from the project root.
bench:
	@mkdir -p $(BENCH_DIR)
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  start=$$(date +%s.%N); \
	  $(SIM) -f tb/files.f --top dde_top_tb +test=$$run +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_DIR)/$$run.log 2>&1; \
	  status=$$?; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc | xargs printf '%.1f'); \
	  $(call bench_judge,$(BENCH_DIR)/$$run.log); \
	done; \
	exit $$failed

# Build the bench with Verilator and run every bench run
bench-verilator:
	@mkdir -p $(BENCH_VERILATOR_DIR)
	verilator --binary --timing -Wno-fatal -j 4 -f tb/files.f --top-module dde_top_tb \
	  --Mdir $(BENCH_VERILATOR_DIR) -o dde_top_tb > $(BENCH_VERILATOR_DIR)/build.log 2>&1 \
	  || (tail -n 20 $(BENCH_VERILATOR_DIR)/build.log; exit 1)
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  start=$$(date +%s.%N); \
	  $(BENCH_VERILATOR_DIR)/dde_top_tb +test=$$run +period_ns=$(BENCH_PERIOD_NS) \
	    > $(BENCH_DIR)/$$run.verilator.log 2>&1; \
	  status=$$?; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc | xargs printf '%.1f'); \
	  $(call bench_judge,$(BENCH_DIR)/$$run.verilator.log); \
	done; \
	exit $$failed
