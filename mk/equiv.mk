# TOP EQUIVALENCE
# The last netlist of the top's flow against the RTL, with scan held off. The
# partition is a black box on both sides: its own netlist is proved at its level.
# Its pins are compared, and the stitching feeds its scan inputs from the top's
# chains, which the RTL leaves on the scan_in ports. With scan_en at 0 the
# partition reads neither, so a copy of the netlist has them put back.
TOP_EQUIV_STAGE ?= final

.PHONY: equiv-rri_top
equiv-rri_top: $(BUILD)/rri_top/$(TOP_EQUIV_STAGE).odb scripts/unstitch_partition_scan.py
	@mkdir -p $(BUILD)/rri_top/logs
	scripts/unstitch_partition_scan.py $(BUILD)/rri_top/$(TOP_EQUIV_STAGE).v $(BUILD)/rri_top/equiv_netlist.v
	DESIGN=rri_top RTL_FILES="$(TOP_RTL)" BLACKBOXES=rri_stop LIB_FILES="$(SS_LIB_FILES)" \
	NETLIST=$(BUILD)/rri_top/equiv_netlist.v EQUIV_DIR=$(BUILD)/rri_top/equiv HINTS_DIR=$(BUILD)/rri_top/synth_stages \
	CLOCKS="clk rr_clk test_clk" CONSTANTS="scan_en=0" \
	$(EQUIV_CMD) > $(BUILD)/rri_top/logs/equiv.log 2>&1 || { tail -20 $(BUILD)/rri_top/logs/equiv.log; exit 1; }
	@tail -3 $(BUILD)/rri_top/logs/equiv.log
