# Top floorplan check

# The placed DEF, the partition abstract and the flow settings come from
# the environment
set def_file $::env(CHECK_DEF)
set abstract $::env(CHECK_ABSTRACT)
set config_file $::env(CHECK_CONFIG)
set platform [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/asap7

# Targets
set channel_limit 12.0
set keepout_size {40.0 30.0}
set climb_width 7.0
set top_layer M7
set supply_layer M7

set failures 0
proc fail {text} {
    global failures
    incr failures
    puts "FAIL $text"
}
proc pass {text} {
    puts "ok   $text"
}

# Read the layout
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $abstract
read_def $def_file
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
proc um {value} {
    global dbu
    expr {$value / $dbu}
}
puts [format "Checking %s: die %.3f x %.3f um" $def_file [um [$die dx]] [um [$die dy]]]

# Read the flow settings
set settings [dict create]
set stream [open $config_file]
foreach line [split [read $stream] \n] {
    if {[regexp {^\s*(?:override\s+)?export\s+(\w+)\s*=\s*(.*)$} $line -> name value]} {
        dict set settings $name [string trim $value]
    }
}
close $stream

# Partitions: eight, fixed, R0, in one row and in index order
set partitions {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "dcc_channel"} {
        lappend partitions $inst
    }
}
set partitions [lsort -command {apply {{a b} {
    expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}
}}} $partitions]
set names [lmap inst $partitions {$inst getName}]
if {$names ne {u_ch0 u_ch1 u_ch2 u_ch3 u_ch4 u_ch5 u_ch6 u_ch7}} {
    fail "partitions west to east are $names"
} else {
    pass "eight partitions u_ch0 to u_ch7 west to east"
}
set bottom [[[lindex $partitions 0] getBBox] yMin]
foreach inst $partitions {
    if {[$inst getOrient] ne "R0"} {
        fail "[$inst getName] in orientation [$inst getOrient], not R0"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail "[$inst getName] is not fixed"
    }
    if {[[$inst getBBox] yMin] != $bottom} {
        fail "[$inst getName] out of the row"
    }
}

# Channels: west, between partitions, east, north and south
set gap_west 0
set gap_east 0
set widest 0.0
set edges [list [$die xMin]]
foreach inst $partitions {
    lappend edges [[$inst getBBox] xMin] [[$inst getBBox] xMax]
}
lappend edges [$die xMax]
set labels [concat west [lrange $names 0 end-1] east]
for {set i 0} {$i <= [llength $partitions]} {incr i} {
    set width [um [expr {[lindex $edges [expr {2 * $i + 1}]] - [lindex $edges [expr {2 * $i}]]}]]
    set name [expr {$i == 0 ? "west channel" : ($i == 8 ? "east channel" : "channel east of [lindex $labels $i]")}]
    if {$i == 6} {
        set gap_west [lindex $edges 12]
        set gap_east [lindex $edges 13]
        set gap $width
        continue
    }
    if {$width > $channel_limit + 1e-6} {
        fail [format "%s is %.3f um wide" $name $width]
    }
    set widest [expr {max($widest, $width)}]
}
set south_height [um [expr {$bottom - [$die yMin]}]]
set north_height [um [expr {[$die yMax] - [[[lindex $partitions 0] getBBox] yMax]}]]
foreach {name height} [list "south channel" $south_height "north channel" $north_height] {
    if {$height > $channel_limit + 1e-6} {
        fail [format "%s is %.3f um high" $name $height]
    }
    set widest [expr {max($widest, $height)}]
}
pass [format "channels at most %.3f um, the gap aside" $widest]

# Gap: the keep-out and the chain's climb on each side
set least_gap [expr {[lindex $keepout_size 0] + 2 * $climb_width}]
if {$gap < $least_gap} {
    fail [format "gap between u_ch5 and u_ch6 is %.3f um, under %.1f" $gap $least_gap]
} else {
    pass [format "gap between u_ch5 and u_ch6 is %.3f um" $gap]
}

# Count the points and segments of the DEF's routed signal nets that lie
# in a box of database units
proc routes_in {def_file box} {
    global dbu
    set count 0
    set scale 1.0
    set in_nets 0
    set previous {}
    set stream [open $def_file]
    while {[gets $stream line] >= 0} {
        if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> units]} {
            set scale [expr {$dbu / $units}]
        } elseif {[string match "NETS *" $line]} {
            set in_nets 1
        } elseif {[string match "END NETS*" $line]} {
            break
        } elseif {$in_nets && [string first "(" $line] >= 0} {
            set tokens [regexp -all -inline {\S+} $line]
            set at 0
            while {$at < [llength $tokens]} {
                set token [lindex $tokens $at]
                if {$token in {ROUTED NEW}} {
                    set previous {}
                } elseif {$token eq "RECT"} {
                    set at [lsearch -start $at $tokens ")"]
                } elseif {$token eq "("} {
                    set close [lsearch -start $at $tokens ")"]
                    lassign [lrange $tokens $at+1 $close-1] x y
                    if {([string is integer -strict $x] || $x eq "*") && ([string is integer -strict $y] || $y eq "*")} {
                        if {$x eq "*"} {
                            set x [lindex $previous 0]
                        } else {
                            set x [expr {$x * $scale}]
                        }
                        if {$y eq "*"} {
                            set y [lindex $previous 1]
                        } else {
                            set y [expr {$y * $scale}]
                        }
                        lassign [expr {[llength $previous] ? $previous : [list $x $y]}] x0 y0
                        if {max($x0, $x) > [$box xMin] && min($x0, $x) < [$box xMax]
                                && max($y0, $y) > [$box yMin] && min($y0, $y) < [$box yMax]} {
                            incr count
                        }
                        set previous [list $x $y]
                    }
                    set at $close
                }
                incr at
            }
        }
    }
    close $stream
    return $count
}

# Keep-out: a placement blockage of its size on the south edge, centred in
# the gap, with routing obstructions on every layer up to M7
lassign $keepout_size keepout_width keepout_height
set keepout ""
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box yMin] == [$die yMin] && abs([um [$box getDX]] - $keepout_width) < 0.001 \
            && abs([um [$box getDY]] - $keepout_height) < 0.001} {
        set keepout $box
    }
}
if {$keepout eq ""} {
    fail "no $keepout_width x $keepout_height um keep-out on the south edge"
} else {
    set middle [expr {([$keepout xMin] + [$keepout xMax]) / 2.0}]
    if {abs($middle - ($gap_west + $gap_east) / 2.0) > 0.5 * $dbu} {
        fail [format "keep-out centred at %.3f um, not in the middle of the gap" [um $middle]]
    }
    set covered {}
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[$box xMin] <= [$keepout xMin] && [$box xMax] >= [$keepout xMax] \
                && [$box yMin] <= [$keepout yMin] && [$box yMax] >= [$keepout yMax]} {
            lappend covered [[$box getTechLayer] getName]
        }
    }
    set top_number [[$tech findLayer $top_layer] getNumber]
    foreach layer [$tech getLayers] {
        if {[$layer getType] eq "ROUTING" && [$layer getNumber] <= $top_number \
                && [$layer getName] ni $covered} {
            fail "keep-out open on [$layer getName]"
        }
    }

    # Nothing may lie in it: cells, rows, supply or signal wires
    set inside 0
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        if {[$box xMax] > [$keepout xMin] && [$box xMin] < [$keepout xMax] && [$box yMin] < [$keepout yMax]} {
            incr inside
        }
    }
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box xMax] > [$keepout xMin] && [$box xMin] < [$keepout xMax] && [$box yMin] < [$keepout yMax]} {
            incr inside
        }
    }
    foreach net [$block getNets] {
        foreach swire [$net getSWires] {
            foreach shape [$swire getWires] {
                if {[$shape xMax] > [$keepout xMin] && [$shape xMin] < [$keepout xMax] \
                        && [$shape yMin] < [$keepout yMax]} {
                    incr inside
                }
            }
        }
    }
    incr inside [routes_in $def_file $keepout]
    if {$inside} {
        fail "$inside cells, rows or wires in the keep-out"
    } else {
        pass [format "keep-out %.3f to %.3f um on the south edge, blocked to %s and empty" \
            [um [$keepout xMin]] [um [$keepout xMax]] $top_layer]
    }
}

# North and south channels: closed to cells from the first partition to the
# last, but for the edge strips
set first_west [[lindex $partitions 0] getBBox]
set last_east [[lindex $partitions end] getBBox]
set partition_top [[[lindex $partitions 0] getBBox] yMax]
foreach {side band_low band_high} [list south [$die yMin] $bottom north $partition_top [$die yMax]] {
    set spans {}
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        if {[$box yMin] >= $band_low && [$box yMax] <= $band_high \
                && !($keepout ne "" && [$box xMin] == [$keepout xMin] && [$box yMin] == [$keepout yMin])} {
            lappend spans [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
        }
    }
    set spans [lsort -integer -index 0 $spans]
    set start [$first_west xMin]
    set open {}
    foreach span $spans {
        lassign $span low high
        if {$low > $start} {
            lappend open [list $start $low]
        }
        set start [expr {max($start, $high)}]
    }
    if {[$last_east xMax] > $start} {
        lappend open [list $start [$last_east xMax]]
    }
    if {![llength $spans]} {
        fail "$side channel has no placement blockage"
    } elseif {[llength $open]} {
        foreach window $open {
            fail [format "%s channel open to cells from %.3f to %.3f um" $side [um [lindex $window 0]] [um [lindex $window 1]]]
        }
    } else {
        pass "$side channel closed to cells but for the edge strip"
    }
}

# Stations: both stations of channel k between partition k and the next
# one to its east (the keep-out gap for k = 5, the east channel for k = 7),
# within the height of the partitions
set misplaced 0
foreach inst [$block getInsts] {
    if {![regexp {^u_r(eq|sp)_station(\d)\.} [$inst getName] -> kind index] || ![[$inst getMaster] isSequential]} {
        continue
    }
    set box [$inst getBBox]
    set partition [[lindex $partitions $index] getBBox]
    set east_limit [expr {$index < 7 ? [[[lindex $partitions [expr {$index + 1}]] getBBox] xMin] : [$die xMax]}]
    set inside_x [expr {[$box xMin] >= [$partition xMax] && [$box xMax] <= $east_limit}]
    set inside_y [expr {[$box yMin] >= [$partition yMin] && [$box yMax] <= [$partition yMax]}]
    if {!($inside_x && $inside_y)} {
        incr misplaced
        if {$misplaced <= 10} {
            fail [format "%s at %.3f %.3f, outside the channel east of its partition" [$inst getName] [um [$box xMin]] [um [$box yMin]]]
        }
    }
}
if {$misplaced} {
    fail "$misplaced station registers outside their channels"
} else {
    pass "station registers in the channel east of their partition"
}

# Partition pin that a net reaches, straight or through port buffers
proc partition_pin {net partition {depth 0}} {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$inst getName] eq $partition} {
            return $iterm
        }
        if {$depth < 16 && [string match BUF* [[$inst getMaster] getName]]} {
            foreach other [$inst getITerms] {
                set next [$other getNet]
                if {$next ne "NULL" && $next ne $net && [$other getSigType] ni {POWER GROUND}} {
                    set found [partition_pin $next $partition [expr {$depth + 1}]]
                    if {$found ne ""} {
                        return $found
                    }
                }
            }
        }
    }
    return ""
}

# Pins: channel links straight over or under the partition pin that they
# feed, far memory east, the rest west, the core clock at the middle
set die_middle [expr {([$die yMin] + [$die yMax]) / 2.0}]
set wrong 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    set bpins [$bterm getBPins]
    if {![llength $bpins]} {
        incr wrong
        fail "pin $name not placed"
        continue
    }
    set box [lindex [[lindex $bpins 0] getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    if {[$box yMax] == [$die yMax]} {
        set at north
    } elseif {[$box yMin] == [$die yMin]} {
        set at south
    } elseif {[$box xMax] == [$die xMax]} {
        set at east
    } elseif {[$box xMin] == [$die xMin]} {
        set at west
    } else {
        set at inside
    }
    set side west
    if {[regexp {^axi(\d)_} $name -> index]} {
        set side north
    } elseif {[regexp {^hbm(\d)_} $name -> index]} {
        set side south
    } elseif {[string match fm_* $name]} {
        set side east
    }
    if {$at ne $side} {
        incr wrong
        if {$wrong <= 10} {
            fail [expr {$at eq "inside" ? "pin $name not on the die edge" : "pin $name on the $at edge, not $side"}]
        }
        continue
    }
    if {$side in {north south}} {
        set target [partition_pin [$bterm getNet] u_ch$index]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set match 0
        if {$target ne ""} {
            foreach mpin [[$target getMTerm] getMPins] {
                foreach geometry [$mpin getGeometry] {
                    set pin_x [expr {[[[$target getInst] getBBox] xMin] + ([$geometry xMin] + [$geometry xMax]) / 2}]
                    if {$pin_x == $x && [[$geometry getTechLayer] getName] eq $layer} {
                        set match 1
                    }
                }
            }
        }
        if {!$match} {
            incr wrong
            if {$wrong <= 10} {
                fail [format "pin %s at x %.3f on %s, not straight over u_ch%d's pin" $name [um $x] $layer $index]
            }
        }
    }
    if {$name eq "core_clk" && abs(([$box yMin] + [$box yMax]) / 2.0 - $die_middle) > 1.5 * $dbu} {
        incr wrong
        fail [format "core_clk at y %.3f, away from the middle of the west edge" [um [$box yMin]]]
    }
}
if {$wrong} {
    fail "$wrong pins misplaced"
} else {
    pass "pins on their edges, links straight over their partition pins"
}

# Layers: routing to M7, supply pins on M7
set layers [lmap layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    $layer getName
}]
set top_level [lsearch $layers $top_layer]
if {![dict exists $settings MAX_ROUTING_LAYER]} {
    fail "flow sets no top routing layer"
} elseif {[lsearch $layers [dict get $settings MAX_ROUTING_LAYER]] > $top_level} {
    fail "flow routes up to [dict get $settings MAX_ROUTING_LAYER], above $top_layer"
} else {
    pass "flow routes up to [dict get $settings MAX_ROUTING_LAYER]"
}
foreach net {VDD VSS} {
    set bterm [$block findBTerm $net]
    set pin_layers {}
    if {$bterm ne "NULL"} {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend pin_layers [[$box getTechLayer] getName]
            }
        }
    }
    if {[lsort -unique $pin_layers] ne $supply_layer} {
        fail "$net pins on [lsort -unique $pin_layers], not $supply_layer"
    } else {
        pass "$net pins on $supply_layer"
    }
}

if {$failures} {
    puts "Top floorplan check: $failures failed"
    exit 1
}
puts "Top floorplan check: passed"
