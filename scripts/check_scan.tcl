source [file join [file dirname [info script]] layout_verdicts.tcl]

# DESIGN IN SHIFT
# Each register's clock is the one that the timer propagates to its clock pin
# under the shift mode's case analysis, so every clock mux passes only its phase.
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] { read_lef $lef }
foreach library $::env(LIB_FILES) { read_liberty $library }
read_def $::env(DEF_FILE)
read_sdc $::env(SDC_FILE)

set block [ord::get_db_block]
set part $::env(PART)

proc pin_clocks {pin} { return [join [lsort [lmap clock [get_property $pin clocks] { get_name $clock }]] +] }

set register_clock {}
foreach pin [concat [all_registers -clock_pins -edge_triggered] [all_registers -clock_pins -level_sensitive]] {
    dict set register_clock [[[sta::sta_to_db_pin $pin] getInst] getName] [pin_clocks $pin]
}

# SCAN PATH
proc is_scan_flop {master} { return [expr {[$master findMTerm SI] ne "NULL" && [$master findMTerm SE] ne "NULL"}] }
proc is_latch {master} { return [regexp {^D[HL]Lx} [$master getName]] }
proc is_buffer {master} { return [regexp {^(BUF|INV|HB|CKINV)} [$master getName]] }
proc output_net {inst names} {
    foreach name $names {
        set iterm [$inst findITerm $name]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
    }
    return ""
}

# Whether a net comes from the scan_en port, through buffers only.
proc from_scan_enable {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] { if {[$bterm getName] eq "scan_en"} { return 1 } }
        set driver ""
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
        if {$driver eq "" || ![is_buffer [$driver getMaster]]} { return 0 }
        set net [[$driver findITerm A] getNet]
    }
    return 0
}

# The scan elements that a net feeds, each as {kind object}: a scan flop's SI,
# a lockup latch's D, a partition's scan_in pin or a scan_out port. Buffers,
# inverters and the AND with scan_en ahead of a scan_out port are passed.
proc scan_next {net {depth 0}} {
    set found {}
    if {$net eq ""} { return $found }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} { lappend found [list port $bterm] }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set pin [[$iterm getMTerm] getName]
        if {[$master isBlock]} {
            if {[string match scan_in* $pin]} { lappend found [list partition $iterm] }
        } elseif {[is_scan_flop $master]} {
            if {$pin eq "SI"} { lappend found [list flop $iterm] }
        } elseif {[is_latch $master]} {
            if {$pin eq "D"} { lappend found [list latch $iterm] }
        } elseif {$depth < 20 && [is_buffer $master]} {
            lappend found {*}[scan_next [output_net $inst Y] [expr {$depth + 1}]]
        } elseif {$depth < 20 && [string match AND2* [$master getName]]} {
            set other [$inst findITerm [expr {$pin eq "A" ? "B" : "A"}]]
            if {[$other getNet] ne "NULL" && [from_scan_enable [$other getNet]]} {
                lappend found {*}[scan_next [output_net $inst Y] [expr {$depth + 1}]]
            }
        }
    }
    return $found
}

# Follows one chain from a net. Returns {elements end fault}, where each element
# is {instance kind clock} and end is the scan_out port, or the partition pin
# that the chain enters in the top's session.
proc trace_chain {net label} {
    set elements {}
    set last $label
    for {set step 0} {$step < 200000} {incr step} {
        set next [scan_next $net]
        if {[llength $next] == 0} { return [list $elements "" "breaks after $last"] }
        if {[llength $next] > 1} { return [list $elements "" "forks after $last into [llength $next] scan inputs"] }
        lassign [lindex $next 0] kind object
        if {$kind eq "port"} { return [list $elements [$object getName] ""] }
        if {$kind eq "partition"} { return [list $elements $object ""] }
        set inst [$object getInst]
        set name [$inst getName]
        if {[dict exists $::on_chain $name]} { return [list $elements "" "reaches $name again, which [dict get $::on_chain $name] holds"] }
        dict set ::on_chain $name $label
        set clock [expr {[dict exists $::register_clock $name] ? [dict get $::register_clock $name] : ""}]
        lappend elements [list $name $kind $clock]
        set net [output_net $inst {QN Q}]
        set last $name
        if {$net eq ""} { return [list $elements "" "breaks at $name, whose output is unconnected"] }
    }
    return [list $elements "" "runs past 200000 steps"]
}

proc scan_inputs {} {
    set ports [lmap bterm [$::block getBTerms] { expr {[string match scan_in* [$bterm getName]] ? [$bterm getName] : [continue]} }]
    return [lsort -dictionary $ports]
}

# Sequential cells that no chain holds, the shift-clock generator's aside.
proc left_out {} {
    set left {}
    foreach inst [$::block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || ![regexp {^(ASYNC_)?(DFF|SDF|DHL|DLL)} [$master getName]]} continue
        if {[dict exists $::on_chain [$inst getName]] || [string match *shift_clock_gen* [$inst getName]]} continue
        lappend left [$inst getName]
    }
    return $left
}

set on_chain {}

if {$part eq "partition"} {

    # PARTITION CHAINS
    set chains {}
    set faults {}
    set ends {}
    foreach port [scan_inputs] {
        lassign [trace_chain [[$block findBTerm $port] getNet] $port] elements end fault
        if {$fault ne ""} { lappend faults "$port $fault" }
        if {$end ne "" && [lsearch $ends $end] >= 0} { lappend faults "$port ends at $end, which another chain ends at too" }
        lappend ends $end
        dict set chains $port [list $end $elements]
    }
    set lengths [lmap {port chain} $chains { llength [lindex $chain 1] }]
    verdict partition_chains [expr {[llength $lengths] && ![llength $faults]}] \
        "[llength $lengths] chains of $lengths elements[expr {[llength $faults] ? ", faults: [first $faults]" : ""}]"

    # Where a chain moves between the clk and rr_clk trees, which carry one
    # phase in shift, the count of moves behind a lockup latch is reported.
    set latches 0
    set moves 0
    set guarded 0
    dict for {port chain} $chains {
        set previous ""
        foreach element [lindex $chain 1] {
            lassign $element name kind clock
            if {$kind eq "latch"} { incr latches }
            if {$previous ne "" && $clock ne [lindex $previous 2]} {
                incr moves
                if {[lindex $previous 1] eq "latch"} { incr guarded }
            }
            set previous $element
        }
    }
    set left [left_out]
    verdict partition_flops [expr {![llength $left]}] \
        "[dict size $on_chain] elements on chains, $latches lockup latches, $moves moves between clock trees ($guarded behind a latch)[expr {[llength $left] ? ", [llength $left] sequential cells on none: [first $left]" : ""}]"

    set channel [open $::env(CHAINS_FILE) w]
    puts $channel [list set partition_chains $chains]
    close $channel

} else {

    # PHASES
    # A phase is the shift clock that reaches a clock pin. A partition copy's
    # clk and rr_clk pins each get theirs from the clock mux beside them.
    source $::env(CHAINS_FILE)
    proc phase_of {clocks} { return [expr {[regexp {^shift_clk([0-9]+)$} $clocks -> phase] ? $phase : ""}] }
    set stop_phase {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock] || [[$inst getMaster] findMTerm scan_in\[0\]] eq "NULL"} continue
        foreach pin {clk rr_clk} {
            dict set stop_phase [$inst getName] $pin [phase_of [pin_clocks [get_pins [$inst getName]/$pin]]]
        }
    }

    # CHIP CHAINS
    # A chain leaves the top at a partition's scan_in pin and comes back at the
    # scan_out pin where that partition chain ends.
    set faults {}
    set phase_faults {}
    set used {}
    set counts {}
    set lockups 0
    set changes 0
    set lengths {}
    foreach port [scan_inputs] {
        set net [[$block findBTerm $port] getNet]
        set chain {}
        set end ""
        while {1} {
            lassign [trace_chain $net $port] elements end fault
            foreach element $elements {
                lassign $element name kind clock
                lappend chain [list $name $kind [phase_of $clock]]
            }
            if {$fault ne "" || [string match scan_out* $end]} break
            set stop [[$end getInst] getName]
            set pin [[$end getMTerm] getName]
            if {[dict exists $used $stop $pin]} { set fault "enters $stop/$pin a second time"; break }
            dict set used $stop $pin $port
            if {![dict exists $partition_chains $pin]} { set fault "enters $stop/$pin, which has no chain"; break }
            lassign [dict get $partition_chains $pin] stop_end stop_elements
            foreach element $stop_elements {
                lassign $element name kind clock
                set phase [expr {[dict exists $stop_phase $stop $clock] ? [dict get $stop_phase $stop $clock] : ""}]
                lappend chain [list $stop/$name $kind $phase]
            }
            set net [[[$end getInst] findITerm $stop_end] getNet]
            if {$net eq "NULL"} { set fault "leaves $stop/$stop_end, which is unconnected"; break }
        }
        if {$fault eq "" && $end ne [string map {scan_in scan_out} $port]} { set fault "ends at $end" }
        if {$fault ne ""} { lappend faults "$port $fault" }
        lappend lengths [llength $chain]

        # Phase changes, each allowed only right after a lockup latch.
        set previous ""
        foreach element $chain {
            lassign $element name kind phase
            if {$phase eq ""} { lappend phase_faults "$name has no single shift phase"; continue }
            if {$kind eq "latch"} { incr lockups } else { dict incr counts $phase }
            if {$previous ne ""} {
                lassign $previous previous_name previous_kind previous_phase
                if {$previous_phase ne "" && $phase ne $previous_phase} {
                    incr changes
                    if {$previous_kind ne "latch"} {
                        lappend phase_faults "$port changes from phase $previous_phase to $phase at $name without a lockup latch"
                    }
                }
            }
            set previous $element
        }
    }
    set expected $::env(CHAINS)
    verdict chains [expr {[llength $lengths] == $expected && ![llength $faults]}] \
        "[llength $lengths] chains (expected $expected), [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] elements[expr {[llength $faults] ? ", faults: [first $faults]" : ", each from scan_in to its own scan_out"}]"

    # COVERAGE
    set missing {}
    foreach stop [dict keys $stop_phase] {
        foreach pin [dict keys $partition_chains] {
            if {![dict exists $used $stop $pin]} { lappend missing "$stop/$pin" }
        }
    }
    set left [left_out]
    verdict flops [expr {![llength $left] && ![llength $missing]}] \
        "[dict size $on_chain] top elements and [dict size $stop_phase] partition copies on chains[expr {[llength $left] ? ", [llength $left] top sequential cells on none: [first $left]" : ""}][expr {[llength $missing] ? ", partition chains on no chip chain: [first $missing]" : ""}]"

    verdict single_phase [expr {![llength $phase_faults]}] \
        "$changes phase changes, $lockups lockup latches[expr {[llength $phase_faults] ? ", faults: [first $phase_faults]" : ""}]"

    # BALANCE
    # Each phase holds a quarter of all scan flops, within 10% of the quarter.
    set total [tcl::mathop::+ 0 {*}[dict values $counts]]
    set quarter [expr {$total / 4.0}]
    set worst 0.0
    set shares {}
    foreach phase {0 1 2 3} {
        set count [expr {[dict exists $counts $phase] ? [dict get $counts $phase] : 0}]
        set off [expr {$quarter ? 100.0 * ($count - $quarter) / $quarter : 100.0}]
        if {abs($off) > abs($worst)} { set worst $off }
        lappend shares [format "%d: %d (%+.1f%%)" $phase $count $off]
    }
    verdict phase_balance [expr {$total > 0 && abs($worst) <= 10.0 && [dict size $counts] == 4}] \
        "$total scan flops, quarter [format %.0f $quarter], phase [join $shares {, }]"
}

finish
