# WIDE PHASE LINES
# The four phases run from the generator in the west strip to roots up to
# 840 um away. Their repeater lines are routed on M6 and M7 at 0.16 um, a width
# of those layers' width table, with the spacing that the wide rule needs: about
# a fifth of the resistance of the 0.032 um track. On the narrow track, with a
# repeater every 100 um, the line to egress group 1 took 374 ps of the 781.9 ps
# test_clk insertion of run top-09; wide, with a repeater every 320 um, it takes
# 281 ps (run top-11; late arrivals at SS).
#
# The placement estimate prices every clock trunk as a narrow wire, so a wide
# line would be timed about 1.4 times slower than it is routed, and the shift
# balance would delay the short lines to match long ones that are in fact
# early. While the lines are balanced, their nets therefore get parasitics of
# their own, read from a small SPEF file: a ladder of ten sections over the
# Manhattan length from the driver to its first load, with the resistance and
# capacitance a micron of the wide line extracted (a 250 um M6 section: 824 ohm
# and 48.9 fF of wire, trial top-11a), and a short branch of the same values to
# each further load. The repairs run on the plain estimate, without that file
# (tools/README.rst, Notes).

source $::env(PNR_PROCS)

set line_rule shift_line
set line_ohm_per_um 3.3
set line_ff_per_um 0.196

proc create_line_rule {} {
    create_ndr -name $::line_rule -width {M5 0.12 M6 0.16 M7 0.16} -spacing {M5 0.072 M6 0.072 M7 0.072}
}

# The nets on the wide rule.
proc line_nets {} {
    set nets {}
    foreach net [$::block getNets] {
        set rule [$net getNonDefaultRule]
        if {$rule ne "NULL" && [$rule getName] eq $::line_rule} { lappend nets $net }
    }
    return $nets
}

# Puts nets on the wide rule, and keeps their wires on M6 and M7.
proc widen_lines {nets} {
    foreach net $nets { assign_ndr -ndr $::line_rule -net [$net getName] }
    keep_lines_on_wide_layers
}

proc keep_lines_on_wide_layers {} {
    keep_net_layers [get_nets [lmap net [line_nets] { $net getName }]] M6-M7
}

proc spef_name {name} { regsub -all {([^A-Za-z0-9_])} $name {\\\1} }

proc spef_pin {iterm} {
    return "[spef_name [[$iterm getInst] getName]]:[[$iterm getMTerm] getName]"
}

proc line_parasitics {} {
    set nets [line_nets]
    if {![llength $nets]} return
    set file $::env(STAGE_OUT).lines.spef
    set channel [open $file w]
    puts $channel "*SPEF \"ieee 1481-1999\"\n*DESIGN \"[$::block getName]\"\n*DATE \"\"\n*VENDOR \"\"\n*PROGRAM \"lines.tcl\""
    puts $channel "*VERSION \"1\"\n*DESIGN_FLOW \"NAME_SCOPE LOCAL\" \"PIN_CAP NONE\"\n*DIVIDER /\n*DELIMITER :\n*BUS_DELIMITER \[\]"
    puts $channel "*T_UNIT 1 NS\n*C_UNIT 1 FF\n*R_UNIT 1 OHM\n*L_UNIT 1 HENRY\n"
    foreach net $nets {
        set driver ""
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm } else { lappend loads $iterm }
        }
        if {$driver eq "" || ![llength $loads]} { error "wide line [$net getName] has no driver or no load" }
        lassign [$driver getAvgXY] ok x0 y0
        lassign [[lindex $loads 0] getAvgXY] ok x1 y1
        set length [expr {[um [expr {abs($x1 - $x0) + abs($y1 - $y0)}]] + 1.0}]
        set name [spef_name [$net getName]]
        set sections 10
        set r [expr {$::line_ohm_per_um * $length / $sections}]
        set c [expr {$::line_ff_per_um * $length / $sections}]
        set branches {}
        foreach iterm [lrange $loads 1 end] {
            lassign [$iterm getAvgXY] ok x y
            lappend branches [list $iterm [expr {[um [expr {abs($x - $x1) + abs($y - $y1)}]] + 1.0}]]
        }
        set total [expr {$c * $sections}]
        foreach branch $branches { set total [expr {$total + $::line_ff_per_um * [lindex $branch 1]}] }
        puts $channel "*D_NET $name $total\n*CONN\n*I [spef_pin $driver] O"
        foreach iterm $loads { puts $channel "*I [spef_pin $iterm] I" }
        puts $channel "*CAP"
        set index 0
        for {set node 1} {$node <= $sections} {incr node} {
            puts $channel "[incr index] $name:$node $c"
        }
        set branch_index 0
        foreach branch $branches {
            incr branch_index
            puts $channel "[incr index] $name:b$branch_index [expr {$::line_ff_per_um * [lindex $branch 1]}]"
        }
        puts $channel "*RES"
        set index 0
        puts $channel "[incr index] [spef_pin $driver] $name:1 $r"
        for {set node 2} {$node <= $sections} {incr node} {
            puts $channel "[incr index] $name:[expr {$node - 1}] $name:$node $r"
        }
        puts $channel "[incr index] $name:$sections [spef_pin [lindex $loads 0]] 0.01"
        set branch_index 0
        foreach branch $branches {
            incr branch_index
            lassign $branch iterm branch_length
            puts $channel "[incr index] $name:$sections $name:b$branch_index [expr {$::line_ohm_per_um * $branch_length}]"
            puts $channel "[incr index] $name:b$branch_index [spef_pin $iterm] 0.01"
        }
        puts $channel "*END\n"
    }
    close $channel
    read_spef $file
}

# The placement estimate, with the wide lines' own parasitics; for the shift
# balance alone.
proc estimate_lines {} {
    estimate_parasitics -placement
    line_parasitics
}
