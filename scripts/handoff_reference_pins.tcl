# Reference pins of a level's port budgets

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "Reference pins: $name is not set"
        exit 2
    }
    return $::env($name)
}

proc failed {text} {
    puts "Reference pins FAILED: $text"
    exit 1
}

set platform [setting PLATFORM_DIR]
set level [setting RESOLVE_LEVEL]
set mode [setting RESOLVE_MODE]
set def [setting RESOLVE_DEF]
set spef [setting RESOLVE_SPEF]
set sdc [setting RESOLVE_SDC]
set out [setting RESOLVE_OUT]
set effective [setting RESOLVE_EFFECTIVE]
foreach path [list $def $spef $sdc] {
    if {![file readable $path]} {
        failed "$path does not exist"
    }
}
file delete $out

# Read the kit's layers and cells, and the partition's abstract at the top,
# so that the macros are known as blocks
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_64x256.lef
read_lef $platform/lef/fakeregfile_128x64.lef
if {[info exists ::env(RESOLVE_MACROS)]} {
    foreach lef $::env(RESOLVE_MACROS) {
        read_lef $lef
    }
}

# Load the slow corner alone, as sign-off's session of that corner does
set lib_dir $platform/lib/NLDM
foreach vt {RVT LVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib.gz]
    }
    read_liberty [glob $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_2*.lib]
}
read_liberty $lib_dir/fakeram7_64x256.lib
read_liberty $lib_dir/fakeregfile_128x64.lib
if {[info exists ::env(RESOLVE_LIBERTY)]} {
    foreach lib $::env(RESOLVE_LIBERTY) {
        read_liberty $lib
    }
}

# Read the routed level and its extracted parasitics
read_def $def
read_spef $spef
set design [[ord::get_db_block] getName]
if {$design ne $level} {
    failed "$def holds $design, not $level"
}

# Source the mode's constraints after the tree, where the sign-off helper
# that they source places each budget at a register clock pin
set ::clock_tree_built 1
source $sdc
write_sdc -digits 4 $effective
puts "Reference pins: $sdc read on $level at SS, effective constraints in $effective"

# Collect the reference pin of every port delay from the constraints as the
# timer holds them. Each clock must have exactly one, and no delay may lack it.
set delay_pattern {^set_(input|output)_delay .*-clock \[get_clocks \{([^\}]+)\}\]}
set reference_pattern {-reference_pin \[get_pins \{([^\}]+)\}\]}
set stream [open $effective]
while {[gets $stream line] >= 0} {
    if {![regexp $delay_pattern $line -> direction clock]} {
        continue
    }
    if {![regexp -- $reference_pattern $line -> pin]} {
        close $stream
        failed "a port delay of $clock has no reference pin: $line"
    }
    dict set pins $clock $pin 1
    dict incr delays $clock
}
close $stream
if {![info exists pins]} {
    failed "$sdc sets no port delay"
}

# Find each clock's pin with its arrival and the mean that it stands for
set rows {}
dict for {clock names} $pins {
    if {[dict size $names] != 1} {
        failed "$clock has [dict size $names] reference pins: [dict keys $names]"
    }
    set name [lindex [dict keys $names] 0]
    set pin [get_pins $name]

    # Sign-off's session leaves macros out of the mean and never picks one,
    # so a macro's pin here means that this session measured another mean
    set instance [[ord::get_db_block] findInst [string range $name 0 [string last / $name]-1]]
    if {$instance eq "NULL" || $instance eq ""} {
        failed "$name belongs to no instance of $def"
    }
    if {[[$instance getMaster] isBlock]} {
        failed "$clock counts from $name, a pin of the macro [[$instance getMaster] getName]"
    }
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} {
        failed "$name has no clock arrival"
    }
    set arrival [format %.1f [expr {($early + $late) / 2.0}]]
    set mean [format %.1f [mean_clock_arrival $clock]]
    lappend rows [join [list $clock $name $arrival $mean [dict get $delays $clock]] \t]
    puts "Reference pins $level $mode: $clock at $name, arrival $arrival ps, register mean $mean ps, [dict get $delays $clock] port delays"
}
set table [open $out w]
puts $table [join [list "clock\treference_pin\tarrival_ps\tmean_ps\tport_delays" {*}$rows] \n]
close $table
