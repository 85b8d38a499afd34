source flow/rri_top/open.tcl

# MODES
# Placement times shift beside the layout mode, whose test inputs are free and
# so cover func, capture and bist. Shift has clocks of its own, and its
# register-ring ports keep only 0.5 ns of the 5 ns phase.
read_sdc -mode flow $::env(SDC_FILE)
read_sdc -mode shift [file join [file dirname $::env(SDC_FILE)] rri_top.shift.sdc]
define_scene flow_slow -mode flow -liberty $libraries
define_scene shift_slow -mode shift -liberty $libraries

# WIRES
# Clock wires are estimated on M5, which the tree will use, instead of the
# platform's default, which is nearly three times as resistive. Top signals may
# use M7, the highest layer below the supply mesh.
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M2-M7

# TIE CELLS
# Partition 0's ring data and valid inputs are tied low: each gets its own tie
# cell beside the pin, in the west strip.
repair_tie_fanout -separation 0.5

# CLOSING SEGMENT
# The slot state returns from E1 in the egress through C1 and C2 to P0. E1 stands
# beside P3 at the height of its lane's ring_out pin, next to the egress logic
# that decides it; C2 stands in the west strip beside the P0 ring_in pin that it
# drives; C1 stands in the north strip halfway between. Each hop is then a plain
# wire of about a third of the outline, and the egress logic stays at home. The
# registers are held there through global placement and legalized after it.
set stops [stop_instances]
proc stop_pin_y {stop name} {
    set box [lindex [[lindex [[[$stop getMaster] findMTerm $name] getMPins] 0] getGeometry] 0]
    lassign [$stop getOrigin] origin_x origin_y
    expr {$origin_y + ([$box yMin] + [$box yMax]) / 2}
}
set lanes [expr {[llength [lsearch -all [lmap mterm [[[lindex $stops 0] getMaster] getMTerms] { $mterm getName }] ring_in_valid*]] / 2}]
set first_stop [lindex $stops 0]
set last_stop [lindex $stops end]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set e1_x [expr {[[$last_stop getBBox] xMax] + [dbu 3.0]}]
set c2_x [expr {[[$first_stop getBBox] xMin] - [dbu 6.0]}]
set c1_x [expr {($e1_x + $c2_x) / 2}]
set c1_y [expr {([[$first_stop getBBox] yMax] + [[$block getCoreArea] yMax]) / 2}]
set held {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^u_egress\.u_direction(\d)\.return_(open|held|owner)\\?\[(\d+)} $name -> direction field bit]} {
        set offset [expr {$field eq "owner" ? 2 * $lanes : $lanes}]
        set x $e1_x
        set y [stop_pin_y $last_stop ring_out_$field\[[expr {$direction * $offset + $bit}]\]]
    } elseif {[regexp {^u_closing\.closing_(open|held|owner)\\?\[(\d+)} $name -> field bit]} {
        set x $c2_x
        set y [stop_pin_y $first_stop ring_in_$field\[$bit\]]
    } elseif {[regexp {^u_closing\.first_(open|held|owner)\\?\[(\d+)} $name -> field bit]} {
        set x [expr {$c1_x + [dbu [expr {2.0 * $bit}]] * ($field eq "owner" ? 1 : 2)}]
        set y [expr {$c1_y + $row_height * [lsearch {open held owner} $field]}]
    } else {
        continue
    }
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus FIRM
    lappend held $inst
}
puts "closing segment: [llength $held] registers held in place"

# SHIFT-CLOCK GENERATOR
# The generator stands in the west strip beside the test_clk pin, so that
# test_clk reaches its flops and gates over a few microns and only the four
# phases cross the outline. Its cells are held in rows of six just inside the
# core edge, at the height of the pin.
set test_clk_box [[lindex [[$block findBTerm test_clk] getBPins] 0] getBBox]
set generator_x [expr {[[$block getCoreArea] xMin] + [dbu 2.0]}]
set generator_y [expr {min(([$test_clk_box yMin] + [$test_clk_box yMax]) / 2, [[$block getCoreArea] yMax] - 4 * $row_height)}]
set generator_cells [lsort -dictionary [lmap inst [$block getInsts] {
    expr {[string match u_shift_clock_gen.* [$inst getName]] ? [$inst getName] : [continue]}
}]]
set index 0
foreach name $generator_cells {
    set inst [$block findInst $name]
    set x [expr {$generator_x + [dbu 1.62] * ($index % 6)}]
    set y [expr {$generator_y - $row_height * ($index / 6)}]
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus FIRM
    lappend held $inst
    incr index
}
puts "shift-clock generator: $index cells held at x [format %.2f [um $generator_x]] um, y [format %.2f [um $generator_y]] um"

# D2D OUTPUT REGISTERS
# The 2,568 registers that drive the D2D outputs, each through its inverter,
# are held beside their pins at the east edge, in the row of the pin, packed
# west from the row's end. Left to global placement they stood up to 140 um
# from their pins behind three repeaters, and a placement moved by a change of
# the shift constraints took the D2D outputs from +17.5 to -20.3 ps of setup
# (trial top-11g). The wire that they need runs on their inputs instead, which
# have the whole clock period.
proc driving_register {net} {
    for {set depth 0} {$depth < 3} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { return "" }
        set master [[$driver getMaster] getName]
        if {[regexp {^(SDF|DFF)} $master]} { return $driver }
        if {![regexp {^(INV|BUF)} $master]} { return "" }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}
set row_ends {}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {![dict exists $row_ends [$box yMin]] || [$box xMax] > [lindex [dict get $row_ends [$box yMin]] 0]} {
        dict set row_ends [$box yMin] [list [$box xMax] [$row getOrient]]
    }
}
set row_ys [lsort -integer [dict keys $row_ends]]
set port_registers 0
foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
    if {![regexp {^d2d\d_(valid|data)\[} [$bterm getName]]} continue
    set register [driving_register [$bterm getNet]]
    if {$register eq ""} { error "no register drives [$bterm getName] through its inverter" }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2 - $row_height / 2}]
    set y [lindex $row_ys 0]
    foreach row_y $row_ys {
        if {abs($row_y - $pin_y) < abs($y - $pin_y)} { set y $row_y }
    }
    lassign [dict get $row_ends $y] x orient
    set x [expr {$x - [dbu 0.5] - [[$register getMaster] getWidth]}]
    $register setOrient $orient
    $register setLocation $x $y
    $register setPlacementStatus FIRM
    dict set row_ends $y [list $x $orient]
    lappend held $register
    incr port_registers
}
puts "D2D outputs: $port_registers registers held beside their pins"

# GLOBAL PLACEMENT
# The top is mostly empty rows, so the density target only decides how tightly
# each unit gathers around its partition pins, macros and ports.
global_placement -timing_driven -density 0.60
foreach inst $held { $inst setPlacementStatus PLACED }

# SCAN CHAINS
source flow/rri_top/stitch.tcl

# PORT BUFFERS
# Every port that switches gets its own buffer, which sign-off asks for. Only
# clk and rr_clk are left to the clock tree.
buffer_ports -buffer_cell BUFx2_ASAP7_75t_R

# REPAIR
# The closing segment, the register ring and the test nets cross the outline,
# so long wires are cut before timing repair.
estimate_parasitics -placement
repair_design -max_wire_length 200
detailed_placement
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement

# REPORTS
estimate_parasitics -placement
set report_dir $::env(REPORT_DIR)
report_checks -path_delay max -group_path_count 20 -fields {fanout cap slew} -digits 1 > $report_dir/5_place_setup.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $report_dir/5_place_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/5_place_electrical.txt
report_worst_slack -max -digits 1
report_tns -digits 1

# The top's own cells, apart from the partitions and macros. Taps count as cells
# in the utilization of the rows.
set cells 0
set cell_area 0.0
set tap_area 0.0
set block_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set block_area [expr {$block_area + $area}]
    } elseif {[string match TAPCELL* [$master getName]]} {
        set tap_area [expr {$tap_area + $area}]
    } else {
        incr cells
        set cell_area [expr {$cell_area + $area}]
    }
}
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [um [$box dx]] * [um [$box dy]]}]
}
set core [$block getCoreArea]
set summary [open $report_dir/5_place_summary.txt w]
puts $summary [format "cells %d, cell area %.1f um2, taps %.1f um2" $cells $cell_area $tap_area]
puts $summary [format "rows %.1f um2, row utilization %.1f%%" $row_area [expr {100 * ($cell_area + $tap_area) / $row_area}]]
puts $summary [format "partitions and macros %.1f um2, core utilization %.1f%%" $block_area \
    [expr {100 * ($cell_area + $tap_area + $block_area) / ([um [$core dx]] * [um [$core dy]])}]]
puts $summary [format "setup WNS %.1f ps, TNS %.1f ps at the slow corner, layout mode and shift together" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
close $summary

write_stage
