# Top layout picture

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $::env(PICTURE_ABSTRACT)
read_def $::env(PICTURE_DEF)

# Draw cells and blockages without the rows, the supply straps and the
# signal wires; a routed layout shows its clock wires, the trunk among them
set options {}
foreach option {Rows/asap7sc7p5t Nets/Signal Nets/Power Nets/Ground} {
    lappend options -display_option [list $option false]
}
save_image -width $::env(PICTURE_WIDTH) {*}$options $::env(PICTURE_FILE)
puts "Picture: $::env(PICTURE_FILE)"

# Draw the keep-out gap closer, where the south channel, the stations of
# partitions 5 and 6 and the keep-out meet
if {[info exists ::env(PICTURE_DETAIL)]} {
    save_image -area {420 0 660 60} -width 1600 {*}$options $::env(PICTURE_DETAIL)
    puts "Picture: $::env(PICTURE_DETAIL)"
}

# Draw a stretch of the north strip closer, with the supply shapes, where
# the trunk's runs keep to the lane between the rows of rails
if {[info exists ::env(PICTURE_LANE)]} {
    set die_top [expr {[[[ord::get_db_block] getDieArea] yMax] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
    set lane_options {}
    foreach option {Rows/asap7sc7p5t Nets/Signal} {
        lappend lane_options -display_option [list $option false]
    }
    save_image -area [list 226 [expr {$die_top - 6.0}] 250 $die_top] -width 1600 {*}$lane_options $::env(PICTURE_LANE)
    puts "Picture: $::env(PICTURE_LANE)"
}
