set sdc_mode flow
source [file join [file dirname [info script]] rri_top.common.sdc]
