# dpd_top scan shift mode
set ::dpd_top_mode shift
source [file join [file dirname [info script]] dpd_top.sdc]
