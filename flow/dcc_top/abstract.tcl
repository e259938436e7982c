# Partition abstract and timing view

# The routed partition, its parasitics, the corner (slow, fast or typical)
# and the output folder come from the environment
set def_file $::env(ABSTRACT_DEF)
set corner $::env(ABSTRACT_CORNER)
set out $::env(ABSTRACT_DIR)
set platform $::env(PLATFORM_DIR)
file mkdir $out

# Read the kit and the routed partition
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_64x256.lef
read_lef $platform/lef/fakeregfile_128x64.lef

# Read one corner only (slow, fast or typical), since a view written with
# two corners loaded takes the slow clock-to-output at the others too
set corner_tag [dict get {slow SS fast FF typical TT} $corner]
set lib_dir $platform/lib/NLDM
foreach vt {RVT LVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner_tag}_nldm_2*.lib.gz]
    }
    read_liberty [glob $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner_tag}_nldm_2*.lib]
}
read_liberty $lib_dir/fakeram7_64x256.lib
read_liberty $lib_dir/fakeregfile_128x64.lib
read_def $def_file
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
puts [format "Partition %s: %.3f x %.3f um, %d ports" [$block getName] \
    [expr {[[$block getDieArea] dx] / $dbu}] [expr {[[$block getDieArea] dy] / $dbu}] \
    [llength [$block getBTerms]]]

# Write the abstract once, from the slow session. The partition owns M1 to
# M6, so every layer that it uses is blocked over its whole area; the
# pin windows are cut into that blockage afterwards.
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $out/dcc_channel_blocked.lef
    puts "Abstract: $out/dcc_channel_blocked.lef"
}

# Read the functional constraints without the port driver, which the view
# would otherwise count into every arc from the clock port
set source [open $::env(ABSTRACT_SDC)]
set text [read $source]
close $source
set kept [lsearch -all -inline -not -regexp [split $text \n] {^\s*set_driving_cell\M}]
set sdc_file $out/dcc_channel_$corner.sdc
set stream [open $sdc_file w]
puts $stream "set dcc_mode func"
puts $stream [join $kept \n]
close $stream
# Time the routed partition with its extracted parasitics, so that the
# view carries the clock tree's latency. A placed partition, which CI's
# early check of the top uses, has no tree: it is timed with ideal clocks
# and estimated wires.
if {$::env(ABSTRACT_SPEF) ne ""} {
    set ::clock_tree_built 1
    read_sdc $sdc_file
    set_propagated_clock [all_clocks]
    read_spef $::env(ABSTRACT_SPEF)
} else {
    read_sdc $sdc_file
    source $platform/setRC.tcl
    estimate_parasitics -placement
}
write_timing_model -library_name dcc_channel_$corner $out/dcc_channel_$corner.lib
puts "Timing view: $out/dcc_channel_$corner.lib"
