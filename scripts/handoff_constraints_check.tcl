# Read-back of stand-alone constraints

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "read-back: $name is not set"
        exit 2
    }
    return $::env($name)
}

set problems 0
proc problem {text} {
    puts "read-back FAILED: $text"
    incr ::problems
}

set platform [setting PLATFORM_DIR]
set top [setting READ_TOP]
set netlist [setting READ_NETLIST]
set spef [setting READ_SPEF]
set sdc [setting READ_SDC]
set written [setting READ_WRITTEN]
foreach path [list $netlist $spef $sdc] {
    if {![file readable $path]} {
        puts "read-back FAILED: $path does not exist"
        exit 1
    }
}

# Refuse a file that still reaches for a script or the sign-off helper,
# which the integrator does not have
set stream [open $sdc]
set number 0
while {[gets $stream line] >= 0} {
    incr number
    if {[regexp {^\s*#} $line]} {
        continue
    }
    if {[regexp {(^|[;\[\{]\s*)source\s|at_mean_arrival|mean_clock_arrival|/opt/signoff} $line]} {
        problem "$sdc:$number still depends on a script: [string trim $line]"
    }
}
close $stream

# Read the kit at the slow corner and the level's netlist and parasitics
set lib_dir $platform/lib/NLDM
foreach vt {RVT LVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib.gz]
    }
    read_liberty [glob $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_2*.lib]
}
read_liberty $lib_dir/fakeram7_64x256.lib
read_liberty $lib_dir/fakeregfile_128x64.lib
if {[info exists ::env(READ_LIBERTY)]} {
    foreach lib $::env(READ_LIBERTY) {
        read_liberty $lib
    }
}
if {[catch {read_verilog $netlist} message] || [catch {link_design $top} message]} {
    puts "read-back FAILED: $netlist: $message"
    exit 1
}
read_spef $spef
set helper_before [llength [info commands at_mean_arrival]]

# Read the constraints and keep what the timer said while it read them
if {[catch {with_output_to_variable said {read_sdc $sdc}} message]} {
    problem "$sdc: $message"
    set said ""
}
foreach line [split $said \n] {
    if {[regexp -nocase {error|not found|there is no|no such|matches nothing} $line]} {
        problem "reading $sdc: [string trim $line]"
    }
}
if {!$helper_before && [llength [info commands at_mean_arrival]]} {
    problem "$sdc defined the sign-off helper's commands, so it read the helper"
}
puts "read-back $sdc: [llength [all_clocks]] clocks on $top, [llength [get_ports *]] ports"

# Write the constraints as the timer holds them
write_sdc -digits 4 $written
set stream [open $written]
set text [string map [list "\\\n" " "] [read $stream]]
close $stream

# Every port delay counts from a register clock pin
set registers {}
foreach pin [all_registers -clock_pins] {
    dict set registers [get_full_name $pin] 1
}
set bound {}
set references {}
set loose 0
foreach line [split $text \n] {
    if {[regexp {^set_(input|output)_delay } $line]} {
        if {![regexp -- {-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> pin]} {
            incr loose
            if {$loose <= 3} {
                problem "a port delay counts from no register: $line"
            }
            continue
        }
        dict set references $pin 1
    }
    # A reset port is bound by a path delay from or to it instead
    if {[regexp {^set_max_delay } $line]} {
        foreach {whole name} [regexp -all -inline {\[get_ports \{([^\}]+)\}\]} $line] {
            dict set bound $name 1
        }
    }
}
if {$loose > 3} {
    problem "[expr {$loose - 3}] more port delays count from no register"
}
foreach pin [dict keys $references] {
    if {![dict exists $registers $pin]} {
        problem "reference pin $pin is no register clock pin"
    }
    puts "read-back $sdc: budgets count from $pin"
}
if {![dict size $references]} {
    problem "$sdc sets no port delay against a register clock pin"
}

# Every port is a clock, held by case analysis, bound by a path delay or
# given both delays
with_output_to_variable report {check_setup -verbose -no_input_delay -no_output_delay}
set unconstrained 0
set listing 0
foreach line [split $report \n] {
    if {[regexp {^Warning: There (is|are) [0-9]+ (input|output) ports? } $line]} {
        set listing 1
        continue
    }
    if {!$listing || ![regexp {^\s+(\S+)$} $line -> name]} {
        set listing 0
        continue
    }
    if {[dict exists $bound $name]} {
        continue
    }
    incr unconstrained
    if {$unconstrained <= 10} {
        problem "port $name has no delay"
    }
}
if {$unconstrained > 10} {
    problem "[expr {$unconstrained - 10}] more ports have no delay"
}
puts "read-back $sdc: [dict size $bound] ports bound by a path delay, $unconstrained without a delay"

# The constraints as read match those that the resolving session held
# with the helper, apart from the writer's header
if {[info exists ::env(READ_EXPECTED)] && $::env(READ_EXPECTED) ne ""} {
    set listing {}
    foreach path [list $::env(READ_EXPECTED) $written] {
        set stream [open $path]
        lappend listing [lsearch -all -inline -not -regexp [split [read $stream] \n] {^#}]
        close $stream
    }
    lassign $listing expected actual
    if {$expected ne $actual} {
        set line 0
        while {[lindex $expected $line] eq [lindex $actual $line]} {
            incr line
        }
        problem "the constraints as read differ from $::env(READ_EXPECTED) at line [expr {$line + 1}]: [lindex $actual $line]"
    } else {
        puts "read-back $sdc: the same [llength $actual] lines as $::env(READ_EXPECTED)"
    }
}

if {$problems} {
    puts "read-back constraints: FAILED"
    exit 1
}
puts "read-back constraints: PASS"
