# Every stage opens the design this way: the first from the netlist, the others
# from the database of the stage before. The partitions enter by their abstract
# and their slow timing view.
set libraries [concat $::env(LIB_FILES) $::env(MACRO_LIB_FILES) $::env(STOP_LIB)]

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
