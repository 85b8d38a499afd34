source flow/rri_stop/open.tcl

set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M6 -clock M2-M6
set report_dir $::env(REPORT_DIR)

# EARLY SINKS
# Two kinds of sink are taken off the clk net before the tree is built, so
# that they can see the clock ahead of the other registers. The macro clock
# pins aim at 30 ps early, which eases the macro's 50 ps hold on its inputs and
# starts its read sooner. The first registers behind the clk input ports aim
# at 25 ps early, because the port budget leaves no hold time outside the
# partition (the input delay is 0 ps from the registers' mean arrival), and a
# register at or after the mean would otherwise need two hold buffers on every
# ring and slice bit.
set clock_net [[$block findBTerm clk] getNet]
set sram_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin {rclk wclk} {
        set iterm [$inst findITerm $pin]
        lappend sram_pins [list $iterm [[$iterm getNet] getName]]
        $iterm disconnect
    }
}

# Port registers are found by walking forward from each port through at most
# four logic cells.
set port_registers {}
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || ![regexp {^(ring_in_|slice[01]_valid|slice[01]_data)} [$bterm getName]]} continue
    set front [list [$bterm getNet]]
    for {set depth 0} {$depth < 5 && [llength $front]} {incr depth} {
        set next {}
        foreach net $front {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[string match SDFH* $master]} {
                    set clock_pin [$inst findITerm CLK]
                    if {[[$iterm getMTerm] getName] eq "D" && [$clock_pin getNet] eq $clock_net} {
                        dict set port_registers [string map {\\ ""} [$inst getName]] $clock_pin
                    }
                    continue
                }
                if {[[$inst getMaster] isBlock] || [string match DLL* $master] || [string match ICG* $master]} continue
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
                }
            }
        }
        set front $next
    }
}

foreach iterm [dict values $port_registers] { $iterm disconnect }
puts "early sinks: [llength $sram_pins] macro pins, [dict size $port_registers] port registers"

# TREES
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    -max_skew 35
estimate_parasitics -placement

# Mean and extremes of the late arrival at the register clock pins of one clock,
# at the slow corner, with the port registers apart when asked.
proc register_arrivals {clock {which all}} {
    set times {}
    foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
        set name [string map {\\ ""} [get_full_name $pin]]
        if {[string match *u_macro/* $name]} continue
        set port [dict exists $::port_registers [file dirname $name]]
        if {($which eq "ports" && !$port) || ($which eq "others" && $port)} continue
        set time [get_property $pin arrival_max_rise]
        if {$time ne "" && $time < 1e6} { lappend times $time }
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    return [list $mean [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [llength $times]]
}

puts "clk arrivals after the tree: [register_arrivals clk]"

# EARLY TREES
# The port registers and the macro clock pins get trees of their own, each from
# a buffer beside the clk pin, so that they branch off ahead of the register
# tree's root. Each tree is then delayed at its root, like the rr_clk tree,
# until it comes no more than its lead ahead of the other registers' mean.
proc early_root {name sinks} {
    set bterm_box [[lindex [[$::block findBTerm clk] getBPins] 0] getBBox]
    set buffer [odb::dbInst_create $::block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] "${name}_root"]
    set net [odb::dbNet_create $::block $name]
    $net setSigType CLOCK
    foreach iterm $sinks { $iterm connect $net }
    [$buffer findITerm A] connect [[$::block findBTerm clk] getNet]
    [$buffer findITerm Y] connect $net
    $buffer setLocation [$bterm_box xMin] [expr {[$bterm_box yMin] - round(6.0 * $::dbu)}]
    $buffer setPlacementStatus PLACED
    return $net
}
set sram_sinks {}
foreach entry $sram_pins { lappend sram_sinks [lindex $entry 0] }
early_root port_clock [dict values $port_registers]
early_root sram_clock $sram_sinks

# Larger cells than in the register tree make these trees about 15 ps shorter,
# which they need to come early enough. The same cells made the register tree
# longer.
clock_tree_synthesis -clk_nets [list port_clock sram_clock] -root_buf BUFx16f_ASAP7_75t_L \
    -buf_list {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L} \
    -max_skew 30
estimate_parasitics -placement

proc pin_arrivals {iterms} {
    set times {}
    foreach iterm $iterms {
        set time [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
        if {$time ne "" && $time < 1e6} { lappend times $time }
    }
    return [list [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}
proc add_root_delay {name} {
    set root [$::block findInst "${name}_root"]
    set input [[$root findITerm A] getNet]
    dict incr ::root_delays $name
    set count [dict get $::root_delays $name]
    set buffer [odb::dbInst_create $::block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] "${name}_delay_$count"]
    set net [odb::dbNet_create $::block "${name}_delay_${count}_out"]
    $net setSigType CLOCK
    [$root findITerm A] disconnect
    [$root findITerm A] connect $net
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $net
    lassign [[$root findITerm A] getAvgXY] ok x y
    $buffer setLocation $x [expr {$y - round(1.1 * $::dbu)}]
    $buffer setPlacementStatus PLACED
}

# Each round delays the tree that is furthest ahead of its aim by one small
# buffer, and measures again, since the registers' mean moves a little too.
set root_delays {}
set early_trees [list port_clock [dict values $port_registers] 25.0 sram_clock $sram_sinks 30.0]
for {set round 0} {$round < 30} {incr round} {
    lassign [register_arrivals clk others] mean
    set worst ""
    set worst_gap 4.0
    foreach {name sinks lead} $early_trees {
        lassign [pin_arrivals $sinks] early
        set gap [expr {$mean - $lead - $early}]
        if {$gap > $worst_gap} { set worst $name; set worst_gap $gap }
    }
    if {$worst eq ""} break
    add_root_delay $worst
    estimate_parasitics -placement
}
foreach {name sinks lead} $early_trees {
    puts [format "%s: %.1f ps ahead of the registers' mean (aim %.0f ps)" $name \
        [expr {[lindex [register_arrivals clk others] 0] - [lindex [pin_arrivals $sinks] 0]}] $lead]
}

# RR_CLK BALANCE
# In shift both clock pins carry the same phase, so the small rr_clk tree is
# delayed at its root until its registers see the clock when the clk registers
# do. Each step puts one more buffer ahead of the tree.
set delay_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set rr_net [[$block findBTerm rr_clk] getNet]
set bterm_box [[lindex [[$block findBTerm rr_clk] getBPins] 0] getBBox]
lassign [register_arrivals clk others] clk_mean
set delays 0
while {1} {
    lassign [register_arrivals rr_clk] rr_mean
    if {$clk_mean - $rr_mean < 10.0 || $delays >= 40} break
    set buffer [odb::dbInst_create $block $delay_master "rr_clk_delay_$delays"]
    set net [odb::dbNet_create $block "rr_clk_delay_${delays}_out"]
    $net setSigType CLOCK
    foreach iterm [$rr_net getITerms] {
        $iterm disconnect
        $iterm connect $net
    }
    [$buffer findITerm A] connect $rr_net
    [$buffer findITerm Y] connect $net
    $buffer setLocation [$bterm_box xMin] [expr {[$bterm_box yMin] - round((4.0 + 1.1 * $delays) * $dbu)}]
    $buffer setPlacementStatus PLACED
    incr delays
    estimate_parasitics -placement
}
puts [format "rr_clk balance: %d buffers, rr_clk mean %.1f ps against clk mean %.1f ps" $delays $rr_mean $clk_mean]

detailed_placement
check_placement
estimate_parasitics -placement

puts "clk arrivals with the early trees: all [register_arrivals clk], ports [register_arrivals clk ports], others [register_arrivals clk others], macros [pin_arrivals $sram_sinks]"

# CHAIN ORDER BY ARRIVAL
# Each chain is walked from its scan input, and every run of 64 neighbouring
# flops of one tree is put in the order of their measured clock arrival, later
# before earlier and earlier before later by turns. A shift then launches
# into a register that sees the clock at most a step later, also where two
# runs meet: with every run falling, each run began with a jump of up to 45 ps
# from the early port registers to the latest register, and those steps took
# most of the scan hold buffers.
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
set window 64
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
    set direction -decreasing
    foreach run $runs {
        if {[llength $run] > 1 && [string match SDFH* [[[lindex $run 0] getMaster] getName]]} {
            set run [lmap inst $run { list $inst [get_property [get_pins [$inst getName]/CLK] arrival_max_rise] }]
            set run [lmap entry [lsort -real $direction -index 1 $run] { lindex $entry 0 }]
            set direction [expr {$direction eq "-decreasing" ? "-increasing" : "-decreasing"}]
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
set_dont_touch [get_cells scan_out_gate_*]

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
# The scan inputs are held at 0 by case analysis too, which hides their wires
# and their hold in shift from repair. While repair runs they are released and
# counted from the registers' mean, as the shift constraints count them.
unset_case_analysis [get_ports {scan_en scan_in[*]}]
set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports {scan_in[*]}]
set_input_delay {*}[at_mean_arrival clk] -max 0 [get_ports {scan_in[*]}]
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -skip_pin_swap
puts "clk arrivals after setup repair: [register_arrivals clk]"
# The delay cells (HB*xp67), which the flow bars elsewhere, give hold repair
# about twice the delay of a BUFx2 in less area.
unset_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_R HB*xp67_ASAP7_75t_L}]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 15 -warn_on_max_buffer_count
set_case_analysis 0 [get_ports {scan_in[*]}]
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
lassign [register_arrivals clk ports] port_mean port_low port_high port_count
puts $summary [format "port registers %d: insertion %.1f to %.1f ps, mean %.1f ps (%.1f ps ahead of the registers)" \
    $port_count $port_low $port_high $port_mean [expr {$mean - $port_mean}]]
puts $summary [format "rr_clk registers %d: insertion %.1f to %.1f ps, mean %.1f ps" $rr_count $rr_low $rr_high $rr_mean]
puts $summary [format "SRAM clock pins %d: insertion %.1f to %.1f ps, mean %.1f ps (%.1f ps ahead of the registers)" \
    [llength $sram_pins] $sram_low $sram_high $sram_mean [expr {$mean - $sram_mean}]]
puts $summary [format "overall insertion %.1f to %.1f ps, skew %.1f ps" [expr {min($low, $rr_low, $sram_low)}] \
    [expr {max($high, $rr_high, $sram_high)}] [expr {max($high, $rr_high, $sram_high) - min($low, $rr_low, $sram_low)}]]
close $summary
report_clock_latency > $report_dir/8_cts_latency.txt
stage_report 8_cts

write_stage
