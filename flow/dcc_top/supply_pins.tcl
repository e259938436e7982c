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

write_def $::env(RESULTS_DIR)/2_floorplan.def
