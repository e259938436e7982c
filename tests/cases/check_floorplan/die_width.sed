# expect: die width 100.000 um, not 94.608
# Widen the die past the partition pitch of the top
s/^DIEAREA ( 0 0 ) ( 94608 /DIEAREA ( 0 0 ) ( 100000 /
