# HAND-OFF VIEWS
# What chip integration takes of each level, gathered from the routed layouts:
# GDS, LEF, Liberty at each corner, netlist, SPEF and the SDC of every mode, one
# folder a level, and a manifest of what each file was built from.
HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_LEVELS := rri_top rri_stop
HANDOFF_CORNERS := SS TT FF
HANDOFF_SDC := common func shift capture bist
HANDOFF_VIEWS = $(1).gds $(1).lef $(HANDOFF_CORNERS:%=$(1)_%.lib) $(1).v $(1).spef $(HANDOFF_SDC:%=$(1).%.sdc)
HANDOFF_FILES := $(foreach level,$(HANDOFF_LEVELS),$(addprefix $(HANDOFF_DIR)/$(level)/,$(call HANDOFF_VIEWS,$(level))))

.PHONY: handoff views-rri_top check-pins-rri_top
handoff: check-pins-rri_top $(HANDOFF_DIR)/manifest.txt
views-rri_top: $(BUILD)/rri_top/rri_top.lef $(HANDOFF_CORNERS:%=$(BUILD)/rri_top/rri_top_%.lib)

# TOP VIEWS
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

# PIN CHECK
# The top's abstract against the floorplan's pin edges and the bump layer.
check-pins-rri_top: $(BUILD)/rri_top/rri_top.lef scripts/check_pins_lef.py
	python3 scripts/check_pins_lef.py $<

# GATHERING
# Layout, abstract and timing views come from each level's build folder; the
# netlist and SPEF are the final stage's own. The constraints go as they are,
# but each mode's file reads the common one from beside itself, as the top's
# already do; the port budgets read the sign-off command's SDC helper.
define handoff_level
$(HANDOFF_DIR)/$(1)/$(1).gds: $(BUILD)/$(1)/final.gds
$(HANDOFF_DIR)/$(1)/$(1).lef: $(BUILD)/$(1)/$(1).lef
$(HANDOFF_DIR)/$(1)/$(1)_%.lib: $(BUILD)/$(1)/$(1)_%.lib
	@mkdir -p $$(@D)
	cp $$< $$@
$(HANDOFF_DIR)/$(1)/$(1).v: $(BUILD)/$(1)/final.odb
	@mkdir -p $$(@D)
	cp $(BUILD)/$(1)/final.v $$@
$(HANDOFF_DIR)/$(1)/$(1).spef: $(BUILD)/$(1)/final.odb
	@mkdir -p $$(@D)
	cp $(BUILD)/$(1)/final.spef $$@
$(HANDOFF_DIR)/$(1)/$(1).%.sdc: constraints/$(1).%.sdc
	@mkdir -p $$(@D)
	sed -e 's|^source constraints/\($(1)\.common\.sdc\)$$$$|source [file join [file dirname [info script]] \1]|' $$< > $$@
$(HANDOFF_DIR)/$(1)/$(1).gds $(HANDOFF_DIR)/$(1)/$(1).lef:
	@mkdir -p $$(@D)
	cp $$< $$@
endef
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_level,$(level))))

# MANIFEST
$(HANDOFF_DIR)/manifest.txt: $(HANDOFF_FILES) scripts/handoff_manifest.py
	python3 scripts/handoff_manifest.py $(HANDOFF_DIR) $(HANDOFF_LEVELS) > $@.new
	mv $@.new $@
	@cat $@
