set mode bist
set test_mode 0
set scan_en 0
set mbist_en 1
source constraints/rri_stop.common.sdc
