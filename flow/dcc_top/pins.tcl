# Pins of the east and west edges

# The channel links and the core clock are placed with the partitions.
# Far memory goes east, requests to the south half where the eastbound
# chain arrives and responses to the north half where the westbound chain
# starts; the ring, the other clock, resets and test ports go west.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_height [expr {[[$block getDieArea] dy] / double($dbu)}]
set middle [expr {$die_height / 2.0}]

proc ports {pattern} {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[string match $pattern [$bterm getName]] && [$bterm getFirstPinPlacementStatus] eq "NONE"} {
            lappend found [$bterm getName]
        }
    }
    lsort -dictionary $found
}

set_io_pin_constraint -region [format "right:1-%.3f" [expr {$middle - 1}]] -pin_names [ports fm_req_*]
set_io_pin_constraint -region [format "right:%.3f-%.3f" [expr {$middle + 1}] [expr {$die_height - 1}]] -pin_names [ports fm_rsp_*]
set_io_pin_constraint -region [format "left:%.3f-%.3f" [expr {$middle + 2}] [expr {$die_height - 14}]] \
    -pin_names [concat [ports ring_in_*] [ports ring_out_*]]
set_io_pin_constraint -region [format "left:%.3f-%.3f" [expr {$middle - 2}] [expr {$middle + 2}]] \
    -pin_names [ports ring_clk]
set_io_pin_constraint -region [format "left:14-%.3f" [expr {$middle - 2}]] \
    -pin_names [concat [ports *_rst_n] [ports scan_*] [ports test_mode]]
puts "Pins left to place: [llength [ports *]]"
