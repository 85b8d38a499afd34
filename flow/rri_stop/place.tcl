source flow/rri_stop/open.tcl

# WIRES
# Clock wires are estimated on M5, which the tree will use, instead of the
# platform's default, which is nearly three times as resistive.
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M6 -clock M2-M6

# PORT BUFFERS
# Every port that switches gets its own buffer, which sign-off asks for and which
# keeps the top's wire off the partition's logic.
buffer_ports -buffer_cell BUFx2_ASAP7_75t_R

# GLOBAL PLACEMENT
global_placement -timing_driven -density 0.60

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
