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
