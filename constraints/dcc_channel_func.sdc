# Channel partition, func mode

set dcc_mode func
source [file join [file dirname [info script]] dcc_channel.sdc]
