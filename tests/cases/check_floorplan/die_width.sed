# expect: die width 80.000 um, not 72.000
# Widen the die past the partition pitch of the top
s/^DIEAREA ( 0 0 ) ( 72000 /DIEAREA ( 0 0 ) ( 80000 /
