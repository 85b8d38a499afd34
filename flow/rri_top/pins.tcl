source flow/rri_top/open.tcl

set stops [stop_instances]
set die [$block getDieArea]
set die_width [um [$die xMax]]
set die_height [um [$die yMax]]

# Layer, centre and size of a partition pin, in the top's coordinates. The
# partitions stand in R0, so the pin moves only by the instance origin.
proc stop_pin {stop name} {
    set mterm [[$stop getMaster] findMTerm $name]
    if {$mterm eq "NULL"} { error "rri_stop has no pin $name" }
    set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
    lassign [$stop getOrigin] origin_x origin_y
    list [[$box getTechLayer] getName] \
        [um [expr {$origin_x + ([$box xMin] + [$box xMax]) / 2.0}]] \
        [um [expr {$origin_y + ([$box yMin] + [$box yMax]) / 2.0}]] \
        [um [$box getDX]] [um [$box getDY]]
}

set lanes 0
foreach mterm [[[lindex $stops 0] getMaster] getMTerms] {
    if {[string match {ring_out_valid*} [$mterm getName]]} { incr lanes }
}
set lanes [expr {$lanes / 2}]

set slice_ports {}
set d2d_ports {}
set west_ports {}
foreach bterm [$block getBTerms] {
    set port [$bterm getName]
    if {[string match slice* $port]} {
        lappend slice_ports $port
    } elseif {[string match d2d* $port]} {
        lappend d2d_ports $port
    } elseif {$port ni {clk rst_n}} {
        lappend west_ports $port
    }
}

# SLICE PORTS
# Each slice port stands on the north edge straight above the partition pin that
# it feeds, on the same layer, so its buffer and wire run straight down through
# the north strip. Slices 2k and 2k+1 are partition k's slice0 and slice1.
foreach port $slice_ports {
    regexp {^slice(\d+)_(.*)$} $port -> slice field
    set stop [lindex $stops [expr {$slice / 2}]]
    lassign [stop_pin $stop slice[expr {$slice % 2}]_$field] layer x y width height
    place_pin -pin_name $port -layer $layer -location [list $x [expr {$die_height - $height / 2}]] \
        -pin_size [list $width $height]
}

# D2D PORTS
# D2D port d carries ring direction d. Each bit leaves the east edge at the
# height of the P3 ring_out pin that carries it, so the egress data runs
# straight east. The credit of a lane takes the height of that lane's held pin.
foreach port $d2d_ports {
    regexp {^d2d(\d)_(data|valid|credit)\[(\d+)\]$} $port -> direction field bit
    set first_lane [expr {$direction * $lanes}]
    switch $field {
        data { set twin ring_out_data\[[expr {$first_lane * 320 + $bit}]\] }
        valid { set twin ring_out_valid\[[expr {$first_lane + $bit}]\] }
        credit { set twin ring_out_held\[[expr {$first_lane + $bit}]\] }
    }
    lassign [stop_pin [lindex $stops 3] $twin] layer x y width height
    place_pin -pin_name $port -layer $layer -location [list [expr {$die_width - $width / 2}] $y] \
        -pin_size [list $width $height]
}

# CLOCK AND RESET
# clk and rst_n enter at the north edge over the partition channel nearest the
# die's centre, from where the clock reaches every clock root without running
# west and back.
set centre [expr {$die_width / 2}]
set best {}
foreach west [lrange $stops 0 end-1] east [lrange $stops 1 end] {
    set middle [um [expr {([[$west getBBox] xMax] + [[$east getBBox] xMin]) / 2.0}]]
    if {$best eq "" || abs($middle - $centre) < abs($best - $centre)} { set best $middle }
}
set layer [$tech findLayer M5]
set pitch [um [$layer getPitch]]
set width [um [$layer getWidth]]
set x [expr {[um [lindex [[$block findTrackGrid $layer] getGridX] 0]] + round(($best - $pitch) / $pitch) * $pitch}]
foreach port {clk rst_n} {
    place_pin -pin_name $port -layer M5 -location [list $x [expr {$die_height - 0.15}]] -pin_size [list $width 0.3]
    set x [expr {$x + 4 * $pitch}]
}

# REGISTER RING AND TEST PORTS
# These serve the west strip (register-ring node, reset synchronizers, shift
# clock generator, scan ports) and the control wiring in the north strip, so they
# take the upper half of the west edge.
set_io_pin_constraint -pin_names $west_ports -region left:[expr {$die_height / 2}]-[expr {$die_height - 2.0}]
place_pins -hor_layers {M4 M6} -ver_layers {M5} -min_distance 0.192 -corner_avoidance 2.0

set placed 0
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        if {[$bpin getPlacementStatus] ne "NONE"} { incr placed }
    }
}
puts "pins: $placed of [llength [$block getBTerms]] ports placed, [llength $west_ports] on the west edge"

write_stage
