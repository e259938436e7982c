# Clock arrivals after the tree, then timing repair

set block [ord::get_db_block]

# Time the tree as built
set ::clock_tree_built 1
source $::env(DCC_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Group of a top core flop: the flop tap that feeds it, and the clock gate
# nearest upstream of its clock pin, or for a flop behind no gate the
# buffer that drives its clock pin
proc clock_group {block pin} {
    set gate ""
    set net [[$block findITerm [get_full_name $pin]] getNet]
    while {$net ne "NULL"} {
        if {[regexp {^clock_flops_(\d)_out$} [$net getName] -> k]} {
            return [list $k $gate]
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
            if {$gate eq "" && ![string match clock_* [$driver getName]]} {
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

# Aim of a flop tap: the mean arrival at its two partition clock pins plus
# the partitions' own clock latency
proc tap_aim {k} {
    set first [get_property [get_pins u_ch[expr {2 * $k}]/core_clk] arrival_max_rise]
    set second [get_property [get_pins u_ch[expr {2 * $k + 1}]/core_clk] arrival_max_rise]
    expr {($first + $second) / 2.0 + $::env(CHANNEL_CLOCK_LATENCY)}
}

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
        [$buffer findITerm A] connect $source
        set net [odb::dbNet_create $block ${name}_out]
        [$buffer findITerm Y] connect $net
        $pin_iterm disconnect
        $pin_iterm connect $net
        lappend chain $name
    }
    while {[llength $chain] > $count} {
        set buffer [$block findInst [lindex $chain end]]
        set source [[$buffer findITerm A] getNet]
        set net [[$buffer findITerm Y] getNet]
        $pin_iterm disconnect
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $net
        $pin_iterm connect $source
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
}
set stage 15.0
set best [dict create]
for {set round 1} {$round <= 3} {incr round} {
    set means [group_means $block]
    for {set k 0} {$k < 4} {incr k} {
        set latest 0.0
        dict for {group mean} $means {
            if {[lindex $group 0] == $k} {
                set latest [expr {max($latest, $mean)}]
            }
        }
        set miss [expr {[tap_aim $k] - $latest}]
        set key tap$k
        set count [chain_length $key]
        if {![dict exists $best $key] || abs($miss) < [lindex [dict get $best $key] 0]} {
            dict set best $key [list [expr {abs($miss)}] $count]
        }
        set count [expr {max(0, $count + int(round($miss / $stage)))}]
        if {$round == 3} {
            set count [lindex [dict get $best $key] 1]
        }
        puts [format "Flop tap %d round %d: latest group at %.1f ps, aim %.1f ps, %d delay buffers" \
            $k $round $latest [tap_aim $k] $count]
        set_chain $block [[$block findInst clock_flops_$k] findITerm A] $key $count $delay_master
    }
    global_connect
    estimate_parasitics -placement
}
set best [dict create]
for {set round 1} {$round <= 4} {incr round} {
    set means [group_means $block]
    dict for {group mean} $means {
        lassign $group k gate
        if {$gate eq ""} {
            continue
        }
        set miss [expr {[tap_aim $k] - $mean}]
        set key $gate
        set count [chain_length $key]
        if {![dict exists $best $key] || abs($miss) < [lindex [dict get $best $key] 0]} {
            dict set best $key [list [expr {abs($miss)}] $count]
        }
        set count [expr {max(0, $count + int(round($miss / $stage)))}]
        if {$round == 4} {
            set count [lindex [dict get $best $key] 1]
        }
        set gate_inst [$block findInst $gate]
        set clock_input [$gate_inst findITerm CLK]
        if {$clock_input eq "NULL"} {
            set clock_input [$gate_inst findITerm A]
        }
        set_chain $block $clock_input $key $count $delay_master
    }
    global_connect
    estimate_parasitics -placement
}
dict for {key chain} $::chains {
    foreach name $chain {
        set_dont_touch $name
    }
}
for {set k 0} {$k < 4} {incr k} {
    set_dont_touch clock_flops_$k
    set_dont_touch clock_trunk_tap${k}_out
}

# Arrivals as built
set pins {}
foreach inst [get_cells u_ch*] {
    lappend pins [get_property [get_pins [get_full_name $inst]/core_clk] arrival_max_rise]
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
for {set k 0} {$k < 4} {incr k} {
    puts [format "Flop tap %d: aim %.1f ps" $k [tap_aim $k]]
}

# Repair setup and hold at both corners against the built tree
repair_timing_helper
detailed_placement
check_placement
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
