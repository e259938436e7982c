# Estimated parasitics of a placed level

set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM

# Read the slow kit views, the macros and any partition view
foreach vt {RVT LVT SLVT} {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
        read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_$date.lib.gz
    }
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty $lib_dir/fakeram7_64x256.lib
read_liberty $lib_dir/fakeregfile_128x64.lib
if {[info exists ::env(PLACED_VIEW)]} {
    read_liberty $::env(PLACED_VIEW)
}

# Read the placed database
if {[string match *.def $::env(PLACED_LAYOUT)]} {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt {R L SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    read_lef $platform/lef/fakeram7_64x256.lef
    read_lef $platform/lef/fakeregfile_128x64.lef
    if {[info exists ::env(PLACED_ABSTRACT)]} {
        read_lef $::env(PLACED_ABSTRACT)
    }
    read_def $::env(PLACED_LAYOUT)
} else {
    read_db $::env(PLACED_LAYOUT)
}

# Write the estimate from the cells' places
source $platform/setRC.tcl
estimate_parasitics -placement -spef_file $::env(PLACED_SPEF)
puts "Estimated parasitics of $::env(PLACED_LAYOUT) in $::env(PLACED_SPEF)"
