set mode shift
set test_mode 1
set scan_en 1
set mbist_en 0
source constraints/rri_stop.common.sdc
