LEVELS += rri_stop
CHECKS += check-floorplan

STOP_BUILD := $(BUILD)/rri_stop
STOP_FLOW := flow/rri_stop
STOP_RTL := rtl/rri_pkg.sv $(filter-out rtl/rri_pkg.sv,$(sort $(wildcard rtl/*.sv)))
STOP_SDC := constraints/rri_stop.func.sdc
# The views' constraints serve the views alone, so the layout stages don't take them.
STOP_SDC_FILES := $(filter-out constraints/rri_stop.views.sdc,$(wildcard constraints/rri_stop.*.sdc))
STOP_STAGES := 1_floorplan 2_macros 3_grid 4_pins 5_scan 6_place 7_chains 8_cts 9_route 9_eco final
STOP_SCRIPT_1_floorplan := floorplan.tcl
STOP_SCRIPT_2_macros := macros.tcl
STOP_SCRIPT_3_grid := grid.tcl
STOP_SCRIPT_4_pins := pins.tcl
STOP_SCRIPT_5_scan := scan.tcl
STOP_SCRIPT_6_place := place.tcl
STOP_SCRIPT_7_chains := chains.tcl
STOP_SCRIPT_8_cts := cts.tcl
STOP_SCRIPT_9_route := route.tcl
STOP_SCRIPT_9_eco := eco.tcl
STOP_SCRIPT_final := final.tcl

# Stages from the clock tree on time hold at the fast corner as well.
STOP_FAST_8_cts := $(FF_LIB_FILES)
STOP_FAST_9_route := $(FF_LIB_FILES)
STOP_FAST_9_eco := $(FF_LIB_FILES)
STOP_FAST_final := $(FF_LIB_FILES)

# Views (LEF and Liberty) come from the routed database. Before that exists, an
# earlier stage can stand in: make views-rri_stop STOP_VIEW_STAGE=6_place
STOP_VIEW_STAGE ?= final
STOP_CORNERS := SS TT FF

.PHONY: signoff-rri_stop signoff-rri_stop-func signoff-rri_stop-shift synth-rri_stop place-rri_stop route-rri_stop gds-rri_stop views-rri_stop picture-rri_stop equiv-rri_stop check-floorplan check-floorplan-rri_stop clean-rri_stop
synth-rri_stop: $(STOP_BUILD)/synth.v
place-rri_stop: $(STOP_BUILD)/6_place.odb
route-rri_stop: $(STOP_BUILD)/final.odb picture-rri_stop
gds-rri_stop: $(STOP_BUILD)/final.gds
views-rri_stop: $(STOP_BUILD)/rri_stop.lef $(STOP_CORNERS:%=$(STOP_BUILD)/rri_stop_%.lib)
picture-rri_stop: $(STOP_BUILD)/rri_stop.png $(STOP_BUILD)/rri_stop_small.png
check-floorplan: check-floorplan-rri_stop
clean-rri_stop:
	rm -rf $(STOP_BUILD)

# The partition's layout runs on four threads, so that it repeats exactly
# beside the top's runs on one machine. The setting is private to its files.
$(STOP_BUILD)/%: private PNR_THREADS := 4

# SYNTHESIS
$(STOP_BUILD)/synth.sum: $(STOP_RTL) $(STOP_SDC_FILES) $(SYNTH_SCRIPT) FORCE
	$(call content_stamp,$(SS_LIB_FILES) $(MACRO_LIB_FILES) $(DONT_USE) $(SYNTH_THREADS))

$(STOP_BUILD)/synth.v: $(STOP_BUILD)/synth.sum
	@mkdir -p $(STOP_BUILD)/reports $(STOP_BUILD)/logs
	@echo "synthesis of rri_stop"
	DESIGN=rri_stop RTL_FILES="$(STOP_RTL)" SDC_FILE=$(STOP_SDC) \
	LIB_FILES="$(SS_LIB_FILES)" LEF_FILES="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" \
	REPORT_DIR=$(STOP_BUILD)/reports STAGES_DIR=$(STOP_BUILD)/synth_stages NETLIST=$@ \
	$(SYNTH_CMD) > $(STOP_BUILD)/logs/synth.log 2>&1 || { tail -20 $(STOP_BUILD)/logs/synth.log; exit 1; }
	@grep -h "FLOW-040" $(STOP_BUILD)/logs/synth.log || true

# LAYOUT STAGES
# Each stage reads the database of the one before and writes its own .odb and
# .def, so a run restarts from the first stage whose inputs changed.

define stop_stage
$(STOP_BUILD)/$(1).sum: $(2) $(STOP_FLOW)/$(STOP_SCRIPT_$(1)) $(STOP_FLOW)/open.tcl $(STOP_SDC_FILES) FORCE
	$$(call content_stamp,$(SS_LIB_FILES) $(STOP_FAST_$(1)) $(MACRO_LIB_FILES) $(DONT_USE) $$(PNR_THREADS))

$(STOP_BUILD)/$(1).odb: $(STOP_BUILD)/$(1).sum
	@mkdir -p $(STOP_BUILD)/reports $(STOP_BUILD)/logs
	@echo "layout stage $(1) of rri_stop"
	DESIGN=rri_stop STAGE=$(1) STAGE_IN=$(2) STAGE_OUT=$(STOP_BUILD)/$(1) SDC_FILE=$(STOP_SDC) \
	LIB_FILES="$(SS_LIB_FILES)" FAST_LIB_FILES="$(STOP_FAST_$(1))" REPORT_DIR=$(STOP_BUILD)/reports \
	$$(PNR_CMD) $(STOP_FLOW)/$(STOP_SCRIPT_$(1)) > $(STOP_BUILD)/logs/$(1).log 2>&1 \
	  || { tail -30 $(STOP_BUILD)/logs/$(1).log; exit 1; }
	@test -s $(STOP_BUILD)/$(1).def
endef
$(eval $(call stop_stage,1_floorplan,$(STOP_BUILD)/synth.v))
$(eval $(call stop_stage,2_macros,$(STOP_BUILD)/1_floorplan.odb))
$(eval $(call stop_stage,3_grid,$(STOP_BUILD)/2_macros.odb))
$(eval $(call stop_stage,4_pins,$(STOP_BUILD)/3_grid.odb))
$(eval $(call stop_stage,5_scan,$(STOP_BUILD)/4_pins.odb))
$(eval $(call stop_stage,6_place,$(STOP_BUILD)/5_scan.odb))
$(eval $(call stop_stage,7_chains,$(STOP_BUILD)/6_place.odb))
$(eval $(call stop_stage,8_cts,$(STOP_BUILD)/7_chains.odb))
$(eval $(call stop_stage,9_route,$(STOP_BUILD)/8_cts.odb))
$(eval $(call stop_stage,9_eco,$(STOP_BUILD)/9_route.odb))
$(eval $(call stop_stage,final,$(STOP_BUILD)/9_eco.odb))

# The final stage writes its DEF, netlist and parasitics beside its database.
$(STOP_BUILD)/final.def $(STOP_BUILD)/final.v $(STOP_BUILD)/final.spef: $(STOP_BUILD)/final.odb ;

# VIEWS
# The views are timed from an SDC without set_driving_cell: the abstract would
# otherwise count the port driver into every arc.
# They take their own constraints, which leave scan_en free so that the scan
# ports have arcs.
$(STOP_BUILD)/views.sdc: constraints/rri_stop.views.sdc constraints/rri_stop.common.sdc
	@mkdir -p $(@D)
	grep -v 'set_driving_cell' constraints/rri_stop.common.sdc > $@.common
	sed -e '/rri_stop.common.sdc/{r $@.common' -e 'd}' constraints/rri_stop.views.sdc > $@
	rm $@.common

$(STOP_BUILD)/rri_stop.lef: $(STOP_BUILD)/$(STOP_VIEW_STAGE).odb $(STOP_FLOW)/abstract.tcl
	@mkdir -p $(STOP_BUILD)/logs
	DESIGN=rri_stop STAGE_IN=$< VIEW=lef VIEW_OUT=$@ SDC_FILE=$(STOP_BUILD)/views.sdc LIB_FILES="$(SS_LIB_FILES)" \
	$(PNR_CMD) $(STOP_FLOW)/abstract.tcl > $(STOP_BUILD)/logs/abstract_lef.log 2>&1 \
	  || { tail -30 $(STOP_BUILD)/logs/abstract_lef.log; exit 1; }

# One session a corner: with several corners loaded, every view would take the
# slow corner's clock-to-output.
$(STOP_BUILD)/rri_stop_%.lib: $(STOP_BUILD)/$(STOP_VIEW_STAGE).odb $(STOP_BUILD)/views.sdc $(STOP_FLOW)/abstract.tcl
	@mkdir -p $(STOP_BUILD)/logs
	DESIGN=rri_stop STAGE_IN=$< VIEW=lib VIEW_OUT=$@ CORNER=$* SDC_FILE=$(STOP_BUILD)/views.sdc \
	LIB_FILES="$($*_LIB_FILES)" \
	$(PNR_CMD) $(STOP_FLOW)/abstract.tcl > $(STOP_BUILD)/logs/abstract_$*.log 2>&1 \
	  || { tail -30 $(STOP_BUILD)/logs/abstract_$*.log; exit 1; }

# GDS
# The register-file macro has no drawn layout, so its cell stays empty in the
# stream and the sign-off decks treat it as a black box.
STOP_CELL_GDS := $(foreach vt,$(THRESHOLDS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(THRESHOLD_TAG_$(vt))_220121a.gds)
# The stream is redone when the content of its inputs changes, not their dates.
$(STOP_BUILD)/final.gds.sum: $(STOP_BUILD)/final.def $(STOP_FLOW)/stream.py FORCE
	$(call content_stamp,$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(STOP_CELL_GDS))

$(STOP_BUILD)/final.gds: $(STOP_BUILD)/final.gds.sum
	DEF_FILE=$(STOP_BUILD)/final.def GDS_FILE=$@ EMPTY_CELLS='^fakeregfile_.*$$' \
	LEF_FILES="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" CELL_GDS="$(STOP_CELL_GDS)" \
	klayout -zz -r $(STOP_FLOW)/stream.py > $(STOP_BUILD)/logs/gds.log 2>&1 || { tail -20 $(STOP_BUILD)/logs/gds.log; exit 1; }

# PICTURE AND FLOORPLAN CHECK
STOP_PICTURE_STAGE ?= final
$(STOP_BUILD)/rri_stop.png: $(STOP_BUILD)/$(STOP_PICTURE_STAGE).odb scripts/layout_picture.tcl
	DEF_FILE=$(STOP_BUILD)/$(STOP_PICTURE_STAGE).def IMAGE=$@ RESOLUTION=0.6 \
	$(OPENROAD_PICTURE_CMD) scripts/layout_picture.tcl > $(STOP_BUILD)/logs/picture.log 2>&1 \
	  || { tail -20 $(STOP_BUILD)/logs/picture.log; exit 1; }
	@test -s $@

# EQUIVALENCE
# The last netlist of the flow against the RTL, with scan held off.
STOP_EQUIV_STAGE ?= final
equiv-rri_stop: $(STOP_BUILD)/$(STOP_EQUIV_STAGE).odb
	@mkdir -p $(STOP_BUILD)/logs
	DESIGN=rri_stop RTL_FILES="$(STOP_RTL)" LIB_FILES="$(SS_LIB_FILES)" \
	NETLIST=$(STOP_BUILD)/$(STOP_EQUIV_STAGE).v EQUIV_DIR=$(STOP_BUILD)/equiv HINTS_DIR=$(STOP_BUILD)/synth_stages \
	CLOCKS="clk rr_clk" CONSTANTS="scan_en=0" \
	$(EQUIV_CMD) > $(STOP_BUILD)/logs/equiv.log 2>&1 || { tail -20 $(STOP_BUILD)/logs/equiv.log; exit 1; }
	@tail -3 $(STOP_BUILD)/logs/equiv.log

# The run records keep a copy under 200 kB.
$(STOP_BUILD)/rri_stop_small.png: $(STOP_BUILD)/rri_stop.png
	convert $< -resize 50% -colors 64 $@

STOP_CHECK_STAGE ?= final
check-floorplan-rri_stop: $(STOP_BUILD)/$(STOP_CHECK_STAGE).odb $(STOP_BUILD)/synth.v
	DEF_FILE=$(STOP_BUILD)/$(STOP_CHECK_STAGE).def STAGE=$(STOP_CHECK_STAGE) NETLIST=$(STOP_BUILD)/synth.v \
	$(OPENROAD_CMD) scripts/check_floorplan.tcl

# SIGN-OFF
# The whole sign-off runs on the functional variant. The shift variant differs
# only in its [power] table, so it runs power and IR drop alone. Both read a
# copy of the macro's Liberty without power groups, so that each macro counts
# exactly the configuration's macro_mw.
STOP_SIGNOFF_INPUTS := $(STOP_BUILD)/synth.v $(STOP_BUILD)/final.def $(STOP_BUILD)/final.gds \
  $(STOP_BUILD)/fakeregfile_128x64.lib

$(STOP_BUILD)/fakeregfile_128x64.lib: $(MACRO_LIB_FILES) $(STOP_FLOW)/strip_power.py
	@mkdir -p $(@D)
	python3 $(STOP_FLOW)/strip_power.py $< $@

signoff-rri_stop: signoff-rri_stop-func signoff-rri_stop-shift

signoff-rri_stop-func: $(STOP_SIGNOFF_INPUTS)
	$(SIGNOFF_RUN) signoff/rri_stop.toml --out $(BUILD)/signoff/rri_stop -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)

signoff-rri_stop-shift: $(STOP_SIGNOFF_INPUTS)
	$(SIGNOFF_VARIANT_RUN) signoff/rri_stop.toml -D power=shift --only power,ir --out $(BUILD)/signoff/rri_stop-shift \
	  -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)

# The top's shift variant reads this run's report, so a sign-off of the top
# runs the partition's shift variant again.
$(BUILD)/signoff/rri_stop-shift/report.json: signoff-rri_stop-shift ;

# The top's levels check reads the whole run's report. When the partition's
# whole run is a goal, the report follows it; a run of the top alone makes the
# report only where it is missing, from the partition's layout as it stands.
ifneq ($(filter signoff signoff-rri_stop signoff-rri_stop-func,$(MAKECMDGOALS)),)
$(BUILD)/signoff/rri_stop/report.json: signoff-rri_stop-func ;
else
$(BUILD)/signoff/rri_stop/report.json: | $(STOP_SIGNOFF_INPUTS)
	$(SIGNOFF_RUN) signoff/rri_stop.toml --out $(BUILD)/signoff/rri_stop -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)
endif
