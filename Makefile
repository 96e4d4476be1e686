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

synth: $(addprefix synth-,$(LEVELS))
place: $(addprefix place-,$(LEVELS))

# Continuous integration: every step runs, and the summary counts them
ci:
	tests/run_ci.sh

# Sign-off from an empty build/: every level to GDS, the sign-off command on
# each, then the own checks, with one summary
signoff:
	tests/signoff.sh

# Release runs on the build that make signoff left, against its record
release:
	SIGNOFF_KEEP_BUILD=1 SIGNOFF_RELEASE=1 tests/signoff.sh
