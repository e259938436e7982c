# Floorplan and scan check

# The level, its placed DEF and its flow settings come from the environment
set level $::env(CHECK_LEVEL)
set def_file $::env(CHECK_DEF)
set config_file $::env(CHECK_CONFIG)
set platform [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/asap7

# Targets of each level
set targets {
    dcc_channel {
        width 94.608
        utilization {50 58}
        top_layer M6
        macros {
            fakeram7_64x256 {count 2 orient MY corner north-west}
            fakeregfile_128x64 {count 4 orient R0 corner south-east}
        }
        north {axi_* ring_* core_clk ring_clk core_rst_n ring_rst_n scan_en test_mode}
        south {hbm_*}
        east {chain_e_out_* chain_w_in_* mem_req_* scan_out*}
        west {chain_e_in_* chain_w_out_* scan_in*}
        middle {core_clk ring_clk}
        facing {chain_e_in_ chain_e_out_ chain_w_out_ chain_w_in_ scan_in scan_out}
        chains {core_clk 8 ring_clk 1}
    }
    dcc_top {
        top_layer M7
        channel 12.0
        keepout {width 40.0 height 30.0 between {u_ch5 u_ch6}}
    }
}
set target [dict get $targets $level]

set failures 0
proc fail {text} {
    global failures
    incr failures
    puts "FAIL $text"
}
proc pass {text} {
    puts "ok   $text"
}
proc near {a b} {
    expr {abs($a - $b) < 0.0015}
}

# Read the layout
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef [glob $platform/lef/fake*.lef] {
    read_lef $lef
}
read_def $def_file
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set die_width [expr {[$die dx] / $dbu}]
set die_height [expr {[$die dy] / $dbu}]
puts [format "Checking %s: %s, die %.3f x %.3f um" $level $def_file $die_width $die_height]

# Read the flow settings
set settings [dict create]
set stream [open $config_file]
foreach line [split [read $stream] \n] {
    if {[regexp {^\s*(?:override\s+)?export\s+(\w+)\s*=\s*(.*)$} $line -> name value]} {
        dict set settings $name [string trim $value]
    }
}
close $stream

# Width
if {[dict exists $target width]} {
    if {[near $die_width [dict get $target width]]} {
        pass [format "die width %.3f um" $die_width]
    } else {
        fail [format "die width %.3f um, not %.3f" $die_width [dict get $target width]]
    }
}

# Utilization of the core by cells and macros, taps and fill left out. It
# is the placed layout's target: the tree, the repairs and the decap cells
# of a routed one add to it, and the floorplan's figure is judged by the
# cell-share check.
set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    puts "info utilization is judged on the placed layout, not on this routed one"
} elseif {[dict exists $target utilization]} {
    set cell_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] in {CORE_WELLTAP ENDCAP_PRE ENDCAP_POST CORE_SPACER} || [string match TAPCELL* [$master getName]]} {
            continue
        }
        set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
    }
    set core [$block getCoreArea]
    set percent [expr {100.0 * $cell_area / ([$core dx] * [$core dy] / $dbu / $dbu)}]
    lassign [dict get $target utilization] least most
    if {$percent >= $least && $percent <= $most} {
        pass [format "utilization %.1f%%" $percent]
    } else {
        fail [format "utilization %.1f%%, outside %s to %s%%" $percent $least $most]
    }
}

# Macros: count, orientation, stacks flush with their corner, fixed
proc dbu_orient {orient} {
    dict get {R0 R0 MY MY MX MX R180 R180 R90 R90 R270 R270 MXR90 MXR90 MYR90 MYR90} $orient
}
if {[dict exists $target macros]} {
    dict for {name rule} [dict get $target macros] {
        set found {}
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getName] eq $name} {
                lappend found $inst
            }
        }
        if {[llength $found] == [dict get $rule count]} {
            pass "[llength $found] $name"
        } else {
            fail "[llength $found] $name, not [dict get $rule count]"
        }
        set ys {}
        foreach inst $found {
            set box [$inst getBBox]
            set orient [$inst getOrient]
            if {$orient ne [dict get $rule orient]} {
                fail "[$inst getName] in orientation $orient, not [dict get $rule orient]"
            }
            if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
                fail "[$inst getName] is not fixed"
            }
            set west [expr {[$box xMin] == [$die xMin]}]
            set east [expr {[$box xMax] == [$die xMax]}]
            switch [dict get $rule corner] {
                north-west { set flush $west }
                north-east { set flush $east }
                south-east { set flush $east }
            }
            if {!$flush} {
                fail "[$inst getName] not flush with the [dict get $rule corner] edge"
            }
            lappend ys [list [$box yMin] [$box yMax]]
        }
        set ys [lsort -integer -index 0 $ys]
        set north [string match north-* [dict get $rule corner]]
        set expected [expr {$north ? [$die yMax] : [$die yMin]}]
        set edge [expr {$north ? [lindex $ys end 1] : [lindex $ys 0 0]}]
        # Flush means within one M4 track pitch (48 nm), since each macro
        # is moved down onto the M4 track grid, and the macros of a stack
        # may stand up to half a micron apart
        if {[llength $ys] && abs($edge - $expected) > 0.048 * $dbu} {
            fail "$name stack not flush with the [dict get $rule corner] corner"
        }
        for {set i 1} {$i < [llength $ys]} {incr i} {
            set gap [expr {[lindex $ys $i 0] - [lindex $ys [expr {$i - 1}] 1]}]
            if {$gap < 0 || $gap > 0.5 * $dbu} {
                fail "$name stack has a gap or overlap"
            }
        }
        pass "$name placed [dict get $rule orient] at the [dict get $rule corner] corner"
    }
}

# Pins on their sides and on allowed layers
set layers [lmap layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    $layer getName
}]
set top_layer [dict get $target top_layer]
set top_level [lsearch $layers $top_layer]
if {[dict exists $settings MAX_ROUTING_LAYER]} {
    set flow_top [dict get $settings MAX_ROUTING_LAYER]
    if {[lsearch $layers $flow_top] > $top_level} {
        fail "flow routes up to $flow_top, above $top_layer"
    } else {
        pass "flow routes up to $flow_top"
    }
}
# Middle of the north edge's open stretch between the macros that touch it
set open_west [$die xMin]
set open_east [$die xMax]
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {![[$inst getMaster] isBlock] || [$die yMax] - [$box yMax] > $dbu} {
        continue
    }
    if {[$box xMin] - [$die xMin] < [$die xMax] - [$box xMax]} {
        set open_west [expr {max($open_west, [$box xMax])}]
    } else {
        set open_east [expr {min($open_east, [$box xMin])}]
    }
}
set open_middle [expr {($open_west + $open_east) / 2.0 / $dbu}]

set misplaced 0
set high 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    set side ""
    foreach edge {north south east west} {
        if {[dict exists $target $edge]} {
            foreach pattern [dict get $target $edge] {
                if {$side eq "" && [string match $pattern $name]} {
                    set side $edge
                }
            }
        }
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {[lsearch $layers $layer] > $top_level} {
                incr high
                fail "pin $name on $layer, above $top_layer"
            }
            set at ""
            if {[$box yMax] == [$die yMax]} {
                set at north
            } elseif {[$box yMin] == [$die yMin]} {
                set at south
            } elseif {[$box xMax] == [$die xMax]} {
                set at east
            } elseif {[$box xMin] == [$die xMin]} {
                set at west
            }
            if {$side ne "" && $at ne $side} {
                incr misplaced
                if {$misplaced <= 10} {
                    fail "pin $name on the [expr {$at eq "" ? "wrong" : $at}] edge, not $side"
                }
            }
            if {[dict exists $target middle] && $name in [dict get $target middle]} {
                set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
                if {abs($x - $open_middle) > 1.5} {
                    fail [format "clock pin %s at x %.2f, away from the middle %.2f of the north edge between the macros" \
                        $name $x $open_middle]
                }
            }
        }
    }
    if {![llength [$bterm getBPins]]} {
        fail "pin $name not placed"
    }
}
if {!$misplaced && !$high} {
    pass "pins on their edges and at or below $top_layer"
}

# Chain feedthroughs: each bit's input and output pins at the same height
# on the west and east edges, and the bits of each bus in order upwards
if {[dict exists $target facing]} {
    set heights [dict create]
    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                dict set heights [$bterm getName] [expr {([$box yMin] + [$box yMax]) / 2}]
            }
        }
    }
    set unfaced 0
    set unordered 0
    set pairs 0
    foreach {west_prefix east_prefix} [dict get $target facing] {
        foreach name [dict keys $heights $west_prefix*] {
            set partner $east_prefix[string range $name [string length $west_prefix] end]
            if {![dict exists $heights $partner]} {
                incr unfaced
                fail "$name has no partner $partner"
                continue
            }
            incr pairs
            if {[dict get $heights $name] != [dict get $heights $partner]} {
                incr unfaced
                if {$unfaced <= 10} {
                    fail [format "%s at %.3f um and %s at %.3f um do not face each other" $name \
                        [expr {[dict get $heights $name] / $dbu}] $partner [expr {[dict get $heights $partner] / $dbu}]]
                }
            }
            if {[regexp {^(.*)\[(\d+)\]$} $name -> bus bit] && $bit > 0 && [dict exists $heights "$bus\[[expr {$bit - 1}]\]"]} {
                if {[dict get $heights "$bus\[[expr {$bit - 1}]\]"] >= [dict get $heights $name]} {
                    incr unordered
                    if {$unordered <= 10} {
                        fail "$name stands no higher than the bit below it"
                    }
                }
            }
        }
    }
    if {$pairs == 0} {
        fail "no chain feedthrough pins found"
    } elseif {!$unfaced && !$unordered} {
        pass "$pairs chain and scan pin pairs face each other, in bit order"
    }
}

# No signal wiring above the top layer, read from the DEF's routed nets
set wired 0
set stream [open $def_file]
set in_nets 0
while {[gets $stream line] >= 0} {
    if {[string match "NETS *" $line]} {
        set in_nets 1
    } elseif {[string match "END NETS*" $line]} {
        break
    } elseif {$in_nets} {
        foreach {match layer} [regexp -all -inline {(?:ROUTED|NEW)\s+(\S+)} $line] {
            if {[lsearch $layers $layer] > $top_level} {
                incr wired
            }
        }
    }
}
close $stream
if {$wired} {
    fail "$wired signal wire shapes above $top_layer"
} else {
    pass "no signal wiring above $top_layer"
}

# Scan chains: trace each from scan_in through SI and QN to a lockup
# latch and on to scan_out, through the buffers and inverter pairs (clock
# inverters among them, which repair also sizes data inverters to) that
# repair put in
proc buffered_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
            set out [[$inst findITerm Y] getNet]
            if {$out ne "NULL"} {
                lappend loads {*}[buffered_loads $out]
            }
        } else {
            lappend loads $iterm
        }
    }
    return $loads
}
proc reaches_port {net port} {
    if {[lsearch -exact [lmap bterm [$net getBTerms] {$bterm getName}] $port] >= 0} {
        return 1
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
            set out [[$inst findITerm Y] getNet]
            if {$out ne "NULL" && [reaches_port $out $port]} {
                return 1
            }
        }
    }
    return 0
}
if {[dict exists $target chains]} {
    set index 0
    set lengths {}
    dict for {clock count} [dict get $target chains] {
        for {set k 0} {$k < $count} {incr k; incr index} {
            set net [[$block findBTerm "scan_in\[$index\]"] getNet]
            set length 0
            set ended ""
            while {$ended eq ""} {
                set next ""
                foreach iterm [buffered_loads $net] {
                    set pin [[$iterm getMTerm] getName]
                    set cell [[[$iterm getInst] getMaster] getName]
                    if {$pin eq "SI" && [string match SDFH* $cell]} {
                        set next [[[$iterm getInst] findITerm QN] getNet]
                        incr length
                    } elseif {$pin eq "D" && [string match DLL* $cell]} {
                        set ended [[[$iterm getInst] findITerm Q] getNet]
                    }
                }
                if {$next eq "" || $next eq "NULL"} {
                    break
                }
                set net $next
            }
            if {$ended eq "" || ![reaches_port $ended "scan_out\[$index\]"]} {
                fail "scan chain $index breaks after $length flops"
            } else {
                lappend lengths $clock $length
            }
        }
    }
    set scan_flops 0
    foreach inst [$block getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            incr scan_flops
        }
    }
    set chained 0
    set core {}
    foreach {clock length} $lengths {
        incr chained $length
        if {$clock eq "core_clk"} {
            lappend core $length
        }
    }
    if {$chained != $scan_flops} {
        fail "chains hold $chained of $scan_flops scan flops"
    } elseif {[llength $core] && [tcl::mathfunc::max {*}$core] - [tcl::mathfunc::min {*}$core] > 1} {
        fail "core chains unequal: $core"
    } else {
        pass "[expr {[llength $lengths] / 2}] scan chains hold all $scan_flops scan flops: [lmap {clock length} $lengths {set length}]"
    }
}

# Channels between partitions, and the keep-out
if {[dict exists $target channel]} {
    set partitions {}
    foreach inst [$block getInsts] {
        if {[string match u_ch* [$inst getName]] && [[$inst getMaster] isBlock]} {
            lappend partitions [list [$inst getName] [[$inst getBBox] xMin] [[$inst getBBox] xMax]]
        }
    }
    set partitions [lsort -integer -index 1 $partitions]
    set keepout [dict get $target keepout]
    for {set i 1} {$i < [llength $partitions]} {incr i} {
        lassign [lindex $partitions [expr {$i - 1}]] west_name - west_edge
        lassign [lindex $partitions $i] east_name east_edge
        set gap [expr {($east_edge - $west_edge) / $dbu}]
        if {[list $west_name $east_name] eq [dict get $keepout between]} {
            continue
        }
        if {$gap > [dict get $target channel]} {
            fail [format "channel %s to %s is %.2f um wide" $west_name $east_name $gap]
        }
    }
    set found 0
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        if {[$box yMin] == [$die yMin] && [near [expr {[$box dx] / $dbu}] [dict get $keepout width]] \
                && [near [expr {[$box dy] / $dbu}] [dict get $keepout height]]} {
            set found 1
        }
    }
    if {$found} {
        pass "keep-out on the south edge"
    } else {
        fail "no [dict get $keepout width] x [dict get $keepout height] um keep-out on the south edge"
    }
}

if {$failures} {
    puts "Floorplan check: $failures failed"
    exit 1
}
puts "Floorplan check: passed"
