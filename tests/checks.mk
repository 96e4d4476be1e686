# Flat timing, final netlist and bad input checks

.PHONY: flat-timing check-latency-final check-cases case-latency-late-probe case-equiv-gate $(addprefix equiv-final-,$(FLOW_LEVELS))

# Flat timing of the routed top with the partitions' final netlists
# The inputs are copied first, because another run may rewrite a level's
# build folder during the sessions. The top is its final stage, else its
# routed one, unless FLAT_TOP_NETLIST and FLAT_TOP_SPEF name files.
FLAT_DIR ?= $(FLOW_BUILD)/dde_top/flat
FLAT_TOP ?= dde_top
FLAT_TOP_STAGE ?= $(firstword $(foreach stage,final route,$(if $(and $(wildcard $(FLOW_BUILD)/dde_top/$(stage).v),$(wildcard $(FLOW_BUILD)/dde_top/$(stage).spef)),$(stage))) final)
FLAT_TOP_NETLIST ?= $(FLOW_BUILD)/dde_top/$(FLAT_TOP_STAGE).v
FLAT_TOP_SPEF ?= $(FLOW_BUILD)/dde_top/$(FLAT_TOP_STAGE).spef
FLAT_PARTITIONS ?= dde_bank:u_bank0,u_bank1,u_bank2,u_bank3 dde_verify:u_verify
FLAT_PARTITION_STAGE ?= final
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

# Link latencies on the final netlists of every level
LATENCY_FINAL_TOP ?= $(FLOW_BUILD)/dde_top/final.v

check-latency-final:
	@$(MAKE) --no-print-directory check-latency LATENCY_SOURCE=netlist NETLIST_LAYOUT_STAGES=final \
	  NETLIST_dde_top=$(LATENCY_FINAL_TOP)

# Prove the final netlist of a level against its RTL
# Fill and tap cells have no function and are left out of the copy that is
# proved. The top's partitions are boxes there, proved on their own.
EQUIV_BOXES_dde_top := dde_bank dde_verify
EQUIV_CLOCKS_dde_top := clk axil_clk

define equiv_final_rule
equiv-final-$1: $(FLOW_BUILD)/$1/final.odb
	grep -v -E '^\s*(FILLER|TAPCELL|DECAP)\w* ' $(FLOW_BUILD)/$1/final.v > $(FLOW_BUILD)/$1/final_logic.v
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

# Run every check on its bad inputs and expect each to fail
check-cases:
	@FLOW_BUILD=$(FLOW_BUILD) EQUIV_DIFFERENCE='$(EQUIV_DIFFERENCE)' tests/check_cases.sh
