# Constraints for the partition's timing views, which the top reads in place of
# its netlist. They are the functional constraints with scan_en left free, so
# that the views carry the arcs from the clock pins to the scan outputs, and
# the top times its scan_out ports from them. test_mode and mbist_en stay held,
# as every mode of the top holds them at the port. The scan inputs stay held
# low: the views have no logic function, so a check at a scan input would hold
# in every mode of the top, also where scan_en deselects it; the chains' entry
# into each partition is timed by flat timing in shift instead.
set mode func
set test_mode 0
set scan_en 0
set mbist_en 0
source constraints/rri_stop.common.sdc

unset_case_analysis [get_ports scan_en]
set_output_delay {*}$clk_reference -max $ring_outside [get_ports {scan_out[*]}]
set_output_delay {*}$clk_reference -min 0 [get_ports {scan_out[*]}]
