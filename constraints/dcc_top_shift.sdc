# Top level, shift mode

set dcc_mode shift
source [file join [file dirname [info script]] dcc_top.sdc]
