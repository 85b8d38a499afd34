# DATABASE
foreach library [concat $::env(LIB_FILES) $::env(MACRO_LIB_FILES)] { read_liberty $library }
read_db $::env(STAGE_IN)

# WIRES
# Clock nets are estimated on M5, as the layout stages estimate them.
source $::env(RC_FILE)
set_wire_rc -clock -layer M5
estimate_parasitics -placement -spef_file $::env(SPEF_OUT)

# NETLIST
write_verilog -remove_cells {FILLER* TAPCELL*} $::env(NETLIST_OUT)
