source [file join [file dirname [info script]] layout_verdicts.tcl]

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] { read_lef $lef }
read_def $::env(DEF_FILE)

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc area {master} { return [expr {[$master getWidth] * [$master getHeight] / double($::dbu * $::dbu)}] }

# CELLS
# Cell area counts standard cells without fill, decap and taps. The hold repair
# names each buffer it inserts hold<number>, so those instances are the hold
# buffers. ASAP7 marks its SLVT cells with the suffix _SL.
set cells 0
set cell_area 0.0
set slvt 0
set hold_buffers 0
set hold_area 0.0
set tap_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [area $master]}]
        continue
    }
    if {$type eq "CORE_WELLTAP"} {
        set tap_area [expr {$tap_area + [area $master]}]
        continue
    }
    if {![string match CORE* $type] || $type eq "CORE_SPACER"} continue
    incr cells
    set cell_area [expr {$cell_area + [area $master]}]
    if {[string match *_SL [$master getName]]} { incr slvt }
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
        incr hold_buffers
        set hold_area [expr {$hold_area + [area $master]}]
    }
}
if {!$cells} {
    verdict cells 0 "no standard cells in $::env(DEF_FILE)"
    finish
    exit 1
}

# HOLD BUFFERS
set hold_share [expr {100.0 * $hold_area / $cell_area}]
verdict hold_buffers [expr {$hold_share < 7.0}] \
    [format "%d hold buffers, %.1f um2, %.2f%% of %.1f um2 cell area (limit under 7%%)" $hold_buffers $hold_area $hold_share $cell_area]

# THRESHOLD MIX
set slvt_share [expr {100.0 * $slvt / $cells}]
verdict slvt [expr {$slvt_share <= 32.0}] \
    [format "%d SLVT cells, %.1f%% of %d cells (limit 32%%)" $slvt $slvt_share $cells]

# UTILIZATION
# The plan sizes the partition's core for cells and macros at 62% and gives no
# tolerance, so the figure is reported and the floorplan check holds the range.
if {$::env(UTILIZATION_TARGET) ne ""} {
    set core [$block getCoreArea]
    set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
    set used [expr {$cell_area + $tap_area + $macro_area}]
    set utilization [expr {100.0 * $used / $core_area}]
    report_figure utilization [format "%.1f%% (cells %.0f, taps %.0f, macros %.0f of %.0f um2 core), %+.1f points from the plan's %s%%" \
        $utilization $cell_area $tap_area $macro_area $core_area [expr {$utilization - $::env(UTILIZATION_TARGET)}] $::env(UTILIZATION_TARGET)]
}

finish
