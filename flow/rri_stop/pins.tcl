source flow/rri_stop/open.tcl

proc um {value} { return [expr {$value / double($::dbu)}] }

set die [$block getDieArea]
set die_width [um [$die xMax]]
set die_height [um [$die yMax]]
set core [$block getCoreArea]

# Pin places on every second track of a layer inside the core's span, leaving
# out the tracks that run into a supply strap of the same layer.
proc pin_places {layer_name axis low high} {
    set layer [$::tech findLayer $layer_name]
    set grid [$::block findTrackGrid $layer]
    set tracks [expr {$axis eq "y" ? [$grid getGridY] : [$grid getGridX]}]
    set clearance [expr {[$layer getSpacing] + [$layer getWidth] / 2}]
    set straps {}
    foreach net {VDD VSS} {
        foreach swire [[$::block findNet $net] getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [$box getTechLayer] ne $layer} continue
                if {$axis eq "y"} {
                    lappend straps [list [expr {[$box yMin] - $clearance}] [expr {[$box yMax] + $clearance}]]
                } else {
                    lappend straps [list [expr {[$box xMin] - $clearance}] [expr {[$box xMax] + $clearance}]]
                }
            }
        }
    }
    set places {}
    foreach track $tracks {
        if {$track < $low || $track > $high} continue
        set free 1
        foreach strap $straps {
            if {$track >= [lindex $strap 0] && $track <= [lindex $strap 1]} { set free 0; break }
        }
        if {$free} { lappend places [list [um $track] $layer_name] }
    }
    set second {}
    for {set index 0} {$index < [llength $places]} {incr index 2} { lappend second [lindex $places $index] }
    return $second
}

# Spread the pins in order over the places, evenly from the first place to the last.
proc spread {pins places} {
    set count [llength $pins]
    set room [llength $places]
    if {$count > $room} { error "$count pins for $room places" }
    set chosen {}
    for {set index 0} {$index < $count} {incr index} {
        lappend chosen [lindex $places [expr {int(($index + 0.5) * $room / $count)}]]
    }
    return $chosen
}

proc put_pin {name layer x y along} {
    set width [um [[$::tech findLayer $layer] getWidth]]
    set length 0.4
    if {$along eq "x"} {
        place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $length $width]
    } else {
        place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $length]
    }
}

# RING PORTS
# Bits 64k to 64k+63 of every bank are stored in its macro g_macro[k], which
# stands in tier k counted from the north. The ring pins are therefore sorted
# by slice: the bits of slice k of all lanes face tier k and the half bands
# beside it, so that each bit crosses the partition next to the macro that
# holds it. Within a slice the lanes follow in lane order, and the slot state
# sits in the middle slice, where the inject decision drives its select tree.
# Every ring_out bit sits at the height and on the layer of its ring_in twin.
set lanes [llength [get_ports {ring_in_valid[*]}]]
set reply_bits [expr {[llength [get_ports {ring_in_data[*]}]] / $lanes}]

set tier_bounds {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {![regexp {g_macro\\?\[(\d+)\\?\]} [$inst getName] -> tier]} continue
    set box [$inst getBBox]
    if {[dict exists $tier_bounds $tier]} {
        lassign [dict get $tier_bounds $tier] low high
        dict set tier_bounds $tier [list [expr {min($low, [$box yMin])}] [expr {max($high, [$box yMax])}]]
    } else {
        dict set tier_bounds $tier [list [$box yMin] [$box yMax]]
    }
}
set slices [dict size $tier_bounds]
set slice_bits [expr {$reply_bits / $slices}]
set tier_bounds [lmap slice [lsort -integer [dict keys $tier_bounds]] { dict get $tier_bounds $slice }]

set middle [expr {$slices / 2}]
set ring_order {}
for {set slice 0} {$slice < $slices} {incr slice} {
    for {set lane 0} {$lane < $lanes} {incr lane} {
        set base [expr {$lane * $reply_bits + $slice * $slice_bits}]
        for {set bit 0} {$bit < $slice_bits / 2} {incr bit} { lappend ring_order "data\[[expr {$base + $bit}]\]" }
        if {$slice == $middle} {
            lappend ring_order "valid\[$lane\]" "open\[$lane\]" "held\[$lane\]"
            lappend ring_order "owner\[[expr {2 * $lane}]\]" "owner\[[expr {2 * $lane + 1}]\]"
        }
        for {set bit [expr {$slice_bits / 2}]} {$bit < $slice_bits} {incr bit} { lappend ring_order "data\[[expr {$base + $bit}]\]" }
    }
}

# The pins are spread by crossing capacity rather than by height. Over a tier
# only M6 crosses the macro columns, while a band also has M4, so a band takes
# about twice as many ring bits per micron as a tier. The targets follow the
# cumulative track count from the north edge, and each pin takes the free place
# nearest its target, in order.
set m4_per_um [expr {double($dbu) / [[$tech findLayer M4] getPitch]}]
set m6_per_um [expr {double($dbu) / [[$tech findLayer M6] getPitch]}]
set edges [list [$core yMax]]
foreach bounds $tier_bounds { lappend edges [lindex $bounds 1] [lindex $bounds 0] }
lappend edges [$core yMin]
set segments {}
set total 0.0
set in_band 1
foreach high [lrange $edges 0 end-1] low [lrange $edges 1 end] {
    set per_um [expr {$in_band ? $m4_per_um + $m6_per_um : $m6_per_um}]
    set capacity [expr {max(0.0, [um [expr {$high - $low}]] * $per_um)}]
    lappend segments [list [um $high] [um $low] $capacity]
    set total [expr {$total + $capacity}]
    set in_band [expr {!$in_band}]
}
proc capacity_height {share} {
    set left [expr {$share * $::total}]
    foreach segment $::segments {
        lassign $segment high low capacity
        if {$left <= $capacity && $capacity > 0} { return [expr {$high - ($high - $low) * $left / $capacity}] }
        set left [expr {$left - $capacity}]
    }
    return [lindex $::segments end 1]
}

set ring_places [lsort -real -decreasing -index 0 [concat \
    [pin_places M4 y [$core yMin] [$core yMax]] \
    [pin_places M6 y [$core yMin] [$core yMax]]]]
set count [llength $ring_order]
set room [llength $ring_places]
if {$count > $room} { error "$count ring pins for $room places" }
set next 0
set index 0
foreach field $ring_order {
    set target [capacity_height [expr {($index + 0.5) / $count}]]
    set last [expr {$room - ($count - $index)}]
    set choice $next
    while {$choice < $last && abs([lindex $ring_places [expr {$choice + 1}] 0] - $target) < abs([lindex $ring_places $choice 0] - $target)} {
        incr choice
    }
    lassign [lindex $ring_places $choice] y layer
    put_pin ring_in_$field $layer 0.2 $y x
    put_pin ring_out_$field $layer [expr {$die_width - 0.2}] $y x
    set next [expr {$choice + 1}]
    incr index
}
puts [format "ring pins: %d a side on %d places (%.0f%% of the two-track places)" \
    $count $room [expr {100.0 * $count / $room}]]

# NORTH EDGE
# Slice 0 stands over the west half of the banks and slice 1 over the east half,
# with the clock and control ports between them at the middle of the edge.
proc slice_order {slice} {
    set order {}
    for {set bit 0} {$bit < 160} {incr bit} { lappend order "slice${slice}_data\[$bit\]" }
    lappend order slice${slice}_valid slice${slice}_ready
    for {set bit 160} {$bit < 320} {incr bit} { lappend order "slice${slice}_data\[$bit\]" }
    return $order
}
set control_order {}
foreach pattern {{scan_in[*]} {scan_out[*]} test_mode scan_en mbist_en mbist_done mbist_fail {stop_id[*]}
                 rr_rst_n rr_clk clk rst_n rr_in_valid {rr_in_data[*]} rr_out_valid {rr_out_data[*]}} {
    set names [lmap port [get_ports $pattern] { get_full_name $port }]
    lappend control_order {*}[lsort -dictionary $names]
}
set north_order [concat [slice_order 0] $control_order [slice_order 1]]
set north_places [pin_places M5 x [$core xMin] [$core xMax]]
foreach name $north_order place [spread $north_order $north_places] {
    lassign $place x layer
    put_pin $name $layer $x [expr {$die_height - 0.2}] y
}
puts [format "north pins: %d on %d places (%.0f%%)" \
    [llength $north_order] [llength $north_places] [expr {100.0 * [llength $north_order] / [llength $north_places]}]]

set unplaced {}
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} { lappend unplaced [$bterm getName] }
}
if {[llength $unplaced]} { error "pins left unplaced: [lrange $unplaced 0 9]" }

write_stage
