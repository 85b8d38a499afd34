# OWN CHECKS
# Scripts outside the flow stages that hold the design to targets the sign-off
# command does not measure.

.PHONY: check-lanes check-xprop check-crossing model

check-lanes:
	scripts/check_lanes.sh

check-xprop:
	SIM_CMD="$(SIM_CMD)" scripts/check_xprop.sh

check-crossing:
	scripts/check_crossing.sh

CHECKS += check-lanes check-xprop check-crossing

# PROTOCOL MODELS
# Run outside CI: the full set takes about twelve minutes.
-include model/rules.mk

# SIGN-OFF
# Beside each level's sign-off runs (the level rules), the own scripts run on
# the final databases and the hand-off views are gathered.
SIGNOFF_SCRIPTS := equiv-rri_stop equiv-rri_top check-floorplan check-flow-rri_stop check-flow-rri_top \
	check-cells-rri_stop check-cells-rri_top check-scan gatesim flat-timing flat-clocks handoff
signoff: $(SIGNOFF_SCRIPTS)

# The steps of those scripts that read the layouts without naming them as
# prerequisites; the Makefile orders them after both levels' final stages.
SIGNOFF_SCRIPT_STEPS = $(SIGNOFF_SCRIPTS) gatesim-scan gatesim-mbist \
	$(foreach level,rri_stop rri_top,$(foreach part,layout $(CHECK_MODES),$(LAYOUT_CHECK_DIR)/$(level)/flow_$(part).log))

# SIGN-OFF INPUTS
# Each sign-off run's rule must make every file under build/ that its
# configuration names, so that make signoff from a clean checkout reaches each
# run with all its inputs. The top's shift variant runs power and drop alone
# and reads no partition report, so only its included files are asked for.
# The cases are bad inputs that must fail, each with its own message.
SIGNOFF_INPUTS_CHECK := python3 scripts/check_signoff_inputs.py --build $(BUILD)
SIGNOFF_INPUTS_CASES := tests/cases/signoff_inputs
.PHONY: check-signoff-inputs check-signoff-inputs-cases
check-signoff-inputs: check-signoff-inputs-cases
	$(SIGNOFF_INPUTS_CHECK) signoff/rri_stop.toml signoff-rri_stop-func
	$(SIGNOFF_INPUTS_CHECK) -D power=shift signoff/rri_stop.toml signoff-rri_stop-shift
	$(SIGNOFF_INPUTS_CHECK) signoff/rri_top.toml signoff-rri_top-func
	$(SIGNOFF_INPUTS_CHECK) --includes-only -D variant=shift signoff/rri_top.toml signoff-rri_top-shift

define signoff_inputs_case
	@if $(SIGNOFF_INPUTS_CHECK) $(SIGNOFF_INPUTS_CASES)/$(1).toml signoff-rri_top-func > $(BUILD)/signoff_inputs_$(1).log 2>&1; then \
	  echo "FAIL check-signoff-inputs-cases: $(1) passed on a bad input"; exit 1; fi
	@grep -qF '$(2)' $(BUILD)/signoff_inputs_$(1).log \
	  || { echo "FAIL check-signoff-inputs-cases: $(1) failed without the expected message:"; cat $(BUILD)/signoff_inputs_$(1).log; exit 1; }
	@echo "PASS check-signoff-inputs-cases: $(1) fails as expected"
endef

check-signoff-inputs-cases:
	@mkdir -p $(BUILD)
	$(call signoff_inputs_case,missing_view,build/rri_stop/rri_stop_XX.lib (named in $(SIGNOFF_INPUTS_CASES)/missing_view.toml) is not made by the rule)
	$(call signoff_inputs_case,wildcard,holds a wildcard or a variable)
	$(call signoff_inputs_case,unset_variable,variable $$variant has no value)

CHECKS += check-signoff-inputs
