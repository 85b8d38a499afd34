source flow/rri_top/open.tcl
source flow/rri_top/lines.tcl

set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M5-M7
set ::clock_tree_built 1
# On the wide phase lines the partitions' roots led the top's by up to 36 ps
# in shift (trial top-11f), which put flat hold at a D2D credit input 0.2 ps
# under the limit after this stage had repaired it against the constraints'
# 25 ps lead. Here the D2D credit and scan inputs hold from 40 ps earlier.
set ::shift_hold_lead 40
define_scenes

# EXTRACTED TIMING
# The route stage repaired on global-route estimates, which left the fast
# corner's hold within 2 ps once extracted (run top-07). Hold is repaired here
# on the extraction of the routed wires.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -allow_connection_faults
write_spef $::env(STAGE_OUT).before.spef
read_spef $::env(STAGE_OUT).before.spef
stage_report 7_eco_before

# HOLD REPAIR
# Every placed cell is locked while the new buffers are legalized, so no other
# wire loses its pins. With buffers alone, 632 went in for 33 endpoints without
# reaching the margin, so the delay cells are allowed here, as in the partition.
set existing [dict create]
set locked {}
foreach inst [$block getInsts] {
    dict set existing [$inst getName] 1
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
keep_lines_on_wide_layers
global_route -start_incremental
unset_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_R HB*xp67_ASAP7_75t_L}]
repair_timing -hold -hold_margin 4 -max_buffer_percent 2
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement

# Every net on a new cell lost or changed its pins, so its wire is routed again.
set touched {}
set new_cells 0
foreach inst [$block getInsts] {
    if {[dict exists $existing [$inst getName]]} continue
    incr new_cells
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        lappend touched $net
    }
}
set touched [lsort -unique $touched]
foreach net $touched {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "eco: $new_cells new cells, [llength $touched] nets routed again"
global_route -end_incremental

# MACRO PIN EDGES
# As in the route stage, M5 stays closed along the overflow macros' pin edges
# while the router works.
set pin_edge_blockages {}
set edge_depth [expr {round(0.110 * $dbu)}]
set edge_clearance [expr {round(0.026 * $dbu)}]
set m5 [$tech findLayer M5]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [$master getName] eq "rri_stop"} continue
    set box [$inst getBBox]
    lappend pin_edge_blockages [odb::dbObstruction_create $block $m5 \
        [expr {[$box xMin] + $edge_clearance}] [$box yMin] [expr {[$box xMin] + $edge_depth}] [$box yMax]]
}
detailed_route -output_drc $::env(REPORT_DIR)/7_eco_route_drc.rpt -droute_end_iter 64 -verbose 1
foreach obstruction $pin_edge_blockages { odb::dbObstruction_destroy $obstruction }

write_stage
file delete $::env(STAGE_OUT).before.spef
