source flow/rri_stop/open.tcl

set_wire_rc -clock -layer M5
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# FILL
# Plain fillers only: decap cells placed after routing can break the spacing to
# the wires above them.
filler_placement {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L}
global_connect
check_placement
detailed_route -check_only -output_drc $::env(REPORT_DIR)/final_drc.rpt

# FINAL DATABASE
# Written before extraction, which drops the router's patches.
write_stage
write_verilog -remove_cells {FILLER* TAPCELL*} $::env(STAGE_OUT).v

# EXTRACTED TIMING
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -allow_connection_faults
write_spef $::env(STAGE_OUT).spef

# In a session with two corners the extraction left one of them on estimated
# wires, which read -27 ps of hold at SS where sign-off found +28 ps. The SPEF
# is therefore read back for each corner.
foreach corner $corners { read_spef -corner $corner $::env(STAGE_OUT).spef }
stage_report final
