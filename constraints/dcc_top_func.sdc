# Top level, func mode

set dcc_mode func
source [file join [file dirname [info script]] dcc_top.sdc]
