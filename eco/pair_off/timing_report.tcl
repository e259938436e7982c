# Merge decision and port timing of a partition layout

# The database, the corner (slow or fast), the mode's constraints and the
# report file come from the environment
set corner $::env(REPORT_CORNER)
set platform $::env(PLATFORM_DIR)
set tag [dict get {slow SS fast FF} $corner]

# Read one corner, as sign-off does
set lib_dir $platform/lib/NLDM
foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_2*.lib.gz]
    }
    read_liberty [glob $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_2*.lib]
}
read_liberty $lib_dir/fakeram7_64x256.lib
read_liberty $lib_dir/fakeregfile_128x64.lib
read_db $::env(REPORT_DB)
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC)
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(REPORT_FILE).spef
read_spef $::env(REPORT_FILE).spef

set report [open $::env(REPORT_FILE) w]
proc line {text} {
    puts $::report $text
    puts $text
}
line "Layout $::env(REPORT_DB), corner $corner, constraints $::env(REPORT_SDC)"

# Find the merge decision's encoding input: the load of the net that
# stage_raw registers, other than stage_raw, or the switch's gate where
# the ECO added it
set raw_register ""
foreach inst [$block getInsts] {
    if {[string match "u_hbm.stage_raw\$*" [$inst getName]]} {
        set raw_register $inst
    }
}
set raw [[$raw_register findITerm D] getNet]
set merge_pins {}
foreach iterm [$raw getITerms] {
    if {[$iterm isInputSignal] && [$iterm getInst] ne $raw_register} {
        lappend merge_pins [$iterm getName]
    }
}
set switch [$block findInst u_hbm.pair_off_merge]
if {$switch ne "NULL"} {
    lappend merge_pins u_hbm.pair_off_merge/B
}

# Worst path through each input of the decision
set side [expr {$corner eq "slow" ? "max" : "min"}]
foreach pin $merge_pins {
    set path [lindex [find_timing_paths -through [get_pins $pin] -path_delay $side] 0]
    line [format "%s path through %s: slack %.1f ps, from %s" $side $pin \
        [get_property $path slack] [get_full_name [get_property $path startpoint]]]
}
report_checks -through [get_pins [lindex $merge_pins 0]] -path_delay $side -fields {slew cap} -digits 1 >> $::env(REPORT_FILE)

# Worst slack at each port group, into and out of the partition
foreach group {axi hbm mem chain ring} {
    foreach {direction ports} [list in [get_ports -filter "direction == input" ${group}_*] \
                                    out [get_ports -filter "direction == output" ${group}_*]] {
        if {[llength $ports] == 0} {
            continue
        }
        if {$direction eq "in"} {
            set path [lindex [find_timing_paths -from $ports -path_delay $side] 0]
        } else {
            set path [lindex [find_timing_paths -to $ports -path_delay $side] 0]
        }
        line [format "%s %s_* %s: slack %.1f ps" $side $group $direction [get_property $path slack]]
    }
}
close $report
