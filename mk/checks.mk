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
