# Netlist checks

include tools/netlist_sim.mk

NETLIST_FLOW := $(or $(FLOW_BUILD),build)
NETLIST_BUILD := $(NETLIST_FLOW)/netlist
NETLIST_KIT := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
NETLIST_KIT_FILES := $(addprefix $(NETLIST_KIT)/,asap7sc7p5t_SIMPLE_RVT_TT_201020.v \
  asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_OA_RVT_TT_201020.v \
  asap7sc7p5t_SEQ_RVT_TT_220101.v empty.v)
NETLIST_CELLS := $(NETLIST_BUILD)/cells_L.v $(NETLIST_BUILD)/cells_SL.v
NETLIST_MODELS := tb/model/sram_fault_pkg.sv tb/model/fakeram_256x128.sv
NETLIST_CLOCK_TO_Q ?= 0.05

# Stages whose netlists have scan chains, latest first
NETLIST_LAYOUT_STAGES ?= eco final route cts place
NETLIST_PARTITIONS_dde_top := dde_bank dde_verify

# Latest layout netlist of a level, unless NETLIST_<level> names one
netlist_of = $(if $(NETLIST_$1),$(wildcard $(NETLIST_$1)),$(firstword $(wildcard $(foreach stage,$(NETLIST_LAYOUT_STAGES),$(NETLIST_FLOW)/$1/$(stage).v))))

# Make the cell models of one threshold voltage from the kit's RVT models
# Flop and latch outputs get a small delay. Without it, data can race
# through a flop whose clock comes through more zero-delay buffers than its
# neighbour's.
$(NETLIST_BUILD)/cells_%.v: $(NETLIST_KIT_FILES)
	@mkdir -p $(@D)
	cat $^ | sed -E -e 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' \
	  -e 's/^(\s*buf) \((QN?), (int_fwire_IQN?)\);/\1 #$(NETLIST_CLOCK_TO_Q) (\2, \3);/' > $@

# Start a check's list of counts
# $(call netlist_start,CHECK)
netlist_start = rm -rf $(NETLIST_BUILD)/$1 && mkdir -p $(NETLIST_BUILD)/$1 && : > $(NETLIST_BUILD)/$1/counts

# Run one simulation into its log and add its counts to the check's list
# A run that exits non-zero or whose last verdict line is not PASS counts at
# least one failure, and a run with no closing count line counts as one
# failure. The simulator's notices after the verdict are not the check's.
# $(call netlist_sim,CHECK,RUN,ARGUMENTS)
netlist_sim = \
  log=$(NETLIST_BUILD)/$1/$2.log; start=$$(date +%s); \
  echo "$1 $2: simulating"; \
  $(SIM) $(NETLIST_SIM_FLAGS) $3 > $$log 2>&1; status=$$?; \
  grep -E '^(scan|xcheck|latency): |^FIGURE ' $$log; \
  counts=$$(sed -nE 's/^(scan|xcheck|latency): ([0-9]+) passed, ([0-9]+) failed$$/\2 \3/p' $$log | tail -n 1); \
  verdict=$$(grep -E '^(PASS|FAIL)$$' $$log | tail -n 1); \
  if [ -z "$$counts" ]; then \
    tail -n 20 $$log; counts="0 1"; \
  elif [ $$status -ne 0 ] || [ "$$verdict" != PASS ]; then \
    counts=$$(echo $$counts | awk '{print $$1, ($$2 > 0 ? $$2 : 1)}'); \
  fi; \
  echo "$$counts" >> $(NETLIST_BUILD)/$1/counts; \
  echo "$1 $2: $$(echo $$counts | awk '{print $$1 " passed, " $$2 " failed"}'), exit $$status, $$(( $$(date +%s) - start )) s, $$log"

# Count a run that could not start
# $(call netlist_missing,CHECK,RUN,REASON)
netlist_missing = echo "$1 $2: $3"; echo "0 1" >> $(NETLIST_BUILD)/$1/counts

# Print the closing lines of a check and fail it unless every run passed
# $(call netlist_close,CHECK)
netlist_close = \
  read passed failed < <(awk '{passed += $$1; failed += $$2} END {print passed + 0, failed + 0}' \
    $(NETLIST_BUILD)/$1/counts); \
  echo "$1: $$passed passed, $$failed failed"; \
  if [ $$failed -eq 0 ] && [ $$passed -gt 0 ]; then echo PASS; else echo FAIL; exit 1; fi


# Scan shift through every chain of a level's layout netlist
# The chains are traced in the netlist first, and the simulation then
# compares what it measures with the trace.
check-scan-%: $(NETLIST_CELLS)
	@$(call netlist_start,$@)
	@netlist='$(call netlist_of,$*)'; \
	  partitions='$(foreach partition,$(NETLIST_PARTITIONS_$*),$(call netlist_of,$(partition)))'; \
	  if [ -z "$$netlist" ] || [ $$(echo $$partitions | wc -w) -ne $(words $(NETLIST_PARTITIONS_$*)) ]; then \
	    $(call netlist_missing,$@,shift,no layout netlist of $* or of a partition in $(NETLIST_FLOW)); \
	  else \
	    echo "$@: $$netlist $$partitions"; \
	    python3 tests/scan/chains.py $* $$netlist $$partitions \
	      --plusargs $(NETLIST_BUILD)/$@/chains.plusargs; \
	    depth=$$(( $$(grep -c -E '^ *SDF' $$netlist) $(foreach partition,$(NETLIST_PARTITIONS_$*), \
	      + $$(grep -c -E '^ *$(partition) ' $$netlist) * $$(grep -c -E '^ *SDF' $(call netlist_of,$(partition)))) )); \
	    $(call netlist_sim,$@,shift,$(NETLIST_CELLS) $(NETLIST_MODELS) $$netlist $$partitions \
	      $(NETLIST_SIM_DEFINE)SCAN_DUT=$* $(if $(filter dde_top,$*),$(NETLIST_SIM_DEFINE)SCAN_TWO_CLOCKS) \
	      tests/scan/scan_tb.sv $(NETLIST_SIM_TOP) scan_tb \
	      $$(cat $(NETLIST_BUILD)/$@/chains.plusargs) +depth=$$depth); \
	  fi; \
	  $(call netlist_close,$@)


# Four-state reset on the RTL, the synthesized and the latest layout netlist
XCHECK_STAGES ?= rtl synth layout
XCHECK_COMMON := tests/xcheck/xcheck_pkg.sv tests/xcheck/sram_x_probe.sv
XCHECK_TB_dde_bank := tests/xcheck/xcheck_bank_tb.sv
XCHECK_TB_dde_verify := tests/xcheck/xcheck_verify_tb.sv
XCHECK_TB_dde_top := tests/xcheck/xcheck_top_tb.sv

# Netlist of a level at a stage, rtl for its sources
xcheck_netlist = $(if $(filter rtl,$2),$(RTL_$1),$(if $(filter layout,$2),$(call netlist_of,$1),$(wildcard $(NETLIST_FLOW)/$1/$2.v)))

check-x-%: $(NETLIST_CELLS)
	@$(call netlist_start,$@)
	@$(foreach stage,$(XCHECK_STAGES), \
	  design='$(call xcheck_netlist,$*,$(stage))'; \
	  partitions='$(if $(filter rtl,$(stage)),,$(foreach partition,$(NETLIST_PARTITIONS_$*),$(call netlist_of,$(partition))))'; \
	  if [ -z "$$design" ] || [ $$(echo $$partitions | wc -w) -ne $(if $(filter rtl,$(stage)),0,$(words $(NETLIST_PARTITIONS_$*))) ]; then \
	    $(call netlist_missing,$@,$(stage),no $(stage) netlist of $* or of a partition in $(NETLIST_FLOW)); \
	  else \
	    echo "$@ $(stage): $(if $(filter rtl,$(stage)),RTL sources,$$design $$partitions)"; \
	    $(call netlist_sim,$@,$(stage),$(NETLIST_CELLS) $(NETLIST_MODELS) $(XCHECK_COMMON) $$design $$partitions \
	      $(XCHECK_TB_$*) $(NETLIST_SIM_TOP) $(basename $(notdir $(XCHECK_TB_$*)))); \
	  fi;) \
	  $(call netlist_close,$@)


# Link latencies of every bank, on the RTL or with LATENCY_SOURCE=netlist
# The top netlist is the latest of its stages, synthesis included, and the
# partitions are their latest layout netlists.
LATENCY_SOURCE ?= rtl
LATENCY_RTL ?= $(RTL_dde_top)
latency_top = $(if $(NETLIST_dde_top),$(wildcard $(NETLIST_dde_top)),$(firstword $(wildcard $(foreach stage,$(NETLIST_LAYOUT_STAGES) floorplan synth,$(NETLIST_FLOW)/dde_top/$(stage).v))))

ifeq ($(LATENCY_SOURCE),netlist)
latency_design = $(latency_top) $(call netlist_of,dde_bank) $(call netlist_of,dde_verify)
latency_files = 3
else
latency_design = $(LATENCY_RTL)
latency_files = $(words $(LATENCY_RTL))
endif

.PHONY: check-latency
check-latency: $(NETLIST_CELLS)
	@$(call netlist_start,$@)
	@design='$(latency_design)'; \
	  if [ $$(echo $$design | wc -w) -ne $(latency_files) ] || [ $(latency_files) -eq 0 ]; then \
	    $(call netlist_missing,$@,$(LATENCY_SOURCE),no netlist of dde_top or no layout netlist of a partition); \
	  else \
	    echo "$@ $(LATENCY_SOURCE): $(if $(filter netlist,$(LATENCY_SOURCE)),$$design,RTL sources)"; \
	    $(call netlist_sim,$@,$(LATENCY_SOURCE),$(NETLIST_CELLS) $(NETLIST_MODELS) $$design \
	      tests/latency/latency_tb.sv $(NETLIST_SIM_TOP) latency_tb); \
	  fi; \
	  $(call netlist_close,$@)

.PHONY: check-netlist
check-netlist: $(foreach level,dde_bank dde_verify dde_top,check-scan-$(level) check-x-$(level)) check-latency
