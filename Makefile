# Trochus-DDE build

SHELL := /bin/bash
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

include tools/tools.mk
include flow/flow.mk
include flow/check.mk
include model/model.mk
include tests/bank/bank.mk
include tests/verify/verify.mk
include tests/netlist.mk
include tests/checks.mk
include flow/handoff.mk
include tb/bench.mk

LEVELS := dde_bank dde_verify dde_top

.PHONY: all rtl-list test ci signoff release synth place

all: place

# Regenerate the RTL file list
rtl-list:
	@{ echo rtl/dde_pkg.sv; ls rtl/common/*.sv rtl/bank/*.sv rtl/verify/*.sv rtl/top/*.sv; } > rtl/files.f
	@echo "rtl/files.f: $$(wc -l < rtl/files.f) files"

# Synthesize or place every level
synth: $(addprefix synth-,$(LEVELS))
place: $(addprefix place-,$(LEVELS))

# Run every CI step and count the results
ci:
	tests/run_ci.sh

# Sign off every level from an empty build
signoff:
	tests/signoff.sh

# Judge the kept build with the release bars
release:
	SIGNOFF_KEEP_BUILD=1 SIGNOFF_RELEASE=1 tests/signoff.sh
