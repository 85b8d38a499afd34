# GATE-LEVEL SIMULATION
# Until the top is routed, its netlist is written from the placed database. No
# layout is rebuilt from here, so a missing netlist or chain report fails the target.

GATESIM_DIR ?= $(BUILD)/gatesim
GATESIM_STOP_DIR ?= $(BUILD)/rri_stop
GATESIM_TOP_DIR ?= $(BUILD)/rri_top
GATESIM_STOP_NETLIST ?= $(GATESIM_STOP_DIR)/final.v
GATESIM_STOP_CHAINS ?= $(GATESIM_STOP_DIR)/reports/7_chains.txt
GATESIM_TOP_NETLIST ?= $(firstword $(wildcard $(GATESIM_TOP_DIR)/final.v) $(GATESIM_TOP_DIR)/5_place.odb)
GATESIM_TOP_CHAINS ?= $(GATESIM_TOP_DIR)/reports/scan_chains.txt

# One fault in all macros of a partition and one in a single top macro.
GATESIM_FAULTS ?= u_stop2 u_overflow1.g_macro[2]

GATESIM = SIM_NETLIST_CMD="$(SIM_NETLIST_CMD)" SIM_NETLIST_STARTS="$(SIM_NETLIST_STARTS)" \
	PNR_CMD="$(PNR_CMD)" FLOW_HOME=$(FLOW_HOME) scripts/gatesim.py

.PHONY: gatesim gatesim-scan gatesim-scan-rri_stop gatesim-mbist check-gatesim-cases

gatesim: gatesim-scan gatesim-mbist

gatesim-scan:
	$(GATESIM) scan --stop-netlist $(GATESIM_STOP_NETLIST) --stop-chains $(GATESIM_STOP_CHAINS) \
	  --top-netlist $(GATESIM_TOP_NETLIST) --top-chains $(GATESIM_TOP_CHAINS) --work $(GATESIM_DIR)/scan

gatesim-scan-rri_stop:
	$(GATESIM) scan --stop-netlist $(GATESIM_STOP_NETLIST) --stop-chains $(GATESIM_STOP_CHAINS) \
	  --work $(GATESIM_DIR)/scan_rri_stop

gatesim-mbist:
	$(GATESIM) mbist --stop-netlist $(GATESIM_STOP_NETLIST) --top-netlist $(GATESIM_TOP_NETLIST) \
	  $(foreach fault,$(GATESIM_FAULTS),--fault '$(fault)') --work $(GATESIM_DIR)/mbist

check-gatesim-cases:
	$(GATESIM) cases --stop-netlist $(GATESIM_STOP_NETLIST) --stop-chains $(GATESIM_STOP_CHAINS) \
	  --top-netlist $(GATESIM_TOP_NETLIST) --top-chains $(GATESIM_TOP_CHAINS) --work $(GATESIM_DIR)/cases
