source flow/rri_top/open.tcl

proc snap_up {value step} { return [expr {ceil($value / $step - 1e-9) * $step}] }
proc snap_down {value step} { return [expr {floor($value / $step + 1e-9) * $step}] }

# PARTITIONS
set stops [stop_instances]
set stop_master [[lindex $stops 0] getMaster]
set stop_width [um [$stop_master getWidth]]
set stop_height [um [$stop_master getHeight]]

# OUTLINE
# Partition origins sit where the partition's own sites and tracks fall on the
# top's: in x on a 1.728 um step (sites 0.054 um, vertical tracks 0.036, 0.048
# and 0.064 um), in y on an 8.64 um step (rows 0.27 um, horizontal tracks 0.048
# and 0.064 um). Every ring pin then meets its twin on one track. The channel is
# the smallest gap of at least 4.32 um on that step. The core starts at the
# partitions' south edge, so no rows lie under them, and its north strip and the
# die margin above it stay within 12 um.
set grid 2.16
set x_step 1.728
set y_step 8.64
set row_height 0.27
set margin $grid
set north_strip 9.72
set west_strip 21.6
set minimum_channel 4.32
set aspect 4.0

set stop_pitch [snap_up [expr {$stop_width + $minimum_channel}] $x_step]
set channel [expr {$stop_pitch - $stop_width}]
if {$channel > 12.0} {
    error [format "channel of %.2f um is over the 12 um limit" $channel]
}

set stop_y [snap_up [expr {$margin + 1.0}] $y_step]
set stop_x0 [snap_up [expr {$margin + $west_strip}] $x_step]
set core_top [expr {$stop_y + [snap_up [expr {$stop_height + $north_strip}] $row_height]}]
if {$core_top + $margin - $stop_y - $stop_height > 12.0} {
    error "the strip north of the partitions is over 12 um"
}
set die_height [expr {$core_top + $margin}]
set die_width [snap_up [expr {$aspect * $die_height}] $grid]
set core_right [expr {$die_width - $margin}]

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $stop_y $core_right $core_top]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

set x $stop_x0
foreach stop $stops {
    $stop setOrient R0
    $stop setLocation [dbu $x] [dbu $stop_y]
    $stop setPlacementStatus FIRM
    set x [expr {$x + $stop_pitch}]
}
set stops_east [expr {$stop_x0 + 3 * $stop_pitch + $stop_width}]

puts [format "outline: die %.2f x %.2f um (%.2f:1), partitions %.2f x %.2f um, channels %.2f um" \
    $die_width $die_height [expr {$die_width / $die_height}] $stop_width $stop_height $channel]
puts [format "regions: west strip %.2f um, north strip %.2f um, south margin %.2f um, egress %.2f um" \
    [expr {$stop_x0 - $margin}] [expr {$core_top + $margin - $stop_y - $stop_height}] $stop_y \
    [expr {$core_right - $stops_east}]]

# LANE BANDS
# Each direction leaves P3 through its own band of ring_out pins. Its overflow
# queue stands in the egress at the height of that band, between the egress
# input registers by the partition and the D2D pins on the east edge.
set band_sum {0.0 0.0}
set band_count {0 0}
set valid_bits 0
foreach mterm [$stop_master getMTerms] {
    if {[regexp {^ring_out_valid\[(\d+)\]$} [$mterm getName] -> lane]} { incr valid_bits }
}
set lanes [expr {$valid_bits / 2}]
foreach mterm [$stop_master getMTerms] {
    if {![regexp {^ring_out_data\[(\d+)\]$} [$mterm getName] -> bit]} continue
    set direction [expr {$bit / (320 * $lanes)}]
    set box [$mterm getBBox]
    lset band_sum $direction [expr {[lindex $band_sum $direction] + [um [expr {([$box yMin] + [$box yMax]) / 2}]]}]
    lset band_count $direction [expr {[lindex $band_count $direction] + 1}]
}
set band_centre {}
foreach direction {0 1} {
    lappend band_centre [expr {$stop_y + [lindex $band_sum $direction] / [lindex $band_count $direction]}]
}

# OVERFLOW MACROS
# A queue's five macros stand in one row in R0, pins facing west, each behind a
# channel that holds its write and read logic. The channel leaves rows of 14 um
# between the macros' halos, since shorter rows beside a macro get no taps. The
# two rows keep a channel of the same width between them.
set macro_channel 15.12
set queues {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [$master getName] eq "rri_stop"} continue
    if {![regexp {u_overflow(\d)} [$inst getName] -> direction]} {
        error "macro [$inst getName] belongs to no overflow queue"
    }
    dict lappend queues $direction $inst
}
set macro_master [[lindex [dict get $queues 0] 0] getMaster]
set macro_width [um [$macro_master getWidth]]
set macro_height [um [$macro_master getHeight]]
set macros_per_queue [llength [dict get $queues 0]]

# The core's M5 straps repeat every 5.4 um from 0.3 um (the grid stage). Macros
# stand on that step with their pin edge midway between two straps, so no strap
# lies over the pins.
set strap_pitch 5.4
set macro_pitch [snap_up [expr {$macro_width + $macro_channel}] $strap_pitch]
set row_width [expr {$macros_per_queue * $macro_pitch}]
set egress_width [expr {$core_right - $stops_east}]
set row_x [expr {$stops_east + ($egress_width - $row_width) / 2 + $macro_pitch - $macro_width}]
set row_x [expr {$margin + 0.3 + $strap_pitch / 2 + round(($row_x - $margin - 0.3 - $strap_pitch / 2) / $strap_pitch) * $strap_pitch}]

set row_y {}
foreach direction {0 1} {
    lappend row_y [expr {[lindex $band_centre $direction] - $macro_height / 2}]
}
set low [expr {[lindex $row_y 0] < [lindex $row_y 1] ? 0 : 1}]
set high [expr {1 - $low}]
set shortfall [expr {[lindex $row_y $low] + $macro_height + $macro_channel - [lindex $row_y $high]}]
if {$shortfall > 0} {
    lset row_y $low [expr {[lindex $row_y $low] - $shortfall / 2}]
    lset row_y $high [expr {[lindex $row_y $high] + $shortfall / 2}]
}
foreach direction {0 1} {
    set y [lindex $row_y $direction]
    set y [expr {max($stop_y, min($y, $core_top - $macro_height))}]
    lset row_y $direction [snap_down $y $grid]
}

# Each macro then moves a few nanometres east, until the nearest M5 track west
# of its pin edge lies 12 nm from it and none runs over the pins. The router
# reaches every pin on M4 from the channel; a via dropped from an M5 track onto
# a pin pushes its M4 enclosure into the macro's supply bars, which left 2,600
# faults along the pin edges in the first detailed route.
set m5_tracks [[$block findTrackGrid [$tech findLayer M5]] getGridX]
set m5_origin [lindex $m5_tracks 0]
set m5_pitch [expr {[lindex $m5_tracks 1] - [lindex $m5_tracks 0]}]
proc off_track {x} {
    set phase [expr {($x - $::m5_origin) % $::m5_pitch}]
    return [expr {$x + ([dbu 0.012] - $phase + $::m5_pitch) % $::m5_pitch}]
}

dict for {direction macros} $queues {
    set by_name {}
    foreach macro $macros { dict set by_name [$macro getName] $macro }
    set macros [lmap name [lsort -dictionary [dict keys $by_name]] { dict get $by_name $name }]
    set x $row_x
    foreach macro $macros {
        $macro setOrient R0
        $macro setLocation [off_track [dbu $x]] [dbu [lindex $row_y $direction]]
        $macro setPlacementStatus FIRM
        set x [expr {$x + $macro_pitch}]
    }
    puts [format "overflow queue %d: %d macros from x %.2f at y %.2f (band centre %.2f)" \
        $direction [llength $macros] $row_x [lindex $row_y $direction] [lindex $band_centre $direction]]
}

# ROWS AND TAPS
# Rows keep 0.54 um from the side of every block and 1.08 um from its top and
# bottom, which leaves the supply grid room to stop short of the partitions' pin
# edges. The channels between partitions hold no rows, since rows shorter than
# 14 um get no taps; they carry only the straight ring wires.
cut_rows -halo_width_x 0.54 -halo_width_y 1.08 -row_min_width 14.0

# Every row then starts and ends on an M5 strap pair, so that no cell draws
# its current along the 18 nm cell rails to a via further away. A row that
# began 0.26 um past a pair beside u_stop3 left a clock buffer 5 um from its
# first VDD via, the worst drop point of the top (run top-12). The pair's
# straps stand 0.3 and 0.492 um past each 5.4 um step from the core edge,
# 0.12 um wide, so a row starts 4 sites before the step and ends 11 after it.
set core_x [[$block getCoreArea] xMin]
set pair_step [dbu $strap_pitch]
set row_start [dbu 0.216]
set row_end [dbu 0.594]
set trimmed_rows 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set site [$row getSite]
    set site_width [$site getWidth]
    set start [expr {$core_x + $row_start + $pair_step * int(ceil(double([$box xMin] - $core_x - $row_start) / $pair_step))}]
    set end [expr {$core_x + $row_end + $pair_step * int(floor(double([$box xMax] - $core_x - $row_end) / $pair_step))}]
    if {$start == [$box xMin] && $end == [$box xMax]} continue
    set name [$row getName]
    set orient [$row getOrient]
    set y [$box yMin]
    odb::dbRow_destroy $row
    incr trimmed_rows
    if {$end - $start < [dbu 14.0]} continue
    odb::dbRow_create $block $name $site $start $y $orient HORIZONTAL [expr {($end - $start) / $site_width}] $site_width
}
puts "row ends: $trimmed_rows rows moved onto strap pairs"
tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_R \
    -endcap_master TAPCELL_ASAP7_75t_R

# AREA
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [um [$box dx]] * [um [$box dy]]}]
}
puts [format "area: cells %.1f um2 on %.1f um2 of rows (%.1f%%), blocks %.1f um2" \
    $cell_area $row_area [expr {100 * $cell_area / $row_area}] $macro_area]

write_stage
