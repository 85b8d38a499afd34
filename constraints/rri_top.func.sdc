set sdc_mode func
source [file join [file dirname [info script]] rri_top.common.sdc]
