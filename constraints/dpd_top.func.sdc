# dpd_top functional mode
set ::dpd_top_mode func
source [file join [file dirname [info script]] dpd_top.sdc]
