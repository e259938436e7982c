# Flat timing across the hierarchy

source [file join [file dirname [info script]] flat_session.tcl]
set report_dir [flat_setting FLAT_REPORT_DIR]
file mkdir $report_dir
set label "$flat_mode $flat_corner"
set failed [expr {$unannotated > 0}]

proc ps {seconds} {
    format %.1f [expr {$seconds * 1e12}]
}

# Name the level that holds a pin
proc level_of {name} {
    if {[regexp {^(u_ch\d+)/} $name -> instance]} {
        return $instance
    }
    return top
}

# Report worst slack, total negative slack and failing endpoints
foreach {side check} {max setup min hold} {
    set worst [sta::worst_slack_cmd $side]
    if {abs($worst) > 1e-6} {
        puts "flat $check $label: no timed path"
        set failed 1
        continue
    }
    set total [sta::total_negative_slack_cmd $side]
    set count [sta::endpoint_violation_count $side]
    puts [format "flat %s %s: WNS %s ps, TNS %s ps, endpoints failing %d" \
        $check $label [ps $worst] [ps $total] $count]
    if {$worst < 0} {
        set failed 1
    }
}

# Write the worst paths of every group
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew capacitance fanout} -digits 1 > $report_dir/${flat_mode}_${flat_corner}_setup.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew capacitance fanout} -digits 1 > $report_dir/${flat_mode}_${flat_corner}_hold.rpt

# List the worst paths through the partitions' data ports
set boundary [get_pins -quiet -filter "name != core_clk && name != ring_clk" u_ch*/*]
puts "flat $label: [llength $boundary] partition data pins"
if {![llength $boundary]} {
    puts "flat $label: no partition data pins found"
    set failed 1
}
foreach {side check} {max setup min hold} {
    set ends [find_timing_paths -path_delay $side -through $boundary \
        -group_path_count 10 -endpoint_path_count 1 -sort_by_slack]
    if {![llength $ends]} {
        puts "flat crossing $check $label: no timed path crosses a partition boundary"
        set failed 1
        continue
    }
    foreach end $ends {
        set start [get_full_name [get_property $end startpoint]]
        set finish [get_full_name [get_property $end endpoint]]
        puts [format "flat crossing %s %s: slack %s ps, %s to %s, %s -> %s" $check $label \
            [ps [$end slack]] [level_of $start] [level_of $finish] $start $finish]
    }
    report_checks -path_delay $side -through $boundary -group_path_count 10 -endpoint_path_count 1 \
        -fields {slew capacitance fanout} -digits 1 > $report_dir/${flat_mode}_${flat_corner}_crossing_$check.rpt
}

# Judge the run
if {$flat_estimated} {
    puts "flat timing $label: ESTIMATE, not judged"
    exit 1
}
if {$failed} {
    puts "flat timing $label: FAILED"
    exit 1
}
puts "flat timing $label: PASS"
