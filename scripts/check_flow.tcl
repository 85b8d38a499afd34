source [file join [file dirname [info script]] layout_verdicts.tcl]

# DESIGN
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] { read_lef $lef }

set part $::env(PART)
if {$part ne "layout"} {
    define_corners ss ff
    foreach library $::env(SS_LIB_FILES) { read_liberty -corner ss $library }
    foreach library $::env(FF_LIB_FILES) { read_liberty -corner ff $library }
}
read_def $::env(DEF_FILE)

set block [ord::get_db_block]
set tech [ord::get_db_tech]

if {$part eq "layout"} {

    # MACROS
    # Legal means placed, on the manufacturing grid, inside the core, and clear of
    # every other macro and of every standard cell.
    set grid [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]
    set core [$block getCoreArea]
    set macros {}
    set cells {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
        } elseif {[$inst isPlaced]} {
            lappend cells $inst
        }
    }
    set faults {}
    set boxes {}
    foreach inst $macros {
        set name [$inst getName]
        if {![$inst isPlaced]} { lappend faults "$name unplaced"; continue }
        set box [$inst getBBox]
        set edges [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {[llength [lmap edge $edges { expr {$edge % $grid ? $edge : [continue]} }]]} {
            lappend faults "$name off the $grid-unit grid"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "$name outside the core"
        }
        lappend boxes [list {*}$edges $name]
    }
    set boxes [lsort -integer -index 0 $boxes]
    for {set i 0} {$i < [llength $boxes]} {incr i} {
        lassign [lindex $boxes $i] lx ly ux uy name
        for {set j [expr {$i + 1}]} {$j < [llength $boxes]} {incr j} {
            lassign [lindex $boxes $j] other_lx other_ly other_ux other_uy other
            if {$other_lx >= $ux} break
            if {$other_ly < $uy && $other_uy > $ly} { lappend faults "$name overlaps $other" }
        }
    }

    # Cells are looked up in columns of 2 um, so each one meets only the macros
    # that share its columns.
    set column [expr {2 * [$tech getDbUnitsPerMicron]}]
    set columns {}
    foreach entry $boxes {
        for {set x [expr {[lindex $entry 0] / $column}]} {$x <= [lindex $entry 2] / $column} {incr x} {
            dict lappend columns $x $entry
        }
    }
    foreach inst $cells {
        set box [$inst getBBox]
        set near {}
        for {set x [expr {[$box xMin] / $column}]} {$x <= [$box xMax] / $column} {incr x} {
            if {[dict exists $columns $x]} { lappend near {*}[dict get $columns $x] }
        }
        foreach entry [lsort -unique $near] {
            lassign $entry lx ly ux uy name
            if {[$box xMin] < $ux && [$box xMax] > $lx && [$box yMin] < $uy && [$box yMax] > $ly} {
                lappend faults "[$inst getName] overlaps $name"
            }
        }
    }
    verdict macros [expr {![llength $faults]}] \
        "[llength $macros] macros[expr {[llength $faults] ? ", [llength $faults] faults: [first $faults]" : " placed on grid, inside the core, overlapping nothing"}]"

    # SUPPLY PINS
    set faults {}
    set pins 0
    set supply_nets {}
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set kind [[$iterm getMTerm] getSigType]
            if {$kind ni {POWER GROUND}} continue
            incr pins
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                lappend faults "[$inst getName]/[[$iterm getMTerm] getName] unconnected"
            } elseif {[$net getSigType] ne $kind} {
                lappend faults "[$inst getName]/[[$iterm getMTerm] getName] ($kind) on [$net getName]"
            } else {
                dict set supply_nets [$net getName] $net
            }
        }
    }
    dict for {name net} $supply_nets {
        if {![llength [$net getSWires]]} { lappend faults "supply net $name has no wires" }
    }
    verdict supply_pins [expr {$pins && ![llength $faults]}] \
        "$pins supply pins on [dict size $supply_nets] nets[expr {[llength $faults] ? ", [llength $faults] faults: [first $faults]" : ""}]"

    # SIGNAL ROUTING
    set unrouted {}
    set nets 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
        incr nets
        if {[$net getWire] eq "NULL"} { lappend unrouted [$net getName] }
    }
    verdict unrouted_nets [expr {$nets && ![llength $unrouted]}] \
        "[llength $unrouted] of $nets signal nets with two or more pins have no wire[expr {[llength $unrouted] ? ": [first $unrouted]" : ""}]"

    # ROUTER DRC
    # The route stage's own report, one 'violation type' line a marker.
    set report $::env(DRC_REPORT)
    if {$report eq "" || ![file readable $report]} {
        verdict router_violations 0 "no DRC report of the route stage for [file tail $::env(DEF_FILE)][expr {$report eq "" ? "" : " ($report unreadable)"}]"
    } else {
        set markers 0
        set kinds {}
        set kind ""
        set channel [open $report]
        while {[gets $channel line] >= 0} {
            if {[regexp {^violation type: (.*)$} $line -> kind]} { incr markers }
            if {[regexp {on Layer (\S+)} $line -> layer]} { dict incr kinds "$kind on $layer" }
        }
        close $channel
        set tally [lmap {kind count} [lsort -stride 2 -index 1 -integer -decreasing $kinds] { format "%d %s" $count $kind }]
        verdict router_violations [expr {$markers == 0}] \
            "$markers markers in [file tail $report][expr {$markers ? ": [join [lrange $tally 0 3] {, }]" : ""}]"
    }

} else {

    # PARASITICS
    # The final database is timed with its extracted SPEF at both corners, and an
    # earlier stage with the wires that placement estimates.
    set spef $::env(SPEF_FILE)
    if {$spef ne ""} {
        read_spef -corner ss $spef
        read_spef -corner ff $spef
        set wires "extracted"
    } else {
        source $::env(RC_FILE)
        estimate_parasitics -placement
        set wires "placed"
    }
    if {$::env(TREE_BUILT)} {
        set ::clock_tree_built 1
        set clocks "propagated"
    } else {
        set clocks "ideal"
    }

    # CONSTRAINTS AS READ
    # Every warning or error while the SDC is read counts, since each one is a
    # command that matched nothing or could not apply.
    utl::redirectStringBegin
    set broken [catch {read_sdc $::env(SDC_FILE)} message]
    set messages [utl::redirectStringEnd]
    set problems [lsearch -all -inline -regexp [split $messages \n] {\[(WARNING|ERROR) }]
    if {$broken} { lappend problems $message }
    verdict sdc_unmatched.$part [expr {![llength $problems]}] \
        "[file tail $::env(SDC_FILE)] read with [llength $problems] warnings or errors[expr {[llength $problems] ? ": [first $problems]" : ""}]"
    if {$broken} {
        finish
        exit 1
    }
    if {$::env(TREE_BUILT)} { set_propagated_clock [all_clocks] }

    # ENDPOINTS
    utl::redirectStringBegin
    check_setup -unconstrained_endpoints -verbose
    set text [utl::redirectStringEnd]
    set count 0
    set names {}
    if {[regexp {There (?:are|is) (\d+) unconstrained endpoint} $text -> count]} {
        set names [lmap line [split $text \n] { expr {[regexp {^\s+(\S+)$} $line -> name] ? $name : [continue]} }]
    }
    # Each unconstrained endpoint is an item of its own, and only a row that names it and this mode
    # in full lets it stand. A pattern row would let any new endpoint through, so it fails.
    set endpoint_prefix "$verdict_prefix.unconstrained.$part."
    dict for {key reason} $pending_rows {
        if {[string first * $key] >= 0 && [pending_match $key "${endpoint_prefix}endpoint"]} {
            verdict pending_pattern.$part 0 "the row $key covers unconstrained endpoints by a pattern, list each endpoint" 1
        }
    }
    if {$count != [llength $names]} {
        verdict unconstrained.$part 0 "$count unconstrained endpoints reported, [llength $names] names read" 1
    } elseif {$count == 0} {
        verdict unconstrained.$part 1 "0 unconstrained endpoints"
    } else {
        foreach name $names { verdict unconstrained.$part.$name 0 "unconstrained endpoint" 1 }
    }
    dict for {key reason} $pending_rows {
        if {[string first $endpoint_prefix $key] != 0 || [string first * $key] >= 0} continue
        if {[string range $key [string length $endpoint_prefix] end] ni $names} {
            dict incr verdict_counts FAIL
            puts "FAIL $verdict_prefix.pending: the row $key names no unconstrained endpoint of $part, remove it"
        }
    }

    # SLACK
    foreach {item corner side} {setup_ss ss max hold_ss ss min hold_ff ff min} {
        set slack [sta::worst_slack_scene [sta::find_scene $corner] $side]
        if {abs($slack) > 1e-3} {
            verdict $item.$part 0 "no constrained path at $corner"
            continue
        }
        set slack [sta::time_sta_ui $slack]
        set worst ""
        if {$slack < 0} {
            utl::redirectStringBegin
            report_checks -path_delay $side -scenes $corner -format end -group_path_count 1 -sort_by_slack -digits 1
            set lines [utl::redirectStringEnd]
            set worst [lsearch -inline -regexp [split $lines \n] {VIOLATED}]
            set worst [expr {[regexp {^\s*(\S+)} $worst -> endpoint] ? ", worst at $endpoint" : ""}]
        }
        verdict $item.$part [expr {$slack >= 0}] [format "%.1f ps (%s wires, %s clocks)%s" $slack $wires $clocks $worst]
    }
}

finish
