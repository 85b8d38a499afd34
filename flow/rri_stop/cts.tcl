source flow/rri_stop/open.tcl

set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M6 -clock M2-M6
set report_dir $::env(REPORT_DIR)

# SRAM CLOCK PINS
# The tree builder would give the macros a tree of their own, balanced apart
# from the registers. Their clock pins are taken off before the tree is built
# and hung on the register tree afterwards.
set sram_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin {rclk wclk} {
        set iterm [$inst findITerm $pin]
        lappend sram_pins [list $iterm [[$iterm getNet] getName]]
        $iterm disconnect
    }
}

# TREES
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    -max_skew 35
estimate_parasitics -placement

# Mean and extremes of the late arrival at the register clock pins of one clock,
# at the slow corner.
proc register_arrivals {clock} {
    set times {}
    foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
        if {[string match *u_macro/* [get_full_name $pin]]} continue
        set time [get_property $pin arrival_max_rise]
        if {$time ne "" && $time < 1e6} { lappend times $time }
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    return [list $mean [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [llength $times]]
}

# RR_CLK BALANCE
# In shift both clock pins carry the same phase, so the small rr_clk tree is
# delayed at its root until its registers see the clock when the clk registers
# do. Each step puts one more buffer ahead of the tree.
set delay_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set port_net [[$block findBTerm rr_clk] getNet]
set bterm_box [[lindex [[$block findBTerm rr_clk] getBPins] 0] getBBox]
lassign [register_arrivals clk] clk_mean
set delays 0
while {1} {
    lassign [register_arrivals rr_clk] rr_mean
    if {$clk_mean - $rr_mean < 10.0 || $delays >= 40} break
    set buffer [odb::dbInst_create $block $delay_master "rr_clk_delay_$delays"]
    set net [odb::dbNet_create $block "rr_clk_delay_${delays}_out"]
    $net setSigType CLOCK
    foreach iterm [$port_net getITerms] {
        $iterm disconnect
        $iterm connect $net
    }
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $net
    $buffer setLocation [$bterm_box xMin] [expr {[$bterm_box yMin] - round((4.0 + 1.1 * $delays) * $dbu)}]
    $buffer setPlacementStatus PLACED
    incr delays
    estimate_parasitics -placement
}
puts [format "rr_clk balance: %d buffers, rr_clk mean %.1f ps against clk mean %.1f ps" $delays $rr_mean $clk_mean]

# SRAM CLOCK PINS ON THE TREE
# A macro clock pin loads as much as fifty register pins, so each macro gets a
# buffer of its own for its two clock pins. The buffer hangs on the ungated net
# of the clk tree nearby whose timing brings the macro pins about 30 ps ahead of
# the registers' mean. No net takes more than one, which would slow the
# registers under it. The early clock gives the macro's 50 ps hold on its
# inputs a margin and starts its read sooner.
set macro_lead 30.0
proc ungated {inst} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set input [[$inst findITerm A] getNet]
        if {[llength [$input getBTerms]]} { return [expr {[[lindex [$input getBTerms] 0] getName] eq "clk"}] }
        set driver ""
        foreach iterm [$input getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} { return 0 }
        set inst $driver
    }
    return 0
}
set taps {}
foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set output [$inst findITerm Y]
    if {[$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} continue
    if {![ungated $inst]} continue
    lassign [$output getAvgXY] ok x y
    lappend taps [list [$output getNet] [get_property [get_pins [$inst getName]/Y] arrival_max_rise] $x $y]
}

puts "clk arrivals after the tree and balance: [register_arrivals clk]"
set target [expr {$clk_mean - $macro_lead}]
set reach [expr {round(50.0 * $dbu)}]
set sram_master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]
set sram_buffers {}
set index 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set buffer [odb::dbInst_create $block $sram_master "sram_clock_buffer_$index"]
    set net [odb::dbNet_create $block "sram_clock_$index"]
    $net setSigType CLOCK
    foreach pin {rclk wclk} { [$inst findITerm $pin] connect $net }
    [$buffer findITerm Y] connect $net
    lassign [[$inst findITerm rclk] getAvgXY] ok x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend sram_buffers [list $buffer $inst $x $y]
    incr index
}

# The first round takes 30 ps for the buffer, the later ones its measured delay.
proc hook_sram_buffers {} {
    set used {}
    foreach entry $::sram_buffers {
        lassign $entry buffer inst pin_x pin_y
        set input [$buffer findITerm A]
        set delay 30.0
        if {[$input getNet] ne "NULL"} {
            set delay [expr {[get_property [get_pins [$inst getName]/rclk] arrival_max_rise] \
                - [get_property [get_pins [$buffer getName]/A] arrival_max_rise]}]
            $input disconnect
        }
        set best ""
        set best_cost 1e9
        foreach tap $::taps {
            lassign $tap net time x y
            set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
            if {$distance > $::reach || [dict exists $used $net]} continue
            set cost [expr {abs($time + $delay - $::target) + 0.1 * $distance / $::dbu}]
            if {$cost < $best_cost} { set best_cost $cost; set best $net }
        }
        if {$best eq ""} { error "no clk tree net within reach of [$inst getName]" }
        $input connect $best
        dict set used $best 1
    }
}
hook_sram_buffers
detailed_placement
foreach round {2 3} {
    estimate_parasitics -placement
    hook_sram_buffers
}
set_dont_touch [get_cells sram_clock_buffer_*]
estimate_parasitics -placement
detailed_placement
check_placement

puts "clk arrivals with the SRAM buffers: [register_arrivals clk]"

# CHAIN ORDER BY ARRIVAL
# Each chain is walked from its scan input, and every run of 16 neighbouring
# flops of one tree is put in the order of their measured clock arrival, later
# before earlier. A shift then never launches from an early branch into a late
# one within a run, which spares most hold buffers on the scan paths.
proc scan_load {net {depth 0}} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set name [[$iterm getMTerm] getName]
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {($name eq "SI" && [string match SDFH* $master]) || ($name eq "D" && [string match DLL* $master])
            || ($name eq "A" && [string match scan_out_gate_* [$inst getName]])} { return $iterm }
    }
    # Repair may have buffered the scan net on its way, or taken it from a
    # functional inverter through a second one.
    if {$depth < 4} {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {![string match BUF* [[$inst getMaster] getName]] && ![string match *INV* [[$inst getMaster] getName]]} continue
            set found [scan_load [[$inst findITerm Y] getNet] [expr {$depth + 1}]]
            if {$found ne ""} { return $found }
        }
    }
    return ""
}
set window 16
set reordered 0
for {set chain 0} {$chain < [llength [get_ports {scan_in[*]}]]} {incr chain} {
    set net [$block findNet "scan_chain_${chain}_in"]
    set runs {}
    set run {}
    while {1} {
        set iterm [scan_load $net]
        if {$iterm eq ""} { error "scan chain $chain is broken after [$net getName]" }
        set inst [$iterm getInst]
        if {![string match SDFH* [[$inst getMaster] getName]]} {
            lappend runs $run
            set run {}
            if {[string match scan_out_gate_* [$inst getName]]} break
            set net [[$inst findITerm Q] getNet]
            lappend runs [list $inst]
            continue
        }
        lappend run $inst
        if {[llength $run] == $window} { lappend runs $run; set run {} }
        set net [[$inst findITerm QN] getNet]
    }
    set order {}
    foreach run $runs {
        if {[llength $run] > 1 && [string match SDFH* [[[lindex $run 0] getMaster] getName]]} {
            set run [lmap inst $run { list $inst [get_property [get_pins [$inst getName]/CLK] arrival_max_rise] }]
            set run [lmap entry [lsort -real -decreasing -index 1 $run] { lindex $entry 0 }]
        }
        lappend order {*}$run
    }
    if {[string match *stage1* [[lindex $order end] getName]]} {
        set order [lreplace $order end-1 end [lindex $order end] [lindex $order end-1]]
    }
    set previous [$block findNet "scan_chain_${chain}_in"]
    foreach inst $order {
        set input [expr {[string match DLL* [[$inst getMaster] getName]] ? [$inst findITerm D] : [$inst findITerm SI]}]
        $input disconnect
        $input connect $previous
        set previous [expr {[string match DLL* [[$inst getMaster] getName]] ? [[$inst findITerm Q] getNet] : [[$inst findITerm QN] getNet]}]
        incr reordered
    }
    set gate_input [[$block findInst "scan_out_gate_$chain"] findITerm A]
    $gate_input disconnect
    $gate_input connect $previous
}

# Buffers that repair put on the old scan nets now drive nothing.
set removed 1
while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
        if {![string match BUF* [[$inst getMaster] getName]] || [$inst isDoNotTouch]} continue
        set output [[$inst findITerm Y] getNet]
        if {$output eq "NULL" || [llength [$output getITerms]] == 1 && ![llength [$output getBTerms]]} {
            odb::dbInst_destroy $inst
            if {$output ne "NULL"} { odb::dbNet_destroy $output }
            incr removed
        }
    }
}
puts "scan chains reordered by clock arrival: $reordered cells"

# CONSTRAINTS WITH THE TREE
# The port budgets count from the mean register arrival once the tree exists.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# REPAIR
# Setup at the slow corner, then hold at both corners with a margin for the
# difference between this estimate and the extracted sign-off timing.
set hold_margin 10
repair_design
repair_timing -setup -skip_pin_swap
puts "clk arrivals after setup repair: [register_arrivals clk]"
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 15 -warn_on_max_buffer_count
detailed_placement
check_placement
estimate_parasitics -placement

# REPORTS
proc macro_arrivals {} {
    set times {}
    foreach entry $::sram_pins {
        set iterm [lindex $entry 0]
        lappend times [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
    }
    return [list [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}
set summary [open $report_dir/8_cts_summary.txt w]
lassign [register_arrivals clk] mean low high count
lassign [register_arrivals rr_clk] rr_mean rr_low rr_high rr_count
lassign [macro_arrivals] sram_mean sram_low sram_high
puts $summary [format "clk registers %d: insertion %.1f to %.1f ps, mean %.1f ps, skew %.1f ps (slow corner)" $count $low $high $mean [expr {$high - $low}]]
puts $summary [format "rr_clk registers %d: insertion %.1f to %.1f ps, mean %.1f ps" $rr_count $rr_low $rr_high $rr_mean]
puts $summary [format "SRAM clock pins %d: insertion %.1f to %.1f ps, mean %.1f ps (%.1f ps ahead of the registers)" \
    [llength $sram_pins] $sram_low $sram_high $sram_mean [expr {$mean - $sram_mean}]]
puts $summary [format "overall insertion %.1f to %.1f ps, skew %.1f ps" [expr {min($low, $rr_low, $sram_low)}] \
    [expr {max($high, $rr_high, $sram_high)}] [expr {max($high, $rr_high, $sram_high) - min($low, $rr_low, $sram_low)}]]
close $summary
report_clock_latency > $report_dir/8_cts_latency.txt
stage_report 8_cts

write_stage
