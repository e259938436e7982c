# expect: pin axi3_arvalid at x 316.000
# Move one AXI pin off the track of the partition pin below it
/^    - axi3_arvalid + NET axi3_arvalid /,/FIXED/s/+ FIXED ( [0-9]* \([0-9]*\) ) N ;/+ FIXED ( 316000 \1 ) N ;/
