source flow/rri_top/open.tcl
source flow/rri_top/lines.tcl

set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M5-M7
set ::clock_tree_built 1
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
# wire loses its pins.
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

# SLEW ON EXTRACTED WIRES
# The repairs before routing judge slew on estimated wires. In the whole
# sign-off of run top-11 one partition output, u_stop3/ring_out_data[133],
# drove 0.326 ns of slew at SS into a repair buffer, and in that of run top-13
# a repair buffer of the scan_en tree drove 0.337 ns into the next, where the
# cells' Liberty allows 0.32 ns. That net read under 95% of the limit on this
# stage's extraction, so each signal net whose extracted slew at a load reaches
# 85% of it gets a BUFx4 beside its driver, which then drives the wire. The
# buffers are legalized and routed with the hold buffers below.
set slew_buffer [get_lib_cells BUFx4_ASAP7_75t_R]
set slew_fixes {}
set slew_limit 320.0
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} continue
    set worst 0.0
    foreach load [$net getITerms] {
        if {[$load isOutputSignal]} continue
        set pin [get_pins -quiet "[[$load getInst] getName]/[[$load getMTerm] getName]"]
        if {$pin eq ""} continue
        set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
        set worst [expr {max($worst, $slew / $slew_limit)}]
    }
    if {$worst < 0.85} continue
    lassign [$driver getAvgXY] ok x y
    lappend slew_fixes [list [$net getName] [um $x] [um $y] $worst]
}
foreach fix $slew_fixes {
    lassign $fix name x y worst
    insert_buffer -buffer_cell $slew_buffer -net [get_nets $name] -location [list $x $y] -buffer_name slew_buffer
    puts [format "slew: %s at %.0f%% of its limit, buffered at its driver" $name [expr {100 * $worst}]]
}
puts "slew: [llength $slew_fixes] nets buffered"

# Only the ends that miss the 4 ps margin are repaired. Padding the ends that
# met it as well took the buffer cap of 2% for 13 to 33 missing ends, most of
# the padding on scan links at the fast corner of shift (run top-12, trials
# top-13a and top-13b). The repair uses buffers, not the delay cells: an
# HB1xp67 gives about 49 ps at SS where a slice input into a partition's clock
# gate needed under 10 ps at FF, and flat setup there read -3.4 ps (trial
# top-13k).
repair_hold_misses 4 2

# In shift the settings handshake's request flop, on the rr_clk root of group
# 3, and the first stage of its synchronizer, on the clk root, share
# shift_clk3. The rr_clk root reaches it through eight BUFx4 and the clk root
# over the wide phase line, which sign-off's extraction times about 40 ps
# slower at the fast corner than this stage's does: sign-off read -36.8 ps of
# hold at that stage where this stage read +6.1 ps (run top-13), and four
# BUFx2 (11.5 ps each at FF) left -6.9 ps on the next layout (run top-14).
# Eight go ahead of its D. The path is bounded to one clk period outside shift
# and has a 5 ns phase in shift.
set sync_input [get_pins {u_rr_crossing.u_request_sync.stage1$_DFF_P_/D}]
lassign [[[$block findInst {u_rr_crossing.u_request_sync.stage1$_DFF_P_}] findITerm D] getAvgXY] ok sync_x sync_y
for {set count 0} {$count < 8} {incr count} {
    insert_buffer -buffer_cell [get_lib_cells BUFx2_ASAP7_75t_R] -load_pins $sync_input \
        -location [list [um $sync_x] [um $sync_y]] -buffer_name sync_hold
}
# In shift the ring outputs launch from the rr_clk root of group 3, which
# reaches shift_clk3 through its line's delay buffers, and their output delay
# counts from the clk root of group 3 over its own line. Sign-off timed that
# line about 40 ps slower at the fast corner than the flow, and read -11.0 ps
# of output hold at rr_out_data[7], with nine of the 17 ring outputs under
# zero, where this stage read more than 4 ps (run top-15). Two BUFx2 (about
# 11.5 ps each at FF) go ahead of each ring output's port buffer. Setup there
# had 320 ps to spare at SS in shift and 5.2 ns in the other modes.
set ring_out_drivers {}
foreach bterm [$block getBTerms] {
    if {![string match rr_out* [$bterm getName]]} continue
    foreach iterm [[$bterm getNet] getITerms] {
        if {[$iterm isOutputSignal]} { lappend ring_out_drivers $iterm }
    }
}
if {[llength $ring_out_drivers] != 17} { error "ring outputs: [llength $ring_out_drivers] port drivers found, 17 expected" }
foreach driver $ring_out_drivers {
    set inst [$driver getInst]
    set input [$inst findITerm A]
    if {$input eq "NULL"} { error "ring output driver [$inst getName] ([[$inst getMaster] getName]) is no buffer" }
    lassign [$input getAvgXY] ok input_x input_y
    for {set count 0} {$count < 2} {incr count} {
        insert_buffer -buffer_cell [get_lib_cells BUFx2_ASAP7_75t_R] -load_pins [get_pins "[$inst getName]/A"] \
            -location [list [um $input_x] [um $input_y]] -buffer_name ring_out_hold
    }
}
puts "ring outputs: [expr {2 * [llength $ring_out_drivers]}] hold buffers ahead of [llength $ring_out_drivers] port buffers"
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
