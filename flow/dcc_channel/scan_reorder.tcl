# Scan chain order by clock leaf

# Stitched by place alone, neighbouring flops of a chain often hang on
# different leaves of the tree, and the shift path then needs hold buffers
# wherever the next flop is clocked later. After the tree is built, the
# flops of each leaf net are kept together, the leaves are taken in a
# snake across the block (bands 40 um high, alternately west to east and
# east to west), and the result is cut into the eight core chains again.
# The ring flops form chain 8 the same way. Only one move from leaf to
# leaf per few dozen flops is left to repair.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set band [expr {40 * $dbu}]

# Flops of one clock, grouped by the net at their clock pin
proc leaf_groups {block clock} {
    set groups [dict create]
    foreach cell [all_registers -clock $clock -cells] {
        set inst [$block findInst [get_full_name $cell]]
        if {$inst ne "NULL" && [string match SDFH* [[$inst getMaster] getName]]} {
            dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
        }
    }
    return $groups
}

# Snake order of points {x y item}: bands from north to south
proc snake {points band} {
    set rows [dict create]
    foreach point $points {
        lassign $point x y
        dict lappend rows [expr {int($y / $band)}] $point
    }
    set ordered {}
    set west_to_east 1
    foreach key [lsort -integer -decreasing [dict keys $rows]] {
        set row [lsort -real -index 0 [dict get $rows $key]]
        if {!$west_to_east} {
            set row [lreverse $row]
        }
        lappend ordered {*}[lmap point $row {lindex $point 2}]
        set west_to_east [expr {!$west_to_east}]
    }
    return $ordered
}

# All flops of one clock in leaf order
proc leaf_order {block clock band} {
    set centres {}
    dict for {net flops} [leaf_groups $block $clock] {
        set sum_x 0.0
        set sum_y 0.0
        set points {}
        foreach inst $flops {
            lassign [$inst getLocation] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            lappend points [list $x $y $inst]
        }
        set count [llength $flops]
        lappend centres [list [expr {$sum_x / $count}] [expr {$sum_y / $count}] \
            [snake $points [expr {$band / 8}]]]
    }
    concat {*}[snake $centres $band]
}

# Thread one chain anew between its scan_in port and its lockup latch. A
# synchronizer's first stage never ends a chain.
proc rethread {block index flops} {
    set last [lindex $flops end]
    if {[string match *first_stage* [$last getName]]} {
        set position [lsearch -not -glob [lmap inst $flops {$inst getName}] *first_stage*]
        set flops [concat [lreplace $flops $position $position] [list [lindex $flops $position]]]
        set last [lindex $flops end]
    }
    set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
    foreach inst $flops {
        set scan_input [$inst findITerm SI]
        $scan_input disconnect
        $scan_input connect $previous
        set output [$inst findITerm QN]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$inst getName]_QN"]
            $output connect $previous
        }
    }
    set lockup [$block findInst "scan_lockup_$index"]
    foreach pin {D CLK} {
        [$lockup findITerm $pin] disconnect
    }
    [$lockup findITerm D] connect $previous
    [$lockup findITerm CLK] connect [[$last findITerm CLK] getNet]
    $lockup setLocation {*}[$last getLocation]
    puts [format "Scan chain %d in leaf order: %d flops, ends at %s" $index [llength $flops] [$last getName]]
}

# Eight core chains of equal length, and the ring chain
set core_flops [leaf_order $block core_clk $band]
set count [llength $core_flops]
for {set k 0} {$k < 8} {incr k} {
    rethread $block $k [lrange $core_flops [expr {$k * $count / 8}] [expr {($k + 1) * $count / 8 - 1}]]
}
rethread $block 8 [leaf_order $block ring_clk $band]
