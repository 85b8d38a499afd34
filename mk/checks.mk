# OWN CHECKS
# Scripts outside the flow stages that hold the design to targets the sign-off
# command does not measure.

.PHONY: check-lanes check-xprop model

check-lanes:
	scripts/check_lanes.sh

check-xprop:
	SIM_CMD="$(SIM_CMD)" scripts/check_xprop.sh

CHECKS += check-lanes check-xprop

# PROTOCOL MODELS
# Run outside CI: the full set takes about twelve minutes.
-include model/rules.mk

# SIGN-OFF
# After each level's sign-off run (the level rules), the own scripts run on the
# final databases and the hand-off views are gathered.
signoff: equiv-rri_stop equiv-rri_top check-floorplan check-flow-rri_stop check-flow-rri_top \
	check-cells-rri_stop check-cells-rri_top check-scan gatesim flat-timing flat-clocks handoff
