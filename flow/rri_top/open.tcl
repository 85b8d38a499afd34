# Every stage opens the design this way: the first from the netlist, the others
# from the database of the stage before. The partitions enter by their abstract
# and their timing views, the fast one only where a stage repairs hold.
set libraries [concat $::env(LIB_FILES) $::env(MACRO_LIB_FILES) $::env(STOP_LIB)]
set fast_libraries {}
if {[info exists ::env(FAST_LIB_FILES)] && $::env(FAST_LIB_FILES) ne ""} {
    set fast_libraries [concat $::env(FAST_LIB_FILES) $::env(MACRO_LIB_FILES) $::env(STOP_FAST_LIB)]
}
set fast_read 0

if {[file extension $::env(STAGE_IN)] eq ".v"} {
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS) $::env(STOP_LEF)] { read_lef $lef }
    foreach library $libraries { read_liberty $library }
    read_verilog $::env(STAGE_IN)
    link_design $::env(DESIGN)
} else {
    foreach library $libraries { read_liberty $library }
    read_db $::env(STAGE_IN)
}
read_sdc $::env(SDC_FILE)
source $::env(RC_FILE)
# The platform gives M8 and M9 no resistance; these are the extraction rules'.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_dont_use $::env(DONT_USE)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

proc um {value} { return [expr {$value / double($::dbu)}] }
proc dbu {value} { return [expr {round($value * $::dbu)}] }

proc write_stage {} {
    write_db $::env(STAGE_OUT).odb
    write_def $::env(STAGE_OUT).def
}

# The four partitions, west to east by their instance names.
proc stop_instances {} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] eq "rri_stop"} { dict set found [$inst getName] $inst }
    }
    if {[dict size $found] != 4} { error "expected four rri_stop instances, found [dict size $found]" }
    return [lmap name [lsort -dictionary [dict keys $found]] { dict get $found $name }]
}

proc scene_names {} { lmap scene [sta::scenes] { $scene name } }

# Stages from the clock tree on time the layout mode and shift, each at the
# slow corner and, where the stage has them, at the fast one. The fast libraries
# are read only here, because a session without scenes takes the delays of a
# cell from the last library read that has it.
proc define_scenes {} {
    if {!$::fast_read} {
        foreach library $::fast_libraries { read_liberty $library }
        set ::fast_read 1
    }
    set constraints [file dirname $::env(SDC_FILE)]
    read_sdc -mode flow $::env(SDC_FILE)
    read_sdc -mode shift [file join $constraints rri_top.shift.sdc]
    foreach mode {flow shift} {
        if {"${mode}_slow" ni [scene_names]} {
            define_scene ${mode}_slow -mode $mode -liberty $::libraries
        }
        if {[llength $::fast_libraries] && "${mode}_fast" ni [scene_names]} {
            define_scene ${mode}_fast -mode $mode -liberty $::fast_libraries
        }
    }
}

# Cell count, threshold mix, hold buffers and slack, written to the stage's
# summary, and the worst paths of each scene.
proc stage_report {stage {note ""}} {
    set cells 0
    set slvt 0
    set cell_area 0.0
    set hold_area 0.0
    foreach inst [$::block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
        set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
        incr cells
        if {[string match *_SL [$master getName]]} { incr slvt }
        set cell_area [expr {$cell_area + $area}]
        if {[string match hold* [$inst getName]]} { set hold_area [expr {$hold_area + $area}] }
    }
    set summary [open $::env(REPORT_DIR)/${stage}_summary.txt a]
    if {$note ne ""} { puts $summary $note }
    puts $summary [format "cells %d, SLVT %.1f%%, cell area %.1f um2, hold buffers %.1f um2 (%.2f%% of cell area)" \
        $cells [expr {100.0 * $slvt / $cells}] $cell_area $hold_area [expr {100.0 * $hold_area / $cell_area}]]
    puts $summary [format "setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps (worst of [join [scene_names] {, }])" \
        [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
        [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
    close $summary
    foreach scene {flow_slow flow_fast shift_slow shift_fast} {
        if {$scene ni [scene_names]} continue
        report_checks -scenes $scene -path_delay max -group_path_count 10 -fields {fanout cap slew} -digits 1 \
            > $::env(REPORT_DIR)/${stage}_setup_$scene.txt
        report_checks -scenes $scene -path_delay min -group_path_count 10 -digits 1 > $::env(REPORT_DIR)/${stage}_hold_$scene.txt
    }
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORT_DIR)/${stage}_electrical.txt
}
