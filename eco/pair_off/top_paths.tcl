# Top hold buffers on flat paths with little setup slack

# The flat session's settings come from the environment, as for the flat
# checks. At the slow corner, every path with less setup slack than the aim
# names the first hold buffer of the top on it, of the regular threshold.
# At the fast corner, each named buffer is kept only where its paths keep
# the hold margin at their endpoints, and the list is written.
source [file join [file dirname [info script]] .. .. scripts flat_session.tcl]
set aim $::env(TOP_SETUP_AIM)
set keep $::env(TOP_HOLD_KEEP)
set list_file $::env(TOP_FASTER_LIST)

if {$flat_corner eq "slow"} {
    set named [dict create]
    set paths [find_timing_paths -path_delay max -slack_max $aim -group_path_count 1000 -endpoint_path_count 1]
    foreach path $paths {
        set endpoint [get_full_name [get_property $path endpoint]]
        foreach point [get_property $path points] {
            set name [get_full_name [get_property $point pin]]
            if {![regexp {^(hold\d+)/Y$} $name -> cell]} {
                continue
            }
            if {[string match "*_ASAP7_75t_R" [get_property [get_cells $cell] ref_name]]} {
                dict lappend named $cell $endpoint
                break
            }
        }
        puts [format "Top path: setup %.1f ps at %s" [get_property $path slack] $endpoint]
    }
    set stream [open $list_file.slow w]
    dict for {cell endpoints} $named {
        puts $stream [list $cell $endpoints]
    }
    close $stream
    puts "Top paths under $aim ps of setup slack: [llength $paths], buffers named [dict size $named]"
} else {
    set stream [open $list_file.slow]
    set named [split [string trim [read $stream]] \n]
    close $stream
    set kept {}
    foreach row $named {
        lassign $row cell endpoints
        set least ""
        foreach endpoint $endpoints {
            set path [lindex [find_timing_paths -path_delay min -through [get_pins $cell/Y] -to [get_pins $endpoint]] 0]
            set slack [get_property $path slack]
            if {$least eq "" || $slack < $least} {
                set least $slack
            }
        }
        if {$least >= $keep} {
            lappend kept $cell
        }
        puts [format "Top buffer %s: hold %.1f ps at FF, %s" $cell $least [expr {$least >= $keep ? "faster" : "kept"}]]
    }
    set stream [open $list_file w]
    puts $stream [join $kept \n]
    close $stream
    puts "Top buffers to the faster threshold: [llength $kept] of [llength $named]"
}
