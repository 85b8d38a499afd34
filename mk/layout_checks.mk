# LAYOUT CHECKS
# These read what the flow left in $(BUILD) and never rebuild it, so a
# missing database fails them.

LAYOUT_CHECK_DIR ?= $(BUILD)/layout_checks
PENDING_FILE ?= signoff/pending
CHECK_MODES := func shift capture bist

# The final stage is the target. Until a level is routed, CI can name the last
# stage it has, for example CHECK_STAGE_rri_top=5_place.
CHECK_STAGE_rri_stop ?= final
CHECK_STAGE_rri_top ?= final

# Stages with a built clock tree are timed with propagated clocks, and only a
# routed stage reads the router's DRC report, so that an earlier stage never
# picks up the report of an older run.
TREE_STAGES_rri_stop := 8_cts 9_route 9_eco final
TREE_STAGES_rri_top := 6_cts final
ROUTED_STAGES_rri_stop := 9_route 9_eco final
ROUTED_STAGES_rri_top := final

# TIMER LIBRARIES
# A clock gate whose SE is held high in shift passes no rising edge in the
# timer, because the condition on its falling-only arc disables the default
# arc, and every register behind it goes unclocked. The checks read copies of
# the sequential libraries without that condition.
MENDED_LIB_DIR = $(LAYOUT_CHECK_DIR)/liberty
mended = $(foreach lib,$(1),$(if $(findstring _SEQ_,$(lib)),$(MENDED_LIB_DIR)/$(notdir $(lib)),$(lib)))
mended_only = $(filter $(MENDED_LIB_DIR)/%,$(call mended,$(1)))

$(MENDED_LIB_DIR)/%.lib: $(LIB_DIR)/%.lib
	@mkdir -p $(@D)
	sed '/timing_type : combinational_fall;/{n;/when : "(ENA) + (!ENA \* SE)";/d}' $< > $@

# The top sees each partition through its abstract and timing views.
STOP_VIEW_DIR = $(BUILD)/rri_stop
level_lefs = $(MACRO_LEFS) $(if $(filter rri_top,$(1)),$(STOP_VIEW_DIR)/rri_stop.lef)
level_libs = $(call mended,$($(2)_LIB_FILES)) $(MACRO_LIB_FILES) $(if $(filter rri_top,$(1)),$(STOP_VIEW_DIR)/rri_stop_$(2).lib)

# Prints the verdict lines of each session log and fails if any session
# failed, also one that ended before its summary.
define collect_verdicts
	@status=0; \
	for log in $(1); do \
	  grep -E '^(PASS|OPEN|FAIL|REPORT) ' $$log || true; \
	  code=$$(cat $${log%.log}.status 2>/dev/null || echo missing); \
	  if [ "$$code" != 0 ]; then \
	    status=1; \
	    grep -qE '^\S+: [0-9]+ passed' $$log || { echo "FAIL $(2): $$log ended without a verdict (exit $$code):"; tail -n 3 $$log | sed 's/^/    /'; }; \
	  fi; \
	done; \
	if [ $$status = 0 ]; then echo "$(2): passed"; else echo "$(2): FAILED, logs in $(LAYOUT_CHECK_DIR)"; fi; \
	exit $$status
endef

# FLOW GATE
# One session for the layout and one for each mode, so make -j can run them
# side by side.
define flow_part
$(LAYOUT_CHECK_DIR)/$(1)/flow_$(2).log: $(call mended_only,$(SS_LIB_FILES) $(FF_LIB_FILES)) FORCE
	@mkdir -p $$(@D)
	@echo "check-flow-$(1): $(2) on $(CHECK_STAGE_$(1))"
	@LEVEL=$(1) CHECK=flow PART=$(2) PENDING_FILE=$(PENDING_FILE) \
	DEF_FILE=$(BUILD)/$(1)/$(CHECK_STAGE_$(1)).def \
	SPEF_FILE=$(if $(filter final,$(CHECK_STAGE_$(1))),$(BUILD)/$(1)/final.spef) \
	TREE_BUILT=$(if $(filter $(CHECK_STAGE_$(1)),$(TREE_STAGES_$(1))),1,0) \
	SDC_FILE=constraints/$(1).$(2).sdc \
	DRC_REPORT="$(if $(filter $(CHECK_STAGE_$(1)),$(ROUTED_STAGES_$(1))),$$(firstword $$(wildcard $(BUILD)/$(1)/reports/$(CHECK_STAGE_$(1))_drc.rpt $(BUILD)/$(1)/reports/*route_drc.rpt)))" \
	MACRO_LEFS="$(call level_lefs,$(1))" \
	SS_LIB_FILES="$(call level_libs,$(1),SS)" FF_LIB_FILES="$(call level_libs,$(1),FF)" \
	$$(OPENROAD_CMD) scripts/check_flow.tcl > $$@ 2>&1 \
	  && echo 0 > $$(@:.log=.status) || echo $$$$? > $$(@:.log=.status)
endef

define flow_gate
.PHONY: check-flow-$(1)
check-flow-$(1): $(foreach part,layout $(CHECK_MODES),$(LAYOUT_CHECK_DIR)/$(1)/flow_$(part).log)
	$$(call collect_verdicts,$$^,check-flow-$(1))
$(foreach part,layout $(CHECK_MODES),$(eval $(call flow_part,$(1),$(part))))
endef

# CELL MIX
# Hold buffers and SLVT cells at each level, and the partition's utilization.
UTILIZATION_TARGET_rri_stop := 62

define cell_check
.PHONY: check-cells-$(1)
check-cells-$(1):
	@mkdir -p $(LAYOUT_CHECK_DIR)/$(1)
	@echo "check-cells-$(1): $(CHECK_STAGE_$(1))"
	@LEVEL=$(1) CHECK=cells PENDING_FILE=$(PENDING_FILE) DEF_FILE=$(BUILD)/$(1)/$(CHECK_STAGE_$(1)).def \
	UTILIZATION_TARGET=$(UTILIZATION_TARGET_$(1)) MACRO_LEFS="$(call level_lefs,$(1))" \
	$(OPENROAD_CMD) scripts/check_cells.tcl > $(LAYOUT_CHECK_DIR)/$(1)/cells.log 2>&1 \
	  && echo 0 > $(LAYOUT_CHECK_DIR)/$(1)/cells.status || echo $$$$? > $(LAYOUT_CHECK_DIR)/$(1)/cells.status
	$$(call collect_verdicts,$(LAYOUT_CHECK_DIR)/$(1)/cells.log,check-cells-$(1))
endef

$(foreach level,rri_stop rri_top,$(eval $(call flow_gate,$(level))))
$(foreach level,rri_stop rri_top,$(eval $(call cell_check,$(level))))

# SCAN CHAINS
# The partition's chains are traced first and kept for the top's session,
# which follows the 32 chains through the top and each partition copy.
SCAN_CHECK_DIR = $(LAYOUT_CHECK_DIR)/scan

define scan_sessions
	@mkdir -p $(1)
	@LEVEL=rri_top CHECK=scan PART=partition PENDING_FILE=$(4) DEF_FILE=$(2) \
	SDC_FILE=constraints/rri_stop.shift.sdc CHAINS_FILE=$(1)/partition_chains.tcl \
	LIB_FILES="$(call mended,$(SS_LIB_FILES)) $(MACRO_LIB_FILES)" \
	$(OPENROAD_CMD) scripts/check_scan.tcl > $(1)/partition.log 2>&1 \
	  && echo 0 > $(1)/partition.status || echo $$? > $(1)/partition.status
	@if [ "$$(cat $(1)/partition.status)" = 0 ]; then \
	  LEVEL=rri_top CHECK=scan PART=top PENDING_FILE=$(4) DEF_FILE=$(3) \
	  SDC_FILE=constraints/rri_top.shift.sdc CHAINS_FILE=$(1)/partition_chains.tcl CHAINS=32 \
	  MACRO_LEFS="$(call level_lefs,rri_top)" LIB_FILES="$(call level_libs,rri_top,SS)" \
	  $(OPENROAD_CMD) scripts/check_scan.tcl > $(1)/top.log 2>&1 \
	    && echo 0 > $(1)/top.status || echo $$? > $(1)/top.status; \
	else \
	  echo "the top's chains were not traced, because the partition's failed" > $(1)/top.log; echo 1 > $(1)/top.status; \
	fi
endef

.PHONY: check-scan
check-scan: $(call mended_only,$(SS_LIB_FILES))
	@echo "check-scan: rri_stop $(CHECK_STAGE_rri_stop), rri_top $(CHECK_STAGE_rri_top)"
	$(call scan_sessions,$(SCAN_CHECK_DIR),$(BUILD)/rri_stop/$(CHECK_STAGE_rri_stop).def,$(BUILD)/rri_top/$(CHECK_STAGE_rri_top).def,$(PENDING_FILE))
	$(call collect_verdicts,$(SCAN_CHECK_DIR)/partition.log $(SCAN_CHECK_DIR)/top.log,check-scan)

# BAD INPUTS
# Each check runs on a case that breaks its rules, and passes here only when
# it fails with exactly the FAIL and OPEN lines that the case expects.
PYTHON_EXE ?= python3
LAYOUT_CASES := tests/cases/layout
LAYOUT_CASE_DIR = $(LAYOUT_CHECK_DIR)/cases
CASE_CELL_LEFS = $(CELL_LEFS) $(LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef
case_libs = $(call mended,$($(1)_LIB_FILES) $(subst _RVT_,_SLVT_,$(filter %_RVT_$(1)_%,$($(1)_LIB_FILES)))) $(MACRO_LIB_FILES)

define expect_failure
	@bad=0; \
	for status in $(1:.log=.status); do \
	  [ "$$(cat $$status)" != 0 ] || { echo "FAIL check-layout-cases: $${status%.status}.log passed on a bad input"; bad=1; }; \
	done; \
	while read -r pattern; do \
	  grep -qhE "$$pattern" $(1) || { echo "FAIL check-layout-cases: no line matches '$$pattern' in $(1)"; bad=1; }; \
	done < $(2); \
	unexpected=$$(cat $(1) | grep -E '^(FAIL|OPEN) ' | grep -vE -f $(2) || true); \
	if [ -n "$$unexpected" ]; then echo "FAIL check-layout-cases: unexpected lines:"; echo "$$unexpected" | sed 's/^/    /'; bad=1; fi; \
	[ $$bad = 0 ] && echo "PASS check-layout-cases: $(notdir $(2:.expected=)) fails as expected" || exit 1
endef

.PHONY: check-layout-cases
check-layout-cases: $(call mended_only,$(call case_libs,SS) $(call case_libs,FF))
	@mkdir -p $(LAYOUT_CASE_DIR)
	@$(PYTHON_EXE) $(LAYOUT_CASES)/flow_case.py $(LAYOUT_CASE_DIR)/layout_case.def
	@for part in layout func; do \
	  LEVEL=layout_case CHECK=flow PART=$$part PENDING_FILE=$(LAYOUT_CASES)/flow_case.pending \
	  DEF_FILE=$(LAYOUT_CASE_DIR)/layout_case.def SPEF_FILE= TREE_BUILT=0 SDC_FILE=$(LAYOUT_CASES)/flow_case.sdc \
	  DRC_REPORT=$(LAYOUT_CASES)/flow_case_drc.rpt CELL_LEFS="$(CASE_CELL_LEFS)" \
	  SS_LIB_FILES="$(call case_libs,SS)" FF_LIB_FILES="$(call case_libs,FF)" \
	  $(OPENROAD_CMD) scripts/check_flow.tcl > $(LAYOUT_CASE_DIR)/flow_$$part.log 2>&1 \
	    && echo 0 > $(LAYOUT_CASE_DIR)/flow_$$part.status || echo $$? > $(LAYOUT_CASE_DIR)/flow_$$part.status; \
	done
	@LEVEL=layout_case CHECK=cells PENDING_FILE=$(LAYOUT_CASES)/flow_case.pending \
	DEF_FILE=$(LAYOUT_CASE_DIR)/layout_case.def UTILIZATION_TARGET=62 CELL_LEFS="$(CASE_CELL_LEFS)" \
	$(OPENROAD_CMD) scripts/check_cells.tcl > $(LAYOUT_CASE_DIR)/cells.log 2>&1 \
	  && echo 0 > $(LAYOUT_CASE_DIR)/cells.status || echo $$? > $(LAYOUT_CASE_DIR)/cells.status
	$(call expect_failure,$(LAYOUT_CASE_DIR)/flow_layout.log $(LAYOUT_CASE_DIR)/flow_func.log $(LAYOUT_CASE_DIR)/cells.log,$(LAYOUT_CASES)/flow_case.expected)
	@$(PYTHON_EXE) $(LAYOUT_CASES)/scan_case.py partition $(BUILD)/rri_stop/$(CHECK_STAGE_rri_stop).def \
	  $(LAYOUT_CASE_DIR)/scan_partition_case.def
	$(call scan_sessions,$(LAYOUT_CASE_DIR)/scan_partition,$(LAYOUT_CASE_DIR)/scan_partition_case.def,$(BUILD)/rri_top/$(CHECK_STAGE_rri_top).def,/dev/null)
	$(call expect_failure,$(LAYOUT_CASE_DIR)/scan_partition/partition.log,$(LAYOUT_CASES)/scan_partition_case.expected)
	@$(PYTHON_EXE) $(LAYOUT_CASES)/scan_case.py top $(BUILD)/rri_top/$(CHECK_STAGE_rri_top).def \
	  $(LAYOUT_CASE_DIR)/scan_top_case.def
	$(call scan_sessions,$(LAYOUT_CASE_DIR)/scan_top,$(BUILD)/rri_stop/$(CHECK_STAGE_rri_stop).def,$(LAYOUT_CASE_DIR)/scan_top_case.def,/dev/null)
	$(call expect_failure,$(LAYOUT_CASE_DIR)/scan_top/top.log,$(LAYOUT_CASES)/scan_top_case.expected)
	@DEF_FILE=$(BUILD)/rri_stop/$(CHECK_STAGE_rri_stop).def STAGE=$(CHECK_STAGE_rri_stop) NETLIST=$(LAYOUT_CASES)/floorplan_case.v \
	$(OPENROAD_CMD) scripts/check_floorplan.tcl > $(LAYOUT_CASE_DIR)/floorplan.log 2>&1 \
	  && echo 0 > $(LAYOUT_CASE_DIR)/floorplan.status || echo $$? > $(LAYOUT_CASE_DIR)/floorplan.status
	$(call expect_failure,$(LAYOUT_CASE_DIR)/floorplan.log,$(LAYOUT_CASES)/floorplan_case.expected)
	@$(PYTHON_EXE) scripts/check_pins_lef.py $(LAYOUT_CASES)/pins_case.lef > $(LAYOUT_CASE_DIR)/pins.log 2>&1 \
	  && echo 0 > $(LAYOUT_CASE_DIR)/pins.status || echo $$? > $(LAYOUT_CASE_DIR)/pins.status
	$(call expect_failure,$(LAYOUT_CASE_DIR)/pins.log,$(LAYOUT_CASES)/pins_case.expected)
