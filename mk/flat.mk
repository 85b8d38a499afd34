# FLAT TIMING AND CLOCKS
# The top and its four partitions are timed as one netlist, each level with its
# own parasitics. Both targets read the final layouts. A level that is only
# placed can stand in, for example FLAT_TOP_STAGE=5_place: its netlist and the
# placement estimate of its wires are written first.

.PHONY: flat-timing flat-clocks check-flat-cases

FLAT_DIR ?= $(BUILD)/flat
FLAT_TOP_BUILD ?= $(BUILD)/rri_top
FLAT_STOP_BUILD ?= $(BUILD)/rri_stop
FLAT_TOP_STAGE ?= final
FLAT_STOP_STAGE ?= final
FLAT_MODES ?= func shift capture bist
FLAT_PENDING ?= signoff/pending
FLAT_SDC_DIR ?= constraints
$(foreach mode,$(FLAT_MODES),$(eval FLAT_SDC_$(mode) ?= $(FLAT_SDC_DIR)/rri_top.$(mode).sdc))
FLAT_SDC_FILES = $(foreach mode,$(FLAT_MODES),$(FLAT_SDC_$(mode))) $(wildcard $(FLAT_SDC_DIR)/rri_top.common.sdc)
FLAT_SLEW_SDC := $(shell grep -l -e 'set_max_transition.*-clock_path' $(FLAT_SDC_FILES) 2>/dev/null)

# Limits in ps (the specification, section Insertion and skew). A partition's
# rr_clk tree is held to the 50 ps of flop skew that one partition is given.
FLAT_INSERTION_PS ?= 650
FLAT_SKEW_PS ?= 120
FLAT_SHIFT_INSERTION_PS ?= 765
FLAT_BALANCE_PS ?= 30
FLAT_TREE_BALANCE_PS ?= 50
# The partitions' lead over their top groups in shift is held to the bound
# that the constraints state.
FLAT_SHIFT_LEAD_PS ?= $(shell sed -n 's/^set shift_lead_bound \([0-9.]*\)$$/\1/p' $(FLAT_SDC_DIR)/rri_top.common.sdc)
FLAT_SLEW_CORNERS ?= SS TT FF

# Sessions run one at a time, each with one corner loaded. The router's timer
# serves here: stand-alone OpenSTA passes no rising edge through a clock gate
# whose SE is held at 1, which leaves shift untimed behind every gate, and plain
# OpenROAD links the partitions flat (with -hier it kept one of the four).
FLAT_TIMER_CMD = $(PNR_CMD)
$(FLAT_DIR)/%: private PNR_THREADS := 4
.NOTPARALLEL: flat-timing flat-clocks check-flat-cases

# INPUTS
# final.v and final.spef of a routed level; otherwise the files written below.
flat_netlist = $(if $(filter final,$(2)),$(1)/final.v,$(FLAT_DIR)/inputs/$(notdir $(1))_$(2).v)
flat_spef = $(if $(filter final,$(2)),$(1)/final.spef,$(FLAT_DIR)/inputs/$(notdir $(1))_$(2).spef)
flat_parasitics = $(if $(filter final,$(2)),extracted,estimated from the placement of stage $(2))

FLAT_TOP_NETLIST := $(call flat_netlist,$(FLAT_TOP_BUILD),$(FLAT_TOP_STAGE))
FLAT_TOP_SPEF := $(call flat_spef,$(FLAT_TOP_BUILD),$(FLAT_TOP_STAGE))
FLAT_STOP_NETLIST := $(call flat_netlist,$(FLAT_STOP_BUILD),$(FLAT_STOP_STAGE))
FLAT_STOP_SPEF := $(call flat_spef,$(FLAT_STOP_BUILD),$(FLAT_STOP_STAGE))
FLAT_INPUTS := $(FLAT_TOP_NETLIST) $(FLAT_TOP_SPEF) $(FLAT_STOP_NETLIST) $(FLAT_STOP_SPEF)

# The stage's DEF stands for its database as the prerequisite. No rule makes
# it, so these targets read a stage and never start a layout run.
define flat_estimate
$(FLAT_DIR)/inputs/$(notdir $(1))_%.v $(FLAT_DIR)/inputs/$(notdir $(1))_%.spef: $(1)/%.def scripts/flat_estimate.tcl
	@mkdir -p $(FLAT_DIR)/inputs $(FLAT_DIR)/logs
	@echo "netlist and wire estimate of $(notdir $(1)) stage $$*"
	@STAGE_IN=$(1)/$$*.odb NETLIST_OUT=$(FLAT_DIR)/inputs/$(notdir $(1))_$$*.v SPEF_OUT=$(FLAT_DIR)/inputs/$(notdir $(1))_$$*.spef \
	LIB_FILES="$(SS_LIB_FILES)" \
	$$(FLAT_TIMER_CMD) scripts/flat_estimate.tcl > $(FLAT_DIR)/logs/estimate_$(notdir $(1))_$$*.log 2>&1 \
	  || { tail -20 $(FLAT_DIR)/logs/estimate_$(notdir $(1))_$$*.log; exit 1; }
endef
$(eval $(call flat_estimate,$(FLAT_TOP_BUILD)))
$(eval $(call flat_estimate,$(FLAT_STOP_BUILD)))

FLAT_ENV = TOP_NETLIST=$(FLAT_TOP_NETLIST) TOP_SPEF=$(FLAT_TOP_SPEF) \
	TOP_PARASITICS="$(call flat_parasitics,$(FLAT_TOP_BUILD),$(FLAT_TOP_STAGE))" \
	STOP_NETLIST=$(FLAT_STOP_NETLIST) STOP_SPEF=$(FLAT_STOP_SPEF) \
	STOP_PARASITICS="$(call flat_parasitics,$(FLAT_STOP_BUILD),$(FLAT_STOP_STAGE))" \
	MACRO_CELLS="$(basename $(notdir $(MACRO_LIB_FILES)))" SLEW_SESSIONS=$(if $(FLAT_SLEW_SDC),yes,no)

# One session of a script in one mode at one corner: script, mode, corner,
# checks, report name.
define flat_session
$(FLAT_DIR)/$(5).items: $(FLAT_INPUTS) $(FLAT_SDC_FILES) scripts/$(1).tcl scripts/flat_design.tcl
	@mkdir -p $(FLAT_DIR)/logs
	@echo "$(1) in $(2) mode at $(3)"
	@$(FLAT_ENV) MODE=$(2) CORNER=$(3) CHECKS="$(4)" SDC_FILE=$(FLAT_SDC_$(2)) LIB_FILES="$($(3)_LIB_FILES)" \
	INSERTION_PS=$(FLAT_INSERTION_PS) SKEW_PS=$(FLAT_SKEW_PS) BALANCE_PS=$(FLAT_BALANCE_PS) \
	SHIFT_INSERTION_PS=$(FLAT_SHIFT_INSERTION_PS) TREE_BALANCE_PS=$(FLAT_TREE_BALANCE_PS) \
	SHIFT_LEAD_PS=$(FLAT_SHIFT_LEAD_PS) \
	REPORT=$(FLAT_DIR)/$(5).rpt ITEMS=$$@ \
	$$(FLAT_TIMER_CMD) scripts/$(1).tcl > $(FLAT_DIR)/logs/$(5).log 2>&1 \
	  || { tail -20 $(FLAT_DIR)/logs/$(5).log; exit 1; }
endef

# TIMING
# Setup at SS, hold at SS and FF, in every mode.
FLAT_TIMING_ITEMS := $(foreach mode,$(FLAT_MODES),$(FLAT_DIR)/timing_$(mode)_SS.items $(FLAT_DIR)/timing_$(mode)_FF.items)
$(foreach mode,$(FLAT_MODES),\
  $(eval $(call flat_session,flat_timing,$(mode),SS,setup hold,timing_$(mode)_SS))\
  $(eval $(call flat_session,flat_timing,$(mode),FF,hold,timing_$(mode)_FF)))

FLAT_HOLD_NOTE := Note: hold inside a partition has read 4 to 6 ps worse flat than in the partition's own \
	run on ASAP7 (signoff help closing). Compare the u_stop rows of hold with the partition's own sign-off.

flat-timing: $(FLAT_TIMING_ITEMS)
	NOTE="$(FLAT_HOLD_NOTE)" tclsh scripts/flat_verdict.tcl "flat timing" $(FLAT_PENDING) $(FLAT_DIR)/timing.txt $^

# CLOCKS
# Insertion, skew and balance at SS in func and shift. Clock-path slew only
# where the constraints limit it, then in every mode at every corner.
FLAT_CLOCK_ITEMS := $(if $(filter func,$(FLAT_MODES)),$(FLAT_DIR)/clocks_func_SS.items) \
	$(if $(filter shift,$(FLAT_MODES)),$(FLAT_DIR)/clocks_shift_SS.items)
$(eval $(call flat_session,flat_clocks,func,SS,insertion,clocks_func_SS))
$(eval $(call flat_session,flat_clocks,shift,SS,shift,clocks_shift_SS))

ifneq ($(FLAT_SLEW_SDC),)
FLAT_CLOCK_ITEMS += $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_SLEW_CORNERS),$(FLAT_DIR)/slew_$(mode)_$(corner).items))
$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_SLEW_CORNERS),\
  $(eval $(call flat_session,flat_clocks,$(mode),$(corner),slew,slew_$(mode)_$(corner)))))
endif

flat-clocks: $(FLAT_CLOCK_ITEMS)
	@test -n "$^" || { echo "flat-clocks: FLAT_MODES holds neither func nor shift" >&2; exit 1; }
	$(if $(FLAT_SLEW_SDC),,@echo "The constraints set no clock-path slew limit (set_max_transition -clock_path), so clock slew is not measured.")
	tclsh scripts/flat_verdict.tcl "flat clocks" $(FLAT_PENDING) $(FLAT_DIR)/clocks.txt $^

# BAD INPUTS
# A case runs a target on the present layouts with one input spoiled. It passes
# when the target ends as expected and its output holds the pattern.
# Arguments: case, target, expected end, pattern, settings.
define flat_case
.PHONY: flat-case-$(1)
check-flat-cases: flat-case-$(1)
flat-case-$(1):
	@mkdir -p $(FLAT_DIR)/cases
	@if $$(MAKE) --no-print-directory $(2) FLAT_DIR=$(FLAT_DIR)/cases/$(1) $(5) > $(FLAT_DIR)/cases/$(1).log 2>&1; \
	then outcome=passes; else outcome=fails; fi; \
	if [ $$$$outcome = $(3) ] && grep -q -e '$(4)' $(FLAT_DIR)/cases/$(1).log; then echo "case $(1) $(3) as expected"; \
	else echo "case $(1) $$$$outcome, expected it to $(3) with '$(4)'; see $(FLAT_DIR)/cases/$(1).log" >&2; exit 1; fi
endef

FLAT_CASES := tests/cases/flat
$(eval $(call flat_case,tight_clock,flat-timing,fails,^fail: flat_timing/setup/func/SS .* no open item lists it,\
  FLAT_MODES=func FLAT_SDC_func=$(FLAT_CASES)/tight_clock.sdc FLAT_PENDING=$(FLAT_CASES)/pending_none))
$(eval $(call flat_case,listed_miss,flat-timing,passes,^flat timing OPEN,\
  FLAT_MODES=func FLAT_SDC_func=$(FLAT_CASES)/tight_clock.sdc FLAT_PENDING=$(FLAT_CASES)/pending_open))
$(eval $(call flat_case,unrouted,flat-timing,fails,No rule to make target .*$(FLAT_CASES)/unrouted/final.v,\
  FLAT_MODES=func FLAT_STOP_BUILD=$(FLAT_CASES)/unrouted))
$(eval $(call flat_case,insertion_limit,flat-clocks,fails,^fail: flat_clocks/insertion/func/SS .* against <= 100.* no open item lists it,\
  FLAT_MODES=func FLAT_INSERTION_PS=100 FLAT_PENDING=$(FLAT_CASES)/pending_none))
$(eval $(call flat_case,shift_lead,flat-clocks,fails,^fail: flat_clocks/lead/shift/SS/u_stop0 .* against <= -100.* no open item lists it,\
  FLAT_MODES=shift FLAT_SHIFT_LEAD_PS=-100 FLAT_PENDING=$(FLAT_CASES)/pending_none))
$(eval $(call flat_case,clock_slew,flat-clocks,fails,^fail: flat_clocks/slew/func/SS .* no open item lists it,\
  FLAT_MODES=func FLAT_SLEW_CORNERS=SS FLAT_SDC_func=$(FLAT_CASES)/clock_slew.sdc FLAT_PENDING=$(FLAT_CASES)/pending_none))
