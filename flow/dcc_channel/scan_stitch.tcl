# Scan chain stitching by location

# Core flops form eight chains of equal length, one to each of eight
# columns of the placement, and ring flops form chain 8. Each chain runs
# south along the west half of its column and back north along the east
# half, so that it starts and ends near its pins on the north edge. A
# lockup latch, open while the clock is low, ends every chain.
set block [ord::get_db_block]
set db [ord::get_db]
set lockup_master [$db findMaster DLLx1_ASAP7_75t_R]

proc scan_flops {block clock} {
    set found {}
    foreach cell [all_registers -clock $clock -cells] {
        set inst [$block findInst [get_full_name $cell]]
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            lappend found $inst
        }
    }
    return $found
}

proc by_x {a b} {
    expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}
}
proc by_y {a b} {
    expr {[lindex [$a getLocation] 1] - [lindex [$b getLocation] 1]}
}

# Order one column of flops down its west half and up its east half
proc column_order {flops} {
    set flops [lsort -command by_x $flops]
    set half [expr {[llength $flops] / 2}]
    set down [lsort -decreasing -command by_y [lrange $flops 0 [expr {$half - 1}]]]
    set up [lsort -command by_y [lrange $flops $half end]]
    return [concat $down $up]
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

# Thread one chain from scan_in[k] to scan_out[k]
proc stitch {block lockup_master index flops} {
    set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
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
    puts [format "Scan chain %d: %d flops, %s to %s" $index [llength $flops] \
        [[lindex $flops 0] getName] [$last getName]]
}

# Split the core flops into eight columns of equal count
set core_flops [lsort -command by_x [scan_flops $block core_clk]]
set chains 8
set count [llength $core_flops]
for {set k 0} {$k < $chains} {incr k} {
    set first [expr {$k * $count / $chains}]
    set last [expr {($k + 1) * $count / $chains - 1}]
    stitch $block $lockup_master $k [column_order [lrange $core_flops $first $last]]
}

# Ring flops in one chain
stitch $block $lockup_master 8 [column_order [scan_flops $block ring_clk]]

# Join the lockup latches to the supply nets
global_connect
