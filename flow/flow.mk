# Physical flow targets

FLOW_LEVELS := dde_bank dde_verify dde_top
FLOW_BUILD := build

RTL_COMMON := rtl/dde_pkg.sv $(sort $(wildcard rtl/common/*.sv))
RTL_dde_bank := $(RTL_COMMON) $(sort $(wildcard rtl/bank/*.sv))
RTL_dde_verify := $(RTL_COMMON) $(sort $(wildcard rtl/verify/*.sv))
RTL_dde_top := $(RTL_COMMON) $(sort $(wildcard rtl/bank/*.sv rtl/verify/*.sv rtl/top/*.sv))

SDC_SHARED := constraints/boundary.sdc constraints/derates.sdc
FLOW_SHARED := flow/common.tcl flow/scan.tcl $(PNR_SETTINGS_FILE)
FLOORPLAN_SCRIPTS := flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/pdn.tcl flow/spares.tcl
PLACE_SCRIPTS := flow/place.tcl
CTS_SCRIPTS := flow/cts.tcl flow/bank_clock.tcl
ROUTE_SCRIPTS := flow/route.tcl flow/routing.tcl
FINISH_SCRIPTS := flow/finish.tcl flow/routing.tcl
ECO_SCRIPTS := flow/eco.tcl flow/routing.tcl
GDS_SCRIPTS := flow/gds.py flow/picture.tcl
VIEW_SCRIPTS := flow/views.tcl

# Partition layouts that the top's GDS takes in
LAYOUTS_dde_bank :=
LAYOUTS_dde_verify :=
LAYOUTS_dde_top := $(FLOW_BUILD)/dde_bank/eco.gds $(FLOW_BUILD)/dde_verify/eco.gds

# Scripts that one level's stages add
LEVEL_SCRIPTS_dde_bank :=
LEVEL_SCRIPTS_dde_verify :=
LEVEL_SCRIPTS_dde_top := $(sort $(wildcard flow/top_*.tcl))

# Stage that the partition views are written from
VIEW_STAGE ?= eco

# Open tools for the GDS merge and the picture
KLAYOUT ?= klayout
KLAYOUT_VERSION = $(KLAYOUT) -v
OPENROAD ?= openroad

# Partition views that the top reads
VIEWS_dde_bank :=
VIEWS_dde_verify :=
VIEWS_dde_top := $(foreach partition,dde_bank dde_verify,$(addprefix $(FLOW_BUILD)/$(partition)/views/, \
  $(partition).lef $(partition)_slow.lib $(partition)_typical.lib $(partition)_fast.lib))

.PHONY: FORCE

# Stamp of a stage's inputs
# A stage reruns when the content of its inputs changes, not their dates.
# Its .sha file is rewritten only when the sums of the inputs and the tool
# version differ from the last run.
# $(call content_stamp,STAMP,INPUTS,VERSION_COMMAND)
define content_stamp
@mkdir -p $(dir $1)
@{ sha256sum $2; $3; } > $1.new
@if cmp -s $1.new $1; then rm $1.new; else mv $1.new $1; echo "$(notdir $1): inputs changed"; fi
endef

# Run a stage and log its time
# $(call timed,LEVEL,STAGE,COMMAND)
define timed
@mkdir -p $(FLOW_BUILD)/$1/logs
@echo "$1: $2 started"
@start=$$(date +%s); \
  if $3 > $(FLOW_BUILD)/$1/logs/$2.log 2>&1; then \
    echo "$1: $2 took $$(( $$(date +%s) - start )) s" | tee -a $(FLOW_BUILD)/$1/logs/times.txt; \
  else \
    tail -n 30 $(FLOW_BUILD)/$1/logs/$2.log; echo "$1: $2 failed, see $(FLOW_BUILD)/$1/logs/$2.log"; exit 1; \
  fi
endef

define level_rules
$(FLOW_BUILD)/$1/synth.sha: FORCE $$(VIEWS_$1)
	$$(call content_stamp,$$@,$$(RTL_$1) tools/synth.tcl $$(wildcard constraints/$1*.sdc) $(SDC_SHARED) $$(VIEWS_$1),$$(SYNTH_VERSION))

$(FLOW_BUILD)/$1/synth.v: $(FLOW_BUILD)/$1/synth.sha
	$$(call timed,$1,synth,$$(SYNTH_RUN) $1 $(FLOW_BUILD)/$1 $$(RTL_$1))

$(FLOW_BUILD)/$1/floorplan.sha: $(FLOW_BUILD)/$1/synth.v FORCE
	$$(call content_stamp,$$@,$$< flow/$1.tcl $(FLOORPLAN_SCRIPTS) $(FLOW_SHARED) $$(LEVEL_SCRIPTS_$1) $$(wildcard constraints/$1*.sdc) $(SDC_SHARED) $$(VIEWS_$1),$$(PNR_VERSION))

$(FLOW_BUILD)/$1/floorplan.odb: $(FLOW_BUILD)/$1/floorplan.sha
	$$(call timed,$1,floorplan,LEVEL=$1 $$(PNR_RUN) flow/floorplan.tcl)

$(FLOW_BUILD)/$1/place.sha: $(FLOW_BUILD)/$1/floorplan.odb FORCE
	$$(call content_stamp,$$@,$$< flow/$1.tcl $(PLACE_SCRIPTS) $(FLOW_SHARED) $$(LEVEL_SCRIPTS_$1) $$(wildcard constraints/$1*.sdc) $(SDC_SHARED) $$(VIEWS_$1),$$(PNR_VERSION))

$(FLOW_BUILD)/$1/place.odb: $(FLOW_BUILD)/$1/place.sha
	$$(call timed,$1,place,LEVEL=$1 $$(PNR_RUN) flow/place.tcl)

$(FLOW_BUILD)/$1/cts.sha: $(FLOW_BUILD)/$1/place.odb FORCE
	$$(call content_stamp,$$@,$$< flow/$1.tcl $(CTS_SCRIPTS) $(FLOW_SHARED) $$(LEVEL_SCRIPTS_$1) $$(wildcard constraints/$1*.sdc) $(SDC_SHARED) $$(VIEWS_$1),$$(PNR_VERSION))

$(FLOW_BUILD)/$1/cts.odb: $(FLOW_BUILD)/$1/cts.sha
	$$(call timed,$1,cts,LEVEL=$1 $$(PNR_RUN) flow/cts.tcl)

$(FLOW_BUILD)/$1/route.sha: $(FLOW_BUILD)/$1/cts.odb FORCE
	$$(call content_stamp,$$@,$$< flow/$1.tcl $(ROUTE_SCRIPTS) $(FLOW_SHARED) $$(LEVEL_SCRIPTS_$1) $$(wildcard constraints/$1*.sdc) $(SDC_SHARED) $$(VIEWS_$1),$$(PNR_VERSION))

$(FLOW_BUILD)/$1/route.odb: $(FLOW_BUILD)/$1/route.sha
	$$(call timed,$1,route,LEVEL=$1 $$(PNR_RUN) flow/route.tcl)

$(FLOW_BUILD)/$1/final.sha: $(FLOW_BUILD)/$1/route.odb FORCE
	$$(call content_stamp,$$@,$$< flow/$1.tcl $(FINISH_SCRIPTS) $(FLOW_SHARED) $$(LEVEL_SCRIPTS_$1) $$(wildcard constraints/$1*.sdc) $(SDC_SHARED) $$(VIEWS_$1),$$(PNR_VERSION))

$(FLOW_BUILD)/$1/final.odb: $(FLOW_BUILD)/$1/final.sha
	$$(call timed,$1,final,LEVEL=$1 $$(PNR_RUN) flow/finish.tcl)

$(FLOW_BUILD)/$1/eco.sha: $(FLOW_BUILD)/$1/final.odb FORCE
	$$(call content_stamp,$$@,$$< flow/$1.tcl $(ECO_SCRIPTS) $(FLOW_SHARED) $$(LEVEL_SCRIPTS_$1) $$(wildcard constraints/$1*.sdc) $(SDC_SHARED) $$(VIEWS_$1),$$(PNR_VERSION))

$(FLOW_BUILD)/$1/eco.odb: $(FLOW_BUILD)/$1/eco.sha
	$$(call timed,$1,eco,LEVEL=$1 $$(PNR_RUN) flow/eco.tcl)

$(FLOW_BUILD)/$1/gds.sha: $(FLOW_BUILD)/$1/eco.odb FORCE $$(LAYOUTS_$1)
	$$(call content_stamp,$$@,$(FLOW_BUILD)/$1/eco.def $(GDS_SCRIPTS) $$(LAYOUTS_$1),$$(KLAYOUT_VERSION))

$(FLOW_BUILD)/$1/eco.gds: $(FLOW_BUILD)/$1/gds.sha
	$$(call timed,$1,gds,LEVEL=$1 $$(KLAYOUT) -zz -r flow/gds.py)
	$$(call timed,$1,picture,LEVEL=$1 QT_QPA_PLATFORM=offscreen $$(OPENROAD) -exit -no_init -no_splash flow/picture.tcl)

.PHONY: synth-$1 floorplan-$1 place-$1 cts-$1 route-$1 final-$1 eco-$1 gds-$1 check-layout-$1 equiv-$1
synth-$1: $(FLOW_BUILD)/$1/synth.v
floorplan-$1: $(FLOW_BUILD)/$1/floorplan.odb
place-$1: $(FLOW_BUILD)/$1/place.odb
cts-$1: $(FLOW_BUILD)/$1/cts.odb
route-$1: $(FLOW_BUILD)/$1/route.odb
final-$1: $(FLOW_BUILD)/$1/final.odb
eco-$1: $(FLOW_BUILD)/$1/eco.odb
gds-$1: $(FLOW_BUILD)/$1/eco.gds

# Hold the final layout to the SLVT share and utilization targets
check-layout-$1: $(FLOW_BUILD)/$1/eco.odb
	python3 tests/check_layout.py $(FLOW_BUILD)/$1/eco.def

# Abstract and timing views, one session for the abstract and each corner
# The stamp holds the sums of the stage's database and of every script and
# constraint that the views are written from, and names the stage, so the
# views are written again whenever one of them changes.
VIEWS_OUT_$1 := $(addprefix $(FLOW_BUILD)/$1/views/,$1.lef $1_slow.lib $1_typical.lib $1_fast.lib)

$(FLOW_BUILD)/$1/views.sha: $(FLOW_BUILD)/$1/$(VIEW_STAGE).odb FORCE
	$$(call content_stamp,$$@,$$< flow/$1.tcl $(VIEW_SCRIPTS) $(FLOW_SHARED) $$(LEVEL_SCRIPTS_$1) $$(wildcard constraints/$1*.sdc) $(SDC_SHARED),echo "stage $(VIEW_STAGE)"; $$(PNR_VERSION))

$$(VIEWS_OUT_$1) &: $(FLOW_BUILD)/$1/views.sha
	$$(call timed,$1,views_abstract,LEVEL=$1 VIEW_STAGE=$(VIEW_STAGE) VIEW_CORNER=abstract $$(PNR_RUN) flow/views.tcl)
	$$(call timed,$1,views_slow,LEVEL=$1 VIEW_STAGE=$(VIEW_STAGE) VIEW_CORNER=slow $$(PNR_RUN) flow/views.tcl)
	$$(call timed,$1,views_typical,LEVEL=$1 VIEW_STAGE=$(VIEW_STAGE) VIEW_CORNER=typical $$(PNR_RUN) flow/views.tcl)
	$$(call timed,$1,views_fast,LEVEL=$1 VIEW_STAGE=$(VIEW_STAGE) VIEW_CORNER=fast $$(PNR_RUN) flow/views.tcl)
	@cat $(FLOW_BUILD)/$1/views/$1_*_clock.txt

.PHONY: views-$1
views-$1: $$(VIEWS_OUT_$1)

# Prove the placed netlist, scan chains and all, against the RTL
equiv-$1: $(FLOW_BUILD)/$1/place.odb
	$$(call equiv_run,$1,$(FLOW_BUILD)/$1/equiv,$(FLOW_BUILD)/$1/place.v,$$(RTL_$1),$(FLOW_BUILD)/$1/hints)
endef

$(foreach level,$(FLOW_LEVELS),$(eval $(call level_rules,$(level))))
