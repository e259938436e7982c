# expect: pin hbm2_rx_valid not on the die edge
# Move one HBM pin off the south edge into the channel
/^    - hbm2_rx_valid + NET hbm2_rx_valid /,/FIXED/s/+ FIXED ( \([0-9]*\) [0-9]* ) N ;/+ FIXED ( \1 6000 ) N ;/
