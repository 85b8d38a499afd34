# CLOCK-PATH SLEW LIMITS
# The SDC's set_max_transition -clock_path values are caught as it is read, so
# the limit is the one that the constraints compute, whatever their form.
set slew_limits {}
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
    if {"-clock_path" in $args} {
        set plain [lsearch -all -inline -not -glob $args -*]
        lappend ::slew_limits [list [lindex $plain 0] [concat {*}[lrange $plain 1 end]]]
    }
    sdc_set_max_transition {*}$args
}

source scripts/flat_design.tcl

# The make rules find the limit with a plain search of the SDC files. One that
# the search missed would leave the slew unmeasured.
if {[llength $slew_limits] && $::env(SLEW_SESSIONS) ne "yes"} {
    error "the constraints limit clock-path slew, but no slew session was planned"
}

set mode $::env(MODE)
set corner $::env(CORNER)
set report [open $::env(REPORT) w]
set items [open $::env(ITEMS) w]
report_header $report "Flat clock tree of rri_top across its partitions"

# Walks the clock network down from the given nets, through buffers, gates and
# muxes and into partitions. Returns the leaf pins passed on the way and the
# sinks, the clock pins of cells that pass no clock on.
proc clock_tree {nets} {
    set seen [dict create]
    set tree {}
    set sinks {}
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach pin [get_pins -quiet -of_objects $net] {
            set name [get_full_name $pin]
            if {[dict exists $seen $name]} continue
            dict set seen $name 1
            if {[get_property $pin direction] ne "input"} continue
            if {[get_property $pin is_hierarchical]} {
                lappend nets [get_nets $name]
                continue
            }
            if {![llength [get_property $pin clocks]]} continue
            lappend tree $pin
            set outputs [get_pins -of_objects [get_cells -of_objects $pin] -filter {direction == output}]
            set clock_outputs [lmap output $outputs { expr {[llength [get_property $output clocks]] ? $output : [continue]} }]
            if {![llength $clock_outputs]} {
                lappend sinks $pin
                continue
            }
            foreach output $clock_outputs {
                lappend tree $output
                lappend nets [get_nets -of_objects $output]
            }
        }
    }
    return [list $tree $sinks]
}

# Late latency of each sink's rising edge, from its clock's source edge, as
# {pin latency}.
proc sink_latencies {sinks} {
    set found {}
    foreach pin $sinks {
        set arrival [get_property $pin arrival_max_rise]
        set clocks [get_property $pin clocks]
        if {![string is double -strict $arrival] || abs($arrival) > 1e20} {
            error "clock sink [get_full_name $pin] has no rising-edge arrival"
        }
        set edge [sta::time_sta_ui [lindex [[lindex $clocks 0] waveform] 0]]
        lappend found [list $pin [expr {$arrival - $edge}]]
    }
    return $found
}

proc mean {latencies} {
    if {![llength $latencies]} { error "mean of no latencies" }
    expr {[tcl::mathop::+ {*}[lmap entry $latencies { lindex $entry 1 }]] / double([llength $latencies])}
}

# Macros are known by their masters: without LEF the timer cannot tell them.
proc is_macro_pin {pin} {
    expr {[get_property [get_cells -of_objects $pin] ref_name] in $::env(MACRO_CELLS)}
}

# A port's net carries the port's name in a netlist written from Verilog.
proc port_net {port} {
    get_nets $port
}

proc record {name value unit {relation ""} {limit ""}} {
    set figure [expr {$unit eq "pins" ? $value : [format %.1f $value]}]
    puts $::items [string trim "$name $figure $unit $relation $limit"]
}

# Insertion from a clock port to every sink of its tree: the latest sink against
# the limit, and the spread of all sinks against the skew limit.
proc insertion {port limit skew_limit} {
    lassign [clock_tree [port_net $port]] tree sinks
    set latencies [lsort -real -index 1 [sink_latencies $sinks]]
    if {![llength $latencies]} { error "no clock sink reached from port $port in mode $::mode" }
    lassign [lindex $latencies 0] early_pin early
    lassign [lindex $latencies end] late_pin late
    set macro_pins [llength [lmap entry $latencies { expr {[is_macro_pin [lindex $entry 0]] ? 1 : [continue]} }]]
    set name flat_clocks/insertion/$::mode/$::corner
    record $name $late ps <= $limit
    puts $::report "INSERTION FROM PORT $port"
    puts $::report "sinks: [llength $latencies] (macro clock pins $macro_pins), tree pins [llength $tree]"
    puts $::report [format "latest  %7.1f ps at %s (limit %s)" $late [get_full_name $late_pin] $limit]
    puts $::report [format "earliest %6.1f ps at %s" $early [get_full_name $early_pin]]
    if {$skew_limit ne ""} {
        record flat_clocks/skew/$::mode/$::corner [expr {$late - $early}] ps <= $skew_limit
        puts $::report [format "spread  %7.1f ps (limit %s)" [expr {$late - $early}] $skew_limit]
    }
    puts $::report ""
    return $latencies
}

# Every register that the timer clocks from the port must be among the sinks,
# or the walk has missed a branch.
proc check_reached {latencies clocks} {
    set reached [dict create]
    foreach entry $latencies { dict set reached [get_full_name [lindex $entry 0]] 1 }
    set missed {}
    foreach pin [all_registers -clock_pins -clock $clocks] {
        if {![dict exists $reached [get_full_name $pin]]} { lappend missed [get_full_name $pin] }
    }
    if {[llength $missed]} {
        error "[llength $missed] registers on $clocks were not reached by the tree walk, for example [lrange $missed 0 4]"
    }
}

puts $report "Latencies are late arrivals of the rising edge, with the constraints' derates, less the clock's"
puts $report "own edge time. Sinks are every clock pin of a flop, latch or register-file macro."
puts $report ""
set limit_ps [dict create]
foreach {key variable} {insertion INSERTION_PS skew SKEW_PS balance BALANCE_PS
                        shift_insertion SHIFT_INSERTION_PS tree_balance TREE_BALANCE_PS
                        shift_lead SHIFT_LEAD_PS} {
    if {[info exists ::env($variable)]} { dict set limit_ps $key $::env($variable) }
}

# FUNCTIONAL INSERTION AND BALANCE
# The top's flops are balanced to the partitions' register arrival. The top's
# macro pins are meant to run 30 ps early, so the means count flops alone.
if {"insertion" in $::env(CHECKS)} {
    set latencies [insertion clk [dict get $limit_ps insertion] [dict get $limit_ps skew]]
    check_reached $latencies clk

    set flops [dict create rri_top {}]
    set macro_pins [dict create rri_top {}]
    foreach stop $stops {
        dict set flops $stop {}
        dict set macro_pins $stop {}
    }
    foreach entry $latencies {
        set pin [lindex $entry 0]
        set group rri_top
        foreach stop $stops {
            if {[string match $stop/* [get_full_name $pin]]} { set group $stop }
        }
        if {[is_macro_pin $pin]} {
            dict lappend macro_pins $group $entry
        } else {
            dict lappend flops $group $entry
        }
    }
    set partition_flops [concat {*}[lmap stop $stops { dict get $flops $stop }]]
    set top_mean [mean [dict get $flops rri_top]]
    set partition_mean [mean $partition_flops]
    set difference [expr {$top_mean - $partition_mean}]
    set stop_means [lmap stop $stops { mean [dict get $flops $stop] }]
    set stop_spread [expr {[tcl::mathfunc::max {*}$stop_means] - [tcl::mathfunc::min {*}$stop_means]}]
    record flat_clocks/balance/$mode/$corner [expr {abs($difference)}] ps <= [dict get $limit_ps balance]
    record flat_clocks/balance/$mode/$corner/top_mean $top_mean ps
    record flat_clocks/balance/$mode/$corner/partition_mean $partition_mean ps
    record flat_clocks/balance/$mode/$corner/partition_spread $stop_spread ps

    puts $report "TOP FLOPS AGAINST PARTITION REGISTERS"
    puts $report [format "%-10s %7s %9s %11s %9s" group flops "mean ps" "macro pins" "mean ps"]
    dict for {group entries} $flops {
        set pins [dict get $macro_pins $group]
        set pin_mean [expr {[llength $pins] ? [format %.1f [mean $pins]] : "-"}]
        puts $report [format "%-10s %7d %9.1f %11d %9s" $group [llength $entries] [mean $entries] [llength $pins] $pin_mean]
    }
    puts $report [format "%-10s %7d %9.1f" partitions [llength $partition_flops] $partition_mean]
    puts $report [format "top flop mean less partition flop mean %.1f ps (limit %s either way)" \
        $difference [dict get $limit_ps balance]]
    puts $report [format "spread of the four partition means %.1f ps" $stop_spread]
    puts $report ""
}

# SHIFT INSERTION AND TREE BALANCE
# In shift both clock pins of partition k carry shift_clk k, so its rr_clk tree
# must arrive with its clk tree.
if {"shift" in $::env(CHECKS)} {
    set latencies [insertion test_clk [dict get $limit_ps shift_insertion] ""]
    check_reached $latencies {test_clk shift_clk0 shift_clk1 shift_clk2 shift_clk3}

    puts $report "PARTITION CLOCK TREES IN SHIFT"
    puts $report [format "%-8s %7s %9s %9s %9s %11s" partition "clk" "clk ps" "rr_clk" "rr_clk ps" "difference"]
    foreach stop $stops {
        set means {}
        set counts {}
        foreach pin {clk rr_clk} {
            lassign [clock_tree [list [get_nets $stop/$pin]]] tree sinks
            set tree_latencies [sink_latencies $sinks]
            lappend counts [llength $tree_latencies]
            lappend means [mean $tree_latencies]
        }
        set difference [expr {[lindex $means 1] - [lindex $means 0]}]
        record flat_clocks/tree_balance/$mode/$corner/$stop [expr {abs($difference)}] ps <= [dict get $limit_ps tree_balance]
        puts $report [format "%-8s %7d %9.1f %9d %9.1f %11.1f" $stop [lindex $counts 0] [lindex $means 0] \
            [lindex $counts 1] [lindex $means 1] $difference]
    }
    puts $report "limit [dict get $limit_ps tree_balance] ps either way"
    puts $report ""

    # PARTITION LEAD IN SHIFT
    # The constraints time the D2D credit and scan inputs from the top's own
    # registers, held back by the bound on this lead.
    set phase_flops [dict create]
    foreach entry $latencies {
        set pin [lindex $entry 0]
        if {[is_macro_pin $pin]} continue
        set group rri_top
        foreach stop $stops {
            if {[string match $stop/* [get_full_name $pin]]} { set group $stop }
        }
        set clock [get_name [lindex [get_property $pin clocks] 0]]
        dict lappend phase_flops $clock/$group $entry
    }
    if {![string is double -strict [dict get $limit_ps shift_lead]]} { error "no bound is set on the partitions' lead in shift" }
    puts $report "PARTITION LEAD IN SHIFT"
    puts $report [format "%-8s %-11s %9s %9s %9s" partition clock "top ps" "stop ps" "lead ps"]
    foreach stop $stops phase {0 1 2 3} {
        foreach group [list rri_top $stop] {
            if {![dict exists $phase_flops shift_clk$phase/$group]} { error "no $group register on shift_clk$phase" }
        }
        set top_mean [mean [dict get $phase_flops shift_clk$phase/rri_top]]
        set stop_mean [mean [dict get $phase_flops shift_clk$phase/$stop]]
        set lead [expr {$top_mean - $stop_mean}]
        record flat_clocks/lead/$mode/$corner/$stop $lead ps <= [dict get $limit_ps shift_lead]
        puts $report [format "%-8s %-11s %9.1f %9.1f %9.1f" $stop shift_clk$phase $top_mean $stop_mean $lead]
    }
    puts $report "limit [dict get $limit_ps shift_lead] ps"
    puts $report ""
}

# CLOCK-PATH SLEW
# Every pin of every tree, buffers, gates, muxes and sinks alike, against the
# tightest limit that the SDC sets on a clock reaching it.
if {"slew" in $::env(CHECKS)} {
    if {![llength $slew_limits]} { error "the constraints set no clock-path slew limit" }
    set roots {}
    foreach clock [all_clocks] {
        if {[get_property $clock is_generated]} continue
        foreach source [get_property $clock sources] { lappend roots [port_net [get_full_name $source]] }
    }
    lassign [clock_tree $roots] tree sinks

    set over {}
    set worst_margin 1e30
    foreach pin $tree {
        set slew [get_property $pin slew_max]
        set names [lmap clock [get_property $pin clocks] { get_name $clock }]
        set limit ""
        foreach entry $slew_limits {
            lassign $entry value objects
            set applies 0
            foreach object $objects {
                set clock [get_clocks -quiet $object]
                if {![llength $clock] || [get_name $clock] in $names} { set applies 1 }
            }
            if {$applies && ($limit eq "" || $value < $limit)} { set limit $value }
        }
        if {$limit eq "" || $slew eq ""} continue
        set margin [expr {$limit - $slew}]
        if {$margin < $worst_margin} {
            set worst_margin $margin
            set worst [list [get_full_name $pin] $slew $limit]
        }
        if {$margin < 0} { lappend over [list [get_full_name $pin] $slew $limit] }
    }
    if {$worst_margin > 1e29} { error "no clock-tree pin has a slew limit" }
    record flat_clocks/slew/$mode/$corner [llength $over] pins <= 0
    record flat_clocks/slew/$mode/$corner/worst [lindex $worst 1] ps

    puts $report "CLOCK-PATH SLEW"
    puts $report "tree pins [llength $tree], sinks [llength $sinks], over the limit [llength $over]"
    puts $report [format "worst %.1f ps at %s (limit %s ps)" [lindex $worst 1] [lindex $worst 0] [lindex $worst 2]]
    foreach entry [lrange [lsort -real -decreasing -index 1 $over] 0 49] {
        puts $report [format "  %7.1f ps (limit %s) %s" [lindex $entry 1] [lindex $entry 2] [lindex $entry 0]]
    }
    puts $report ""
}

close $items
close $report
