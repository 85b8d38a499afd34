set sdc_mode shift
source [file join [file dirname [info script]] rri_top.common.sdc]
