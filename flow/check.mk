# Floorplan checks and top reports

OPENROAD ?= openroad
TOP_STAGE ?= place

.PHONY: $(addprefix check-floorplan-,$(FLOW_LEVELS)) crossing-dde_top timing-dde_top image-dde_top

# Hold a placed level to the floorplan and scan targets
$(addprefix check-floorplan-,$(FLOW_LEVELS)): check-floorplan-%:
	python3 tests/check_floorplan.py $*

# Count the wires across the east arm's edge at a first global route
crossing-dde_top: $(FLOW_BUILD)/dde_top/place.odb
	$(call timed,dde_top,crossing,LEVEL=dde_top $(PNR_RUN) flow/top_crossing.tcl)
	@cat $(FLOW_BUILD)/dde_top/reports/crossing.txt

# Time a stage of the top with the constraints read after stitching
timing-dde_top: $(FLOW_BUILD)/dde_top/$(TOP_STAGE).odb
	$(call timed,dde_top,timing_$(TOP_STAGE),LEVEL=dde_top STAGE=$(TOP_STAGE) $(PNR_RUN) flow/top_timing.tcl)
	@cat $(FLOW_BUILD)/dde_top/reports/$(TOP_STAGE)_top_timing.txt

# Draw the placed top
image-dde_top: $(FLOW_BUILD)/dde_top/place.odb
	IMAGE_DEF=$(FLOW_BUILD)/dde_top/place.def IMAGE_PNG=$(CURDIR)/doc/images/dde_top_place.png \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_init -no_splash flow/top_image.tcl
