set htp_mode flow
source [file join [file dirname [info script]] htp_top.sdc]
