# Hand-off views

HANDOFF := $(FLOW_BUILD)/views
HANDOFF_CORNERS := slow typical fast

# Views of one level, each from its ECO stage
# The abstract and each corner's Liberty and SPEF come from sessions of
# their own (flow/views.tcl). The kit has one set of extraction rules, so the
# three SPEF files differ only in the session that wrote them.
define handoff_rules
HANDOFF_$1 := $(addprefix $(HANDOFF)/$1/,$1.gds $1.v $1.lef $1_func.sdc $1_shift.sdc \
  $(foreach corner,$(HANDOFF_CORNERS),$1_$(corner).lib $1_$(corner).spef))

$(HANDOFF)/$1/$1.gds: $(FLOW_BUILD)/$1/eco.gds
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$1/$1.v: $(FLOW_BUILD)/$1/eco.odb
	@mkdir -p $$(@D)
	cp $(FLOW_BUILD)/$1/eco.v $$@

$(HANDOFF)/$1/$1.lef: $(FLOW_BUILD)/$1/views/$1.lef $(FLOW_BUILD)/$1/eco.odb flow/outline_lef.py
	@mkdir -p $$(@D)
	python3 flow/outline_lef.py $$< $(FLOW_BUILD)/$1/eco.def $$@

$(HANDOFF)/$1/$1_%.lib: $(FLOW_BUILD)/$1/views/$1_%.lib
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$1/$1_%.spef: $(FLOW_BUILD)/$1/views/$1_%.lib
	@mkdir -p $$(@D)
	cp $(FLOW_BUILD)/$1/views/$1_$$*.spef $$@

$(HANDOFF)/$1/$1_func.sdc: $$(wildcard constraints/$1*.sdc) $(SDC_SHARED) flow/inline_sdc.py
	@mkdir -p $$(@D)
	python3 flow/inline_sdc.py constraints/$1.sdc $$@

$(HANDOFF)/$1/$1_shift.sdc: $$(wildcard constraints/$1*.sdc) $(SDC_SHARED) flow/inline_sdc.py
	@mkdir -p $$(@D)
	python3 flow/inline_sdc.py constraints/$1_shift.sdc $$@

.PHONY: views-handoff-$1
views-handoff-$1: $$(HANDOFF_$1)
endef

$(foreach level,$(FLOW_LEVELS),$(eval $(call handoff_rules,$(level))))

# Budgets, flat timing and latency on the final layouts
HANDOFF_BUDGETS := $(foreach partition,dde_bank dde_verify,constraints/$(partition)_budgets.sdc signoff/$(partition).budgets.toml)

.PHONY: views views-timing
views-timing: $(foreach level,$(FLOW_LEVELS),$(FLOW_BUILD)/$(level)/eco.odb)
	$(MAKE) --no-print-directory flat-timing check-latency-final
	@mkdir -p $(HANDOFF)/budgets $(HANDOFF)/flat_timing $(HANDOFF)/latency
	cp $(HANDOFF_BUDGETS) $(HANDOFF)/budgets/
	cp $(FLAT_DIR)/*.txt $(FLAT_DIR)/*_setup.rpt $(FLAT_DIR)/*_hold.rpt $(HANDOFF)/flat_timing/
	grep -E '^(latency|FIGURE)' $(NETLIST_BUILD)/check-latency/netlist.log > $(HANDOFF)/latency/latency.txt

views: $(foreach level,$(FLOW_LEVELS),views-handoff-$(level))
	$(MAKE) --no-print-directory views-timing
	@echo "views: $$(find $(HANDOFF) -type f | wc -l) files in $(HANDOFF)"

# Pin order tables of the integration notes, from the partitions' layouts
.PHONY: pin-tables
pin-tables: $(foreach partition,dde_bank dde_verify,$(FLOW_BUILD)/$(partition)/eco.odb)
	$(foreach partition,dde_bank dde_verify,python3 flow/pin_table.py $(FLOW_BUILD)/$(partition)/eco.def doc/pins_$(partition).rst &&) true
