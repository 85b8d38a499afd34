source flow/rri_stop/open.tcl

proc um {value} { return [expr {$value / double($::dbu)}] }
proc dbu {value} { return [expr {round($value * $::dbu)}] }
proc snap {value step} { return [expr {floor($value / $step + 1e-9) * $step}] }

set core [$block getCoreArea]
set core_lx [um [$core xMin]]
set core_ly [um [$core yMin]]
set core_ux [um [$core xMax]]
set core_uy [um [$core yMax]]

# BANKS
# Every queue bank owns the macros g_macro[0..4] of one ring lane (g_lane[i]).
set banks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    if {![regexp {g_lane\\?\[(\d+)\\?\]\.u_bank\..*g_macro\\?\[(\d+)\\?\]\.u_sram\.} $name -> lane macro]} {
        error "macro $name belongs to no queue bank"
    }
    dict set banks $lane $macro $inst
}
set lanes_per_direction [expr {[dict size $banks] / 2}]
set macros_per_bank [dict size [dict get $banks 0]]
set master [[dict get $banks 0 0] getMaster]
set macro_width [um [$master getWidth]]
set macro_height [um [$master getHeight]]
puts "banks: [dict size $banks] of $macros_per_bank macros ($macro_width x $macro_height um)"

# COLUMNS
# Each bank is one column of its macros. Slice 0 writes the west half of the
# banks and slice 1 the east half, so the write buses stay under their slice
# ports. Columns stand back to back in pairs, the west one in R0 with its pins
# facing west and the east one mirrored (MY) with its pins facing east, so every
# bank's pins face a channel that holds its pointers, prefetch and BIST mux.
set slice0_lanes [expr {($lanes_per_direction + 1) / 2}]
set columns {}
foreach slice {0 1} {
    for {set lane 0} {$lane < $lanes_per_direction} {incr lane} {
        if {($lane < $slice0_lanes) != ($slice == 0)} continue
        foreach direction {0 1} { lappend columns [expr {$direction * $lanes_per_direction + $lane}] }
    }
}

# The side gaps keep macros off the west and east edges over the whole ring-pin
# span, and the inner gaps are the pin channels. All gaps are equal and must
# leave rows of at least 14 um, because shorter rows beside a macro get no taps.
set minimum_row 14.0
set row_halo 0.54
set pairs [expr {[llength $columns] / 2}]
set gap [expr {($core_ux - $core_lx - [llength $columns] * $macro_width) / ($pairs + 1)}]
if {$gap - 2 * $row_halo < $minimum_row} {
    error [format "macro channels of %.2f um leave rows under %.1f um" $gap $minimum_row]
}

# Each pair is shifted so that no M5 track runs over the pins of either macro.
# The router then reaches every pin on M4 from the channel. A via dropped from
# M5 onto a pin instead pushes its M4 enclosure into the macro's supply bars.
set m5_grid [$block findTrackGrid [$tech findLayer M5]]
set m5_tracks [$m5_grid getGridX]
set m5_origin [um [lindex $m5_tracks 0]]
set m5_pitch [um [expr {[lindex $m5_tracks 1] - [lindex $m5_tracks 0]}]]
set pin_shape [lindex [[$master findMTerm rclk] getMPins] 0]
set pin_width [um [[$pin_shape getBBox] dx]]
proc clear_of_tracks {low high} {
    set first [expr {ceil(($low - $::m5_origin) / $::m5_pitch - 1e-9)}]
    return [expr {$::m5_origin + $first * $::m5_pitch > $high + 1e-9}]
}
set column_x {}
# The first track outside each pin edge lies 12 nm from it. At that distance
# the unrotated pin edges routed without a fault in the first full route.
set track_clearance 0.012
set obstruction_spacing 0.04
proc track_phase {x} { return [expr {fmod($x - $::m5_origin + 100 * $::m5_pitch, $::m5_pitch)}] }
for {set pair 0} {$pair < $pairs} {incr pair} {
    set x [snap [expr {$core_lx + ($pair + 1) * $gap + 2 * $pair * $macro_width}] $m5_pitch]
    while {![clear_of_tracks $x [expr {$x + $pin_width}]] || abs([track_phase $x] - $track_clearance) > 1e-6} {
        set x [expr {$x + 0.004}]
    }

    # The mirrored column stands a few nanometres off its twin, so that the M5
    # tracks beside its pin edge lie exactly as they do beside the twin's. With
    # the columns abutted, the first track outside the mirrored pin edge lay
    # 20 nm from it instead of 12 nm, and the vias that the router dropped from
    # it left several hundred M4 spacing faults along the busy middle channels.
    # The gap must also keep the M1 to M3 obstructions of the twins apart.
    set outside [track_phase $x]
    set east_edge [expr {$x + 2 * $macro_width}]
    set offset [expr {fmod($m5_pitch - $outside - [track_phase $east_edge] + 2 * $m5_pitch, $m5_pitch)}]
    set offset [expr {round($offset * 1000) / 1000.0}]
    if {$offset > 0 && $offset < $obstruction_spacing} { set offset [expr {$offset + $m5_pitch}] }
    lappend column_x [list $x R0] [list [expr {$x + $macro_width + $offset}] MY]
}

# TIERS
# The macros of a bank are stacked in tiers, one tier for each 64-bit slice of
# the reply. A lane band lies between every two tiers and keeps M2 and M4 free
# across the full width, so that the ring bits of each slice cross the macro
# columns beside their own tier. The outer tiers sit flush with the south and
# north core edges. Rows in a band run the full width, so a band needs only a
# few rows for its cells, not the 14 um of a channel.
set tiers $macros_per_bank
set minimum_band 8.0
set band [snap [expr {($core_uy - $core_ly - $tiers * $macro_height) / ($tiers - 1)}] 0.048]
if {$band < $minimum_band} { error [format "lane bands of %.2f um are under %.1f um" $band $minimum_band] }
set tier_y {}
set stack_edges {}
for {set tier 0} {$tier < $tiers} {incr tier} {
    if {$tier == $tiers - 1} {
        set y [expr {$core_uy - $macro_height}]
    } else {
        set y [expr {$core_ly + $tier * ($macro_height + $band)}]
    }
    lappend tier_y $y
    lappend stack_edges [list $y [expr {$y + $macro_height}]]
}
set bands [expr {$tiers - 1}]
set stack_sizes [lrepeat $tiers 1]
puts [format "layout: %d columns in %d pairs, gaps %.2f um, %d lane bands of %.2f um, stacks %s" \
    [llength $columns] $pairs $gap $bands $band $stack_sizes]

# PLACEMENT
# Macro g_macro[k] of every bank sits in tier k counted from the north.
foreach lane $columns {x_orient} $column_x {
    lassign $x_orient x orient
    for {set macro 0} {$macro < $macros_per_bank} {incr macro} {
        set inst [dict get $banks $lane $macro]
        set y [lindex $tier_y [expr {$tiers - 1 - $macro}]]
        $inst setOrient $orient
        $inst setLocation [dbu $x] [dbu $y]
        $inst setPlacementStatus FIRM
    }
}

# CHANNEL MOUTHS
# Soft blockages at both ends of every channel beside a stack, where the pin
# wires of the channel turn into the band, keep the placer from packing cells
# there.
set mouth_depth 2.7
set gap_edges [list [list $core_lx [lindex $column_x 0 0]]]
for {set pair 1} {$pair < $pairs} {incr pair} {
    set west [expr {[lindex $column_x [expr {2 * $pair - 1}] 0] + $macro_width}]
    lappend gap_edges [list $west [lindex $column_x [expr {2 * $pair}] 0]]
}
lappend gap_edges [list [expr {[lindex $column_x end 0] + $macro_width}] $core_ux]
foreach edges $stack_edges {
    lassign $edges bottom top
    foreach gap_x $gap_edges {
        lassign $gap_x west east
        foreach {low high} [list $bottom [expr {$bottom + $mouth_depth}] [expr {$top - $mouth_depth}] $top] {
            if {$low <= $core_ly + 1e-6 || $high >= $core_uy - 1e-6} continue
            set blockage [odb::dbBlockage_create $block [dbu $west] [dbu $low] [dbu $east] [dbu $high]]
            $blockage setSoft
        }
    }
}

# TAPS
tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_R \
    -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $row_halo \
    -halo_width_y $row_halo

write_stage
