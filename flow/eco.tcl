# Timing ECO on a routed level

# The routed database, the output database, a folder for reports and the
# top routing layer come from the environment. At the top, the partition's
# timing views come too.
set input_db $::env(ECO_INPUT)
set output_db $::env(ECO_OUTPUT)
set report_dir $::env(ECO_DIR)
set platform $::env(PLATFORM_DIR)
set top_layer $::env(ECO_TOP_LAYER)
set views [expr {[info exists ::env(CHANNEL_VIEWS)] ? $::env(CHANNEL_VIEWS) : ""}]
file mkdir $report_dir

# Read both corners, each with the partition's view of that corner
define_corners slow fast
set lib_dir $platform/lib/NLDM
foreach {corner tag view} {slow SS dcc_channel_slow.lib fast FF dcc_channel_fast.lib} {
    foreach vt {RVT LVT SLVT} {
        foreach group {AO INVBUF OA SIMPLE} {
            read_liberty -corner $corner [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_2*.lib.gz]
        }
        read_liberty -corner $corner [glob $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_2*.lib]
    }
    if {$views ne ""} {
        read_liberty -corner $corner $views/$view
    }
    read_liberty -corner $corner $lib_dir/fakeram7_64x256.lib
    read_liberty -corner $corner $lib_dir/fakeregfile_128x64.lib
}
read_db $input_db
set block [ord::get_db_block]

# Keep to the cells that the flow may use
set_dont_use [get_lib_cells $::env(ECO_DONT_USE)]

# Keep the routed start as DEF, for sign-off's comparison of the two
if {[info exists ::env(ECO_START)]} {
    write_def $::env(ECO_START)
}

# Constrain as the flow does after the tree, with scan_en free so that the
# shift paths keep their hold repair. A second session reads the shift
# mode's file and repairs hold and setup alone, since test_mode, held at 0
# in the flow's constraints, opens paths of its own in shift, and the
# chain tails' wires back to the scan outputs are timed in shift only.
set ::clock_tree_built 1
set second_mode [expr {[info exists ::env(ECO_SECOND_MODE)] && $::env(ECO_SECOND_MODE)}]
foreach sdc $::env(ECO_SDC) {
    read_sdc $sdc
}
set_propagated_clock [all_clocks]

# Extract the routed wires with the kit's rules, which sign-off uses too
proc extract {name} {
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
    write_spef $::report_dir/$name.spef
    read_spef -corner slow $::report_dir/$name.spef
    read_spef -corner fast $::report_dir/$name.spef
}

extract before
report_check_types -max_slew -max_capacitance -violators > $report_dir/before_electrical.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -format end > $report_dir/before_hold.rpt
report_checks -path_delay max -corner slow -group_path_count 20 -format end > $report_dir/before_setup.rpt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Remember the routed cells, so that only new and resized cells move
set routed_cells [dict create]
foreach inst [$block getInsts] {
    dict set routed_cells [$inst getName] [[$inst getMaster] getName]
}

# Take the fill out and open the global route for the changes
remove_fillers
global_route -start_incremental

# Delay each macro whose clock pins lead the flops' mean by more than the
# limit, by a buffer in front of its clock buffer. The tree hook aims the
# macros on placement estimates, and once routed one victim macro came
# 45 ps before the mean, which widened the partition's clock window past
# 60 ps.
if {!$second_mode && [info exists ::env(ECO_MACRO_LEAD)]} {
    set total 0.0
    set count 0
    foreach pin [all_registers -clock core_clk -clock_pins] {
        set total [expr {$total + [get_property $pin arrival_max_rise]}]
        incr count
    }
    set flop_mean [expr {$total / $count}]
    set delay_master [[ord::get_db] findMaster $::env(ECO_MACRO_DELAY_CELL)]
    foreach inst [$block getInsts] {
        if {![string match macro_clock_buffer_* [$inst getName]]} {
            continue
        }
        set output [[$inst findITerm Y] getNet]
        set sink [lindex [lsearch -all -inline -not -exact [$output getITerms] [$inst findITerm Y]] 0]
        set arrival [get_property [get_pins [$sink getName]] arrival_max_rise]
        set lead [expr {$flop_mean - $arrival}]
        puts [format "ECO macro clock %s: %.1f ps before the flops' mean" [[$sink getInst] getName] $lead]
        if {$lead <= $::env(ECO_MACRO_LEAD)} {
            continue
        }
        set input [$inst findITerm A]
        set feed [$input getNet]
        set delay [odb::dbInst_create $block $delay_master [$inst getName]_delay]
        set delayed [odb::dbNet_create $block [$inst getName]_delayed]
        $input disconnect
        $input connect $delayed
        [$delay findITerm A] connect $feed
        [$delay findITerm Y] connect $delayed
        lassign [$inst getLocation] x y
        $delay setLocation $x $y
        $delay setPlacementStatus PLACED
        puts "ECO macro clock delay: [$delay getName]"
    }
    global_connect
}

# Drive each output port from beside its pin. A timing view folds the
# wire inside the partition into the pin's capacitance, so a port driven
# from far inside reads a slew at the top that the partition never sees.
if {!$second_mode && [info exists ::env(ECO_PORT_REACH)]} {
    set reach [expr {$::env(ECO_PORT_REACH) * [$block getDbUnitsPerMicron]}]
    set port_drivers 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} {
            continue
        }
        set net [$bterm getNet]
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        # Feed-through runs and other held nets keep their drivers
        if {$driver eq "" || [$net isDoNotTouch] || [[$driver getInst] isDoNotTouch]} {
            continue
        }
        set pin_box [$bterm getBBox]
        set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
        set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
        lassign [$driver getAvgXY] found driver_x driver_y
        if {abs($driver_x - $pin_x) + abs($driver_y - $pin_y) <= $reach} {
            continue
        }
        set dbu [$block getDbUnitsPerMicron]
        puts [format "ECO port driver: %s, driver %.1f um away" [$bterm getName] \
            [expr {double(abs($driver_x - $pin_x) + abs($driver_y - $pin_y)) / $dbu}]]
        insert_buffer -net [$net getName] -buffer_cell $::env(ECO_PORT_BUFFER) \
            -location [list [expr {double($pin_x) / $dbu}] [expr {double($pin_y) / $dbu}]] \
            -buffer_name port_driver -net_name port_driver_net
        incr port_drivers
    }
    puts "ECO port drivers: $port_drivers"
}

# Repair slew first, then hold at both corners, and give back setup where
# the hold cells took it. At the top, a hold buffer on an AXI input into a
# partition costs twice at SS what it gives at FF, and those inputs have
# little setup to spare, so hold misses of a few ps are left to the flow's
# constraints there, which read them up to 3 ps worse than sign-off's mode
# files do.
if {!$second_mode} {
    repair_design -slew_margin 5
}
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin 0
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_pin_swap -skip_gate_cloning

# Legalize only the new and resized cells
set moved {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $routed_cells $name] && [dict get $routed_cells $name] eq [[$inst getMaster] getName]} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend moved $inst
        }
    }
}
detailed_placement
foreach inst $moved {
    $inst setPlacementStatus PLACED
}
set added 0
set resized 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $routed_cells $name]} {
        incr added
    } elseif {[dict get $routed_cells $name] ne [[$inst getMaster] getName]} {
        incr resized
    }
}
puts "ECO cells: $added added, $resized resized"

# Route the changed nets, then fill again
global_route -end_incremental
detailed_route -bottom_routing_layer M2 -top_routing_layer $top_layer -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Time the result on its own extraction
extract after
report_check_types -max_slew -max_capacitance -violators > $report_dir/after_electrical.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -format end > $report_dir/after_hold.rpt
report_checks -path_delay max -corner slow -group_path_count 20 -format end > $report_dir/after_setup.rpt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
write_db $output_db
