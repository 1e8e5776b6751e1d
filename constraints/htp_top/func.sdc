set htp_mode func
source [file join [file dirname [info script]] htp_top.sdc]
