# Flow gate, flat timing, clock distribution, final netlist, spare cell and bad input checks

.PHONY: $(addprefix check-spares-,$(FLOW_LEVELS)) flat-timing check-clock check-latency-final check-cases case-latency-late-probe case-equiv-gate check-cases-flow \
  $(addprefix equiv-final-,$(FLOW_LEVELS)) $(addprefix check-flow-,$(FLOW_LEVELS))

# Spare groups of a level's placed, final and last layouts
# The layout check takes this one in, so CI runs it with the level's layout
# step.
SPARE_STAGES := place final eco

define spares_rule
check-spares-$1: $(FLOW_BUILD)/$1/eco.odb
	@failed=0; for stage in $(SPARE_STAGES); do \
	  python3 tests/check_spares.py $(FLOW_BUILD)/$1/$$$$stage.def || failed=$$$$((failed + 1)); \
	done; echo "spares: $1, $$$$failed of $(words $(SPARE_STAGES)) layouts failed"; [ $$$$failed -eq 0 ]

check-layout-$1: check-spares-$1
endef

$(foreach level,$(FLOW_LEVELS),$(eval $(call spares_rule,$(level))))

# Flat timing of the routed top with the partitions' final netlists
# The inputs are copied first, because another run may rewrite a level's
# build folder during the sessions. The top is its ECO stage, else its
# final or routed one, unless FLAT_TOP_NETLIST and FLAT_TOP_SPEF name files.
FLAT_DIR ?= $(FLOW_BUILD)/dde_top/flat
FLAT_TOP ?= dde_top
FLAT_TOP_STAGE ?= $(firstword $(foreach stage,eco final route,$(if $(and $(wildcard $(FLOW_BUILD)/dde_top/$(stage).v),$(wildcard $(FLOW_BUILD)/dde_top/$(stage).spef)),$(stage))) eco)
FLAT_TOP_NETLIST ?= $(FLOW_BUILD)/dde_top/$(FLAT_TOP_STAGE).v
FLAT_TOP_SPEF ?= $(FLOW_BUILD)/dde_top/$(FLAT_TOP_STAGE).spef
FLAT_PARTITIONS ?= dde_bank:u_bank0,u_bank1,u_bank2,u_bank3 dde_verify:u_verify
FLAT_PARTITION_STAGE ?= eco
FLAT_SDC_func ?= constraints/$(FLAT_TOP).sdc
FLAT_SDC_shift ?= constraints/$(FLAT_TOP)_shift.sdc
flat_module = $(firstword $(subst :, ,$1))
flat_partition_file = $(or $(FLAT_$(call flat_module,$1)),$(FLOW_BUILD)/$(call flat_module,$1)/$(FLAT_PARTITION_STAGE))

flat-timing:
	@rm -rf $(FLAT_DIR) && mkdir -p $(FLAT_DIR)/inputs
	@echo "flat: top $(FLAT_TOP_NETLIST) $(FLAT_TOP_SPEF)"
	@for file in $(FLAT_TOP_NETLIST) $(FLAT_TOP_SPEF) $(foreach partition,$(FLAT_PARTITIONS), \
	  $(call flat_partition_file,$(partition)).v $(call flat_partition_file,$(partition)).spef); do \
	  if [ ! -s $$file ]; then echo "flat: cannot run, missing $$file"; echo "flat: FAIL"; exit 1; fi; \
	done
	@cp $(FLAT_TOP_NETLIST) $(FLAT_DIR)/inputs/$(FLAT_TOP).v
	@cp $(FLAT_TOP_SPEF) $(FLAT_DIR)/inputs/$(FLAT_TOP).spef
	@: > $(FLAT_DIR)/inputs/partitions.txt
	@$(foreach partition,$(FLAT_PARTITIONS), \
	  echo "flat: $(call flat_module,$(partition)) $(call flat_partition_file,$(partition)).v"; \
	  cp $(call flat_partition_file,$(partition)).v $(FLAT_DIR)/inputs/$(call flat_module,$(partition)).v; \
	  cp $(call flat_partition_file,$(partition)).spef $(FLAT_DIR)/inputs/$(call flat_module,$(partition)).spef; \
	  echo "$(call flat_module,$(partition)) {$(subst $(comma), ,$(lastword $(subst :, ,$(partition))))}" \
	    >> $(FLAT_DIR)/inputs/partitions.txt;)
	@sha256sum $(FLAT_DIR)/inputs/* > $(FLAT_DIR)/inputs.sha
	@for mode in func shift; do \
	  for corner in slow fast; do \
	    start=$$(date +%s); \
	    sdc=$$([ $$mode = func ] && echo $(FLAT_SDC_func) || echo $(FLAT_SDC_shift)); \
	    if FLAT_TOP=$(FLAT_TOP) FLAT_INPUTS=$(FLAT_DIR)/inputs FLAT_DIR=$(FLAT_DIR) FLAT_MODE=$$mode \
	      FLAT_CORNER=$$corner FLAT_SDC=$$sdc $(PNR_RUN) flow/flat_timing.tcl > $(FLAT_DIR)/$${mode}_$$corner.log 2>&1; \
	    then echo "flat: $$mode $$corner timed in $$(( $$(date +%s) - start )) s"; \
	    else tail -n 20 $(FLAT_DIR)/$${mode}_$$corner.log; echo "flat: $$mode $$corner failed, see $(FLAT_DIR)/$${mode}_$$corner.log"; fi; \
	  done; \
	done
	@python3 tests/flat_timing.py $(FLAT_DIR)

# Clock distribution of the routed top
# CLOCK_BUILD holds the top's ECO stage and the partitions' views, and
# CLOCK_DIR the sessions' logs. Each corner and mode gets a session of its
# own, so that no corner takes another's delays. CLOCK_TARGETS passes tighter
# targets to the judge, for example --insertion-max 400.
CLOCK_BUILD ?= $(FLOW_BUILD)
CLOCK_DIR ?= $(FLOW_BUILD)/dde_top/reports/clock
CLOCK_REPORT ?= $(FLOW_BUILD)/dde_top/reports/clock.rpt
CLOCK_CORNERS := slow typical fast
CLOCK_SDC_func ?= constraints/dde_top.sdc
CLOCK_SDC_shift ?= constraints/dde_top_shift.sdc
CLOCK_TARGETS ?=

check-clock:
	@rm -rf $(CLOCK_DIR) && mkdir -p $(CLOCK_DIR) $(dir $(CLOCK_REPORT)) && rm -f $(CLOCK_REPORT)
	@for file in $(CLOCK_BUILD)/dde_top/eco.odb $(CLOCK_SDC_func) $(CLOCK_SDC_shift) $(foreach partition,dde_bank dde_verify, \
	  $(foreach corner,$(CLOCK_CORNERS),$(CLOCK_BUILD)/$(partition)/views/$(partition)_$(corner).lib)); do \
	  if [ ! -s $$file ]; then echo "clock: cannot run, missing $$file"; echo "clock: FAIL"; exit 1; fi; \
	done
	@echo "clock: top $(CLOCK_BUILD)/dde_top/eco.odb"
	@for mode in func shift; do \
	  for corner in $(CLOCK_CORNERS); do \
	    start=$$(date +%s); \
	    sdc=$$([ $$mode = func ] && echo $(CLOCK_SDC_func) || echo $(CLOCK_SDC_shift)); \
	    if LEVEL=dde_top BUILD_DIR=$(CLOCK_DIR) CLOCK_BUILD=$(CLOCK_BUILD) CLOCK_DIR=$(CLOCK_DIR) CLOCK_MODE=$$mode \
	      CLOCK_CORNER=$$corner CLOCK_SDC=$$sdc $(PNR_RUN) tests/clock_report.tcl > $(CLOCK_DIR)/$${mode}_$$corner.log 2>&1; \
	    then echo "clock: $$mode $$corner timed in $$(( $$(date +%s) - start )) s"; \
	    else tail -n 20 $(CLOCK_DIR)/$${mode}_$$corner.log; echo "clock: $$mode $$corner failed, see $(CLOCK_DIR)/$${mode}_$$corner.log"; fi; \
	    cat $(CLOCK_DIR)/$${mode}_$$corner.txt >> $(CLOCK_REPORT) 2>/dev/null || true; \
	  done; \
	done
	@echo "clock: report $(CLOCK_REPORT)"
	@python3 tests/clock_report.py $(CLOCK_REPORT) --pending signoff/pending $(CLOCK_TARGETS)

# Link latencies on the last netlists of every level, after the ECO stage
LATENCY_FINAL_TOP ?= $(FLOW_BUILD)/dde_top/eco.v

check-latency-final:
	@$(MAKE) --no-print-directory check-latency LATENCY_SOURCE=netlist NETLIST_LAYOUT_STAGES=eco \
	  NETLIST_dde_top=$(LATENCY_FINAL_TOP)

# Prove the last netlist of a level, after the ECO stage, against its RTL
# Fill and tap cells have no function and are left out of the copy that is
# proved. The top's partitions are boxes there, proved on their own.
EQUIV_BOXES_dde_top := dde_bank dde_verify
EQUIV_CLOCKS_dde_top := clk axil_clk

define equiv_final_rule
equiv-final-$1: $(FLOW_BUILD)/$1/eco.odb
	grep -v -E '^\s*(FILLER|TAPCELL|DECAP)\w* ' $(FLOW_BUILD)/$1/eco.v > $(FLOW_BUILD)/$1/final_logic.v
	$$(call equiv_run,$1,$(FLOW_BUILD)/$1/equiv_final,$(FLOW_BUILD)/$1/final_logic.v,$$(RTL_$1),$(FLOW_BUILD)/$1/hints)
endef

$(foreach level,$(FLOW_LEVELS),$(eval $(call equiv_final_rule,$(level))))

# Latency on a copy of the RTL with bank 1's probe response late
LATENCY_CASE_DIR = $(FLOW_BUILD)/cases/latency

case-latency-late-probe:
	@rm -rf $(LATENCY_CASE_DIR) && mkdir -p $(LATENCY_CASE_DIR) && cp -r rtl $(LATENCY_CASE_DIR)/
	patch -d $(LATENCY_CASE_DIR) -p1 < tests/cases/latency_late_probe.patch
	@$(MAKE) --no-print-directory check-latency LATENCY_RTL="$(addprefix $(LATENCY_CASE_DIR)/,$(RTL_dde_top))"

# Equivalence of a register whose AND gate became an OR
EQUIV_CASE_DIR = $(FLOW_BUILD)/cases/equiv

case-equiv-gate:
	@rm -rf $(EQUIV_CASE_DIR) && mkdir -p $(EQUIV_CASE_DIR)/hints
	$(call equiv_run,case_equiv,$(EQUIV_CASE_DIR)/job,tests/cases/equiv/case_equiv.v,tests/cases/equiv/case_equiv.sv,$(EQUIV_CASE_DIR)/hints)

# Gate a level's last layout
# The target reads what the level's build holds and builds nothing, so CI
# names it after gds-LEVEL. A miss fails unless signoff/pending lists it.
# The stage is the one that the GDS is built from.
FLOW_GATE_DIR ?= $(FLOW_BUILD)/gate
FLOW_GATE_STAGE ?= eco

define flow_gate_rule
check-flow-$1:
	@mkdir -p $(FLOW_GATE_DIR) && rm -f $(FLOW_GATE_DIR)/$1.txt
	@echo "flow: gating $(FLOW_BUILD)/$1/$(FLOW_GATE_STAGE).odb"
	@start=$$$$(date +%s); \
	  if LEVEL=$1 BUILD_DIR=$(FLOW_BUILD)/$1 FLOW_GATE_DIR=$(FLOW_GATE_DIR) FLOW_GATE_STAGE=$(FLOW_GATE_STAGE) \
	    $$(PNR_RUN) tests/flow_gate.tcl \
	    > $(FLOW_GATE_DIR)/$1.log 2>&1; then \
	    echo "flow: $1 gated in $$$$(( $$$$(date +%s) - start )) s, see $(FLOW_GATE_DIR)/$1.log"; \
	  else \
	    tail -n 20 $(FLOW_GATE_DIR)/$1.log; echo "flow: $1 gate failed, see $(FLOW_GATE_DIR)/$1.log"; echo FAIL; exit 1; \
	  fi
	@python3 tests/check_flow.py $(FLOW_GATE_DIR)/$1.txt --level $1
endef

$(foreach level,$(FLOW_LEVELS),$(eval $(call flow_gate_rule,$(level))))

# Judge each bad gate report and expect it to fail with its message
# tests/cases/flow_expected.txt pairs each report with that message. The
# good report must pass first, so that a judge that fails everything is
# caught too.
check-cases-flow:
	@python3 tests/check_flow.py tests/cases/flow_good.txt --level dde_bank --pending tests/cases/flow_pending \
	  > /dev/null || { echo "cases: flow_good.txt failed, the judge rejects a good report"; exit 1; }
	@echo "cases: flow_good.txt passed"
	@detected=0; missed=0; \
	  while IFS=$$'\t' read -r report pattern; do \
	    output=$$(python3 tests/check_flow.py tests/cases/$$report --level dde_bank \
	      --pending tests/cases/flow_pending 2>&1); status=$$?; \
	    if [ $$status -ne 0 ] && grep -q -E -- "$$pattern" <<< "$$output"; then \
	      detected=$$((detected + 1)); echo "cases: $$report detected, $$(grep -m 1 -E -- "$$pattern" <<< "$$output")"; \
	    else \
	      missed=$$((missed + 1)); echo "$$output" | tail -n 5; echo "cases: $$report MISSED, expected '$$pattern'"; \
	    fi; \
	  done < tests/cases/flow_expected.txt; \
	  echo "cases: flow gate $$detected detected, $$missed missed"; \
	  [ $$missed -eq 0 ] && [ $$detected -gt 0 ]

# Run every check on its bad inputs and expect each to fail
check-cases: check-cases-flow
	@FLOW_BUILD=$(FLOW_BUILD) EQUIV_DIFFERENCE='$(EQUIV_DIFFERENCE)' tests/check_cases.sh
