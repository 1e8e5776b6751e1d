set htp_mode shift
source [file join [file dirname [info script]] htp_way.sdc]
