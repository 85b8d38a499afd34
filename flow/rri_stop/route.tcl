source flow/rri_stop/open.tcl

set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M6 -clock M2-M6
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# GLOBAL ROUTE
# M2 carries the cell pins and M6 the long ring buses, so M2 keeps the larger
# reserve for pin access and M6 the smaller.
set_global_routing_layer_adjustment M2 0.35
set_global_routing_layer_adjustment M3-M5 0.2
set_global_routing_layer_adjustment M6 0.1
global_route -congestion_report_file $::env(REPORT_DIR)/9_route_congestion.rpt

# REPAIR ON GLOBAL ROUTES
# The tree stage left a hold margin of 10 ps. Here hold is only kept from
# failing, because the global-route estimate of the clock wires is coarser than
# the placement's and would otherwise buy a few thousand more hold buffers.
estimate_parasitics -global_routing
repair_design
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin 0 -max_buffer_percent 5 -warn_on_max_buffer_count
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
set summary [open $::env(REPORT_DIR)/9_route_summary.txt w]
puts $summary "router violations $faults"
close $summary

# ANTENNAS
check_antennas -report_file $::env(REPORT_DIR)/9_route_antennas.txt

write_stage
