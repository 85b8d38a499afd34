foreach library [concat $::env(LIB_FILES) $::env(MACRO_LIB_FILES)] { read_liberty $library }
read_db $::env(STAGE_IN)

if {$::env(VIEW) eq "lef"} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_OUT)
    exit
}

source $::env(RC_FILE)
set_wire_rc -clock -layer M5

# A routed design is extracted and timed with its clock tree. A placed one takes
# its wires from the placement, and an earlier stage gives the cells alone.
set routed 0
set placed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} { set routed 1; break }
}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "CORE" && [$inst isPlaced]} { set placed 1; break }
}
if {$routed} { set ::clock_tree_built 1 }
read_sdc $::env(SDC_FILE)
# The routed stage's own SPEF is read back: an extraction in this session
# left the timing on estimated wires, which gave the views about 235 ps of clk
# insertion against the 294 to 334 ps of the extracted layout.
if {$routed} {
    set_propagated_clock [all_clocks]
    set spef [file rootname $::env(STAGE_IN)].spef
    if {![file readable $spef]} { error "no parasitics $spef for the routed stage" }
    read_spef $spef
} elseif {$placed} {
    estimate_parasitics -placement
}

write_timing_model -library_name rri_stop_$::env(CORNER) -cell_name rri_stop $::env(VIEW_OUT)
