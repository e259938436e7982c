# Small partition, func mode, by the mean

set dcc_mode func
source [file join [file dirname [info script]] channel_mean.sdc]
