# Clock trunk lane

# The trunk's east-west runs belong on the rail-free lane in the middle of
# the north strip. Left to the global router's guides, the wide wire took
# the rows beside the lane, where every rail meets each M7 strap of its
# supply in a via stack, and stepped round each stack through two V6 cuts.
# This hook, run after global routing, gives the trunk's nets guides on the
# lane and shuts M6 on the row on each side of it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set m6 [[ord::get_db_tech] findLayer M6]
set lane_y [expr {[$die yMax] - round(2.16 * $dbu)}]
set strip_bottom [expr {[$die yMax] - round(4.32 * $dbu)}]

# Find the free band around the lane's middle, between the nearest M6
# supply shapes below and above it
set band_low $strip_bottom
set band_high [$die yMax]
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set shapes {}
            if {[$box isVia]} {
                foreach via_box [$box getViaBoxes] {
                    if {[$via_box getTechLayer] eq $m6} {
                        lappend shapes [list [$via_box yMin] [$via_box yMax]]
                    }
                }
            } elseif {[$box getTechLayer] eq $m6} {
                lappend shapes [list [$box yMin] [$box yMax]]
            }
            foreach shape $shapes {
                lassign $shape low high
                if {$high <= $lane_y && $high > $band_low} {
                    set band_low $high
                }
                if {$low >= $lane_y && $low < $band_high} {
                    set band_high $low
                }
            }
        }
    }
}
puts [format "Trunk lane: M6 free from %.3f to %.3f um" \
    [expr {$band_low / double($dbu)}] [expr {$band_high / double($dbu)}]]

# The gcell rows whose middles lie in the band
set gcells [$block getGCellGrid]
set grid_x [concat [$gcells getGridX] [$die xMax]]
set grid_y [concat [$gcells getGridY] [$die yMax]]
set lane_rows {}
for {set i 0} {$i < [llength $grid_y] - 1} {incr i} {
    set middle [expr {([lindex $grid_y $i] + [lindex $grid_y [expr {$i + 1}]]) / 2}]
    if {$middle > $band_low && $middle < $band_high} {
        lappend lane_rows [lindex $grid_y $i] [lindex $grid_y [expr {$i + 1}]]
    }
}
if {![llength $lane_rows]} {
    error "no gcell row inside the trunk lane"
}
set lane_low [tcl::mathfunc::min {*}$lane_rows]
set lane_high [tcl::mathfunc::max {*}$lane_rows]

proc gcell_span {grid value} {
    for {set i 0} {$i < [llength $grid] - 1} {incr i} {
        if {$value >= [lindex $grid $i] && $value < [lindex $grid [expr {$i + 1}]]} {
            return [list [lindex $grid $i] [lindex $grid [expr {$i + 1}]]]
        }
    }
    return [lrange $grid end-1 end]
}

# Guides of each trunk net driven from the strip that spans more than a
# few microns: the lane's gcell rows on M6 from its westmost to its
# eastmost pin, each pin's gcell on every layer, and an M7 column from
# each pin's gcell to the lane
set new_guides [dict create]
foreach net [$block getNets] {
    if {![string match clock_trunk_*_out [$net getName]]} {
        continue
    }
    set driven_from_strip 0
    set pins {}
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {[$iterm isOutputSignal] && $y >= $strip_bottom} {
            set driven_from_strip 1
        }
        lappend pins [list $x $y]
    }
    set xs [lmap pin $pins {lindex $pin 0}]
    set west [tcl::mathfunc::min {*}$xs]
    set east [tcl::mathfunc::max {*}$xs]
    if {!$driven_from_strip || $east - $west < round(3.0 * $dbu)} {
        continue
    }
    set boxes {}
    lappend boxes [list [lindex [gcell_span $grid_x $west] 0] $lane_low [lindex [gcell_span $grid_x $east] 1] $lane_high M6]
    foreach pin $pins {
        lassign $pin x y
        lassign [gcell_span $grid_x $x] column_west column_east
        lassign [gcell_span $grid_y $y] row_low row_high
        foreach layer {M1 M2 M3 M4 M5 M6 M7} {
            lappend boxes [list $column_west $row_low $column_east $row_high $layer]
        }
        lappend boxes [list $column_west [expr {min($row_low, $lane_low)}] \
            $column_east [expr {max($row_high, $lane_high)}] M7]
    }
    dict set new_guides [$net getName] $boxes
}

# Replace those nets' guides through a guide file
set guide_file [file join $::env(RESULTS_DIR) trunk_lane.guide]
write_guides $guide_file
set channel [open $guide_file]
set lines [split [read $channel] "\n"]
close $channel
set output [open $guide_file w]
set skip 0
foreach line $lines {
    if {$skip} {
        set skip [expr {$line ne ")"}]
        continue
    }
    if {[dict exists $new_guides $line]} {
        puts $output "$line\n("
        foreach box [dict get $new_guides $line] {
            puts $output [join $box " "]
        }
        puts $output ")"
        set skip 1
        continue
    }
    puts $output $line
}
close $output
read_guides $guide_file
puts [format "Trunk lane: guides of %d nets on gcell rows %.3f to %.3f um" [dict size $new_guides] \
    [expr {$lane_low / double($dbu)}] [expr {$lane_high / double($dbu)}]]

# Shut M6 on the row on each side of the lane, but for a window over each
# trunk buffer for the way into its pins. Without this the router laid
# runs on the tracks over the rails beside the lane and still stepped
# round their stacks.
set windows {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[string match clock_trunk_* [$inst getName]] && [$box yMin] >= $strip_bottom} {
        lappend windows [list [expr {[$box xMin] - round(0.6 * $dbu)}] [expr {[$box xMax] + round(0.6 * $dbu)}]]
    }
}
set windows [lsort -integer -index 0 $windows]
set reach [expr {round((0.27 + 0.15) * $dbu)}]
set overlap [expr {round(0.02 * $dbu)}]
set blockages 0
foreach band [list [list [expr {$band_high - $overlap}] [expr {$band_high + $reach}]] \
                   [list [expr {$band_low - $reach}] [expr {$band_low + $overlap}]]] {
    lassign $band low high
    set x [$die xMin]
    foreach window $windows {
        lassign $window window_west window_east
        if {$window_west > $x} {
            odb::dbObstruction_create $block $m6 $x $low $window_west $high
            incr blockages
        }
        set x [expr {max($x, $window_east)}]
    }
    odb::dbObstruction_create $block $m6 $x $low [$die xMax] $high
    incr blockages
}
puts "Trunk lane: $blockages M6 blockages beside the lane"
