# Functional change on the released top
# The released top is built from the frozen RTL and scripts, and the change
# is made on its database. The RTL and testbench changes are patches that
# are applied to copies under build/.

ECO_BUILD := $(FLOW_BUILD)/dde_top_eco
ECO_SOURCE := $(FLOW_BUILD)/eco/src
ECO_PATCHES := eco/rtl.patch eco/tb.patch
ECO_RTL := $(addprefix $(ECO_SOURCE)/,$(RTL_dde_top))
ECO_START := $(FLOW_BUILD)/dde_top
ECO_NETLISTS := $(FLOW_BUILD)/eco/netlist

.PHONY: views-eco eco-source synth-dde_top_eco change-dde_top_eco eco-dde_top_eco gds-dde_top_eco views-dde_top_eco \
  check-flow-dde_top_eco check-layout-dde_top_eco equiv-final-dde_top_eco check-netlist-eco check-latency-eco \
  flat-timing-eco check-clock-eco views-handoff-dde_top_eco

# Copy the RTL and testbench and apply the patches
$(ECO_SOURCE)/patch.sha: FORCE
	$(call content_stamp,$@,$(RTL_dde_top) $(sort $(wildcard tb/*.sv tb/*.f tb/model/*.sv)) $(ECO_PATCHES),patch --version | head -n 1)

$(ECO_SOURCE)/patched: $(ECO_SOURCE)/patch.sha
	rm -rf $(ECO_SOURCE)/rtl $(ECO_SOURCE)/tb
	cp -r rtl tb $(ECO_SOURCE)/
	$(foreach patch,$(ECO_PATCHES),patch -s -p1 -d $(ECO_SOURCE) < $(patch) &&) true
	@echo "eco: patched copies in $(ECO_SOURCE)"
	@touch $@

eco-source: $(ECO_SOURCE)/patched

# Synthesize the patched top, the reference of the equivalence proofs
$(ECO_BUILD)/synth.sha: $(ECO_SOURCE)/patched FORCE $(VIEWS_dde_top)
	$(call content_stamp,$@,$(ECO_RTL) tools/synth.tcl $(wildcard constraints/dde_top*.sdc) $(SDC_SHARED) $(VIEWS_dde_top),$(SYNTH_VERSION))

$(ECO_BUILD)/synth.v: $(ECO_BUILD)/synth.sha
	$(call timed,dde_top_eco,synth,$(SYNTH_RUN) dde_top $(ECO_BUILD) $(ECO_RTL))

synth-dde_top_eco: $(ECO_BUILD)/synth.v

# Make the change on the released top's routed database
$(ECO_BUILD)/change.sha: $(ECO_START)/eco.odb $(ECO_BUILD)/synth.v FORCE
	$(call content_stamp,$@,$(ECO_START)/eco.def eco/eco.tcl eco/rtl.patch flow/dde_top.tcl $(FLOW_SHARED) $(ECO_SCRIPTS) $(wildcard constraints/dde_top*.sdc) $(SDC_SHARED) $(VIEWS_dde_top),$(PNR_VERSION))

$(ECO_BUILD)/final.odb: $(ECO_BUILD)/change.sha
	$(call timed,dde_top_eco,change,LEVEL=dde_top BUILD_DIR=$(ECO_BUILD) ECO_START_DB=$(ECO_START)/eco.odb \
	  ECO_START_SPEF=$(ECO_START)/eco.spef $(PNR_RUN) eco/eco.tcl)

change-dde_top_eco: $(ECO_BUILD)/final.odb

# Run the top's timing ECO stage on the result
$(ECO_BUILD)/eco.sha: $(ECO_BUILD)/final.odb FORCE
	$(call content_stamp,$@,$(ECO_BUILD)/final.def flow/dde_top.tcl $(ECO_SCRIPTS) $(FLOW_SHARED) $(wildcard constraints/dde_top*.sdc) $(SDC_SHARED) $(VIEWS_dde_top),$(PNR_VERSION))

$(ECO_BUILD)/eco.odb: $(ECO_BUILD)/eco.sha
	$(call timed,dde_top_eco,eco,LEVEL=dde_top BUILD_DIR=$(ECO_BUILD) $(PNR_RUN) flow/eco.tcl)

eco-dde_top_eco: $(ECO_BUILD)/eco.odb

# Merge the GDS and draw the changed top
$(ECO_BUILD)/gds.sha: $(ECO_BUILD)/eco.odb FORCE $(LAYOUTS_dde_top)
	$(call content_stamp,$@,$(ECO_BUILD)/eco.def $(GDS_SCRIPTS) eco/picture.tcl $(LAYOUTS_dde_top),$(KLAYOUT_VERSION))

$(ECO_BUILD)/eco.gds: $(ECO_BUILD)/gds.sha
	$(call timed,dde_top_eco,gds,LEVEL=dde_top BUILD_DIR=$(ECO_BUILD) $(KLAYOUT) -zz -r flow/gds.py)
	$(call timed,dde_top_eco,picture,BUILD_DIR=$(ECO_BUILD) QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -exit -no_init -no_splash eco/picture.tcl)

gds-dde_top_eco: $(ECO_BUILD)/eco.gds

# Abstract and timing views, one session for the abstract and each corner
ECO_VIEW_RUN = LEVEL=dde_top BUILD_DIR=$(ECO_BUILD) VIEW_STAGE=eco
ECO_VIEWS := $(addprefix $(ECO_BUILD)/views/,dde_top.lef dde_top_slow.lib dde_top_typical.lib dde_top_fast.lib)

$(ECO_BUILD)/views.sha: $(ECO_BUILD)/eco.odb FORCE
	$(call content_stamp,$@,$(ECO_BUILD)/eco.def flow/dde_top.tcl $(VIEW_SCRIPTS) $(FLOW_SHARED) $(wildcard constraints/dde_top*.sdc) $(SDC_SHARED),$(PNR_VERSION))

$(ECO_VIEWS) &: $(ECO_BUILD)/views.sha
	$(call timed,dde_top_eco,views_abstract,$(ECO_VIEW_RUN) VIEW_CORNER=abstract $(PNR_RUN) flow/views.tcl)
	$(call timed,dde_top_eco,views_slow,$(ECO_VIEW_RUN) VIEW_CORNER=slow $(PNR_RUN) flow/views.tcl)
	$(call timed,dde_top_eco,views_typical,$(ECO_VIEW_RUN) VIEW_CORNER=typical $(PNR_RUN) flow/views.tcl)
	$(call timed,dde_top_eco,views_fast,$(ECO_VIEW_RUN) VIEW_CORNER=fast $(PNR_RUN) flow/views.tcl)
	@cat $(ECO_BUILD)/views/dde_top_*_clock.txt

views-dde_top_eco: $(ECO_VIEWS)

# Hand-off views of the changed top
ECO_HANDOFF := $(HANDOFF)/dde_top_eco

views-handoff-dde_top_eco: $(ECO_BUILD)/eco.gds $(ECO_VIEWS)
	@mkdir -p $(ECO_HANDOFF)
	cp $(ECO_BUILD)/eco.gds $(ECO_HANDOFF)/dde_top.gds
	cp $(ECO_BUILD)/eco.v $(ECO_HANDOFF)/dde_top.v
	python3 flow/outline_lef.py $(ECO_BUILD)/views/dde_top.lef $(ECO_BUILD)/eco.def $(ECO_HANDOFF)/dde_top.lef
	$(foreach corner,$(HANDOFF_CORNERS),cp $(ECO_BUILD)/views/dde_top_$(corner).lib $(ECO_BUILD)/views/dde_top_$(corner).spef \
	  $(ECO_HANDOFF)/ &&) true
	python3 flow/inline_sdc.py constraints/dde_top.sdc $(ECO_HANDOFF)/dde_top_func.sdc
	python3 flow/inline_sdc.py constraints/dde_top_shift.sdc $(ECO_HANDOFF)/dde_top_shift.sdc
	@echo "views: $$(find $(ECO_HANDOFF) -type f | wc -l) files in $(ECO_HANDOFF)"

# Gate the changed top as the flow gates a level
check-flow-dde_top_eco:
	@$(MAKE) --no-print-directory check-flow-dde_top FLOW_GATE_BUILD=$(ECO_BUILD) FLOW_GATE_DIR=$(FLOW_BUILD)/gate_eco

check-layout-dde_top_eco: $(ECO_BUILD)/eco.odb
	python3 tests/check_layout.py $(ECO_BUILD)/eco.def

# Prove the changed top's last netlist against the patched RTL
equiv-final-dde_top_eco: $(ECO_BUILD)/eco.odb
	grep -v -E '^\s*(FILLER|TAPCELL|DECAP)\w* ' $(ECO_BUILD)/eco.v > $(ECO_BUILD)/final_logic.v
	$(call equiv_run,dde_top,$(ECO_BUILD)/equiv_final,$(ECO_BUILD)/final_logic.v,$(ECO_RTL),$(ECO_BUILD)/hints)

# Scan shift, four-state reset and latencies on the changed top's netlist
# The four-state check runs on the patched RTL and the last netlist. The
# partitions are release 1.1's.
ECO_NETLIST_VARS = NETLIST_BUILD=$(ECO_NETLISTS) NETLIST_dde_top=$(ECO_BUILD)/eco.v \
  NETLIST_dde_bank=$(FLOW_BUILD)/dde_bank/eco.v NETLIST_dde_verify=$(FLOW_BUILD)/dde_verify/eco.v

check-netlist-eco: $(ECO_SOURCE)/patched
	@$(MAKE) --no-print-directory check-scan-dde_top $(ECO_NETLIST_VARS)
	@$(MAKE) --no-print-directory check-x-dde_top $(ECO_NETLIST_VARS) XCHECK_STAGES="rtl layout" RTL_dde_top="$(ECO_RTL)"

check-latency-eco:
	@$(MAKE) --no-print-directory check-latency-final $(ECO_NETLIST_VARS) LATENCY_FINAL_TOP=$(ECO_BUILD)/eco.v

# Flat timing across the levels with the changed top
flat-timing-eco:
	@$(MAKE) --no-print-directory flat-timing FLAT_DIR=$(ECO_BUILD)/flat FLAT_TOP_NETLIST=$(ECO_BUILD)/eco.v \
	  FLAT_TOP_SPEF=$(ECO_BUILD)/eco.spef

# Clock distribution of the changed top
# The clock report reads the top and the partition views from one folder.
ECO_CLOCK_BUILD := $(FLOW_BUILD)/eco/clock

check-clock-eco:
	@mkdir -p $(ECO_CLOCK_BUILD)
	ln -sfn $(abspath $(ECO_BUILD)) $(ECO_CLOCK_BUILD)/dde_top
	$(foreach partition,dde_bank dde_verify,ln -sfn $(abspath $(FLOW_BUILD)/$(partition)) $(ECO_CLOCK_BUILD)/$(partition) &&) true
	@$(MAKE) --no-print-directory check-clock CLOCK_BUILD=$(ECO_CLOCK_BUILD) CLOCK_DIR=$(ECO_BUILD)/reports/clock \
	  CLOCK_REPORT=$(ECO_BUILD)/reports/clock.rpt

# Hand-off of release 1.2: the partitions, the changed top, and the budgets,
# flat timing and latencies with the changed top
views-eco: views-handoff-dde_bank views-handoff-dde_verify views-handoff-dde_top_eco
	$(MAKE) --no-print-directory flat-timing-eco check-latency-eco
	@mkdir -p $(HANDOFF)/budgets $(HANDOFF)/flat_timing $(HANDOFF)/latency
	cp $(HANDOFF_BUDGETS) $(HANDOFF)/budgets/
	cp $(ECO_BUILD)/flat/*.txt $(ECO_BUILD)/flat/*_setup.rpt $(ECO_BUILD)/flat/*_hold.rpt $(HANDOFF)/flat_timing/
	grep -E '^(latency|FIGURE)' $(ECO_NETLISTS)/check-latency/netlist.log > $(HANDOFF)/latency/latency.txt
	@echo "views: $$(find $(HANDOFF) -type f | wc -l) files in $(HANDOFF)"
