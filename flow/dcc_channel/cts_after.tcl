# Macro clock pins on the register tree, then timing repair

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Chains in the order of the tree's leaves
source [file join [file dirname [info script]] scan_reorder.tcl]

# Time the tree as built
set ::clock_tree_built 1
source $::env(DCC_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Mean clock arrival at the core flops, at the slow corner
set total 0.0
set count 0
foreach pin [all_registers -clock core_clk -clock_pins] {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
    incr count
}
set flop_mean [expr {$total / $count}]
puts [format "Core flops: %d, mean clock arrival %.1f ps" $count $flop_mean]

# Candidate nets: every net of the register tree that buffers alone join
# to the clock port, with the arrival at its driver and the driver's place.
# Nets behind a clock gate are left out, since a macro on one would be
# clocked only while the gate is open.
proc ungated {net port_net} {
    while {$net ne $port_net} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
            return 0
        }
        set net [[$driver findITerm A] getNet]
    }
    return 1
}
set port_net [[$block findBTerm core_clk] getNet]
set candidates {}
foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} {
        continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || ![ungated $net $port_net]} {
        continue
    }
    set arrival [get_property [get_pins [[$inst findITerm Y] getName]] arrival_max_rise]
    lappend candidates [list $net $arrival {*}[$inst getLocation]]
}
puts "Ungated tree nets: [llength $candidates]"

# Give each macro a clock buffer beside its clock pins, fed from the tree
# net whose arrival brings the pins nearest 35 ps before the flops' mean.
# Clocked that much early, the macro inputs' hold window closes before
# the launching flops switch, so they need about one hold buffer each.
# A far driver's wire counts at 0.3 ps a micron and each buffer at 20 ps
# at first; further rounds correct each macro's aim by what was measured.
set lead 35.0
set buffer_master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_SL]

# Tap the tree net through a feed buffer beside its driver, which drives
# the long wire to the macro. Hung on the net directly, up to 110 um of
# macro wire on one upper net slowed every branch behind it, and those
# flops came 20 to 30 ps after the rest of the partition.
set feed_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
set macros {}
foreach entry $::macro_clock_pins {
    lassign $entry inst_name pin_name
    dict lappend macros $inst_name $pin_name
}
set index 0
set buffers {}
foreach {inst_name pins} $macros {
    set inst [$block findInst $inst_name]
    set box [[$inst findITerm [lindex $pins 0]] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set buffer [odb::dbInst_create $block $buffer_master macro_clock_buffer_$index]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block macro_clock_$index]
    [$buffer findITerm Y] connect $net
    foreach pin $pins {
        [$inst findITerm $pin] connect $net
    }
    set feed [odb::dbInst_create $block $feed_master macro_clock_feed_$index]
    $feed setPlacementStatus PLACED
    set feed_net [odb::dbNet_create $block macro_clock_feed_${index}_net]
    [$feed findITerm Y] connect $feed_net
    [$buffer findITerm A] connect $feed_net
    dict set buffers $inst_name [list $feed $x $y [expr {$flop_mean - $lead}]]
    incr index
}
global_connect

proc hang_buffer {feed x y aim candidates dbu} {
    set best ""
    set best_cost 1e9
    foreach candidate $candidates {
        lassign $candidate net arrival cx cy
        set distance [expr {(abs($cx - $x) + abs($cy - $y)) / double($dbu)}]
        set cost [expr {abs($arrival + 0.3 * $distance + 40.0 - $aim)}]
        if {$cost < $best_cost} {
            set best_cost $cost
            set best $candidate
        }
    }
    lassign $best net arrival cx cy
    set input [$feed findITerm A]
    if {[$input getNet] ne "NULL"} {
        $input disconnect
    }
    $input connect $net
    $feed setLocation $cx $cy
    return [$net getName]
}

# Keep, for each macro, the feed that came nearest the aim in five rounds
set best [dict create]
for {set round 1} {$round <= 5} {incr round} {
    dict for {inst_name entry} $buffers {
        lassign $entry buffer x y aim
        hang_buffer $buffer $x $y $aim $candidates $dbu
    }
    estimate_parasitics -placement
    dict for {inst_name entry} $buffers {
        lassign $entry buffer x y aim
        set pin [lindex [dict get $macros $inst_name] 0]
        set arrival [get_property [get_pins "$inst_name/$pin"] arrival_max_rise]
        set target [expr {$flop_mean - $lead}]
        set miss [expr {abs($arrival - $target)}]
        if {![dict exists $best $inst_name] || $miss < [lindex [dict get $best $inst_name] 0]} {
            dict set best $inst_name [list $miss [[[$buffer findITerm A] getNet] getName]]
        }
        dict set buffers $inst_name [list $buffer $x $y [expr {$aim - ($arrival - $target)}]]
    }
}
dict for {inst_name entry} $buffers {
    set feed [lindex $entry 0]
    set input [$feed findITerm A]
    $input disconnect
    set net [$block findNet [lindex [dict get $best $inst_name] 1]]
    $input connect $net
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            $feed setLocation {*}[[$iterm getInst] getLocation]
        }
    }
}
estimate_parasitics -placement
dict for {inst_name entry} $buffers {
    set pin [lindex [dict get $macros $inst_name] 0]
    set arrival [get_property [get_pins "$inst_name/$pin"] arrival_max_rise]
    puts [format "Macro clock %s from %s: arrival %.1f ps, %.1f ps before the flops' mean" \
        $inst_name [lindex [dict get $best $inst_name] 1] $arrival [expr {$flop_mean - $arrival}]]
}

# Bring each port buffer back beside its pin. Placement and repair had
# drawn some to their loads, and the wire from the pin then broke the slew
# limit once extracted (axi_awaddr[24] reached its buffer 130 um away).
set moved 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] != 1} {
        continue
    }
    set inst [[lindex [$net getITerms] 0] getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
        continue
    }
    set pin [$bterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    lassign [$inst getLocation] bx by
    if {abs($bx - $x) + abs($by - $y) > 20 * $dbu} {
        $inst setLocation $x [expr {min(max($y, 0), [[$block getDieArea] yMax] - 270)}]
        incr moved
    }
}
puts "Port buffers moved back beside their pins: $moved"

# Give each macro output a buffer beside its pin. The macros' outputs
# drive their loads directly, and repair took none of them on: a staging
# read bit drove 75 fF over the partition into the AXI read register and
# missed setup by 105 ps at SS.
set macro_buffer [[ord::get_db] findMaster BUFx6f_ASAP7_75t_SL]
set buffered 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isOutputSignal] || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        set loads [lsearch -all -inline -not -exact [$net getITerms] $iterm]
        set name macro_output_buffer_[incr buffered]
        set buffer [odb::dbInst_create $block $macro_buffer $name]
        set output [odb::dbNet_create $block ${name}_net]
        foreach load $loads {
            $load disconnect
            $load connect $output
        }
        foreach bterm [$net getBTerms] {
            $bterm connect $output
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $output
        set box [$iterm getBBox]
        $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
        $buffer setPlacementStatus PLACED
    }
}
global_connect
puts "Macro outputs buffered: $buffered"
detailed_placement
estimate_parasitics -placement

# Repair setup and hold at both corners against the built tree
repair_timing_helper

# Put back a buffer at each input port where repair joined the port to
# logic, and keep the port's net as it is from here on
set rebuffered 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"
            || [$bterm getName] in {core_clk ring_clk}} {
        continue
    }
    set loads [$net getITerms]
    if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        set_dont_touch [$net getName]
        continue
    }
    insert_buffer -net [$net getName] -buffer_cell BUFx4_ASAP7_75t_R -buffer_name port_buffer -net_name port_buffer_net
    set_dont_touch [$net getName]
    incr rebuffered
}
puts "Input ports buffered again: $rebuffered"
detailed_placement
check_placement
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
