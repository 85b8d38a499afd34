source flow/rri_stop/open.tcl

# WIRES
# Clock wires are estimated on M5, which the tree will use, instead of the
# platform's default, which is nearly three times as resistive.
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M6 -clock M2-M6

# PORT BUFFERS
# Every port that switches gets its own buffer, which sign-off asks for and which
# keeps the top's wire off the partition's logic.
# Outputs get BUFx4: they are kept from repair below, which can then no longer
# size them, and a BUFx2 left 30 output pins over the 320 ps slew limit at SS.
buffer_ports -inputs -buffer_cell BUFx2_ASAP7_75t_R
buffer_ports -outputs -buffer_cell BUFx4_ASAP7_75t_R

# Repair took the buffers of ring_in_held[3] and ring_in_owner[7] out in an
# earlier run, which sign-off's port check failed. They keep their cell. The
# scan ports are left to the chain stage, which rewires their buffers.
set port_buffers {}
foreach bterm [$block getBTerms] {
    if {[string match scan_* [$bterm getName]]} continue
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    foreach iterm [$net getITerms] {
        if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} { lappend port_buffers [$iterm getInst] }
    }
}
foreach inst $port_buffers { $inst setDoNotTouch 1 }
puts "port buffers kept: [llength $port_buffers]"

# CHANNEL BRANCHES
# The BIST buses and the other nets that reach the macro wrappers of every bank
# would otherwise be buffered tier by tier, with one west-east trunk for each of
# the five tiers. Each such net gets one buffer in every macro channel that it
# reaches instead, so that it crosses the macro columns once and runs north and
# south inside the channels, where the routing is free. The buffers are kept from
# repair, which would otherwise take them out and rebuild the tier trunks.
proc um {value} { return [expr {$value / double($::dbu)}] }
set free_x {}
set edge [[$block getCoreArea] xMin]
foreach box [lsort -integer -index 0 [lsort -unique [lmap inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    list [[$inst getBBox] xMin] [[$inst getBBox] xMax]
}]]] {
    lassign $box low high
    if {$low > $edge} { lappend free_x [list $edge $low] }
    set edge [expr {max($edge, $high)}]
}
lappend free_x [list $edge [[$block getCoreArea] xMax]]

set bank_channel {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {![regexp {g_lane\\?\[(\d+)\\?\]} [$inst getName] -> bank]} continue
    set pin_x [expr {[$inst getOrient] eq "MY" ? [[$inst getBBox] xMax] : [[$inst getBBox] xMin]}]
    foreach span $free_x {
        if {$pin_x >= [lindex $span 0] && $pin_x <= [lindex $span 1]} {
            dict set bank_channel $bank [expr {([lindex $span 0] + [lindex $span 1]) / 2}]
        }
    }
}

set branch_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set branches 0
set branched_nets 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} continue
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {[llength $loads] < 16 || [llength $loads] > 400} continue
    set by_channel {}
    foreach iterm $loads {
        if {[$iterm isClocked]} { set by_channel {}; break }
        if {![regexp {g_lane\\?\[(\d+)\\?\]\.u_bank\.g_macro} [[$iterm getInst] getName] -> bank]} continue
        dict lappend by_channel [dict get $bank_channel $bank] $iterm
    }
    if {[dict size $by_channel] < 3} continue
    incr branched_nets
    dict for {channel_x iterms} $by_channel {
        set buffer [odb::dbInst_create $block $branch_master "channel_buffer_$branches"]
        set branch [odb::dbNet_create $block "channel_net_$branches"]
        foreach iterm $iterms {
            $iterm disconnect
            $iterm connect $branch
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $branch
        $buffer setLocation $channel_x [expr {([[$block getCoreArea] yMin] + [[$block getCoreArea] yMax]) / 2}]
        $buffer setPlacementStatus PLACED
        incr branches
    }
}
global_connect
set_dont_touch [get_cells channel_buffer_*]
puts "channel branches: $branches buffers on $branched_nets nets"

# GLOBAL PLACEMENT
global_placement -timing_driven -density 0.50

# OUTPUT BUFFERS AT THEIR PINS
# An output buffer's place along its wire costs the placer nothing, and one
# ring output buffer stood 124 um from its pin, whose 332 ps of slew at SS
# then reached the next partition over the top's limit (trial stop-12a). Every
# output buffer goes beside its pin, so that the long wire lies inside, where
# repair buffers it. Input buffers stay where the placer puts them: at their
# pins, a BUFx2 drove the long wire and ring inputs missed setup by 65 ps
# (trial stop-12b).
set core [$block getCoreArea]
set moved 0
foreach inst $port_buffers {
    set bterm ""
    set net [[$inst findITerm Y] getNet]
    if {$net ne "NULL" && [llength [$net getBTerms]]} { set bterm [lindex [$net getBTerms] 0] }
    if {$bterm eq "" || [$bterm getIoType] ne "OUTPUT"} continue
    set pin [$bterm getBBox]
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set x [expr {max([$core xMin], min([$core xMax] - $width, ([$pin xMin] + [$pin xMax]) / 2 - $width / 2))}]
    set y [expr {max([$core yMin], min([$core yMax] - $height, ([$pin yMin] + [$pin yMax]) / 2 - $height / 2))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr moved
}
puts "output buffers placed at their pins: $moved"

# REPAIR
estimate_parasitics -placement
repair_design
repair_timing -setup -skip_pin_swap

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement

# REPORTS
estimate_parasitics -placement
set report_dir $::env(REPORT_DIR)
report_checks -path_delay max -group_path_count 20 -fields {fanout cap slew} -digits 1 > $report_dir/6_place_setup.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $report_dir/6_place_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/6_place_electrical.txt

set cells 0
set slvt 0
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} continue
    incr cells
    if {[string match *_SL [$master getName]]} { incr slvt }
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set summary [open $report_dir/6_place_summary.txt w]
puts $summary [format "cells %d (SLVT %.1f%%), cell area %.0f um2" $cells [expr {100.0 * $slvt / $cells}] $cell_area]
puts $summary [format "setup WNS %.1f ps, TNS %.1f ps at SS" [sta::worst_slack -max] [sta::total_negative_slack -max]]
puts $summary [format "hold WNS %.1f ps (ideal clocks)" [sta::worst_slack -min]]
close $summary
report_design_area > $report_dir/6_place_area.txt

write_stage
write_verilog $::env(STAGE_OUT).v
