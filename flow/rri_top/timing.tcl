source flow/rri_top/open.tcl

# One mode at the slow corner, on the wires of the placement.
set_wire_rc -clock -layer M5
estimate_parasitics -placement

set report $::env(REPORT)
set channel [open $report w]
puts $channel "mode $::env(MODE), slow corner, placed wires, ideal clocks"
close $channel
report_clock_properties >> $report
report_worst_slack -max -digits 1 >> $report
report_tns -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
check_setup -verbose >> $report
report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} -digits 1 >> $report
report_checks -path_delay min -group_path_count 5 -digits 1 >> $report
