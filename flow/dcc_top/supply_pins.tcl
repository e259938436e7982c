# Supply pins on M7 only, and the floorplan as DEF

# The rails end on the die edge, where the grid also makes them pins. The
# block's supply pins are its M7 straps, so each supply pin is made anew
# from its M7 shapes alone.
set block [ord::get_db_block]
foreach net {VDD VSS} {
    set bterm [$block findBTerm $net]
    set kept {}
    set dropped 0
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            if {[$layer getName] eq "M7"} {
                lappend kept [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            } else {
                incr dropped
            }
        }
        odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    foreach shape $kept {
        odb::dbBox_create $bpin {*}$shape
    }
    $bpin setPlacementStatus FIRM
    puts "Supply pin $net: [llength $kept] shapes on M7, $dropped rail ends dropped"
}

# Take a via stack off the rail on the north or south die edge wherever
# its fill on a layer comes within 0.1 um of a signal pin on that layer.
# Such a stack laid M5 fill on the edge 66 nm from an AXI pin, which the
# router reported as a spacing fault; the rail keeps its stacks under the
# other straps.
set die [$block getDieArea]
set reach [expr {round(0.1 * [$block getDbUnitsPerMicron])}]
set pin_spans [dict create]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[$box yMin] <= [$die yMin] || [$box yMax] >= [$die yMax]} {
                dict lappend pin_spans [[$box getTechLayer] getName] [list [$box xMin] [$box xMax]]
            }
        }
    }
}
set removed 0
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        set stacks [dict create]
        set fills [dict create]
        foreach sbox [$swire getWires] {
            set y [$sbox yCenter]
            if {$y != [$die yMin] && $y != [$die yMax]} {
                continue
            }
            if {[$sbox isVia]} {
                dict lappend stacks [list $y [$sbox xCenter]] $sbox
            } elseif {[$sbox getWireShapeType] eq "DRCFILL"} {
                dict lappend stacks [list $y [$sbox xCenter]] $sbox
                dict lappend fills [list $y [$sbox xCenter]] $sbox
            }
        }
        dict for {place sboxes} $fills {
            set near 0
            foreach fill $sboxes {
                set layer [[$fill getTechLayer] getName]
                if {![dict exists $pin_spans $layer]} {
                    continue
                }
                foreach span [dict get $pin_spans $layer] {
                    lassign $span low high
                    if {$high >= [$fill xMin] - $reach && $low <= [$fill xMax] + $reach} {
                        set near 1
                        break
                    }
                }
            }
            if {$near} {
                foreach sbox [dict get $stacks $place] {
                    odb::dbSBox_destroy $sbox
                }
                incr removed
            }
        }
    }
}
puts "Edge rail via stacks removed beside signal pins: $removed"

write_def $::env(RESULTS_DIR)/2_floorplan.def
