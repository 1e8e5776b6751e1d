set htp_mode views
source [file join [file dirname [info script]] htp_way.sdc]
