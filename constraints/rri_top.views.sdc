# Constraints for the top's timing views, which chip integration reads in place
# of its netlist. They are the functional constraints with scan_en left free,
# so that the views carry the arcs from the clock pins to the scan outputs.
# test_mode and mbist_en stay held at their functional values, and the scan
# inputs stay held low: the views have no logic function, so a check at a scan
# input would hold in every mode, also where scan_en deselects it.
set sdc_mode func
source [file join [file dirname [info script]] rri_top.common.sdc]

unset_case_analysis [get_ports scan_en]
if {$partitions_as_blocks} {
    unset_case_analysis [get_pins {u_stop*/scan_out[*]}]
}
set_output_delay {*}$outside(clk) -max 455 [get_ports {scan_out[*]}]
set_output_delay {*}$outside(clk) -min 0 [get_ports {scan_out[*]}]
