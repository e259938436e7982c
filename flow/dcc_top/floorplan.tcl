# Top floorplan

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_height [expr {[$die dy] / double($dbu)}]
set channel_width $::env(CHANNEL_WIDTH)
set channel_height $::env(CHANNEL_HEIGHT)
set gap_width $::env(GAP_WIDTH)

proc microns {value} {
    upvar dbu dbu
    expr {$value / double($dbu)}
}

# Close an area to cells: a placement blockage, and the rows cut away
# under it, so that no tap or supply rail is left there
proc close_area {region} {
    upvar dbu dbu block block
    create_blockage -region $region
    lassign [lmap value $region {expr {round($value * $dbu)}}] x1 y1 x2 y2
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMax] <= $y1 || [$box yMin] >= $y2 || [$box xMax] <= $x1 || [$box xMin] >= $x2} {
            continue
        }
        set site [$row getSite]
        set step [$row getSpacing]
        set name [$row getName]
        set orient [$row getOrient]
        set row_x [$box xMin]
        set row_y [$box yMin]
        set row_end [$box xMax]
        odb::dbRow_destroy $row
        set west_sites [expr {($x1 - $row_x) / $step}]
        if {$west_sites > 0} {
            odb::dbRow_create $block ${name}_west $site $row_x $row_y $orient HORIZONTAL $west_sites $step
        }
        set east_x [expr {$row_x + (($x2 - $row_x + $step - 1) / $step) * $step}]
        set east_sites [expr {($row_end - $east_x) / $step}]
        if {$east_sites > 0} {
            odb::dbRow_create $block ${name}_east $site $east_x $row_y $orient HORIZONTAL $east_sites $step
        }
    }
}

# Find the partitions and order them by the index in their names
set partitions {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "dcc_channel"} {
        regexp {(\d+)$} [$inst getName] -> index
        lappend partitions [list $index $inst]
    }
}
set partitions [lmap pair [lsort -integer -index 0 $partitions] {lindex $pair 1}]
if {[llength $partitions] != 8} {
    error "found [llength $partitions] partitions, not 8"
}
set master [[lindex $partitions 0] getMaster]
set partition_width [microns [$master getWidth]]
set partition_height [microns [$master getHeight]]

# Place the partitions west to east in one row, all R0, with the keep-out
# gap between the sixth and seventh
set x $channel_width
set index 0
foreach inst $partitions {
    place_macro -macro_name [$inst getName] -location [list $x $channel_height] -orientation R0 -exact
    $inst setPlacementStatus FIRM
    puts [format "Partition %s at %.3f %.3f" [$inst getName] $x $channel_height]
    set x [expr {$x + $partition_width + ($index == 5 ? $gap_width : $channel_width)}]
    incr index
}
set partition_bottom $channel_height
set partition_top [expr {$channel_height + $partition_height}]

# Keep-out for the thermal sensor and process monitor: 40 x 30 um on the
# south edge, centred in the gap, closed to cells and to every layer up
# to M7
set gap_west [microns [[[lindex $partitions 5] getBBox] xMax]]
set gap_east [microns [[[lindex $partitions 6] getBBox] xMin]]
set gap_middle [expr {($gap_west + $gap_east) / 2.0}]
set keepout [list [expr {$gap_middle - 20.0}] 0.0 [expr {$gap_middle + 20.0}] 30.0]
close_area $keepout
foreach layer [$tech getLayers] {
    if {[$layer getType] in {ROUTING CUT} && [$layer getNumber] <= [[$tech findLayer M7] getNumber]} {
        create_obstruction -region $keepout -layer [$layer getName]
    }
}
puts [format "Keep-out %.3f %.3f to %.3f %.3f" {*}$keepout]

# Stations stand in the channels by their connections alone: station k
# joins only partition k's east pins and partition k+1's west pins (the
# gearbox's far-memory pins for k = 7), and the north and south channels
# are closed to cells. A fence would also shut out the port, clock and
# hold buffers that the stations need beside them, since the placer keeps
# every other cell out of a region.

# Close the north and south channels between the first and last partition
# to cells, since they carry only the partitions' links to the block pins
# and the clock trunk; the edge strips stay open for the port buffers
set strip_height 4.32
set first_west [microns [[[lindex $partitions 0] getBBox] xMin]]
set last_east [microns [[[lindex $partitions end] getBBox] xMax]]
close_area [list $first_west $strip_height $last_east $partition_bottom]
close_area [list $first_west $partition_top $last_east [expr {$die_height - $strip_height}]]

# Leave a lane without rails, six rows high, along the middle of the north
# strip for the clock trunk's wide M6 runs. Every rail meets each M7 strap
# of its supply in a via stack, and a trunk run over the rails stepped
# round each stack through two V6 cuts, a third of its resistance.
set lane_y [expr {$die_height - $strip_height / 2.0}]
close_area [list 0 [expr {$lane_y - 0.80}] [microns [$die xMax]] [expr {$lane_y + 0.80}]]

# Pins of the channel links straight over or under the partition pins that
# they feed, with the same shape on the same layer and track
set placed 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || ![regexp {^(axi|hbm)\d_} [$bterm getName]]} {
        continue
    }
    set target ""
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            set target $iterm
        }
    }
    if {$target eq ""} {
        error "port [$bterm getName] reaches no partition"
    }
    set pin_box ""
    foreach mpin [[$target getMTerm] getMPins] {
        foreach geometry [$mpin getGeometry] {
            set pin_box $geometry
        }
    }
    set layer [$pin_box getTechLayer]
    set box [$target getBBox]
    set middle [expr {([$box xMin] + [$box xMax]) / 2}]
    set half [expr {[$pin_box getDX] / 2}]
    set height [$pin_box getDY]
    if {[$box yMax] == [[[$target getInst] getBBox] yMax]} {
        set y1 [expr {[$die yMax] - $height}]
    } else {
        set y1 [$die yMin]
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer [expr {$middle - $half}] $y1 [expr {$middle + $half}] [expr {$y1 + $height}]
    $bpin setPlacementStatus FIRM
    incr placed
}
puts "Pins placed over the partitions: $placed"

# Core clock at the middle of the west edge
place_pin -pin_name core_clk -layer M4 -location [list 0 [expr {$die_height / 2.0}]] -force_to_die_boundary
