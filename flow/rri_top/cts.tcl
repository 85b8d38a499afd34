source flow/rri_top/open.tcl
source flow/rri_top/lines.tcl

set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M5-M7
set report_dir $::env(REPORT_DIR)
set stops [stop_instances]
set stop_master [[lindex $stops 0] getMaster]

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    return NULL
}

# CLOCK ROOTS
# The clock cell of each clock_mux is the one whose input sits on the clk or
# rr_clk port net. A partition's muxes stand in the north strip right above its
# clk and rr_clk pins. A group's mux stands at the centre of the box around the
# cells that it clocks, which keeps its longest branch short; group 2 spans the
# outline from the closing registers in the west strip to its overflow queue.
set roots {}
foreach port {clk rr_clk} {
    foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
        set inst [$iterm getInst]
        if {[regexp {^(u_clock_mux_[^.]+)\.} [$inst getName] -> mux]} { dict set roots $mux $inst }
    }
}
if {[dict size $roots] != 13} { error "expected 13 clock roots, found [dict size $roots]" }

dict for {mux inst} $roots {
    set stop_pin ""
    set low_x 1e12
    set high_x -1e12
    set low_y 1e12
    set high_y -1e12
    foreach iterm [[output_net $inst] getITerms] {
        if {[$iterm isOutputSignal]} continue
        if {[[$iterm getInst] getMaster] eq $stop_master} { set stop_pin $iterm }
        lassign [$iterm getAvgXY] ok x y
        set low_x [expr {min($low_x, $x)}]
        set high_x [expr {max($high_x, $x)}]
        set low_y [expr {min($low_y, $y)}]
        set high_y [expr {max($high_y, $y)}]
    }
    if {$stop_pin ne ""} {
        lassign [$stop_pin getAvgXY] ok x y
        set y [expr {[[[$stop_pin getInst] getBBox] yMax] + [dbu 1.08]}]
    } else {
        set x [expr {($low_x + $high_x) / 2}]
        set y [expr {($low_y + $high_y) / 2}]
    }
    $inst setLocation [expr {round($x - [[$inst getMaster] getWidth] / 2)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
}
detailed_placement

# SRAM CLOCK PINS
# The tree builder would give the overflow macros a tree of their own, balanced
# apart from the registers. Their clock pins are taken off before the tree is
# built and hung on the register tree afterwards.
set sram_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
    foreach pin {rclk wclk} {
        set iterm [$inst findITerm $pin]
        lappend sram_pins [list $iterm [$iterm getNet]]
        $iterm disconnect
    }
}

# TREES
# Clock wires are priced on M5 to M7, where they will be routed; on the lower
# layers the tree builder spaces its buffers about 40 um apart over the long
# runs of the top.
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}

# TRUNKS
# The tree builder balances the whole clock from the port and delays the roots
# near it to match the farthest, so the trunk from each port to its clock_mux
# cells is replaced by one repeater line a root. Each line runs from the port to
# the north strip, along it, and down to the root, with a BUFx12f every 100 um.
# Every root is then delayed ahead of its mux until its registers see the edge
# when the latest root's do (BALANCE).
proc trunk_cells {net} {
    set cells {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            lappend cells $inst {*}[trunk_cells [output_net $inst]]
        }
    }
    return $cells
}

set repeater_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set delay_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set repeater_pitch [dbu 100.0]
set spine_y [expr {[[[lindex $stops 0] getBBox] yMax] + [dbu 6.0]}]
set trunk_buffers {}
set trunk_ends {}

proc add_buffer {master name input x y} {
    set buffer [odb::dbInst_create $::block $master $name]
    set net [odb::dbNet_create $::block "${name}_out"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $net
    $buffer setLocation [expr {round($x)}] [expr {round($y)}]
    $buffer setPlacementStatus PLACED
    lappend ::trunk_buffers [$buffer getName]
    return $net
}

# Points every pitch along a path of straight legs, from its start.
proc polyline_points {corners pitch} {
    set points {}
    set next 0.0
    set done 0.0
    for {set leg 0} {$leg + 3 < [llength $corners]} {incr leg 2} {
        lassign [lrange $corners $leg [expr {$leg + 3}]] x0 y0 x1 y1
        set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        while {$next <= $done + $length && ($length > 0 || $next == 0.0)} {
            set share [expr {$length > 0 ? ($next - $done) / double($length) : 0.0}]
            lappend points [list [expr {$x0 + $share * ($x1 - $x0)}] [expr {$y0 + $share * ($y1 - $y0)}]]
            set next [expr {$next + $pitch}]
        }
        set done [expr {$done + $length}]
    }
    return $points
}

# A repeater line from a net at (x, y) to the given pins, with the first
# repeater at the start, so that a weak driver sees a short wire, and the last
# beside the first pin unless a repeater already stands within 25 um of it.
proc repeater_line {net x y pins name} {
    lassign [[lindex $pins 0] getAvgXY] ok end_x end_y
    set corners [list $x $y $x $::spine_y $end_x $::spine_y $end_x $end_y]
    set index 0
    foreach point [polyline_points $corners $::repeater_pitch] {
        set net [add_buffer $::repeater_master ${name}_$index $net {*}$point]
        lassign $point last_x last_y
        incr index
    }
    if {abs($end_x - $last_x) + abs($end_y - $last_y) > [dbu 25.0]} {
        set net [add_buffer $::repeater_master ${name}_$index $net [expr {$end_x - [dbu 3.0]}] $end_y]
    }
    foreach iterm $pins {
        $iterm disconnect
        $iterm connect $net
    }
    return $net
}

# Where a repeater line from a port starts: at the port, pulled into the core.
proc port_point {port} {
    set box [[lindex [[$::block findBTerm $port] getBPins] 0] getBBox]
    set core [$::block getCoreArea]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    list [expr {max([$core xMin], min($x, [$core xMax]))}] [expr {max([$core yMin], min($y, [$core yMax] - [dbu 1.0]))}]
}

foreach port {clk rr_clk} {
    set port_net [[$block findBTerm $port] getNet]
    foreach inst [trunk_cells $port_net] {
        set net [output_net $inst]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
    }
    lassign [port_point $port] port_x port_y
    set root_net [add_buffer $repeater_master ${port}_trunk_root $port_net $port_x $port_y]

    dict for {mux inst} $roots {
        set pins {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} { lappend pins $iterm }
        }
        if {[llength $pins]} { dict set trunk_ends $mux [repeater_line $root_net $port_x $port_y $pins ${mux}_trunk] }
    }
}
detailed_placement
estimate_parasitics -placement

# One more BUFx4 (about 25 ps) at the end of a repeater line, beside its root;
# returns the new end.
proc delay_line_end {net mux name} {
    set buffer [odb::dbInst_create $::block $::delay_master $name]
    set next [odb::dbNet_create $::block "${name}_out"]
    $next setSigType CLOCK
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        $iterm disconnect
        $iterm connect $next
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $next
    lassign [[[dict get $::roots $mux] findITerm Y] getAvgXY] ok x y
    $buffer setLocation [expr {$x - [dbu 2.0]}] $y
    $buffer setPlacementStatus PLACED
    lappend ::delay_buffers [$buffer getName]
    return $next
}
set delay_buffers {}

# CLOCK SINKS BY ROOT
# Every clock sink under a root: register and macro clock pins and the
# partitions' clock pins, found down through the tree's buffers and inverters
# and through clock gates.
proc root_sinks {net {depth 0}} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV|ICG)} $master] && $depth < 60} {
            set output [output_net $inst]
            if {$output ne "NULL"} { lappend sinks {*}[root_sinks $output [expr {$depth + 1}]] }
        } else {
            lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
    return $sinks
}

# Insertion of a partition clock pin from its view: the max_clock_tree_path arc
# of the pin, at the slew that the pin sees.
proc view_insertion {library pin slew} {
    if {![dict exists $::view_tables $pin]} { dict set ::view_tables $pin [view_table $library $pin] }
    lassign [dict get $::view_tables $pin] slews times
    for {set i 1} {$i < [llength $slews] - 1 && $slew > [lindex $slews $i]} {incr i} {}
    set low [lindex $slews [expr {$i - 1}]]
    set high [lindex $slews $i]
    set share [expr {($slew - $low) / ($high - $low)}]
    return [expr {[lindex $times [expr {$i - 1}]] + $share * ([lindex $times $i] - [lindex $times [expr {$i - 1}]])}]
}

set view_tables {}
proc view_table {library pin} {
    set channel [open $library]
    set text [read $channel]
    close $channel
    set start [string first "pin(\"$pin\")" $text]
    set end [string first "pin(" $text [expr {$start + 5}]]
    set pin_text [string range $text $start $end]
    if {![regexp {max_clock_tree_path;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)} $pin_text -> template values]} {
        error "$library has no max_clock_tree_path on $pin"
    }
    set pattern [format {lu_table_template\(%s\)\s*\{[^\}]*index_1\("([^"]+)"\)} $template]
    if {![regexp $pattern $text -> index]} {
        error "$library has no template $template"
    }
    list [split $index ,] [split $values ,]
}

# Late arrival of a clock's rising edge at a pin, less the edge time. The
# clock's own arrival is read, because in the layout mode the select of every
# clock mux also brings a data arrival from the test ports into the trees,
# which can be the later one.
proc clock_arrival {pin clock {scene ""}} {
    set command [list report_arrival -digits 3 [get_pins $pin]]
    if {$scene ne ""} {
        set_scene $scene
        set command [list report_arrival -scene $scene -digits 3 [get_pins $pin]]
    }
    set rise [sta::time_sta_ui [lindex [[lindex [get_clocks $clock] 0] waveform] 0]]
    with_output_to_variable text $command
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        error "no arrival of $clock at $pin"
    }
    return [expr {$late - $rise}]
}

# Latest arrival of the clock edge at a sink; a partition's clock pin counts
# with its view's insertion. The session holds the layout mode alone, so the
# clock is clk or rr_clk.
proc sink_arrival {pin clock} {
    set arrival [clock_arrival $pin $clock]
    if {[regexp {^u_stop\d/(clk|rr_clk)$} $pin -> clock_pin]} {
        set slew [get_property [get_pins $pin] slew_max_rise]
        set arrival [expr {$arrival + [view_insertion $::env(STOP_LIB) $clock_pin $slew]}]
    }
    return $arrival
}

proc arrival_summary {pins clock} {
    set times {}
    foreach pin $pins {
        set time [sink_arrival $pin $clock]
        if {$time ne "" && $time < 1e6} { lappend times $time }
    }
    if {![llength $times]} { return {0 0 0 0} }
    list [llength $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
        [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

proc root_arrivals {} {
    set arrivals {}
    dict for {mux inst} $::roots {
        set clock [expr {[string match *rr_clk $mux] ? "rr_clk" : "clk"}]
        dict set arrivals $mux [arrival_summary [lsearch -all -inline -not -regexp [root_sinks [output_net $inst]] {/rclk$|/wclk$}] $clock]
    }
    return $arrivals
}

# BALANCE
# Each root is delayed ahead of its mux, on the functional input alone, until
# the mean arrival at its registers (a partition's with its view's insertion) is
# within half a delay buffer of the root that was latest. The tree behind each
# mux stays as short as it was built, and shift gets delays of its own (SHIFT
# PHASES).
# The top's clk groups aim at the partitions' arrival. Aimed 10 ps ahead, as
# for the D2D word registers when they stood far from their pins (runs top-07
# to top-12), group 0 came out 19 ps ahead once rounded, and the hold buffers
# that this cost on the slice inputs took flat setup at the partitions' input
# clock gates to -2.0 ps (trial top-13d).
set group_lead 0.0
proc balance_lead {mux} { expr {[regexp {^u_clock_mux_group\d$} $mux] ? $::group_lead : 0.0} }

foreach clock {clk rr_clk} {
    set members [lsearch -all -inline [expr {$clock eq "clk" ? "-not" : "-glob"}] [dict keys $roots] *rr_clk]
    set arrivals [root_arrivals]
    set target 0.0
    foreach mux $members { set target [expr {max($target, [lindex [dict get $arrivals $mux] 3] + [balance_lead $mux])}] }
    for {set round 0} {$round < 40} {incr round} {
        puts [format "%s balance round %d, target %.0f ps: %s" $clock $round $target \
            [lmap mux $members { format {%s %.0f} $mux [lindex [dict get $arrivals $mux] 3] }]]
        set added 0
        foreach mux $members {
            if {$target - [balance_lead $mux] - [lindex [dict get $arrivals $mux] 3] < 13.0} continue
            dict set trunk_ends $mux [delay_line_end [dict get $trunk_ends $mux] $mux ${mux}_delay_$round]
            incr added
        }
        if {!$added} break
        detailed_placement
        estimate_parasitics -placement
        set arrivals [root_arrivals]
    }
}
puts "clock balance: [llength $delay_buffers] delay buffers ahead of the roots"
set functional_arrivals [root_arrivals]

# SRAM CLOCK PINS ON THE TREE
# Each macro gets a buffer of its own for its two clock pins, 30 ps ahead of
# the mean of its group's registers. The early clock gives the macro's 50 ps
# hold on its inputs a margin and starts its read sooner. The buffer is hung on
# an ungated tree net that is early enough, and delay buffers ahead of it then
# bring the pins to their target.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement

set sram_master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]
set macro_lead 30.0
set sram_buffers {}
set index 0
foreach entry $sram_pins {
    lassign $entry iterm net
    if {[$iterm getMTerm] ne [[[$iterm getInst] getMaster] findMTerm rclk]} continue
    set inst [$iterm getInst]
    set buffer [odb::dbInst_create $block $sram_master "sram_clock_buffer_$index"]
    set sram_net [odb::dbNet_create $block "sram_clock_$index"]
    $sram_net setSigType CLOCK
    foreach pin {rclk wclk} { [$inst findITerm $pin] connect $sram_net }
    [$buffer findITerm Y] connect $sram_net
    lassign [$iterm getAvgXY] ok x y
    $buffer setLocation [expr {$x - [dbu 2.0]}] $y
    $buffer setPlacementStatus PLACED
    set registers [lsearch -all -inline -not -regexp [root_sinks $net] {/rclk$|/wclk$}]
    lassign [arrival_summary $registers clk] count low high mean
    dict set sram_targets [$inst getName] [expr {$mean - $macro_lead}]
    lappend sram_buffers [list $buffer $inst $net $x $y]
    incr index
}

# Taps: outputs of the tree's buffers behind the macro's own root, not behind a
# clock gate.
proc root_taps {net} {
    set taps {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {![string match BUF* [[$inst getMaster] getName]] || [regexp {^sram_(clock|delay|tap)_} [$inst getName]]} continue
        set output [$inst findITerm Y]
        lassign [$output getAvgXY] ok x y
        lappend taps [list [$output getNet] [$inst getName] $x $y]
        lappend taps {*}[root_taps [$output getNet]]
    }
    return $taps
}

# Arrival at a macro's clock pins, at the slow layout mode whichever scenes are
# loaded.
proc macro_arrival {inst} {
    if {"flow_slow" in [scene_names]} { return [clock_arrival [$inst getName]/rclk clk flow_slow] }
    clock_arrival [$inst getName]/rclk clk
}

# The tap is the nearest tree net whose edge, with the chain from the tap to
# the pins, reaches the pins before their target. The chain (tap buffer, wire
# and the macro's buffer) is first taken as 60 ps, then as measured, for two
# more rounds. Without such a net, the earliest one serves. The tap buffer
# stands beside the tap's driver, so that the tree net carries one more input
# and none of the wire to the macro, which would slow the registers under it.
proc hang_macro {index chain} {
    lassign [lindex $::sram_buffers $index] buffer inst root_net pin_x pin_y
    set target [dict get $::sram_targets [$inst getName]]
    set best ""
    set best_distance 1e12
    set earliest ""
    set earliest_time 1e9
    foreach tap [root_taps $root_net] {
        lassign $tap net driver x y
        set time [clock_arrival $driver/Y clk]
        if {$time < $earliest_time} {
            set earliest_time $time
            set earliest [concat $tap $time]
        }
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$time + $chain <= $target && $distance < $best_distance} {
            set best_distance $distance
            set best [concat $tap $time]
        }
    }
    if {$best eq ""} { set best $earliest }
    if {$best eq ""} { error "no tree net in the group of [$inst getName]" }
    lassign $best net driver x y time
    set tap_buffer [$::block findInst sram_tap_$index]
    if {$tap_buffer eq "NULL"} {
        set tap_buffer [odb::dbInst_create $::block $::sram_master sram_tap_$index]
        set tap_net [odb::dbNet_create $::block sram_tap_${index}_out]
        $tap_net setSigType CLOCK
        [$tap_buffer findITerm Y] connect $tap_net
        [$buffer findITerm A] connect $tap_net
        lappend ::sram_taps [$tap_buffer getName]
    } else {
        [$tap_buffer findITerm A] disconnect
    }
    [$tap_buffer findITerm A] connect $net
    $tap_buffer setLocation [expr {round($x)}] [expr {round($y)}]
    $tap_buffer setPlacementStatus PLACED
    dict set ::sram_tap_times $index $time
}

set sram_taps {}
set sram_tap_times {}
for {set index 0} {$index < [llength $sram_buffers]} {incr index} { hang_macro $index 60.0 }
foreach round {1 2} {
    detailed_placement
    estimate_parasitics -placement
    for {set index 0} {$index < [llength $sram_buffers]} {incr index} {
        set inst [lindex $sram_buffers $index 1]
        set chain [expr {[macro_arrival $inst] - [dict get $sram_tap_times $index]}]
        if {[macro_arrival $inst] > [dict get $sram_targets [$inst getName]]} { hang_macro $index [expr {$chain + 5.0}] }
    }
}

# A BUFx4 more or less ahead of a macro's buffer, placed beside it, until its
# pins lie within half a delay buffer of their target.
set sram_delays {}
set sram_delay_count 0

proc trim_sram_delays {} {
    set changed 0
    foreach entry $::sram_buffers {
        lassign $entry buffer inst root_net pin_x pin_y
        set target [dict get $::sram_targets [$inst getName]]
        set gap [expr {$target - [macro_arrival $inst]}]
        set input [$buffer findITerm A]
        set driver [lindex [lmap iterm [[$input getNet] getITerms] { expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]} }] 0]
        if {$gap > 12.0} {
            set delay [odb::dbInst_create $::block $::delay_master sram_delay_$::sram_delay_count]
            incr ::sram_delay_count
            set net [odb::dbNet_create $::block "[$delay getName]_out"]
            $net setSigType CLOCK
            [$delay findITerm A] connect [$input getNet]
            $input disconnect
            $input connect $net
            [$delay findITerm Y] connect $net
            $delay setLocation [expr {round($pin_x - [dbu 4.0])}] [expr {round($pin_y)}]
            $delay setPlacementStatus PLACED
            lappend ::sram_delays [$delay getName]
            incr changed
        } elseif {$gap < -12.0 && [string match sram_delay_* [$driver getName]]} {
            set upstream [[$driver findITerm A] getNet]
            set net [$input getNet]
            $input disconnect
            $input connect $upstream
            set ::sram_delays [lsearch -all -inline -not -exact $::sram_delays [$driver getName]]
            odb::dbInst_destroy $driver
            odb::dbNet_destroy $net
            incr changed
        }
    }
    return $changed
}

proc settle_sram_delays {} {
    for {set round 0} {$round < 20} {incr round} {
        estimate_parasitics -placement
        if {![trim_sram_delays]} break
        detailed_placement
    }
    estimate_parasitics -placement
}

detailed_placement
settle_sram_delays
puts "SRAM clock pins: [llength $sram_delays] delay buffers"

# CLOCK REPORT
set summary [open $report_dir/6_cts_summary.txt w]
puts $summary "clock root, registers, arrival at the slow corner (ps): least, most, mean; partitions by pin arrival and view insertion"
set arrivals [root_arrivals]
set clk_times {}
dict for {mux figures} $arrivals {
    lassign $figures count low high mean
    puts $summary [format "%-28s %5d  %6.1f %6.1f %6.1f" $mux $count $low $high $mean]
    if {![string match *rr_clk $mux]} { lappend clk_times $low $high }
}
set sram_times [lmap entry $sram_buffers { macro_arrival [lindex $entry 1] }]
set sram_target_times [dict values $sram_targets]
puts $summary [format "SRAM clock pins %d: %.1f to %.1f ps, targets %.1f to %.1f ps, %d delay buffers" [llength $sram_times] \
    [tcl::mathfunc::min {*}$sram_times] [tcl::mathfunc::max {*}$sram_times] \
    [tcl::mathfunc::min {*}$sram_target_times] [tcl::mathfunc::max {*}$sram_target_times] [llength $sram_delays]]
puts $summary [format "clk: %.1f to %.1f ps, spread %.1f ps" [tcl::mathfunc::min {*}$clk_times] [tcl::mathfunc::max {*}$clk_times] \
    [expr {[tcl::mathfunc::max {*}$clk_times] - [tcl::mathfunc::min {*}$clk_times]}]]
close $summary

# CONSTRAINTS WITH THE TREE
# The port budgets count from the mean register arrival once the tree exists.
define_scenes
estimate_parasitics -placement

# SHIFT PHASES
# test_clk enters at the west edge beside the generator, which the placement
# holds in the west strip. Each phase gate then drives its group's mux and its
# partition's two muxes, each group and each partition by a wide repeater line
# of its own, over up to 840 um. A partition's two muxes share their line, so that hold
# between its clk and rr_clk trees is not charged the derates of two separate
# lines. The earlier lines are then delayed until the registers of every root
# of the phase see the edge together.
set test_clk_net [[$block findBTerm test_clk] getNet]
set test_clk_pins [lmap iterm [$test_clk_net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
repeater_line $test_clk_net {*}[port_point test_clk] $test_clk_pins test_clk_trunk

set phase_gates {}
foreach inst [$block getInsts] {
    if {[string match u_shift_clock_gen* [$inst getName]] && [string match ICG* [[$inst getMaster] getName]]} {
        dict set phase_gates [$inst getName] $inst
    }
}
set phase_gates [lmap name [lsort -dictionary [dict keys $phase_gates]] { dict get $phase_gates $name }]
# Each phase gate drives up to four lines: the ICGx4 gives their first
# repeaters a sharper edge than the ICGx1 that synthesis chose.
set phase_gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
foreach gate $phase_gates { $gate swapMaster $phase_gate_master }
# The lines are wide and carry a repeater every 250 um (lines.tcl). Spaced
# 250 um, they reached 673.0 ps of test_clk insertion (trial top-11e), against
# 671.0 ps at 320 um (trial top-11f). At 320 um the router took one leg of
# group 3's line round a 50 um detour (371 um of wire for 320), and sign-off
# read 0.365 ns of slew at SS at the next repeater, where the cells allow
# 0.32 ns (run top-15); the other 320 um legs routed at 320 to 333 um.
create_line_rule
set repeater_pitch [dbu 250.0]
set shift_ends {}
set shift_lines {}
foreach gate $phase_gates phase {0 1 2 3} {
    set net [output_net $gate]
    set mux_pins {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        regexp {^(u_clock_mux_[^.]+)\.} [[$iterm getInst] getName] -> mux
        dict lappend mux_pins $mux $iterm
    }
    set by_line {}
    foreach mux [lsort [dict keys $mux_pins]] {
        regsub {^(u_clock_mux_stop\d)_(clk|rr_clk)$} $mux {\1} line
        dict lappend by_line $line $mux
    }
    lassign [[$gate findITerm GCLK] getAvgXY] ok gate_x gate_y
    dict for {line muxes} $by_line {
        set muxes [concat [lsearch -all -inline -not $muxes *rr_clk] [lsearch -all -inline $muxes *rr_clk]]
        set pins [concat {*}[lmap mux $muxes { dict get $mux_pins $mux }]]
        set end [repeater_line $net $gate_x $gate_y $pins ${line}_shift]
        foreach mux $muxes { dict set shift_ends $mux [list $phase $end] }
        dict set shift_lines $line [list $phase $muxes]
    }
}
set repeater_pitch [dbu 100.0]
widen_lines [lmap net [$block getNets] { expr {[regexp {_shift_\d+_out$} [$net getName]] ? $net : [continue]} }]
puts "shift lines: [llength [line_nets]] nets on the wide rule"
detailed_placement
estimate_lines

# Arrival at a root's registers in shift: at its shift input, plus the time
# from its functional input to its registers in the layout mode.
proc shift_arrival {mux} {
    set inst [dict get $::roots $mux]
    set functional [expr {[string match *rr_clk $mux] ? "rr_clk" : "clk"}]
    lassign [dict get $::shift_ends $mux] phase shift_net
    set functional_net [dict get $::trunk_ends $mux]
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set name "[$inst getName]/[[$iterm getMTerm] getName]"
        if {[$iterm getNet] eq $shift_net} { set shift_pin $name }
        if {[$iterm getNet] eq $functional_net} { set functional_pin $name }
    }
    set behind [expr {[lindex [dict get $::functional_arrivals $mux] 3] - [clock_arrival $functional_pin $functional flow_slow]}]
    expr {[clock_arrival $shift_pin shift_clk$phase shift_slow] + $behind}
}

# The latest root of a phase sets its target, and each partition's roots lead
# it. A partition's 640 slice inputs are timed from its group's mean arrival in
# shift, over clock paths that part at the phase gate, about 450 ps before the
# registers, and the 5% derates on those paths would otherwise cost two hold
# buffers a bit. The D2D credit and scan inputs pay for the lead instead, and
# the constraints hold them from its bound of 40 ps. A partition's line gets
# another BUFx4 (about 25 ps) while it leads by more than 25 ps, so by this
# estimate the lead lands between 0 and 25 ps. The estimate has read 25 and 47
# ps short of flat timing on the routed layout (trials top-13i and top-13l),
# where flat clock checks hold the lead to the bound. Where the partition is the latest
# root, as P3 is, its group is not delayed past it, because that would take
# the group over the 765 ps insertion limit.
set stop_lead_limit 25.0

# Each line is balanced as a whole, timed at its first mux, so that a
# partition's clk and rr_clk roots keep the same delay. A group's line is
# rounded to the nearest BUFx4.
set shift_delays {}
set stop_leads {}
foreach phase {0 1 2 3} {
    set lines [lmap {line entry} $shift_lines { expr {[lindex $entry 0] == $phase ? $line : [continue]} }]
    set times [lmap line $lines { shift_arrival [lindex [dict get $shift_lines $line] 1 0] }]
    set target [tcl::mathfunc::max {*}$times]
    for {set round 0} {$round < 40} {incr round} {
        puts [format "shift_clk%d balance round %d, target %.0f ps: %s" $phase $round $target \
            [lmap line $lines time $times { format {%s %.0f} $line $time }]]
        set added 0
        foreach line $lines time $times {
            set muxes [lindex [dict get $shift_lines $line] 1]
            if {[string match u_clock_mux_stop* $line]} {
                if {$target - $time <= $stop_lead_limit} continue
            } elseif {$target - $time < 13.0} {
                continue
            }
            set end_net [lindex [dict get $shift_ends [lindex $muxes 0]] 1]
            set next [delay_line_end $end_net [lindex $muxes 0] ${line}_shift_delay_$round]
            foreach mux $muxes { dict set shift_ends $mux [list $phase $next] }
            lappend shift_delays ${line}_shift_delay_$round
            incr added
        }
        if {!$added} break
        detailed_placement
        estimate_lines
        set times [lmap line $lines { shift_arrival [lindex [dict get $shift_lines $line] 1 0] }]
    }
    set group_time [lindex $times [lsearch -exact $lines u_clock_mux_group$phase]]
    foreach line $lines time $times {
        if {[string match u_clock_mux_stop* $line]} { dict set stop_leads $line [expr {$group_time - $time}] }
    }
}
set sram_cells [concat [lmap entry $sram_buffers { [lindex $entry 0] getName }] $sram_taps $sram_delays]
set_dont_touch [concat [lmap inst [dict values $roots] { $inst getName }] $trunk_buffers $delay_buffers $sram_cells]
puts "shift balance: [llength $shift_delays] delay buffers ahead of the roots"

# REPAIR
# Setup at the slow corner, then hold at both corners of both modes, with a
# margin for the difference between this estimate and the extracted timing.
# With 8 ps, the routed top came back with up to 10 ps of hold misses at the
# D2D credit inputs, and the ECO stage ran into its 2% buffer cap (RSZ-0060).
set hold_margin 12
# The repairs run on the plain estimate, without the lines' own parasitics
# (lines.tcl).
estimate_parasitics -placement
repair_design
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin
detailed_placement
estimate_parasitics -placement

# Repair moves and resizes the cells around the macros' buffers, so their
# delays are trimmed again at the slow layout mode.
unset_dont_touch $sram_cells
settle_sram_delays
set sram_cells [concat [lmap entry $sram_buffers { [lindex $entry 0] getName }] $sram_taps $sram_delays]
set_dont_touch $sram_cells
check_placement

# REPORTS
set summary [open $report_dir/6_cts_summary.txt a]
foreach entry $sram_buffers {
    set inst [lindex $entry 1]
    puts $summary [format "%-40s rclk %6.1f ps, target %6.1f ps" [$inst getName] [macro_arrival $inst] [dict get $sram_targets [$inst getName]]]
}
dict for {line lead} $stop_leads {
    puts $summary [format "%-40s shift lead over its group %6.1f ps, at most %.1f ps" $line $lead $stop_lead_limit]
}
close $summary
stage_report 6_cts

write_stage
