# Flat session of the top and its partitions

# Stop the session on a missing setting or file. A check that cannot read
# its inputs must never pass.
proc flat_setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "flat: $name is not set"
        exit 2
    }
    return $::env($name)
}

proc flat_file {name} {
    set path [flat_setting $name]
    if {![file readable $path]} {
        puts "flat: $name names $path, which does not exist"
        exit 2
    }
    return $path
}

set flat_corner [flat_setting FLAT_CORNER]
set flat_mode [flat_setting FLAT_MODE]
if {![dict exists {slow SS fast FF} $flat_corner]} {
    puts "flat: FLAT_CORNER is $flat_corner, not slow or fast"
    exit 2
}
set corner_tag [dict get {slow SS fast FF} $flat_corner]
set flat_estimated [expr {[info exists ::env(FLAT_ESTIMATED)] && $::env(FLAT_ESTIMATED) eq "1"}]
set top_netlist [flat_file FLAT_TOP_NETLIST]
set channel_netlist [flat_file FLAT_CHANNEL_NETLIST]
set top_spef [flat_file FLAT_TOP_SPEF]
set channel_spef [flat_file FLAT_CHANNEL_SPEF]
set sdc_files [flat_setting FLAT_SDC]
foreach sdc $sdc_files {
    if {![file readable $sdc]} {
        puts "flat: constraint file $sdc does not exist"
        exit 2
    }
}
puts "flat $flat_mode $flat_corner: top $top_netlist, partition $channel_netlist"
puts "flat $flat_mode $flat_corner: parasitics $top_spef and $channel_spef"
if {$flat_estimated} {
    puts "flat $flat_mode $flat_corner: ESTIMATE, parasitics not from sign-off; this run can never pass"
}

# Read the kit at this corner and the macros' typical views
set lib_dir [flat_setting PLATFORM_DIR]/lib/NLDM
foreach vt {RVT LVT SLVT} {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
        read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_${corner_tag}_nldm_$date.lib.gz
    }
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner_tag}_nldm_220123.lib
}
read_liberty $lib_dir/fakeram7_64x256.lib
read_liberty $lib_dir/fakeregfile_128x64.lib

# Link the top with every copy of the partition's netlist
read_verilog $channel_netlist
read_verilog $top_netlist
link_design dcc_top
set partitions {}
foreach cell [get_cells -filter "ref_name =~ dcc_channel*" *] {
    set name [get_full_name $cell]
    if {[string first / $name] < 0} {
        lappend partitions $name
    }
}
set partitions [lsort -unique $partitions]
if {[llength $partitions] != 8} {
    puts "flat: the top holds [llength $partitions] partitions, not 8"
    exit 2
}

# Read each copy's parasitics under its instance, then the top's. The
# divider is taken from each file's header, since extraction may write one
# other than the netlist's.
proc spef_divider {path} {
    set stream [open $path]
    set divider /
    while {[gets $stream line] >= 0} {
        if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} {
            break
        }
        if {[string match "*D_NET*" $line]} {
            break
        }
    }
    close $stream
    return $divider
}

proc use_divider {path} {
    set divider [spef_divider $path]
    if {[info commands sta::set_path_divider] ne ""} {
        sta::set_path_divider $divider
    } elseif {$divider ne "/"} {
        puts "flat: $path divides names by $divider, which this timer cannot read"
        exit 2
    }
}

proc read_flat_parasitics {} {
    use_divider $::channel_spef
    foreach instance $::partitions {
        read_spef -path $instance $::channel_spef
    }
    use_divider $::top_spef
    read_spef $::top_spef
    if {[info commands sta::set_path_divider] ne ""} {
        sta::set_path_divider /
    }
}
read_flat_parasitics

# Constrain the mode as sign-off does, with the tree built. A placed
# layout has no tree yet, and its estimate keeps the clocks ideal.
set ideal_clocks [expr {$flat_estimated && [info exists ::env(FLAT_IDEAL_CLOCKS)] && $::env(FLAT_IDEAL_CLOCKS) eq "1"}]
set ::clock_tree_built [expr {!$ideal_clocks}]
foreach sdc $sdc_files {
    source $sdc
}
if {$ideal_clocks} {
    puts "flat $flat_mode $flat_corner: ideal clocks"
} else {
    foreach clock [all_clocks] {
        if {![$clock is_virtual]} {
            set_propagated_clock $clock
        }
    }
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# Read the parasitics again, because loads set by the constraints reach a
# net's reduced model only then
read_flat_parasitics

# Count drivers with loads that the parasitics do not reach
set unannotated 0
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
foreach line [split $annotation "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} {
        continue
    }
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
        set net [get_nets -quiet -of_objects $pin]
    } elseif {[get_ports -quiet $name] ne ""} {
        set net [get_nets -quiet $name]
    } else {
        incr unannotated
        puts "flat: cannot find $name, which the parasitics report names"
        continue
    }
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net]] > 1} {
        incr unannotated
        if {$unannotated <= 5} {
            puts "flat: no parasitics on the net of $name"
        }
    }
}
puts "flat $flat_mode $flat_corner: $unannotated loaded nets without parasitics"
