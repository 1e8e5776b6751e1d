set htp_mode mbist
source [file join [file dirname [info script]] htp_way.sdc]
