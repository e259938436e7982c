# Core clock trunk

# The core clock enters at the middle of the west edge, climbs the west
# channel to the north channel, and runs east to a balanced binary tree
# whose four last nodes stand over partitions 1, 3, 5 and 7, each between
# the clock pins of its pair of partitions, which it drives. The nodes
# also feed flop taps in the stations' channels, from which the tree
# builder reaches the top's flops nearest to them. The flop taps are
# delayed after the trees are built, to match the partitions' own latency.
# The trunk repeats BUFx12f SLVT every 150 um at most, the spacing that
# gave the least delay per micron within the slew limit at SS
# (runs/clock_budget.rst), on wide, double-spaced wires.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set trunk_master [$db findMaster BUFx12f_ASAP7_75t_SL]
set longest 150.0

proc microns {value} {
    upvar dbu dbu
    expr {$value / double($dbu)}
}

# Partitions west to east, with the x of each one's core_clk pin
set partitions {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "dcc_channel"} {
        regexp {(\d+)$} [$inst getName] -> index
        lappend partitions [list $index $inst]
    }
}
set partitions [lmap pair [lsort -integer -index 0 $partitions] {lindex $pair 1}]
set pin_x {}
foreach inst $partitions {
    set box [[$inst findITerm core_clk] getBBox]
    lappend pin_x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
}

# Trunk height: the middle of the open strip along the north edge
set trunk_y [expr {[microns [$die yMax]] - 2.16}]
set west_x [expr {$::env(CHANNEL_WIDTH) / 2.0}]
set entry_y [expr {[microns [$die yMax]] / 2.0}]

# Node places: each node halfway between its two children
set taps {}
for {set k 0} {$k < 4} {incr k} {
    lappend taps [expr {([lindex $pin_x [expr {2 * $k}]] + [lindex $pin_x [expr {2 * $k + 1}]]) / 2.0}]
}
set halves [list [expr {([lindex $taps 0] + [lindex $taps 1]) / 2.0}] \
    [expr {([lindex $taps 2] + [lindex $taps 3]) / 2.0}]]
set root_x [expr {([lindex $halves 0] + [lindex $halves 1]) / 2.0}]

# One buffer of the trunk, driving a new net
proc trunk_buffer {name x y input_net} {
    upvar block block trunk_master trunk_master dbu dbu
    set inst [odb::dbInst_create $block $trunk_master clock_trunk_$name]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input_net
    set net [odb::dbNet_create $block clock_trunk_${name}_out]
    $net setSigType CLOCK
    [$inst findITerm Y] connect $net
    lappend ::trunk_nets [$net getName]
    lappend ::trunk_insts [$inst getName]
    return $net
}

# A straight run of repeaters from one point to another, the given number
# of them equally spaced, then the buffer at the far end
proc trunk_run {name from to count input_net} {
    upvar block block trunk_master trunk_master dbu dbu
    lassign $from x1 y1
    lassign $to x2 y2
    set net $input_net
    for {set i 1} {$i <= $count} {incr i} {
        set share [expr {double($i) / ($count + 1)}]
        set net [trunk_buffer ${name}_repeater$i [expr {$x1 + $share * ($x2 - $x1)}] \
            [expr {$y1 + $share * ($y2 - $y1)}] $net]
    }
    trunk_buffer $name $x2 $y2 $net
}

# Repeaters that a run of this length needs
proc repeaters {length} {
    upvar longest longest
    expr {max(0, int(ceil($length / $longest)) - 1)}
}

# Split and size the clock gates, whose copies then hang on the flop taps
source $::env(CLOCK_GATE_TCL)

# Take every sink off the port's net
set port_net [[$block findBTerm core_clk] getNet]
set sinks [$port_net getITerms]
foreach iterm $sinks {
    $iterm disconnect
}
set ::trunk_nets {}
set ::trunk_insts {}

# Entry, climb and run east to the root. The climb takes no repeater up
# to 160 um, which keeps its far slew within 56 ps at SS (50.3 ps at 150
# um and 62.3 ps at 175 um on double-width M7, scripts/clock_wire_delay.tcl),
# since a repeater there adds a stage's delay to every sink.
set net [trunk_buffer entry $west_x $entry_y $port_net]
set climb [expr {$trunk_y - $entry_y}]
set climb_repeaters [expr {$climb <= 160.0 ? 0 : [repeaters $climb]}]
set net [trunk_run corner [list $west_x $entry_y] [list $west_x $trunk_y] $climb_repeaters $net]
set net [trunk_run root [list $west_x $trunk_y] [list $root_x $trunk_y] \
    [repeaters [expr {$root_x - $west_x}]] $net]

# Two halves and four last nodes, with equal repeater counts on each level
set root_net $net
set count [repeaters [expr {max($root_x - [lindex $halves 0], [lindex $halves 1] - $root_x)}]]
set half_nets {}
foreach side {0 1} {
    lappend half_nets [trunk_run half$side [list $root_x $trunk_y] [list [lindex $halves $side] $trunk_y] $count $root_net]
}
set count [repeaters [expr {max(abs([lindex $taps 0] - [lindex $halves 0]), abs([lindex $taps 2] - [lindex $halves 1]))}]]
set tap_nets {}
for {set k 0} {$k < 4} {incr k} {
    set parent [lindex $half_nets [expr {$k / 2}]]
    set from [list [lindex $halves [expr {$k / 2}]] $trunk_y]
    set net [trunk_run tap$k $from [list [lindex $taps $k] $trunk_y] $count $parent]
    lappend tap_nets $net
}

# Flop taps: two in each station's channel, a quarter of the chain pins'
# height above and below their middle, and two in the east channel over
# the gearbox. Each pair hangs on a buffer at the middle, fed from the node
# over its pair of partitions by a run along the north channel and down the
# channel. Each tap also names the partitions whose clock arrival its flops
# are matched to after the trees are built: those on either side of its
# channel.
set chain_low ""
set chain_high ""
foreach iterm [[lindex $partitions 0] getITerms] {
    if {[string match chain_* [[$iterm getMTerm] getName]]} {
        set box [$iterm getBBox]
        set chain_low [expr {$chain_low eq "" ? [$box yMin] : min($chain_low, [$box yMin])}]
        set chain_high [expr {$chain_high eq "" ? [$box yMax] : max($chain_high, [$box yMax])}]
    }
}
set chain_middle [microns [expr {($chain_low + $chain_high) / 2}]]
set quarter [microns [expr {($chain_high - $chain_low) / 4}]]
set die_right [microns [$die xMax]]
set tap_places {}
set ::flop_tap_partitions {}
for {set c 0} {$c < 8} {incr c} {
    set west [microns [[[lindex $partitions $c] getBBox] xMax]]
    set east [expr {$c < 7 ? [microns [[[lindex $partitions [expr {$c + 1}]] getBBox] xMin]] : $die_right}]
    set x [expr {($west + $east) / 2.0}]
    set k [expr {$c / 2}]
    set node_x [lindex $taps $k]
    set source [lindex $tap_nets $k]
    if {abs($x - $node_x) > 1.0} {
        set source [trunk_run across$c [list $node_x $trunk_y] [list $x $trunk_y] \
            [repeaters [expr {abs($x - $node_x)}]] $source]
    }
    set source [trunk_run down$c [list $x $trunk_y] [list $x $chain_middle] \
        [repeaters [expr {$trunk_y - $chain_middle}]] $source]
    foreach side {1 -1} {
        lappend tap_places [list $x [expr {$chain_middle + $side * $quarter}] $source]
        lappend ::flop_tap_partitions [expr {$c < 7 ? [list $c [expr {$c + 1}]] : 7}]
    }
}

set flop_nets {}
set j 0
foreach place $tap_places {
    lassign $place x y source
    set inst [odb::dbInst_create $block $trunk_master clock_flops_$j]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $source
    set net [odb::dbNet_create $block clock_flops_${j}_out]
    $net setSigType CLOCK
    [$inst findITerm Y] connect $net
    lappend flop_nets $net
    incr j
}

# Hang the partitions on their node and every other sink on the flop tap
# nearest to it
foreach iterm $sinks {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq "dcc_channel"} {
        regexp {(\d+)$} [$inst getName] -> index
        $iterm connect [lindex $tap_nets [expr {$index / 2}]]
        continue
    }
    lassign [$inst getLocation] x y
    set x [microns $x]
    set y [microns $y]
    set nearest 0
    set distance 1e9
    for {set j 0} {$j < [llength $tap_places]} {incr j} {
        lassign [lindex $tap_places $j] tap_x tap_y
        if {abs($x - $tap_x) + abs($y - $tap_y) < $distance} {
            set distance [expr {abs($x - $tap_x) + abs($y - $tap_y)}]
            set nearest $j
        }
    }
    $iterm connect [lindex $flop_nets $nearest]
}
for {set j 0} {$j < [llength $flop_nets]} {incr j} {
    puts [format "Clock flop tap %d: %d sinks" $j [expr {[llength [[lindex $flop_nets $j] getITerms]] - 1}]]
}
puts [format "Clock trunk: %d buffers, root at x %.3f" [llength $::trunk_insts] $root_x]

# Keep the trunk as built, on wide, double-spaced M6 and M7. The deck
# allows widths of 0.032, 0.16 um and wider steps on both, so double width
# is no legal wire there; 0.16 um has a fifth of the resistance.
create_ndr -name clock_trunk -width {M6:M7 0.16} -spacing {M6:M7 0.064}
foreach name $::trunk_nets {
    assign_ndr -ndr clock_trunk -net $name
}
foreach name [concat $::trunk_insts $::trunk_nets] {
    set_dont_touch $name
}

# Trees below the taps and on the ring clock; each clock gate drives its
# flops directly
set tree_nets [lmap net $flop_nets {$net getName}]
lappend tree_nets [[[$block findBTerm ring_clk] getNet] getName]
set ::env(CTS_ARGS) [list -clk_nets $tree_nets -buf_list $::env(CTS_BUF_LIST) -sink_clustering_enable \
    -repair_clock_nets]
puts "Clock trees on [llength $tree_nets] nets"
