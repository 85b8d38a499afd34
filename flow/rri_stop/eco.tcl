source flow/rri_stop/open.tcl

set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M6 -clock M2-M6
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# EXTRACTED TIMING
# The routed wires move hold by a few picoseconds from the global-route
# estimate that the route stage repaired on. The extraction is read back for
# each corner, as in the final stage.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -allow_connection_faults
write_spef $::env(STAGE_OUT).before.spef
foreach corner $corners { read_spef -corner $corner $::env(STAGE_OUT).before.spef }
stage_report 9_eco_before

# HOLD REPAIR
# Only new cells may move: every placed cell is locked while the buffers are
# legalized, so no other wire loses its pins.
set existing [dict create]
set locked {}
foreach inst [$block getInsts] {
    dict set existing [$inst getName] 1
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
global_route -start_incremental
unset_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_R HB*xp67_ASAP7_75t_L}]
repair_timing -hold -hold_margin 6 -max_buffer_percent 1

# In shift the settings handshake's acknowledge, on the clk root, reaches the
# first stage of its synchronizer, on the rr_clk root, within the same phase.
# This repair sees only the functional constraints, and flat timing read
# -1.6 ps of hold there at FF in shift, where this partition alone read
# +5.7 ps (trial top-15b). Two BUFx2 (about 11.5 ps each at FF) go ahead of
# its D. Outside shift the path is a crossing with the whole clk period.
set sync_input [get_pins {u_rr_crossing.u_acknowledge_sync.stage1$_DFF_P_/D}]
lassign [[[$block findInst {u_rr_crossing.u_acknowledge_sync.stage1$_DFF_P_}] findITerm D] getAvgXY] ok sync_x sync_y
for {set count 0} {$count < 2} {incr count} {
    insert_buffer -buffer_cell [get_lib_cells BUFx2_ASAP7_75t_R] -load_pins $sync_input \
        -location [list [expr {$sync_x / double($dbu)}] [expr {$sync_y / double($dbu)}]] -buffer_name sync_hold
}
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
# As in the route stage, M5 stays closed along the macro pin edges while the
# router works, so no via lands on a pin from above.
set pin_edge_blockages {}
set edge_depth [expr {round(0.110 * $dbu)}]
set edge_clearance [expr {round(0.026 * $dbu)}]
set m5 [$tech findLayer M5]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$inst getOrient] eq "MY"} {
        set low [expr {[$box xMax] - $edge_depth}]
        set high [expr {[$box xMax] - $edge_clearance}]
    } else {
        set low [expr {[$box xMin] + $edge_clearance}]
        set high [expr {[$box xMin] + $edge_depth}]
    }
    lappend pin_edge_blockages [odb::dbObstruction_create $block $m5 $low [$box yMin] $high [$box yMax]]
}
detailed_route -output_drc $::env(REPORT_DIR)/9_eco_route_drc.rpt -droute_end_iter 64 -verbose 1
foreach obstruction $pin_edge_blockages { odb::dbObstruction_destroy $obstruction }

write_stage
file delete $::env(STAGE_OUT).before.spef
