# Scan chain tails of the top

# Chain k enters at scan_in[k], passes the partitions u_ch0 to u_ch7 as the
# netlist joins them, and ends in the top's own flops. The top's core flops
# are cut into eight stretches of equal count from east to west, and the
# tail of chain k takes stretch k, north channel first, in a snake of 20 um
# columns, so that each tail stays among its neighbours and only its last
# wire runs back to the pins on the west edge. Chain 8 takes the ring
# flops. A lockup latch, open while the clock is low, ends every chain.
set block [ord::get_db_block]
set db [ord::get_db]
set lockup_master [$db findMaster DLLx1_ASAP7_75t_R]
set last_partition [$block findInst u_ch7]

proc scan_flops {block clock} {
    set found {}
    foreach cell [all_registers -clock $clock -cells] {
        set inst [$block findInst [get_full_name $cell]]
        if {$inst ne "NULL" && [string match SDFH* [[$inst getMaster] getName]]} {
            lappend found $inst
        }
    }
    return $found
}

proc by_x {a b} {
    expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}
}

proc output_net {block inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

# Thread one chain tail from the last partition's scan_out[k] to the port
proc stitch_tail {block lockup_master partition index flops} {
    # A synchronizer's first stage never ends a chain
    if {[string match *first_stage* [[lindex $flops end] getName]]} {
        set position [lsearch -not -glob [lmap inst $flops {$inst getName}] *first_stage*]
        set flops [concat [lreplace $flops $position $position] [list [lindex $flops $position]]]
    }
    set previous [output_net $block $partition "scan_out\[$index\]"]
    foreach inst $flops {
        [$inst findITerm SI] connect $previous
        set previous [output_net $block $inst QN]
    }

    # Free the output port from its tie and drive it from the lockup latch
    set port_net [[$block findBTerm "scan_out\[$index\]"] getNet]
    foreach iterm [$port_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
            $iterm disconnect
            set loaded 0
            foreach other [$driver getITerms] {
                if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
                    set loaded 1
                }
            }
            if {!$loaded} {
                odb::dbInst_destroy $driver
            }
        }
    }
    set last [lindex $flops end]
    set lockup [odb::dbInst_create $block $lockup_master "scan_lockup_$index"]
    [$lockup findITerm CLK] connect [[$last findITerm CLK] getNet]
    [$lockup findITerm D] connect $previous
    [$lockup findITerm Q] connect $port_net
    $lockup setLocation {*}[$last getLocation]
    $lockup setPlacementStatus PLACED
    puts [format "Scan chain %d tail: %d flops, %s to %s" $index [llength $flops] \
        [[lindex $flops 0] getName] [$last getName]]
}

# Snake through 20 um columns from east to west, down one column and up
# the next
proc snake_order {flops dbu} {
    set columns [dict create]
    foreach inst $flops {
        lassign [$inst getLocation] x y
        dict lappend columns [expr {int($x / (20.0 * $dbu))}] [list $y $inst]
    }
    set ordered {}
    set down 1
    foreach key [lsort -integer -decreasing [dict keys $columns]] {
        set column [lsort -integer -index 0 [dict get $columns $key]]
        if {$down} {
            set column [lreverse $column]
        }
        lappend ordered {*}[lmap pair $column {lindex $pair 1}]
        set down [expr {!$down}]
    }
    return $ordered
}

# Eight stretches of core flops, east to west
set dbu [$block getDbUnitsPerMicron]
set core_flops [lsort -decreasing -command by_x [scan_flops $block core_clk]]
set count [llength $core_flops]
for {set k 0} {$k < 8} {incr k} {
    set stretch [lrange $core_flops [expr {$k * $count / 8}] [expr {($k + 1) * $count / 8 - 1}]]
    stitch_tail $block $lockup_master $last_partition $k [snake_order $stretch $dbu]
}

# Ring flops in chain 8
stitch_tail $block $lockup_master $last_partition 8 [snake_order [scan_flops $block ring_clk] $dbu]

# Join the lockup latches to the supply nets
global_connect
