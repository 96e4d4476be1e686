# Verify partition unit test

VERIFY_SEED ?= 1

.PHONY: test-verify
test-verify:
	@echo "test-verify: seed=$(VERIFY_SEED)"
	$(SIM) -F tests/verify/files.f --top verify_tb --seed $(VERIFY_SEED) +seed=$(VERIFY_SEED)
