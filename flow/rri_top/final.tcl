source flow/rri_top/open.tcl

set_wire_rc -clock -layer M5
set ::clock_tree_built 1
define_scenes

# FILL
# Plain fillers only: decap cells placed after routing can break the spacing to
# the wires above them.
filler_placement {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L}
global_connect
check_placement

# FINAL DATABASE
# Written before extraction, which drops the router's patches.
write_stage
write_verilog -remove_cells {FILLER* TAPCELL*} $::env(STAGE_OUT).v

# EXTRACTED TIMING
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -allow_connection_faults
write_spef $::env(STAGE_OUT).spef
read_spef $::env(STAGE_OUT).spef
stage_report final
