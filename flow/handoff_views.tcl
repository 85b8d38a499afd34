foreach library [concat $::env(LIB_FILES) $::env(MACRO_LIB_FILES)] { read_liberty $library }
read_db $::env(STAGE_IN)

if {$::env(VIEW) eq "lef"} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_OUT)
    exit
}

# TIMING VIEW
# One corner a session, from the routed database with its tree propagated and
# the final stage's own extraction.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set spef [file rootname $::env(STAGE_IN)].spef
if {![file readable $spef]} { error "no parasitics $spef for the routed stage" }
read_spef $spef
write_timing_model -library_name $::env(DESIGN)_$::env(CORNER) -cell_name $::env(DESIGN) $::env(VIEW_OUT)
