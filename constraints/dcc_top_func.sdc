# Top level, func mode

set dcc_mode func
source [file join [file dirname [info script]] dcc_top.sdc]

# Scan inputs capture only while scan_en is high. The case analysis above
# holds it low, but the timer keeps the scan flops' SI checks, which then
# time the chain hops across the block (lockup latch to the next flop) as
# one-cycle paths. The equivalence check proves the layout equal to the
# RTL with scan_en held low, so no SI path carries data in this mode.
set_false_path -to [get_pins -hierarchical */SI]
