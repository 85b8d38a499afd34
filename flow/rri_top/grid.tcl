source flow/rri_top/open.tcl

set stops [stop_instances]
set die [$block getDieArea]
set die_width [um [$die xMax]]
set die_height [um [$die yMax]]
set core [$block getCoreArea]
set core_x [um [$core xMin]]
set core_y [um [$core yMin]]
set north_strip_bottom [um [[[lindex $stops 0] getBBox] yMax]]
set north_strip_centre [expr {($north_strip_bottom + [um [$core yMax]]) / 2}]

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# BUMPS
# The package feeds the block from one array of bumps at 50 um with the rails
# alternating, so each rail's bumps form a checkerboard 70.7 um apart. The array
# is centred east to west and has a row over the north strip, which holds the
# top's densest logic. The bump list goes to the reports for the sign-off sources.
set bump_pitch 50.0
set columns [expr {int(floor(($die_width - 20.0) / $bump_pitch)) + 1}]
set bump_x0 [expr {($die_width - ($columns - 1) * $bump_pitch) / 2}]
set rows [expr {int(floor(($north_strip_centre - 10.0) / $bump_pitch)) + 1}]
set bump_y0 [expr {$north_strip_centre - ($rows - 1) * $bump_pitch}]
set bumps [open $::env(REPORT_DIR)/bumps.txt w]
puts $bumps "net x_um y_um"
for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        set net [expr {($row + $column) % 2 ? "VSS" : "VDD"}]
        puts $bumps [format "%s %.2f %.2f" $net [expr {$bump_x0 + $column * $bump_pitch}] [expr {$bump_y0 + $row * $bump_pitch}]]
    }
}
close $bumps
puts [format "bumps: %d x %d at %.0f um, first at (%.2f, %.2f)" $columns $rows $bump_pitch $bump_x0 $bump_y0]

# CORE GRID
# M8 and M9 carry only supply. Their straps are 1.6 um wide, in VDD and VSS
# pairs at a pitch of 5.2 um (1.0 um apart, the deck's spacing for wide metal),
# centred 1.3 um either side of each bump's column and row, so that every 16 um
# bump pad lies over three straps of its net on each layer. With 1.2 um straps
# in pairs at 10 um, the drop read 2.5% (run top-06); the mesh's resistance per
# square is then a third of that. M8 stays under the 1.805 um width at which
# the deck wants two cuts in every via to it, since the stacks from M5 keep to
# one row. M5 straps join the cell rails to M8; over the partitions their
# blockages leave M5 to the partitions.
set pair_pitch 5.2
set strap_width 1.6
set pair_spacing 1.0
set pair_offset [expr {($strap_width + $pair_spacing) / 2 + $strap_width / 2}]
set m9_offset [expr {fmod($bump_x0 - $core_x - $pair_offset, $pair_pitch) + $pair_pitch}]
set m8_offset [expr {fmod($bump_y0 - $core_y - $pair_offset, $pair_pitch) + $pair_pitch}]

define_pdn_grid -name top -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M8 -width $strap_width -spacing $pair_spacing -pitch $pair_pitch \
    -offset $m8_offset -starts_with POWER
add_pdn_stripe -grid top -layer M9 -width $strap_width -spacing $pair_spacing -pitch $pair_pitch \
    -offset $m9_offset -starts_with POWER
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
# pdngen's default V5 to V7 cuts stand closer than the deck's V6.S rules allow.
# The stacks are kept to one row of cuts: a full stack under a 1.2 um M8 strap
# closes 19 M6 tracks every 5.4 um, and over the overflow macros M6 is the only
# layer left for the 2,560 D2D wires, so the global router ran short there.
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch {0.34 0.08} -max_rows 1
# The default M8 to M9 cuts stand closer than the deck allows.
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# PARTITIONS
# M7 straps cross the partitions' M6 supply pins and the M8 straps above, so
# every partition pin has vias up to the mesh. M7 carries no top signal over a
# partition, since nothing of the top crosses one, so its straps cover it at the
# widest width that the deck allows on M7 (0.544 um) in pairs at 1.536 um, on
# the M7 tracks. The drop analysis of sign-off feeds a partition's whole current
# into the midpoint of each of its supply pins; with a strap of each net within
# 0.8 um of any point, the 0.16 um pins carry that current at most that far.
# With pairs at 10 um, the drop at the partitions read 4.85% (run top-06).
# Halos keep the core's M5 straps, and the M6 landings of their vias, off the
# partitions' pin edges: over each channel, where the ring wires cross on M4 and
# M6, and a row halo along the west and north edges. P3 faces the egress rows.
set channel [um [expr {[[[lindex $stops 1] getBBox] xMin] - [[[lindex $stops 0] getBBox] xMax]}]]
foreach stop $stops {
    set east [expr {$stop eq [lindex $stops end] ? 0.54 : $channel}]
    define_pdn_grid -name [$stop getName] -macro -instances [$stop getName] -voltage_domains CORE \
        -halo [list 0.54 0 $east 1.08]
    add_pdn_stripe -grid [$stop getName] -layer M7 -width 0.544 -spacing 0.224 -pitch 1.536 -offset 0.3 \
        -starts_with POWER
    # The default M6 to M7 cuts stand 34 nm apart, under the deck's 45 nm.
    add_pdn_connect -grid [$stop getName] -layers {M6 M7} -cut_pitch {0.34 0.08}
    add_pdn_connect -grid [$stop getName] -layers {M7 M8} -cut_pitch {0.34 0.08}
}

# OVERFLOW MACROS
# The macros' supply pins are M4 rails; the core's M5 straps cross them.
define_pdn_grid -name macros -macro -cells fakeregfile_128x64 -voltage_domains CORE -halo {0.54 0.27}
add_pdn_connect -grid macros -layers {M4 M5}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_stage
