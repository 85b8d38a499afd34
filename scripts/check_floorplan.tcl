read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] { read_lef $lef }
read_def $::env(DEF_FILE)

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc um {value} { return [expr {$value / double($::dbu)}] }

set passed 0
set failed 0
proc verdict {name ok detail} {
    if {$ok} {
        incr ::passed
        puts "PASS $name: $detail"
    } else {
        incr ::failed
        puts "FAIL $name: $detail"
    }
}

# TARGETS
set target_aspect 1.5
set aspect_tolerance 0.01
set utilization_low 0.61
set utilization_high 0.63
set minimum_row 14.0
set minimum_band 8.0
set twin_gap 0.1
set side_keepout 14.0
set ring_layers {M4 M6}
set north_layer M5
set top_routing_layer M6
set macro_orients {R0 MY}

set die [$block getDieArea]
set core [$block getCoreArea]
set die_lx [$die xMin]
set die_ly [$die yMin]
set die_ux [$die xMax]
set die_uy [$die yMax]

# OUTLINE
set aspect [expr {double($die_uy - $die_ly) / ($die_ux - $die_lx)}]
verdict outline [expr {abs($aspect - $target_aspect) <= $aspect_tolerance * $target_aspect}] \
    [format "%.2f x %.2f um, height/width %.3f (target %.1f)" [um [expr {$die_ux - $die_lx}]] \
        [um [expr {$die_uy - $die_ly}]] $aspect $target_aspect]

# UTILIZATION
# The outline is sized at 62% for the synthesized netlist with each flop's scan
# twin and the macros, so the verdict reads that netlist. The density of the
# layout, which taps and the clock tree, port, repair and hold buffers raise,
# is reported beside it. Filler cells do not count.
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set netlist_area 0.0
set netlist_cells 0
set channel [open $::env(NETLIST)]
while {[gets $channel line] >= 0} {
    if {![regexp {^\s*([A-Za-z]\w*)\s+\S+\s*\(} $line -> master_name]} continue
    regsub {^DFFHQN(x[0-9]+_ASAP7_75t_)} $master_name {SDFH\1} master_name
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} continue
    set netlist_area [expr {$netlist_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    incr netlist_cells
}
close $channel
if {!$netlist_cells} { error "no cell of the libraries found in $::env(NETLIST)" }
set utilization [expr {$netlist_area / $core_area}]
verdict utilization [expr {$utilization >= $utilization_low && $utilization <= $utilization_high}] \
    [format "%.1f%% of the core (%d cells of the synthesized netlist with their scan twins, and its macros), range %.0f%% to %.0f%%" \
        [expr {100 * $utilization}] $netlist_cells [expr {100 * $utilization_low}] [expr {100 * $utilization_high}]]

set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} continue
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} { lappend macros $inst }
}
puts [format "NOTE density: %.1f%% of the core in stage %s (cells, taps, buffers and macros), reported only" \
    [expr {100 * $cell_area / $core_area}] $::env(STAGE)]

# PINS
set ring_low {}
set ring_high {}
set heights {}
set bad_pins {}
set ring_count 0
set north_count 0
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set pins [$bterm getBPins]
    if {[llength $pins] != 1} { lappend bad_pins "$name has [llength $pins] shapes"; continue }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    set x_low [$box xMin]
    set x_high [$box xMax]
    set y_mid [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[regexp {^ring_(in|out)_(.*)$} $name -> side field]} {
        incr ring_count
        set edge_ok [expr {$side eq "in" ? $x_low == $die_lx : $x_high == $die_ux}]
        if {!$edge_ok || $layer ni $ring_layers} { lappend bad_pins "$name on $layer away from its edge" }
        dict set heights $field $side [list $y_mid $layer]
        set ring_low [expr {$ring_low eq "" ? $y_mid : min($ring_low, $y_mid)}]
        set ring_high [expr {$ring_high eq "" ? $y_mid : max($ring_high, $y_mid)}]
    } else {
        incr north_count
        if {[$box yMax] != $die_uy || $layer ne $north_layer} { lappend bad_pins "$name on $layer away from the north edge" }
    }
}
verdict pin_sides [expr {![llength $bad_pins]}] \
    "$ring_count ring pins west and east on $ring_layers, $north_count pins north on $north_layer[expr {[llength $bad_pins] ? ", misplaced: [lrange $bad_pins 0 4]" : ""}]"

set unmatched {}
dict for {field sides} $heights {
    if {![dict exists $sides in] || ![dict exists $sides out] || [dict get $sides in] ne [dict get $sides out]} {
        lappend unmatched $field
    }
}
verdict ring_twins [expr {![llength $unmatched]}] \
    "[dict size $heights] ring_in/ring_out pairs at one height and layer[expr {[llength $unmatched] ? ", apart: [lrange $unmatched 0 4]" : ""}]"

# MACROS
# Macros stay off the side edges wherever they face the ring pins, and stand
# unrotated so that the M5 straps cross their M4 supply bars.
set near_edge {}
set rotated {}
foreach inst $macros {
    set box [$inst getBBox]
    if {[$box yMax] < $ring_low || [$box yMin] > $ring_high} continue
    set west [um [expr {[$box xMin] - $die_lx}]]
    set east [um [expr {$die_ux - [$box xMax]}]]
    if {min($west, $east) < $side_keepout} { lappend near_edge [$inst getName] }
}
foreach inst $macros {
    if {[$inst getOrient] ni $macro_orients} { lappend rotated "[$inst getName] [$inst getOrient]" }
}
verdict macro_keepout [expr {[llength $macros] && ![llength $near_edge]}] \
    "[llength $macros] macros at least $side_keepout um from the west and east edges over the ring pins ([format %.1f [um $ring_low]] to [format %.1f [um $ring_high]] um)[expr {[llength $near_edge] ? ", too close: [lrange $near_edge 0 4]" : ""}]"
verdict macro_orientation [expr {[llength $macros] && ![llength $rotated]}] \
    "orientations within $macro_orients[expr {[llength $rotated] ? ", others: [lrange $rotated 0 4]" : ""}]"

# Every gap beside a macro is closed or wide enough for rows of 14 um, and the
# gap on the pin side is never closed. The twins of a pair stand a few
# nanometres apart, which counts as closed. Above and below a macro the rows run
# the full width, so a lane band needs only a few microns.
set gaps_bad {}
foreach inst $macros {
    set box [$inst getBBox]
    set pin_side [expr {[$inst getOrient] eq "MY" ? "east" : "west"}]
    set free_west [expr {[$box xMin] - [$core xMin]}]
    set free_east [expr {[$core xMax] - [$box xMax]}]
    set free_south [expr {[$box yMin] - [$core yMin]}]
    set free_north [expr {[$core yMax] - [$box yMax]}]
    foreach other $macros {
        if {$other eq $inst} continue
        set next [$other getBBox]
        if {[$next yMin] < [$box yMax] && [$next yMax] > [$box yMin]} {
            if {[$next xMin] >= [$box xMax]} { set free_east [expr {min($free_east, [$next xMin] - [$box xMax])}] }
            if {[$next xMax] <= [$box xMin]} { set free_west [expr {min($free_west, [$box xMin] - [$next xMax])}] }
        }
        if {[$next xMin] < [$box xMax] && [$next xMax] > [$box xMin]} {
            if {[$next yMin] >= [$box yMax]} { set free_north [expr {min($free_north, [$next yMin] - [$box yMax])}] }
            if {[$next yMax] <= [$box yMin]} { set free_south [expr {min($free_south, [$box yMin] - [$next yMax])}] }
        }
    }
    foreach side {west east} {
        set free [um [set free_$side]]
        if {$free >= $twin_gap && $free < $minimum_row} { lappend gaps_bad "[$inst getName] $side [format %.2f $free] um" }
    }
    foreach side {south north} {
        set free [um [set free_$side]]
        if {$free > 0 && $free < $minimum_band} { lappend gaps_bad "[$inst getName] $side [format %.2f $free] um" }
    }
    if {[um [set free_$pin_side]] < $minimum_row} { lappend gaps_bad "[$inst getName] pins face a closed $pin_side side" }
}
verdict macro_gaps [expr {[llength $macros] && ![llength $gaps_bad]}] \
    "every macro flush or $minimum_row um clear west and east, bands of $minimum_band um or more, pins facing a channel[expr {[llength $gaps_bad] ? ", misses: [lrange $gaps_bad 0 4]" : ""}]"

# No M5 track may run over a macro's pin edge, or the router drops vias onto the
# pins whose M4 enclosures reach the macro's supply bars.
set m5_tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer M5]] getGridX]
set covered {}
foreach inst $macros {
    set box [$inst getBBox]
    set pin_width [[[lindex [[[$inst getMaster] findMTerm rclk] getMPins] 0] getBBox] dx]
    if {[$inst getOrient] eq "MY"} {
        set low [expr {[$box xMax] - $pin_width}]
        set high [$box xMax]
    } else {
        set low [$box xMin]
        set high [expr {[$box xMin] + $pin_width}]
    }
    foreach track $m5_tracks {
        if {$track >= $low && $track <= $high} { lappend covered [$inst getName]; break }
    }
}
verdict macro_pin_access [expr {[llength $macros] && ![llength $covered]}] \
    "no M5 track over the pin edge of any macro[expr {[llength $covered] ? ", covered: [lrange $covered 0 4]" : ""}]"

# ROUTING LAYERS
set top_level [[[ord::get_db_tech] findLayer $top_routing_layer] getRoutingLevel]
set high {}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getRoutingLevel] > $top_level} { lappend high [$net getName] }
        }
    }
}

# Signal wiring is read from the DEF's NETS section, layer by layer name.
set upper_layers {}
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_level} { lappend upper_layers [$layer getName] }
}
set channel [open $::env(DEF_FILE)]
set in_nets 0
set current ""
while {[gets $channel line] >= 0} {
    if {[regexp {^NETS } $line]} { set in_nets 1; continue }
    if {[regexp {^END NETS} $line]} { break }
    if {!$in_nets} continue
    if {[regexp {^\s*- (\S+)} $line -> name]} { set current $name }
    foreach layer $upper_layers {
        if {[regexp "(ROUTED|NEW) $layer " $line]} { lappend high $current; break }
    }
}
close $channel
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $top_level} { lappend high [$bterm getName] }
        }
    }
}
set high [lsort -unique $high]
verdict routing_layers [expr {![llength $high]}] \
    "pins, supply and signal wires on M1 to $top_routing_layer[expr {[llength $high] ? ", above it: [lrange $high 0 4]" : ""}]"

# SCAN
set plain {}
set scan 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match SDFH* $name]} {
        incr scan
    } elseif {[regexp {^(DFF|SDFL)} $name]} {
        lappend plain [$inst getName]
    }
}
verdict scan_flops [expr {$scan > 0 && ![llength $plain]}] \
    "$scan scan flops[expr {[llength $plain] ? ", [llength $plain] without scan such as [lrange $plain 0 2]" : ""}]"

# SCAN CHAINS
# Each chain runs from its scan_in port through scan flops, and lockup latches
# where it changes trees, to an AND with scan_en ahead of its scan_out port.
proc scan_next {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {($pin eq "SI" && [string match SDFH* $master]) || ($pin eq "D" && [string match DLL* $master])} { return $iterm }
        if {[string match scan_out_gate_* [$inst getName]]} { return $iterm }
        if {[string match BUF* $master] || [string match *INV* $master] || [string match HB* $master]} {
            set found [scan_next [[$inst findITerm Y] getNet]]
            if {$found ne ""} { return $found }
        }
    }
    return ""
}
set chain_lengths {}
set chain_faults {}
set scan_enable [[$block findBTerm scan_en] getNet]
foreach bterm [lsort -dictionary [lmap bterm [$block getBTerms] { expr {[string match {scan_in*} [$bterm getName]] ? [$bterm getName] : [continue]} }]] {
    set net [[$block findBTerm $bterm] getNet]
    set flops 0
    set ended 0
    for {set step 0} {$step < 100000} {incr step} {
        set iterm [scan_next $net]
        if {$iterm eq ""} { lappend chain_faults "$bterm breaks after [$net getName]"; break }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match AND2* $master]} {
            set other [expr {[[$iterm getMTerm] getName] eq "A" ? "B" : "A"}]
            if {[[$inst findITerm $other] getNet] ne $scan_enable} {
                # scan_en may reach the gate through its buffer tree
                set gate_net [[$inst findITerm $other] getNet]
                set driver ""
                foreach candidate [$gate_net getITerms] { if {[$candidate isOutputSignal]} { set driver [$candidate getInst] } }
                if {$driver eq "" && ![llength [$gate_net getBTerms]]} { lappend chain_faults "$bterm ends on an ungated AND" }
            }
            set ended 1
            break
        }
        if {[string match SDFH* $master]} {
            incr flops
            set net [[$inst findITerm QN] getNet]
        } else {
            set net [[$inst findITerm Q] getNet]
        }
    }
    if {!$ended && ![llength $chain_faults]} { lappend chain_faults "$bterm never reaches its scan_out gate" }
    lappend chain_lengths $flops
}
set chain_total [tcl::mathop::+ {*}$chain_lengths]
set scan_count 0
foreach inst [$block getInsts] { if {[string match SDFH* [[$inst getMaster] getName]]} { incr scan_count } }
set balanced [expr {[llength $chain_lengths] && [tcl::mathfunc::max {*}$chain_lengths] - [tcl::mathfunc::min {*}$chain_lengths] <= 1}]
verdict scan_chains [expr {[llength $chain_lengths] == 8 && $balanced && $chain_total == $scan_count && ![llength $chain_faults]}] \
    "[llength $chain_lengths] chains of $chain_lengths flops, $chain_total of $scan_count scan flops[expr {[llength $chain_faults] ? ", faults: [lrange $chain_faults 0 3]" : ""}]"

puts "$passed passed, $failed failed"
if {$failed} { exit 1 }
