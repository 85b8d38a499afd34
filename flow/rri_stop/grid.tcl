source flow/rri_stop/open.tcl

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# CORE GRID
# M6 straps become the partition's supply pins, where the top's M7 lands. The M5
# pitch is under the macro width, so straps of both nets cross every macro and
# land on its M4 supply bars in R0 and MY alike.
#
# The partition's share of the drop is 0.6% of the supply, 4.2 mV at the
# typical corner where sign-off measures it. Sign-off feeds each net over its
# M6 pins, so the drop lies in the M5 straps, the vias below M6 and the rails.
# The functional workload draws about 69 mW (29 mW in cells, 40 macros at
# 1.0 mW), and a macro alone draws 1.4 mA through the one or two M5 straps of
# each net that cross it. With M6 pairs every 10.8 um and 0.12 um M5 straps the
# drop was 9.9 mV, worst in the top 10 um of the core, which no M6 strap
# crossed, and 5 to 6 mV at the busiest M5 to M6 crossings elsewhere. The M6
# pairs now stand every 5.4 um, offset so that the outermost lie 2.6 um from
# the core edges, which halves both the M5 span and the current of each V5 via
# array, and the M5 straps are 0.216 um wide (the width table allows 0.12 and
# 0.216 um), which nearly doubles the cuts of each array and nearly halves the
# strap's resistance. The straps take about 10% of the M5 and M6 tracks, and
# the ring pins keep two-track places.
define_pdn_grid -name core -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.216 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.16 -spacing 0.096 -pitch 5.4 -offset 2.5
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# MACROS
define_pdn_grid -name macros -macro -cells fakeregfile_128x64 -orient {R0 MY} -halo {0.54 0.54}
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

write_stage
