# HAND-OFF VIEWS
# What chip integration takes of the top: GDS, LEF, Liberty at each corner,
# netlist, SPEF and the SDC of every mode, gathered in one folder. The partition's
# own views are built by its rules for the top's flow.
HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift capture bist

.PHONY: handoff views-rri_top
handoff: $(HANDOFF_DIR)/rri_top.gds $(HANDOFF_DIR)/rri_top.lef \
	$(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/rri_top_%.lib) $(HANDOFF_DIR)/rri_top.v $(HANDOFF_DIR)/rri_top.spef \
	$(HANDOFF_MODES:%=$(HANDOFF_DIR)/rri_top.%.sdc) $(HANDOFF_DIR)/rri_top.common.sdc \
	$(HANDOFF_DIR)/rri_stop.gds
views-rri_top: $(BUILD)/rri_top/rri_top.lef $(HANDOFF_CORNERS:%=$(BUILD)/rri_top/rri_top_%.lib)

# The views are timed from an SDC without set_driving_cell: the timing model
# would otherwise count the port driver into every arc.
# They take their own constraints, which leave scan_en free so that the scan
# outputs have arcs.
$(BUILD)/rri_top/views.sdc: constraints/rri_top.views.sdc constraints/rri_top.common.sdc
	@mkdir -p $(@D)
	grep -v 'set_driving_cell' constraints/rri_top.common.sdc > $@.common
	sed -e '/rri_top.common.sdc/{r $@.common' -e 'd}' constraints/rri_top.views.sdc > $@
	rm $@.common

$(BUILD)/rri_top/rri_top.lef: $(BUILD)/rri_top/final.odb flow/handoff_views.tcl
	@mkdir -p $(BUILD)/rri_top/logs
	DESIGN=rri_top STAGE_IN=$< VIEW=lef VIEW_OUT=$@ LIB_FILES="$(SS_LIB_FILES) $(BUILD)/rri_stop/rri_stop_SS.lib" \
	$(PNR_CMD) flow/handoff_views.tcl > $(BUILD)/rri_top/logs/view_lef.log 2>&1 \
	  || { tail -30 $(BUILD)/rri_top/logs/view_lef.log; exit 1; }

$(BUILD)/rri_top/rri_top_%.lib: $(BUILD)/rri_top/final.odb $(BUILD)/rri_top/views.sdc flow/handoff_views.tcl \
	$(BUILD)/rri_stop/rri_stop_%.lib
	@mkdir -p $(BUILD)/rri_top/logs
	DESIGN=rri_top STAGE_IN=$< VIEW=lib VIEW_OUT=$@ CORNER=$* SDC_FILE=$(BUILD)/rri_top/views.sdc \
	LIB_FILES="$($*_LIB_FILES) $(BUILD)/rri_stop/rri_stop_$*.lib" \
	$(PNR_CMD) flow/handoff_views.tcl > $(BUILD)/rri_top/logs/view_$*.log 2>&1 \
	  || { tail -30 $(BUILD)/rri_top/logs/view_$*.log; exit 1; }

$(HANDOFF_DIR)/rri_top.gds: $(BUILD)/rri_top/final.gds
$(HANDOFF_DIR)/rri_stop.gds: $(BUILD)/rri_stop/final.gds
$(HANDOFF_DIR)/rri_top.v: $(BUILD)/rri_top/final.odb
	@mkdir -p $(@D)
	cp $(BUILD)/rri_top/final.v $@
$(HANDOFF_DIR)/rri_top.spef: $(BUILD)/rri_top/final.odb
	@mkdir -p $(@D)
	cp $(BUILD)/rri_top/final.spef $@
$(HANDOFF_DIR)/rri_top.gds $(HANDOFF_DIR)/rri_stop.gds $(HANDOFF_DIR)/rri_top.lef:
	@mkdir -p $(@D)
	cp $< $@
$(HANDOFF_DIR)/rri_top.lef: $(BUILD)/rri_top/rri_top.lef
$(HANDOFF_DIR)/rri_top_%.lib: $(BUILD)/rri_top/rri_top_%.lib
	@mkdir -p $(@D)
	cp $< $@

# The constraints go as they are: each mode's file reads the common one beside
# it, and the port budgets read the sign-off command's SDC helper.
$(HANDOFF_DIR)/rri_top.%.sdc: constraints/rri_top.%.sdc
	@mkdir -p $(@D)
	cp $< $@
$(HANDOFF_DIR)/rri_top.common.sdc: constraints/rri_top.common.sdc
	@mkdir -p $(@D)
	cp $< $@
