# SCAN CHAINS
# Chain 8k+j runs from scan_in[8k+j] through the top flops of phase group k and
# on into scan_in[j] of partition k, whose own chain ends at scan_out[8k+j]. The
# netlist joins the port straight to the partition pin; the top flops go in
# between. Every chain thus stays on one shift phase and needs no lockup latch.

# The driver of a net, or nothing where a port drives it.
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

# The phase gates of the shift-clock generator, in phase order.
set phase_gates {}
foreach inst [$block getInsts] {
    if {[string match *shift_clock_gen* [$inst getName]] && [string match ICG* [[$inst getMaster] getName]]} {
        dict set phase_gates [$inst getName] $inst
    }
}
set phase_gates [lmap name [lsort -dictionary [dict keys $phase_gates]] { dict get $phase_gates $name }]
if {[llength $phase_gates] != 4} { error "expected four phase gates, found [llength $phase_gates]" }

# The first cell ahead of a net that is no buffer, or nothing where a port
# drives it.
proc source_cell {net} {
    while {[set driver [net_driver $net]] ne ""} {
        set cell [$driver getInst]
        if {![string match BUF* [[$cell getMaster] getName]]} { return $cell }
        set net [[$cell findITerm A] getNet]
    }
    return ""
}

# A flop's phase: up its clock through buffers and clock gates to the clock root
# whose shift input one of the phase gates drives.
proc flop_phase {flop} {
    set net [[$flop findITerm CLK] getNet]
    for {set depth 0} {$depth < 32} {incr depth} {
        set cell [source_cell $net]
        if {$cell eq ""} { return -1 }
        set phase [lsearch -exact $::phase_gates $cell]
        if {$phase >= 0} { return $phase }
        foreach iterm [$cell getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
            set phase [lsearch -exact $::phase_gates [source_cell [$iterm getNet]]]
            if {$phase >= 0} { return $phase }
        }
        set next [$cell findITerm CLK]
        if {$next eq "NULL"} { set next [$cell findITerm A] }
        if {$next eq "NULL"} { return -1 }
        set net [$next getNet]
    }
    return -1
}

# Whether a flop's clock comes from an rr_clk root: up its clock through
# buffers and clock gates to the first cell of a clock mux.
proc on_rr_clk_root {flop} {
    set net [[$flop findITerm CLK] getNet]
    for {set depth 0} {$depth < 32} {incr depth} {
        set cell [source_cell $net]
        if {$cell eq ""} { return 0 }
        if {[regexp {^u_clock_mux_(\w+)\.} [$cell getName] -> root]} { return [string match *rr_clk $root] }
        set next [$cell findITerm CLK]
        if {$next eq "NULL"} { set next [$cell findITerm A] }
        if {$next eq "NULL"} { return 0 }
        set net [$next getNet]
    }
    return 0
}

set groups {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set phase [flop_phase $inst]
    if {$phase < 0} { error "scan flop [$inst getName] reaches no shift phase" }
    dict lappend groups $phase $inst
}

# Each group is ordered in columns of 20 um, up one column and down the next,
# and cut into eight chains of equal length. A chain never ends on the first
# stage of a synchronizer, since that stage would then drive the partition.
# Group 3's flops on the rr_clk root come after all those on the clk root, as
# in the partition. The rr_clk root reaches its phase through a chain of delay
# buffers, which shrinks more at the fast corner than the clk root's wires and
# tree do, so a link from an rr_clk flop to a clk flop lost up to 35 ps of hold
# after routing (trial top-13a); a link the other way gains it.
set stops [stop_instances]
set column 20.0
set chain_report {}
foreach phase {0 1 2 3} {
    set flops [expr {[dict exists $groups $phase] ? [dict get $groups $phase] : {}}]
    set keyed {}
    foreach flop $flops {
        lassign [$flop getLocation] x y
        set band [expr {int([um $x] / $column)}]
        set height [expr {$band % 2 ? -$y : $y}]
        lappend keyed [list [on_rr_clk_root $flop] $band $height $flop]
    }
    set ordered [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $keyed]]] { lindex $entry 3 }]
    set rr_clk_flops [llength [lsearch -all -index 0 $keyed 1]]

    set stop [lindex $stops $phase]
    set count [llength $ordered]
    set start 0
    for {set chain 0} {$chain < 8} {incr chain} {
        set length [expr {$count / 8 + ($chain < $count % 8)}]
        set segment [lrange $ordered $start [expr {$start + $length - 1}]]
        incr start $length
        if {[llength $segment] > 1 && [string match *stage1* [[lindex $segment end] getName]]} {
            set segment [concat [lrange $segment 0 end-2] [lindex $segment end] [lindex $segment end-1]]
        }

        # The partition pin hangs on the port, perhaps behind buffers that
        # placement has added; the top flops go after those.
        set stop_input [$stop findITerm "scan_in\[$chain\]"]
        set port_net [$stop_input getNet]
        set net $port_net
        while {[set driver [net_driver $net]] ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
            set net [[[$driver getInst] findITerm A] getNet]
        }
        set port [lindex [$net getBTerms] 0]
        set expected "scan_in\[[expr {8 * $phase + $chain}]\]"
        if {$port eq "" || [$port getName] ne $expected} {
            error "[$stop getName] scan_in\[$chain\] is not joined to port $expected"
        }
        if {![llength $segment]} continue

        $stop_input disconnect
        set previous $port_net
        foreach flop $segment {
            set scan_input [$flop findITerm SI]
            $scan_input disconnect
            $scan_input connect $previous
            set previous [[$flop findITerm QN] getNet]
        }
        $stop_input connect $previous
        lappend chain_report [format "chain %2d: %4d top flops, then %s" [expr {8 * $phase + $chain}] [llength $segment] [$stop getName]]
    }
    puts [format "phase %d: %d top scan flops, %d of them on an rr_clk root, last" $phase $count $rr_clk_flops]
}
set report [open $::env(REPORT_DIR)/scan_chains.txt w]
puts $report [join $chain_report \n]
close $report
