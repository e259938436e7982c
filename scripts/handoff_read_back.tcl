# Read-back of hand-off views

# READ_KIND names what to read (views, database, def, physical or netlist)
# and the other settings give the files. Every failure ends the session with exit 1.
proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "read-back: $name is not set"
        exit 2
    }
    return $::env($name)
}

proc failed {text} {
    puts "read-back FAILED: $text"
    exit 1
}

proc signal_pins {master} {
    set count 0
    foreach term [$master getMTerms] {
        if {[$term getSigType] ni {POWER GROUND}} {
            incr count
        }
    }
    return $count
}

set kind [setting READ_KIND]
set platform [setting PLATFORM_DIR]

proc count_block {path} {
    set block [ord::get_db_block]
    if {$block eq "NULL" || $block eq ""} {
        failed "$path holds no design"
    }
    puts "read-back $path: [$block getName], instances [llength [$block getInsts]], nets [llength [$block getNets]]"
}

# Database: OpenROAD's own, with its kit inside
if {$kind eq "database"} {
    set odb [setting READ_ODB]
    if {[catch {read_db $odb} message]} {
        failed "$odb: $message"
    }
    count_block $odb
    puts "read-back database: PASS"
    exit 0
}

# Read the kit's layers and cells, and the kit's timing at the slow corner
# unless only the block's own views are read
read_lef $platform/lef/asap7_tech_1x_201209.lef
if {$kind ne "views"} {
    set lib_dir $platform/lib/NLDM
    foreach vt {RVT LVT SLVT} {
        foreach group {INVBUF SIMPLE AO OA} {
            read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib.gz]
        }
        read_liberty [glob $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_2*.lib]
    }
    read_liberty $lib_dir/fakeram7_64x256.lib
    read_liberty $lib_dir/fakeregfile_128x64.lib
    foreach vt {R L SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    read_lef $platform/lef/fakeram7_64x256.lef
    read_lef $platform/lef/fakeregfile_128x64.lef
}

# Abstracts: each macro must come out whole, and each timing view, named
# after its macro and corner, must give the macro exactly the abstract's
# signal pins
if {$kind eq "views"} {
    foreach lef [setting READ_LEF] {
        set macro [file rootname [file tail $lef]]
        set stream [open $lef]
        seek $stream [expr {max(0, [file size $lef] - 100)}]
        set tail [string trim [read $stream]]
        close $stream
        if {![string match "*END LIBRARY" $tail]} {
            failed "$lef does not end with END LIBRARY"
        }
        if {[catch {read_lef $lef} message]} {
            failed "$lef: $message"
        }
        set master [[ord::get_db] findMaster $macro]
        if {$master eq "NULL" || $master eq ""} {
            failed "$lef holds no macro $macro"
        }
        if {[$master getWidth] <= 0 || [$master getHeight] <= 0} {
            failed "$lef gives $macro no size"
        }
        set supplies [lmap term [$master getMTerms] {
            expr {[$term getSigType] in {POWER GROUND} ? [$term getSigType] : [continue]}
        }]
        if {"POWER" ni $supplies || "GROUND" ni $supplies} {
            failed "$lef gives $macro no power and ground pins"
        }
        dict set pins $macro [signal_pins $master]
        puts "read-back $lef: $macro [$master getWidth] x [$master getHeight] dbu, [dict get $pins $macro] signal pins"
    }
    foreach lib [split [setting READ_LIBERTY]] {
        if {[catch {read_liberty $lib} message]} {
            failed "$lib: $message"
        }
        set library [file rootname [file tail $lib]]
        set macro [regsub {_(slow|fast|typical)$} $library ""]
        set cell [get_lib_cells -quiet $library/$macro]
        if {$cell eq ""} {
            failed "$lib holds no cell $macro in library $library"
        }
        set count [llength [get_lib_pins -of_objects $cell]]
        if {![dict exists $pins $macro] || $count != [dict get $pins $macro]} {
            failed "$lib gives $macro $count pins, the abstract [expr {[dict exists $pins $macro] ? [dict get $pins $macro] : 0}]"
        }
        puts "read-back $lib: $macro with $count pins"
    }
    puts "read-back views: PASS"
    exit 0
}

# Netlists and DEF: the level, with the partition's abstract for the top
set top [setting READ_TOP]
if {[info exists ::env(READ_MACROS)]} {
    foreach lef $::env(READ_MACROS) {
        read_lef $lef
    }
}
if {$kind eq "def"} {
    set def [setting READ_DEF]
    if {[catch {read_def $def} message]} {
        failed "$def: $message"
    }
    count_block $def
    puts "read-back def: PASS"
    exit 0
}
set netlist [setting READ_NETLIST]
if {[catch {read_verilog $netlist} message] || [catch {link_design $top} message]} {
    failed "$netlist: $message"
}
puts "read-back $netlist: $top linked, instances [llength [get_cells *]], ports [llength [get_ports *]]"

if {$kind eq "physical"} {
    puts "read-back physical: PASS"
    exit 0
}

# Parasitics: every net must be found, the file must end on a whole
# record, and no more than a few loaded nets may be left without any
if {$kind eq "netlist"} {
    foreach spef [split [setting READ_SPEF]] {
        set stream [open $spef]
        seek $stream [expr {max(0, [file size $spef] - 200)}]
        set tail [string trim [read $stream]]
        close $stream
        if {![string match "*\n\*END" "\n$tail"]} {
            failed "$spef does not end on a whole record"
        }
        if {[catch {read_spef $spef} message]} {
            failed "$spef: $message"
        }
        set loaded 0
        set bare 0
        with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
        foreach line [split $annotation "\n"] {
            set name [string trim $line]
            if {$name eq "" || [string match "Found *" $name]} {
                continue
            }
            set pin [get_pins -quiet $name]
            set net [expr {$pin ne "" ? [get_nets -quiet -of_objects $pin] : [get_nets -quiet $name]}]
            if {$net ne "" && [llength [get_pins -quiet -of_objects $net]] > 1} {
                incr bare
            }
        }
        set nets [llength [get_nets *]]
        puts "read-back $spef: $nets nets, $bare loaded nets without parasitics"
        # A file cut short leaves whole runs of nets bare. One or two nets that
        # the router left open are sign-off's to judge.
        if {$bare > $nets / 100} {
            failed "$spef leaves $bare of $nets nets without parasitics"
        }
    }
    puts "read-back netlist: PASS"
    exit 0
}

failed "unknown READ_KIND $kind"
