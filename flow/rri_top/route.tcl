source flow/rri_top/open.tcl
source flow/rri_top/lines.tcl

set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M5-M7
set ::clock_tree_built 1
define_scenes
set report_dir $::env(REPORT_DIR)

# The global router's count of congested edges, from its report. The router
# writes the report only where edges are over, so the file of an earlier run is
# removed before each route; no file then means no congested edge.
proc congested_edges {file} {
    set count 0
    if {![file exists $file]} { return 0 }
    set channel [open $file]
    while {[gets $channel line] >= 0} {
        if {[string match "violation type*" $line]} { incr count }
    }
    close $channel
    return $count
}

# MACRO PIN EDGES
# The overflow macros' pins are 24 nm squares on M4 at their west edge, and the
# first M5 tracks inside that edge lie over the macro. A via dropped there onto
# a pin pushes its M4 enclosure, or the router's patch for M4 area, into the
# macro's M4 supply bars and obstruction: the 70 faults of run top-06 stood at
# one such edge. As in the partition, M5 is blocked along each pin edge while
# the nets are routed, so every pin is reached on M4 from its channel, and the
# blockages are taken out before the layout is written.
set pin_edge_blockages {}
set edge_depth [expr {round(0.110 * $dbu)}]
set edge_clearance [expr {round(0.026 * $dbu)}]
set m5 [$tech findLayer M5]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [$master getName] eq "rri_stop"} continue
    if {[$inst getOrient] ne "R0"} { error "[$inst getName] is not in R0; its pin edge is not the west one" }
    set box [$inst getBBox]
    lappend pin_edge_blockages [odb::dbObstruction_create $block $m5 \
        [expr {[$box xMin] + $edge_clearance}] [$box yMin] [expr {[$box xMin] + $edge_depth}] [$box yMax]]
}
puts "pin edge blockages: [llength $pin_edge_blockages] on M5"

# GLOBAL ROUTE
# The top is mostly empty. Its one dense spot is around the overflow macros,
# where the D2D buses cross between the macro rows on M2, M4 and M6 and over
# the macros on M6 alone, so every layer keeps a reserve of 10%. One or two
# edges can stay over that reserve, each with free tracks, between the macro
# rows or at a macro's pin edge, in gcells where supply stacks from M5 to M8
# land on M6 (trials top-13a to top-13l); the detailed router has cleared
# every such edge. Taking those stacks off the macros cleared them in two
# placements of three, but left the macros' supply 3.2% down (run top-13).
# The wide phase lines keep to M6 and M7 (LINES).
keep_lines_on_wide_layers
set_global_routing_layer_adjustment M2-M7 0.1
set congestion $report_dir/7_route_congestion.rpt
file delete -force $congestion
global_route -congestion_report_file $congestion

# REPAIR ON GLOBAL ROUTES
# Setup only. Hold was repaired with a margin at the tree stage; repaired again
# here it took another 290 um2 of buffers (11.4% of cell area) for misses that
# the global routes' clock estimate shows and extraction may not.
estimate_parasitics -global_routing
repair_timing -setup -skip_pin_swap
detailed_placement
check_placement

file delete -force $congestion
global_route -congestion_report_file $congestion
estimate_parasitics -global_routing
set overflow [congested_edges $congestion]
stage_report 7_global_route "overflow $overflow"
if {$overflow > 0} {
    puts "global route leaves $overflow congested edges"
}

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
set drc_report $report_dir/7_route_drc.rpt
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

set summary [open $report_dir/7_route_summary.txt w]
puts $summary "global route overflow $overflow, router violations $faults"
close $summary

# ANTENNAS
check_antennas -report_file $report_dir/7_route_antennas.txt

write_stage
