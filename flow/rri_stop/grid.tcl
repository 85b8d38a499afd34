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
define_pdn_grid -name core -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# MACROS
define_pdn_grid -name macros -macro -cells fakeregfile_128x64 -orient {R0 MY} -halo {0.54 0.54}
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

write_stage
