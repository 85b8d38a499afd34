# DESIGN
# The first stage reads the netlist, the others the database of the stage before.
# Stages from the clock tree on time hold at the fast corner as well.
set corners {}
if {[info exists ::env(FAST_LIB_FILES)] && $::env(FAST_LIB_FILES) ne ""} {
    define_corners slow fast
    set corners {slow fast}
}
proc read_libraries {} {
    if {[llength $::corners]} {
        foreach library [concat $::env(LIB_FILES) $::env(MACRO_LIB_FILES)] { read_liberty -corner slow $library }
        foreach library [concat $::env(FAST_LIB_FILES) $::env(MACRO_LIB_FILES)] { read_liberty -corner fast $library }
    } else {
        foreach library [concat $::env(LIB_FILES) $::env(MACRO_LIB_FILES)] { read_liberty $library }
    }
}

if {[file extension $::env(STAGE_IN)] eq ".v"} {
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] { read_lef $lef }
    read_libraries
    read_verilog $::env(STAGE_IN)
    link_design $::env(DESIGN)
} else {
    read_libraries
    read_db $::env(STAGE_IN)
}
read_sdc $::env(SDC_FILE)
source $::env(RC_FILE)
set_dont_use $::env(DONT_USE)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

proc write_stage {} {
    write_db $::env(STAGE_OUT).odb
    write_def $::env(STAGE_OUT).def
}

# Cell count, threshold mix, hold buffers and slack at each corner, written to
# the stage's summary.
proc stage_report {stage} {
    set cells 0
    set slvt 0
    set cell_area 0.0
    set hold_area 0.0
    foreach inst [$::block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ne "CORE"} continue
        set area [expr {[$master getWidth] * [$master getHeight] / double($::dbu * $::dbu)}]
        incr cells
        if {[string match *_SL [$master getName]]} { incr slvt }
        set cell_area [expr {$cell_area + $area}]
        if {[string match hold* [$inst getName]]} { set hold_area [expr {$hold_area + $area}] }
    }
    set core [$::block getCoreArea]
    set summary [open $::env(REPORT_DIR)/${stage}_summary.txt a]
    puts $summary [format "cells %d, SLVT %.1f%%, cell area %.0f um2, hold buffers %.0f um2 (%.2f%% of cell area)" \
        $cells [expr {100.0 * $slvt / $cells}] $cell_area $hold_area [expr {100.0 * $hold_area / $cell_area}]]
    puts $summary [format "setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps (worst of [expr {[llength $::corners] ? $::corners : "slow"}])" \
        [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
        [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
    close $summary
    report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} -digits 1 > $::env(REPORT_DIR)/${stage}_setup.txt
    report_checks -path_delay min -group_path_count 10 -digits 1 > $::env(REPORT_DIR)/${stage}_hold.txt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORT_DIR)/${stage}_electrical.txt
}
