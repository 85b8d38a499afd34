set mode func
set test_mode 0
set scan_en 0
set mbist_en 0
source constraints/rri_stop.common.sdc
