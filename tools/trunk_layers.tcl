# Clock trunk layers

# Hold the core clock trunk to M6 and M7, horizontal runs on M6 and
# vertical ones on M7, as the clock plan draws it. The layout tool's own
# command keeps both routers to the range; wrong-way M6 jogs of the trunk's
# wide wires broke the deck's M6 rule where the trunk climbs the west
# channel.
set trunk_nets {}
foreach net [[ord::get_db_block] getNets] {
    if {[string match clock_trunk_* [$net getName]]} {
        lappend trunk_nets [$net getName]
    }
}
if {![llength $trunk_nets]} {
    error "no clock trunk nets found"
}
set_net_routing -layers M6-M7 [get_nets $trunk_nets]
puts "Clock trunk nets held to M6 and M7: [llength $trunk_nets]"

# Keep the ring clock's tree off M6, where its long runs along the north
# channel took the trunk's lane; the 200 MHz clock has the slack for the
# lower layers
set ring_nets {}
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "CLOCK" && [string match *ring_clk* [$net getName]]} {
        lappend ring_nets [$net getName]
    }
}
if {![llength $ring_nets]} {
    error "no ring clock nets found"
}
set_net_routing -layers M2-M5 [get_nets $ring_nets]
puts "Ring clock nets held to M2 to M5: [llength $ring_nets]"
