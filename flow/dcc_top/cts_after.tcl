# Clock arrivals after the tree, then timing repair

set block [ord::get_db_block]

# Time the tree as built
set ::clock_tree_built 1
source $::env(DCC_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Whether a clock net reaches a clock gate, which a delay ahead of its
# driver would move too
proc drives_gate {net} {
    foreach iterm [$net getITerms] {
        if {[string match ICG* [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
            return 1
        }
    }
    return 0
}

# Group of a top core flop: the flop tap that feeds it, and the clock gate
# nearest upstream of its clock pin, or for a flop behind no gate the
# buffer that drives its clock pin
proc clock_group {block pin} {
    set gate ""
    set net [[$block findITerm [get_full_name $pin]] getNet]
    while {$net ne "NULL"} {
        if {[regexp {^clock_flops_(\d+)_out$} [$net getName] -> j]} {
            return [list $j $gate]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        if {[string match ICG* [[$driver getMaster] getName]]} {
            if {$gate eq "" || [string match BUF* [[[$block findInst $gate] getMaster] getName]]} {
                set gate [$driver getName]
            }
            set net [[$driver findITerm CLK] getNet]
        } else {
            if {$gate eq "" && ![string match clock_* [$driver getName]] && ![drives_gate $net]} {
                set gate [$driver getName]
            }
            set net [[$driver findITerm A] getNet]
        }
    }
    return ""
}

# Mean slow-corner arrival of each group's flops
proc group_means {block} {
    set sums [dict create]
    set counts [dict create]
    foreach pin [all_registers -clock core_clk -clock_pins] {
        if {[string match u_ch* [get_full_name $pin]]} {
            continue
        }
        set group [clock_group $block $pin]
        if {$group eq ""} {
            continue
        }
        dict incr counts $group
        if {![dict exists $sums $group]} {
            dict set sums $group 0.0
        }
        dict set sums $group [expr {[dict get $sums $group] + [get_property $pin arrival_max_rise]}]
    }
    set means [dict create]
    dict for {group sum} $sums {
        dict set means $group [expr {$sum / [dict get $counts $group]}]
    }
    return $means
}

# Aim of a flop tap: the mean arrival at the clock pins of the partitions
# beside its channel plus the partitions' own clock latency
proc tap_aim {j} {
    set arrivals {}
    foreach k [lindex $::flop_tap_partitions $j] {
        lappend arrivals [get_property [get_pins u_ch$k/core_clk] arrival_max_rise]
    }
    expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] + $::env(CHANNEL_CLOCK_LATENCY)}
}
set tap_count [llength $::flop_tap_partitions]

# Delay buffers ahead of a pin: set the chain in front of it to a count
proc chain_length {key} {
    if {[dict exists $::chains $key]} {
        return [llength [dict get $::chains $key]]
    }
    return 0
}
set delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_SL]
set ::chains [dict create]
set ::delay_count 0
proc set_chain {block pin_iterm key count master} {
    if {![dict exists $::chains $key]} {
        dict set ::chains $key {}
    }
    set chain [dict get $::chains $key]
    while {[llength $chain] < $count} {
        set source [$pin_iterm getNet]
        set name clock_delay_[incr ::delay_count]
        set buffer [odb::dbInst_create $block $master $name]
        $buffer setLocation {*}[[$pin_iterm getInst] getLocation]
        $buffer setPlacementStatus PLACED
        # A flop tap hangs on a trunk net, which is kept from the repairs
        set kept [$source isDoNotTouch]
        $source setDoNotTouch 0
        [$buffer findITerm A] connect $source
        set net [odb::dbNet_create $block ${name}_out]
        [$buffer findITerm Y] connect $net
        $pin_iterm disconnect
        $pin_iterm connect $net
        $source setDoNotTouch $kept
        lappend chain $name
    }
    while {[llength $chain] > $count} {
        set buffer [$block findInst [lindex $chain end]]
        set source [[$buffer findITerm A] getNet]
        set net [[$buffer findITerm Y] getNet]
        set kept [$source isDoNotTouch]
        $source setDoNotTouch 0
        $pin_iterm disconnect
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $net
        $pin_iterm connect $source
        $source setDoNotTouch $kept
        set chain [lrange $chain 0 end-1]
    }
    dict set ::chains $key $chain
}

# Match the top's flops to the partitions' flops in two steps, each over
# rounds that keep the best count. First, the chain ahead of each flop tap
# brings the latest group behind it to the tap's aim. Then each clock gate,
# and each buffer that clocks flops behind no gate, whose flops still come
# early gets a chain of its own ahead of its clock pin. The tree builder
# does not balance the branches behind the gates against the rest, which
# left the flops of one station 130 ps apart at FF.
for {set k 0} {$k < 4} {incr k} {
    unset_dont_touch clock_trunk_tap${k}_out
    unset_dont_touch clock_trunk_south${k}_out
}

# Give the flops behind a buffer that also clocks gates a buffer of their
# own, so that they can be delayed without moving the gates
set split 0
foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]] || [string match clock_* [$inst getName]]} {
        continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || ![drives_gate $net]} {
        continue
    }
    set flop_pins {}
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$master isSequential] && ![string match ICG* [$master getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
            lappend flop_pins [$iterm getName]
        }
    }
    if {[llength $flop_pins]} {
        insert_buffer -load_pins $flop_pins -buffer_cell BUFx4_ASAP7_75t_SL -buffer_name leaf_split -net_name leaf_split_net
        incr split
    }
}
puts "Clock leaves split from gates: $split"
estimate_parasitics -placement

# One round of matching: move each chain by its miss over the delay that
# one buffer of that chain was seen to add, and keep each chain's best
# count; the last round sets the best counts. Pins maps a key to the pin
# that its chain feeds.
set ::slopes [dict create]
set ::best [dict create]
set ::last [dict create]
proc match_round {block misses pins final master} {
    dict for {key miss} $misses {
        set count [chain_length $key]
        if {[dict exists $::last $key]} {
            lassign [dict get $::last $key] last_count last_miss
            if {$count != $last_count && abs($last_miss - $miss) > 1.0} {
                dict set ::slopes $key [expr {max(5.0, ($last_miss - $miss) / ($count - $last_count))}]
            }
        }
        dict set ::last $key [list $count $miss]
        if {![dict exists $::best $key] || abs($miss) < [lindex [dict get $::best $key] 0]} {
            dict set ::best $key [list [expr {abs($miss)}] $count]
        }
        set slope [expr {[dict exists $::slopes $key] ? [dict get $::slopes $key] : 15.0}]
        set count [expr {max(0, $count + int(round($miss / $slope)))}]
        if {$final} {
            set count [lindex [dict get $::best $key] 1]
        }
        set_chain $block [dict get $pins $key] $key $count $master
    }
    global_connect
    estimate_parasitics -placement
}

# Step one: the flop taps, by their latest group
set pins [dict create]
for {set j 0} {$j < $tap_count} {incr j} {
    dict set pins tap$j [[$block findInst clock_flops_$j] findITerm A]
}
for {set round 1} {$round <= 4} {incr round} {
    set means [group_means $block]
    set misses [dict create]
    for {set j 0} {$j < $tap_count} {incr j} {
        set latest ""
        dict for {group mean} $means {
            if {[lindex $group 0] == $j} {
                set latest [expr {$latest eq "" ? $mean : max($latest, $mean)}]
            }
        }
        if {$latest eq ""} {
            puts "Flop tap $j: no flops"
            continue
        }
        dict set misses tap$j [expr {[tap_aim $j] - $latest}]
        puts [format "Flop tap %d round %d: latest group at %.1f ps, aim %.1f ps, %d delay buffers" \
            $j $round $latest [tap_aim $j] [chain_length tap$j]]
    }
    match_round $block $misses $pins [expr {$round == 4}] $delay_master
}

# Step two: each clock gate and each leaf of flops behind no gate
set pins [dict create]
for {set round 1} {$round <= 5} {incr round} {
    set means [group_means $block]
    set misses [dict create]
    dict for {group mean} $means {
        lassign $group j gate
        if {$gate eq ""} {
            continue
        }
        dict set misses $gate [expr {[tap_aim $j] - $mean}]
        if {![dict exists $pins $gate]} {
            set gate_inst [$block findInst $gate]
            set clock_input [$gate_inst findITerm CLK]
            if {$clock_input eq "NULL"} {
                set clock_input [$gate_inst findITerm A]
            }
            dict set pins $gate $clock_input
        }
    }
    match_round $block $misses $pins [expr {$round == 5}] $delay_master
}
dict for {key chain} $::chains {
    foreach name $chain {
        set_dont_touch $name
    }
}
for {set k 0} {$k < 4} {incr k} {
    set_dont_touch clock_trunk_tap${k}_out
}
for {set j 0} {$j < $tap_count} {incr j} {
    set_dont_touch clock_flops_$j
}

# Arrivals as built
set pins {}
for {set k 0} {$k < 8} {incr k} {
    lappend pins [get_property [get_pins u_ch$k/core_clk] arrival_max_rise]
}
puts [format "Partition clock pins: %.1f to %.1f ps" [tcl::mathfunc::min {*}$pins] [tcl::mathfunc::max {*}$pins]]
set means [group_means $block]
set low 1e9
set high -1e9
dict for {group mean} $means {
    set low [expr {min($low, $mean - [tap_aim [lindex $group 0]])}]
    set high [expr {max($high, $mean - [tap_aim [lindex $group 0]])}]
}
puts [format "Clock groups of the top: %d, %d delay buffers, group means %.1f to %+.1f ps from their aim" \
    [dict size $means] $::delay_count $low $high]
for {set j 0} {$j < $tap_count} {incr j} {
    puts [format "Flop tap %d: aim %.1f ps" $j [tap_aim $j]]
}
dict for {group mean} $means {
    set miss [expr {$mean - [tap_aim [lindex $group 0]]}]
    if {abs($miss) > 25.0} {
        puts [format "Clock group %s: %+.1f ps from its aim" $group $miss]
    }
}

# Ease the far-memory outputs' hold by 40 ps for this repair. With both
# corners loaded, the register that their budgets count from lies tens of
# ps from the one that sign-off picks at FF alone, and the repair had put up
# to four hold buffers on outputs that sign-off, timing FF alone, read at
# +60 ps of hold or more; flat setup then missed on two of them.
set_output_delay {*}$core_ports -min 40 $fm_out

# Repair setup and hold at both corners against the built tree
repair_timing_helper

# Put back a buffer at each input port where repair joined the port to
# logic, and keep every port's net as it is from here on, through the
# repair after global routing too (it had joined fm_req_ready to logic)
set rebuffered 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in {core_clk ring_clk}} {
        continue
    }
    if {[$bterm getIoType] eq "INPUT"} {
        set loads [$net getITerms]
        if {[llength $loads] != 1 || ![string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
            insert_buffer -net [$net getName] -buffer_cell BUFx4_ASAP7_75t_R -buffer_name port_buffer \
                -net_name port_buffer_net
            incr rebuffered
        }
    }
    set_dont_touch [$net getName]
}
puts "Input ports buffered again: $rebuffered"
detailed_placement
check_placement
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
