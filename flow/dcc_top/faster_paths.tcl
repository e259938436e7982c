# Faster cells on the top's slowest paths

# One session a corner and mode, as sign-off times them. The ECO stage
# repairs hold with both corners loaded and pads some AXI inputs more than
# sign-off's fast corner alone needs, so their setup at SS falls short, and
# its setup repair leaves a few paths just short by sign-off's extraction.
# At the slow corner every path with less setup slack than the aim names the
# top's combinational cells of the regular threshold on it. At the fast
# corner a named cell stays named only where its paths keep the hold
# margin, and the last session moves those cells to the SLVT threshold,
# whose cells share their layout with the regular ones, so no wire changes.
set platform $::env(PLATFORM_DIR)
set corner $::env(FASTER_CORNER)
set mode $::env(FASTER_MODE)
set list_file $::env(FASTER_LIST)
set report_dir $::env(FASTER_DIR)
set tag [dict get {slow SS fast FF} $corner]
file mkdir $report_dir

# Read one corner, with the partition's view of that corner
set lib_dir $platform/lib/NLDM
foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_2*.lib.gz]
    }
    read_liberty [glob $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_2*.lib]
}
read_liberty $::env(CHANNEL_VIEWS)/dcc_channel_$corner.lib
read_liberty $lib_dir/fakeram7_64x256.lib
read_liberty $lib_dir/fakeregfile_128x64.lib
read_db $::env(FASTER_INPUT)
set block [ord::get_db_block]

# Move the cells of the list, in the last session
if {[info exists ::env(FASTER_OUTPUT)]} {
    set stream [open $list_file]
    set cells [lmap row [split [string trim [read $stream]] \n] {
        if {$row eq ""} continue
        lindex $row 0
    }]
    close $stream
    foreach name $cells {
        set inst [$block findInst $name]
        set master [[$inst getMaster] getName]
        if {![string match "*_ASAP7_75t_R" $master]} {
            error "Faster paths: $name is $master, not of the regular threshold"
        }
        $inst swapMaster [[ord::get_db] findMaster [regsub {_R$} $master _SL]]
    }
    puts "Faster paths: [llength $cells] cells moved to SLVT"
}

# Time the mode on the routed wires
set ::clock_tree_built 1
read_sdc constraints/dcc_top_$mode.sdc
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $report_dir/${mode}_$corner.spef
read_spef $report_dir/${mode}_$corner.spef

# Name the cells on the slow paths
if {[info exists ::env(FASTER_AIM)]} {
    set aim $::env(FASTER_AIM)
    set named [dict create]
    set paths [find_timing_paths -path_delay max -slack_max $aim -group_path_count 1000 \
        -endpoint_path_count 1]
    foreach path $paths {
        set endpoint [get_full_name [get_property $path endpoint]]
        foreach point [get_property $path points] {
            set name [get_full_name [get_property $point pin]]
            if {![regexp {^([^/]+)/Y$} $name -> cell]} {
                continue
            }
            set master [get_property [get_cells $cell] ref_name]
            if {[string match "*_ASAP7_75t_R" $master] && ![regexp {^(DFF|SDF|ICG|DHL|DLL)} $master]} {
                dict lappend named $cell $endpoint
            }
        }
        puts [format "Faster paths: setup %.1f ps at %s" [get_property $path slack] $endpoint]
    }
    set stream [open $list_file w]
    dict for {cell endpoints} $named {
        puts $stream [list $cell [lsort -unique $endpoints]]
    }
    close $stream
    puts "Faster paths: [llength $paths] paths under $aim ps of setup slack, [dict size $named] cells named"
}

# Keep the cells whose paths keep the hold margin
if {[info exists ::env(FASTER_KEEP)]} {
    set keep $::env(FASTER_KEEP)
    set stream [open $list_file]
    set named [lsearch -all -inline -not -exact [split [string trim [read $stream]] \n] ""]
    close $stream
    set kept {}
    foreach row $named {
        lassign $row cell endpoints
        # Every path through the cell counts, not only the slow ones. A cell
        # that this mode's case analysis takes off every path has no hold to
        # keep in it.
        set path [lindex [find_timing_paths -path_delay min -through [get_pins $cell/Y]] 0]
        if {$path eq ""} {
            lappend kept [list $cell $endpoints]
            puts "Faster paths: $cell on no timed path in $mode at $tag, kept"
            continue
        }
        set least [get_property $path slack]
        if {$least >= $keep} {
            lappend kept [list $cell $endpoints]
        }
        puts [format "Faster paths: %s hold %.1f ps in %s at %s, %s" $cell $least $mode $tag \
            [expr {$least >= $keep ? "kept" : "dropped"}]]
    }
    set stream [open $list_file w]
    foreach row $kept {
        puts $stream $row
    }
    close $stream
    puts "Faster paths: [llength $kept] of [llength $named] cells keep $keep ps of hold in $mode at $tag"
}

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Write the database that the final stage reads
if {[info exists ::env(FASTER_OUTPUT)]} {
    write_db $::env(FASTER_OUTPUT)
}
