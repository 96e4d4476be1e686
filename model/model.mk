# Ordering protocol models

MODEL_BUILD := build/model
MODEL_THREADS := 8
MODEL_TIMEOUT := 300

.PHONY: model model-tool

# Check both models
model: model-messages model-bank_pipeline
	@echo "model: all models passed"

# Find the model checker
model-tool:
	@command -v rumur >/dev/null 2>&1 || { echo "model: rumur not found, install the apt package rumur"; exit 1; }

# Check one model
# A time-out or any error fails the target. The per-model targets stay off
# .PHONY so that the pattern rule applies.
model-%: model/%.m model-tool
	@mkdir -p $(MODEL_BUILD)
	@echo "model: generating $*"
	rumur --deadlock-detection stuck --pack-state off --threads $(MODEL_THREADS) --output $(MODEL_BUILD)/$*.c $<
	@echo "model: compiling $*"
	cc -O2 -mcx16 -o $(MODEL_BUILD)/$* $(MODEL_BUILD)/$*.c -lpthread
	@echo "model: checking $* (limit $(MODEL_TIMEOUT) s)"
	@{ timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$*; echo $$? > $(MODEL_BUILD)/$*.status; } 2>&1 | tee $(MODEL_BUILD)/$*.log
	@status=$$(cat $(MODEL_BUILD)/$*.status); \
	if [ "$$status" = 124 ]; then echo "model: $* ran out of time after $(MODEL_TIMEOUT) s"; exit 1; fi; \
	if [ "$$status" != 0 ] || ! grep -q "No error found" $(MODEL_BUILD)/$*.log; then \
	  echo "model: $* failed, see $(MODEL_BUILD)/$*.log"; exit 1; fi; \
	echo "model: $* passed"
