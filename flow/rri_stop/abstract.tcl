foreach library [concat $::env(LIB_FILES) $::env(MACRO_LIB_FILES)] { read_liberty $library }
read_db $::env(STAGE_IN)

if {$::env(VIEW) eq "lef"} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_OUT)
    exit
}

read_sdc $::env(SDC_FILE)
source $::env(RC_FILE)
set_wire_rc -clock -layer M5

# Arcs of a placed design take their wires from the placement; an earlier stage
# gives arcs of the cells alone.
set placed 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "CORE" && [$inst isPlaced]} { set placed 1; break }
}
if {$placed} { estimate_parasitics -placement }

write_timing_model -library_name rri_stop_$::env(CORNER) -cell_name rri_stop $::env(VIEW_OUT)
