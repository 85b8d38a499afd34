LEVELS += rri_top

TOP_BUILD := $(BUILD)/rri_top
TOP_FLOW := flow/rri_top
TOP_RTL := rtl/rri_pkg.sv $(filter-out rtl/rri_pkg.sv,$(sort $(wildcard rtl/*.sv)))
TOP_SYNTH_SDC := constraints/rri_top.func.sdc
TOP_SDC := constraints/rri_top.flow.sdc
# The views' constraints serve the hand-off views alone, so the layout stages don't take them.
TOP_SDC_FILES := $(filter-out constraints/rri_top.views.sdc,$(wildcard constraints/rri_top.*.sdc))
TOP_MODES := func shift capture bist
TOP_SCRIPT_1_floorplan := floorplan.tcl
TOP_SCRIPT_2_pins := pins.tcl
TOP_SCRIPT_3_grid := grid.tcl
TOP_SCRIPT_4_scan := scan.tcl
TOP_SCRIPT_5_place := place.tcl
TOP_SOURCED_5_place := $(TOP_FLOW)/stitch.tcl
TOP_SOURCED_6_cts := $(TOP_FLOW)/lines.tcl $(PNR_PROCS)
TOP_SOURCED_7_route := $(TOP_FLOW)/lines.tcl $(PNR_PROCS)
TOP_SOURCED_7_eco := $(TOP_FLOW)/lines.tcl $(PNR_PROCS)
TOP_SCRIPT_6_cts := cts.tcl
TOP_SCRIPT_7_route := route.tcl
TOP_SCRIPT_7_eco := eco.tcl
TOP_SCRIPT_final := final.tcl

# Stages from the clock tree on time hold at the fast corner as well.
TOP_FAST_6_cts := $(FF_LIB_FILES)
TOP_FAST_7_route := $(FF_LIB_FILES)
TOP_FAST_7_eco := $(FF_LIB_FILES)
TOP_FAST_final := $(FF_LIB_FILES)

# The partitions enter by their abstract and their timing views.
TOP_STOP_LEF := $(BUILD)/rri_stop/rri_stop.lef
TOP_STOP_LIB := $(BUILD)/rri_stop/rri_stop_SS.lib
TOP_STOP_FAST_LIB := $(BUILD)/rri_stop/rri_stop_FF.lib

# The top's runs share the machine with the partition's, so they take four
# threads. The setting is private, so that a partition view that the top asks
# for is still built with the partition's own count.
$(TOP_BUILD)/%: private PNR_THREADS := 4
$(TOP_BUILD)/%: private SYNTH_THREADS := 4

.PHONY: synth-rri_top place-rri_top cts-rri_top route-rri_top gds-rri_top signoff-rri_top signoff-rri_top-func signoff-rri_top-shift timing-rri_top picture-rri_top clean-rri_top
synth-rri_top: $(TOP_BUILD)/synth.v
place-rri_top: $(TOP_BUILD)/5_place.odb timing-rri_top picture-rri_top
cts-rri_top: $(TOP_BUILD)/6_cts.odb
route-rri_top: $(TOP_BUILD)/final.odb
gds-rri_top: $(TOP_BUILD)/final.gds
timing-rri_top: $(TOP_MODES:%=$(TOP_BUILD)/reports/timing_%.txt)
picture-rri_top: $(TOP_BUILD)/rri_top.png
clean-rri_top:
	rm -rf $(TOP_BUILD)

# SYNTHESIS
# Synthesis reads the partition's slow view, so the partitions are timed at
# their pins and stand in the netlist as plain cells, without the parameter
# that the RTL passes down.
$(TOP_BUILD)/synth.sum: $(TOP_RTL) $(TOP_SDC_FILES) $(SYNTH_SCRIPT) $(TOP_STOP_LIB) FORCE
	$(call content_stamp,$(SS_LIB_FILES) $(MACRO_LIB_FILES) $(DONT_USE) $(SYNTH_THREADS))

$(TOP_BUILD)/synth.v: $(TOP_BUILD)/synth.sum
	@mkdir -p $(TOP_BUILD)/reports $(TOP_BUILD)/logs
	@echo "synthesis of rri_top"
	DESIGN=rri_top RTL_FILES="$(TOP_RTL)" BLACKBOXES=rri_stop SDC_FILE=$(TOP_SYNTH_SDC) \
	MACRO_LIB_FILES="$(MACRO_LIB_FILES) $(TOP_STOP_LIB)" \
	LIB_FILES="$(SS_LIB_FILES)" LEF_FILES="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" \
	REPORT_DIR=$(TOP_BUILD)/reports STAGES_DIR=$(TOP_BUILD)/synth_stages NETLIST=$@ \
	$(SYNTH_CMD) > $(TOP_BUILD)/logs/synth.log 2>&1 || { tail -20 $(TOP_BUILD)/logs/synth.log; exit 1; }
	@grep -h "FLOW-040" $(TOP_BUILD)/logs/synth.log || true

# LAYOUT STAGES
# Each stage reads the database of the one before and writes its own .odb and
# .def, so a run restarts from the first stage whose inputs changed.
TOP_STAGE_ENV = DESIGN=rri_top SDC_FILE=$(TOP_SDC) LIB_FILES="$(SS_LIB_FILES)" \
	STOP_LEF=$(TOP_STOP_LEF) STOP_LIB=$(TOP_STOP_LIB) STOP_FAST_LIB=$(TOP_STOP_FAST_LIB) REPORT_DIR=$(TOP_BUILD)/reports

define top_stage
$(TOP_BUILD)/$(1).sum: $(2) $(TOP_FLOW)/$(TOP_SCRIPT_$(1)) $(TOP_SOURCED_$(1)) $(TOP_FLOW)/open.tcl $(TOP_SDC_FILES) \
		$(TOP_STOP_LEF) $(TOP_STOP_LIB) $(if $(TOP_FAST_$(1)),$(TOP_STOP_FAST_LIB)) FORCE
	$$(call content_stamp,$(SS_LIB_FILES) $(TOP_FAST_$(1)) $(MACRO_LIB_FILES) $(DONT_USE) $$(PNR_THREADS))

$(TOP_BUILD)/$(1).odb: $(TOP_BUILD)/$(1).sum
	@mkdir -p $(TOP_BUILD)/reports $(TOP_BUILD)/logs
	@echo "layout stage $(1) of rri_top"
	$(TOP_STAGE_ENV) STAGE=$(1) STAGE_IN=$(2) STAGE_OUT=$(TOP_BUILD)/$(1) FAST_LIB_FILES="$(TOP_FAST_$(1))" \
	$$(PNR_CMD) $(TOP_FLOW)/$(TOP_SCRIPT_$(1)) > $(TOP_BUILD)/logs/$(1).log 2>&1 \
	  || { tail -30 $(TOP_BUILD)/logs/$(1).log; exit 1; }
	@test -s $(TOP_BUILD)/$(1).def
endef
$(eval $(call top_stage,1_floorplan,$(TOP_BUILD)/synth.v))
$(eval $(call top_stage,2_pins,$(TOP_BUILD)/1_floorplan.odb))
$(eval $(call top_stage,3_grid,$(TOP_BUILD)/2_pins.odb))
$(eval $(call top_stage,4_scan,$(TOP_BUILD)/3_grid.odb))
$(eval $(call top_stage,5_place,$(TOP_BUILD)/4_scan.odb))
$(eval $(call top_stage,6_cts,$(TOP_BUILD)/5_place.odb))
$(eval $(call top_stage,7_route,$(TOP_BUILD)/6_cts.odb))
$(eval $(call top_stage,7_eco,$(TOP_BUILD)/7_route.odb))
$(eval $(call top_stage,final,$(TOP_BUILD)/7_eco.odb))

# The final stage writes its DEF, netlist and parasitics beside its database.
$(TOP_BUILD)/final.def $(TOP_BUILD)/final.v $(TOP_BUILD)/final.spef: $(TOP_BUILD)/final.odb ;

# GDS
# The partitions' own streams fill their cells, and the register-file macros,
# which have no drawn layout, stay empty for sign-off to treat as black boxes.
# The stream reader takes relative LEF paths from the DEF's folder, so the
# partition's abstract is given by its full path.
TOP_CELL_GDS := $(foreach vt,$(THRESHOLDS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(THRESHOLD_TAG_$(vt))_220121a.gds)
# The stream is redone when the content of its inputs changes, not their dates.
$(TOP_BUILD)/final.gds.sum: $(TOP_BUILD)/final.def $(TOP_FLOW)/stream.py $(BUILD)/rri_stop/final.gds $(TOP_STOP_LEF) FORCE
	$(call content_stamp,$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(TOP_CELL_GDS))

$(TOP_BUILD)/final.gds: $(TOP_BUILD)/final.gds.sum
	DEF_FILE=$(TOP_BUILD)/final.def GDS_FILE=$@ EMPTY_CELLS='^fakeregfile_.*$$' \
	LEF_FILES="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(abspath $(TOP_STOP_LEF))" CELL_GDS="$(TOP_CELL_GDS)" \
	BLOCK_GDS=$(BUILD)/rri_stop/final.gds \
	klayout -zz -r $(TOP_FLOW)/stream.py > $(TOP_BUILD)/logs/gds.log 2>&1 || { tail -20 $(TOP_BUILD)/logs/gds.log; exit 1; }

# TIMING BY MODE
# One session a mode, at the slow corner, on the placed database.
$(TOP_BUILD)/reports/timing_%.txt: $(TOP_BUILD)/5_place.odb $(TOP_FLOW)/timing.tcl $(TOP_SDC_FILES)
	@mkdir -p $(TOP_BUILD)/reports $(TOP_BUILD)/logs
	$(TOP_STAGE_ENV) SDC_FILE=constraints/rri_top.$*.sdc MODE=$* STAGE_IN=$< REPORT=$@ \
	$(PNR_CMD) $(TOP_FLOW)/timing.tcl > $(TOP_BUILD)/logs/timing_$*.log 2>&1 \
	  || { tail -30 $(TOP_BUILD)/logs/timing_$*.log; exit 1; }

# SIGN-OFF
# The feed points follow the routed grid and the bump list of the grid stage.
# Power and drop read the register file's Liberty without its power groups.
# The functional variant runs whole, the shift variant its power and drop.

$(TOP_BUILD)/power_sources.toml: $(TOP_BUILD)/final.odb $(TOP_FLOW)/power_sources.py
	python3 $(TOP_FLOW)/power_sources.py $(TOP_BUILD)/final.def $(TOP_BUILD)/reports/bumps.txt $@

$(TOP_BUILD)/fakeregfile_128x64.lib: $(MACRO_LIB_FILES) $(TOP_FLOW)/liberty_without_power.py
	@mkdir -p $(@D)
	python3 $(TOP_FLOW)/liberty_without_power.py $< $@

# Each variant counts the partitions with the power of the partition's run of
# the same variant, so the partition's shift run must come first.
$(TOP_BUILD)/partition_power-shift.toml: $(BUILD)/signoff/rri_stop-shift/report.json $(TOP_FLOW)/partition_power.py
	@mkdir -p $(@D)
	python3 $(TOP_FLOW)/partition_power.py shift $@ $<

$(TOP_BUILD)/partition_power-func.toml: $(TOP_FLOW)/partition_power.py
	@mkdir -p $(@D)
	python3 $(TOP_FLOW)/partition_power.py func $@

# Every file under build/ that signoff/rri_top.toml names is made here: the
# partition enters sign-off by its abstract, its GDS and its timing view at
# each of the three corners, the typical one included.
TOP_SIGNOFF_INPUTS := $(TOP_BUILD)/synth.v $(TOP_BUILD)/final.def $(TOP_BUILD)/final.gds \
  $(TOP_BUILD)/power_sources.toml $(TOP_BUILD)/fakeregfile_128x64.lib \
  $(TOP_STOP_LEF) $(STOP_CORNERS:%=$(BUILD)/rri_stop/rri_stop_%.lib) $(BUILD)/rri_stop/final.gds

signoff-rri_top: signoff-rri_top-func signoff-rri_top-shift

# The levels check reads the partition's whole sign-off report (rules of rri_stop).
signoff-rri_top-func: $(TOP_SIGNOFF_INPUTS) $(TOP_BUILD)/partition_power-func.toml | $(BUILD)/signoff/rri_stop/report.json
	$(SIGNOFF_RUN) signoff/rri_top.toml --out $(BUILD)/signoff/rri_top -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)

signoff-rri_top-shift: $(TOP_SIGNOFF_INPUTS) $(TOP_BUILD)/partition_power-shift.toml
	$(SIGNOFF_VARIANT_RUN) signoff/rri_top.toml -D variant=shift --only power,ir --out $(BUILD)/signoff/rri_top-shift \
	  -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)

# PICTURE
TOP_PICTURE_STAGE ?= final
$(TOP_BUILD)/rri_top.png: $(TOP_BUILD)/$(TOP_PICTURE_STAGE).odb scripts/layout_picture.tcl
	@mkdir -p $(TOP_BUILD)/logs
	DEF_FILE=$(TOP_BUILD)/$(TOP_PICTURE_STAGE).def IMAGE=$@ RESOLUTION=1.0 MACRO_LEFS="$(MACRO_LEFS) $(TOP_STOP_LEF)" \
	$(OPENROAD_PICTURE_CMD) scripts/layout_picture.tcl > $(TOP_BUILD)/logs/picture.log 2>&1 \
	  || { tail -20 $(TOP_BUILD)/logs/picture.log; exit 1; }
