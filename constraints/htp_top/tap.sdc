set htp_mode tap
source [file join [file dirname [info script]] htp_top.sdc]
