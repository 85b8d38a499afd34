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
# The partition's share of the drop is 0.6% of the supply, 3.8 mV at SS, from
# the M6 pins to the cells, at 75 mW (about 3.5 uA/um2 at 0.7 V, macros at
# 1.0 mW alike). The M6 pins feed the M5 straps every 10.8 um, and a 0.12 um
# M5 strap (3.9 ohm/um) that collects 18.8 uA/um over 5.4 um of width drops
# about 1.1 mV between two M6 straps. A macro served by a single M5 strap of
# its net drops about 2.3 mV, and the rails between M5 straps 0.2 mV. The M6
# straps carry no drop of the partition's own, so they are kept at 0.16 um,
# the narrowest width the via rules take, which leaves the ring buses on M6
# about 90 more tracks than 0.288 um straps did.
define_pdn_grid -name core -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.16 -spacing 0.096 -pitch 10.8 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# MACROS
define_pdn_grid -name macros -macro -cells fakeregfile_128x64 -orient {R0 MY} -halo {0.54 0.54}
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

write_stage
