source flow/rri_stop/open.tcl

set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M6 -clock M2-M6
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# MACRO PIN EDGES
# The macro pins are 24 nm squares on M4 at the macro's edge, and the first M5
# tracks inside that edge lie 12 nm and 60 nm past the pins, over the macro.
# A via dropped there onto a pin pushes its M4 enclosure, or the patch that
# the router adds for M4 area, into the macro's M4 supply bars and obstruction
# (the M4 shorts, end-of-line and spacing faults of every earlier route). M5
# is blocked along each pin edge for the routes, so every pin is reached on
# M4 from the channel. The blockages are taken out again once the nets are
# routed, so the written layout holds none.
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
puts "pin edge blockages: [llength $pin_edge_blockages] on M5"

# GLOBAL ROUTE
# M2 carries the cell pins and M6 the long ring buses, so M2 keeps the larger
# reserve for pin access and M6 the smaller.
set_global_routing_layer_adjustment M2 0.35
set_global_routing_layer_adjustment M3-M5 0.2
set_global_routing_layer_adjustment M6 0.1
global_route -congestion_report_file $::env(REPORT_DIR)/9_route_congestion.rpt

# REPAIR ON GLOBAL ROUTES
# scan_en is held at 0 by case analysis, which hides the slew of its tree from
# repair, so the case is lifted while the nets are repaired. The scan inputs are
# released as in the tree stage. The tree stage left a hold margin of 10 ps.
# Here the margin is 14 ps: flat timing of the top takes 4 to 6 ps from a
# block's hold, the scan paths between clock branches lost up to 6 ps from this
# estimate to the final extraction, and sign-off read 2 ps less than that. Hold
# is repaired with the delay cells, as in the tree stage.
estimate_parasitics -global_routing
unset_case_analysis [get_ports {scan_en scan_in[*]}]
set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports {scan_in[*]}]
set_input_delay {*}[at_mean_arrival clk] -max 0 [get_ports {scan_in[*]}]
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -skip_pin_swap
unset_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_R HB*xp67_ASAP7_75t_L}]
repair_timing -hold -hold_margin 14 -max_buffer_percent 5 -warn_on_max_buffer_count
set_case_analysis 0 [get_ports {scan_in[*]}]
detailed_placement
check_placement
global_route -congestion_report_file $::env(REPORT_DIR)/9_route_congestion.rpt
estimate_parasitics -global_routing
stage_report 9_global_route

# DETAILED ROUTE
# Where faults are left, the nets named in them lose their wires and are routed
# again, a few rounds at most.
proc router_faults {file} {
    set count 0
    set nets {}
    set channel [open $file]
    while {[gets $channel line] >= 0} {
        if {[string match "violation type*" $line]} { incr count }
        if {[regexp {srcs:(.*)} $line -> sources]} {
            foreach source $sources {
                if {[regexp {^net:(.*)} $source -> name] && $name ni {VDD VSS}} { lappend nets $name }
            }
        }
    }
    close $channel
    return [list $count [lsort -unique $nets]]
}
set drc_report $::env(REPORT_DIR)/9_route_drc.rpt
detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
lassign [router_faults $drc_report] faults nets
set rerouted {}
for {set round 1} {$round <= 4 && $faults > 0} {incr round} {
    set rerouted [lsort -unique [concat $rerouted $nets]]
    foreach name $rerouted {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    global_route -start_incremental
    global_route -end_incremental
    detailed_route -output_drc $drc_report -droute_end_iter 64 -or_seed $round -verbose 1
    lassign [router_faults $drc_report] faults nets
    puts "reroute round $round: [llength $rerouted] nets, $faults faults left"
}
foreach obstruction $pin_edge_blockages { odb::dbObstruction_destroy $obstruction }

set summary [open $::env(REPORT_DIR)/9_route_summary.txt w]
puts $summary "router violations $faults"
close $summary

# ANTENNAS
check_antennas -report_file $::env(REPORT_DIR)/9_route_antennas.txt

write_stage
