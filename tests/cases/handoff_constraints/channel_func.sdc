# Small partition, func mode

set dcc_mode func
source [file join [file dirname [info script]] channel.sdc]
