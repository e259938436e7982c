# Flat additions to the top constraints

# Read after a mode file of the top when the top is timed with the
# partitions' netlists in place of their views. The partitions' own
# exceptions then apply inside them: the crossings between the two clocks,
# which the partitions bound in their constraints, get the same bound here.
# The top's own logic has no such crossing, so the bound applies to the
# partitions' paths alone.

# Crossings between core_clk and ring_clk
# The clocks are asynchronous and every crossing passes a synchronizer or a
# request and acknowledge handshake. Bound each crossing by the shorter
# period (943 ps), which keeps the synchronizer's settling time and the
# handshake's data skew below one core cycle, without clock latency.
set_max_delay 943 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_max_delay 943 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
# No hold relation exists between asynchronous clocks.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
