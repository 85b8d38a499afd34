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
# Lane i = direction x lanes + lane. The lanes run from the north to the south
# edge in lane order, so the lanes of direction 0 face the upper lane band and
# those of direction 1 the lower one. Within a lane the slot state sits between
# the two halves of the data, where the inject decision drives its select tree.
# Every ring_out bit sits at the height and on the layer of its ring_in twin.
set lanes [llength [get_ports {ring_in_valid[*]}]]
set ring_order {}
for {set lane 0} {$lane < $lanes} {incr lane} {
    set base [expr {$lane * 320}]
    for {set bit 0} {$bit < 160} {incr bit} { lappend ring_order "data\[[expr {$base + $bit}]\]" }
    lappend ring_order "valid\[$lane\]" "open\[$lane\]" "held\[$lane\]"
    lappend ring_order "owner\[[expr {2 * $lane}]\]" "owner\[[expr {2 * $lane + 1}]\]"
    for {set bit 160} {$bit < 320} {incr bit} { lappend ring_order "data\[[expr {$base + $bit}]\]" }
}
set ring_order [lreverse $ring_order]

set ring_places [lsort -real -index 0 [concat \
    [pin_places M4 y [$core yMin] [$core yMax]] \
    [pin_places M6 y [$core yMin] [$core yMax]]]]
foreach field $ring_order place [spread $ring_order $ring_places] {
    lassign $place y layer
    put_pin ring_in_$field $layer 0.2 $y x
    put_pin ring_out_$field $layer [expr {$die_width - 0.2}] $y x
}
puts [format "ring pins: %d a side on %d places (%.0f%% of the two-track places)" \
    [llength $ring_order] [llength $ring_places] [expr {100.0 * [llength $ring_order] / [llength $ring_places]}]]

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
