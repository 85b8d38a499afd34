source flow/rri_stop/open.tcl

# AREA
# The scan swap after this stage turns every DFFHQN into its SDFH twin, so the
# outline is sized for the twins' area.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[regexp {^DFFHQN(x[0-9]+)(_ASAP7_75t_.*)$} $name -> drive flavour]} {
        set master [[ord::get_db] findMaster SDFH$drive$flavour]
    }
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# OUTLINE
# The core holds cells and macros at 62%, and the die stands 1.5 times as tall as
# it is wide. Core edges sit on a 2.16 um grid, which is a whole number of rows
# (0.27 um) and of M4 tracks (0.048 um), so macros flush with the core keep their
# pins on the tracks.
set utilization 0.62
set aspect 1.5
set grid 2.16
set margin $grid
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set b [expr {2 * $margin * ($aspect - 1) / $aspect}]
set c [expr {-$core_area / $aspect}]
set core_width [expr {(-$b + sqrt($b * $b - 4 * $c)) / 2}]
set core_width [expr {round($core_width / $grid) * $grid}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {round($aspect * $die_width / $grid) * $grid}]
set core_height [expr {$die_height - 2 * $margin}]

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

puts [format "outline: die %.3f x %.3f um, core %.3f x %.3f um" $die_width $die_height $core_width $core_height]
puts [format "area: cells %.1f um2 (scan twins), macros %.1f um2, utilization %.1f%%" \
    $cell_area $macro_area [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

write_stage
