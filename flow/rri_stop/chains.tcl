source flow/rri_stop/open.tcl

proc um {value} { return [expr {$value / double($::dbu)}] }

# CLOCK TREES
# Each scan flop belongs to the tree of the clock port that its clock pin traces
# back to, through clock gates and buffers.
proc clock_root {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set bterms [$net getBTerms]
        if {[llength $bterms]} { return [[lindex $bterms 0] getName] }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst]; break }
        }
        if {$driver eq ""} { return "" }
        set input ""
        foreach pin {CLK A} {
            set iterm [$driver findITerm $pin]
            if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { set input [$iterm getNet]; break }
        }
        if {$input eq ""} { return "" }
        set net $input
    }
    return ""
}

set flops {}
set roots {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set root [clock_root [[$inst findITerm CLK] getNet]]
    if {$root ni {clk rr_clk}} { error "scan flop [$inst getName] is clocked from '$root'" }
    lassign [[$inst findITerm QN] getAvgXY] ok x y
    lappend flops [list $inst $root $x $y]
    dict incr roots $root
}
puts "scan flops: [llength $flops] ([join [lmap {root count} $roots { list $root $count }] {, }])"

# ORDER BY LOCATION
# A serpentine over rows of 10.8 um, alternating west-east and east-west, is cut
# into eight pieces of equal length, so that every chain covers one region.
set chain_count [llength [get_ports {scan_in[*]}]]
set row_height [expr {round(10.8 * $dbu)}]
set serpentine [lsort -command {apply {{a b} {
    set row_a [expr {[lindex $a 3] / $::row_height}]
    set row_b [expr {[lindex $b 3] / $::row_height}]
    if {$row_a != $row_b} { return [expr {$row_a < $row_b ? -1 : 1}] }
    set x_a [lindex $a 2]
    set x_b [lindex $b 2]
    if {$row_a % 2} { set x_a [expr {-$x_a}]; set x_b [expr {-$x_b}] }
    return [expr {$x_a < $x_b ? -1 : ($x_a > $x_b ? 1 : 0)}]
}}} $flops]

set total [llength $serpentine]
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set first [expr {$chain * $total / $chain_count}]
    set last [expr {($chain + 1) * $total / $chain_count - 1}]
    set members [lrange $serpentine $first $last]

    # The few rr_clk flops of a chain go last, so that each chain crosses from
    # one tree to the other at most once, through a lockup latch. With them
    # first, scan_in[7] reached an rr_clk flop through its buffer alone and
    # missed hold in shift by 40 ps, since the scan inputs count from the clk
    # registers' mean.
    set ordered [concat [lsearch -all -inline -index 1 $members clk] [lsearch -all -inline -index 1 $members rr_clk]]

    # A chain must not end on the first stage of a synchronizer, whose capture in
    # the last shift would read a crossing.
    if {[string match *stage1* [[lindex $ordered end 0] getName]]} {
        set ordered [lreplace $ordered end-1 end [lindex $ordered end] [lindex $ordered end-1]]
    }
    lappend chains $ordered
}

# STITCH
set scan_enable [[$block findBTerm scan_en] getNet]
set input_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set gate_master [[ord::get_db] findMaster AND2x2_ASAP7_75t_R]
set latch_master [[ord::get_db] findMaster DLLx1_ASAP7_75t_R]
set lockups 0
set new_cells {}

proc place_near {inst iterm} {
    lassign [$iterm getAvgXY] ok x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend ::new_cells $inst
}

set index 0
foreach chain $chains {
    # scan_in[j] gets its own port buffer
    set port_net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set buffer [odb::dbInst_create $block $input_master "scan_in_buffer_$index"]
    set previous [odb::dbNet_create $block "scan_chain_${index}_in"]
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $previous
    set bterm_box [[lindex [[$block findBTerm "scan_in\[$index\]"] getBPins] 0] getBBox]
    $buffer setLocation [$bterm_box xMin] [expr {[$bterm_box yMin] - round(2.0 * $dbu)}]
    $buffer setPlacementStatus PLACED
    lappend new_cells $buffer
    set previous_root ""
    set previous_inst ""
    foreach entry $chain {
        lassign $entry inst root
        if {$previous_root ne "" && $root ne $previous_root} {
            # Lockup latch on the launching flop's clock, open while it is low, so
            # that the bit launched at a rising edge is held past the other tree's edge.
            set latch [odb::dbInst_create $block $latch_master "scan_lockup_$lockups"]
            set latch_out [odb::dbNet_create $block "scan_lockup_${lockups}_q"]
            [$latch findITerm D] connect $previous
            [$latch findITerm CLK] connect [[$previous_inst findITerm CLK] getNet]
            [$latch findITerm Q] connect $latch_out
            place_near $latch [$previous_inst findITerm QN]
            set previous $latch_out
            incr lockups
        }
        set scan_input [$inst findITerm SI]
        $scan_input disconnect
        $scan_input connect $previous
        set previous [[$inst findITerm QN] getNet]
        set previous_root $root
        set previous_inst $inst
    }

    # scan_out[j] is held low outside shift by an AND with scan_en ahead of its
    # port buffer.
    set port_buffer ""
    foreach iterm [[[$block findBTerm "scan_out\[$index\]"] getNet] getITerms] {
        if {[$iterm isOutputSignal]} { set port_buffer [$iterm getInst] }
    }
    if {$port_buffer eq ""} { error "scan_out\[$index\] has no driver" }
    set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$index"]
    set gated [odb::dbNet_create $block "scan_chain_${index}_out"]
    [$gate findITerm A] connect $previous
    [$gate findITerm B] connect $scan_enable
    [$gate findITerm Y] connect $gated
    set buffer_input [$port_buffer findITerm A]
    set tie_net [$buffer_input getNet]
    $buffer_input disconnect
    $buffer_input connect $gated
    place_near $gate $buffer_input
    $port_buffer setDoNotTouch 1
    incr index
}

# The scan ports are held by case analysis in the flow's constraints, so
# repair would take their buffers for idle logic. The scan_out port buffers
# are kept in the loop above, and the tree stage keeps the output gates once
# it has ordered the chains.
set_dont_touch [get_cells scan_in_buffer_*]

# Remove the tie cell that held scan_out low, once nothing reads it.
foreach inst [$block getInsts] {
    if {![string match TIELO* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm L] getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
    }
}
global_connect

set lengths [lmap chain $chains { llength $chain }]
puts "scan chains: $chain_count of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops, $lockups lockup latches"
set report [open $::env(REPORT_DIR)/7_chains.txt w]
set index 0
foreach chain $chains {
    set names [lmap entry $chain { lindex $entry 0 }]
    puts $report [format "chain %d: %d flops, first %s, last %s, lockups %d" $index [llength $chain] \
        [[lindex $names 0] getName] [[lindex $names end] getName] \
        [expr {[llength [lsearch -all -exact [lmap entry $chain { lindex $entry 1 }] rr_clk]] > 0 && [llength [lsearch -all -exact [lmap entry $chain { lindex $entry 1 }] clk]] > 0}]]
    incr index
}
close $report

# LEGALIZE AND REPAIR
# The chain nets are short except where a chain starts at its port, so repair
# only buffers those few.
detailed_placement
estimate_parasitics -placement
repair_design
detailed_placement
check_placement

write_stage
