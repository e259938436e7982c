# Pairing switch on the released partition

set input_db $::env(ECO_INPUT)
set output_db $::env(ECO_OUTPUT)
set report_dir $::env(ECO_DIR)
set platform $::env(PLATFORM_DIR)
file mkdir $report_dir

# Read both corners
define_corners slow fast
set lib_dir $platform/lib/NLDM
foreach {corner tag} {slow SS fast FF} {
    foreach vt {RVT LVT SLVT} {
        foreach group {AO INVBUF OA SIMPLE} {
            read_liberty -corner $corner [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_2*.lib.gz]
        }
        read_liberty -corner $corner [glob $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_2*.lib]
    }
    read_liberty -corner $corner $lib_dir/fakeram7_64x256.lib
    read_liberty -corner $corner $lib_dir/fakeregfile_128x64.lib
}
read_db $input_db
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set_dont_use [get_lib_cells $::env(ECO_DONT_USE)]

set ::clock_tree_built 1
foreach sdc $::env(ECO_SDC) {
    read_sdc $sdc
}
set_propagated_clock [all_clocks]

# Open the global route for the edits
set_routing_layers -signal M2-$::env(ECO_TOP_LAYER)
global_route -start_incremental

# Find registers by their RTL names. Instance names carry the mapped
# register's suffix ($_DFFE_PP_ and the like) and escaped brackets.
set registers [dict create]
foreach inst [$block getInsts] {
    if {[string match "SDF*" [[$inst getMaster] getName]]} {
        set name [string map {"\\" ""} [$inst getName]]
        regsub {\$_[A-Z0-9_]+$} $name "" name
        dict set registers $name $inst
    }
}
proc register {name} {
    if {![dict exists $::registers $name]} {
        error "ECO: no register $name in the released database"
    }
    return [dict get $::registers $name]
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "ECO: [$inst getName]/$pin is not connected"
    }
    return $net
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc loads {net} {
    lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}
}

# The true value of a register, taken from an inverter on its QN
proc true_net {register} {
    foreach iterm [loads [pin_net $register QN]] {
        if {[string match "INV*" [[[$iterm getInst] getMaster] getName]]} {
            return [[[$iterm getInst] findITerm Y] getNet]
        }
    }
    error "ECO: no inverter on the output of [$register getName]"
}

# Follow buffers and inverters back from a net to an input port, counting
# the inversions
proc port_of {net} {
    set inversions 0
    while {[llength [$net getBTerms]] == 0} {
        set iterm [driver $net]
        if {$iterm eq ""} {
            return ""
        }
        set master [[[$iterm getInst] getMaster] getName]
        if {[string match "INV*" $master]} {
            incr inversions
        } elseif {![string match "BUF*" $master]} {
            return ""
        }
        set net [pin_net [$iterm getInst] A]
    }
    return [list [[lindex [$net getBTerms] 0] getName] $inversions]
}

set added {}
proc new_cell {master name} {
    set cell [odb::dbInst_create $::block [$::db findMaster $master] $name]
    if {$cell eq "NULL"} {
        error "ECO: cannot create $name ($master)"
    }
    lappend ::added $cell
    return $cell
}

proc new_net {name} {
    set net [odb::dbNet_create $::block $name]
    if {$net eq "NULL"} {
        error "ECO: cannot create net $name"
    }
    return $net
}

# Nets whose pins change lose their wires and are routed again
set touched [dict create]
proc touch {net} {
    dict set ::touched [$net getName] $net
}

proc connect {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne "NULL"} {
        touch [$iterm getNet]
        $iterm disconnect
    }
    $iterm connect $net
    touch $net
}

# Copy the gate that drives a twin register's D pin, with the nets that
# carry the twin's own bits replaced by the new ones
proc copy_gate {twin name replace} {
    set gate [[driver [pin_net $twin D]] getInst]
    set copy [new_cell [[$gate getMaster] getName] $name]
    foreach iterm [$gate getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm isOutputSignal] || [$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        set pin [[$iterm getMTerm] getName]
        set net_name [$net getName]
        connect $copy $pin [expr {[dict exists $replace $net_name] ? [dict get $replace $net_name] : $net}]
    }
    puts "ECO gate $name: [[$gate getMaster] getName], a copy of [$gate getName]"
    return $copy
}

# New register of its twin's size
proc new_register {twin name} {
    return [new_cell [[$twin getMaster] getName] $name]
}

set inverter INVx1_ASAP7_75t_R

# Twins of the three new registers: ctrl[1] for ctrl[2], copy_data[31]
# for copy_data[32], and the core's copy of SWEEP for the core's copy of
# the switch
set ctrl_twin [register u_ring_node.g_settings.ctrl\[1\]]
set copy_twin [register u_ring_node.g_settings.copy_data\[31\]]
set core_twin [register u_ring_node.cfg_sweep]
set ctrl_twin_true [true_net $ctrl_twin]
set copy_twin_true [true_net $copy_twin]
set core_twin_true [true_net $core_twin]

# Register and read-back of CTRL bit 2, in the ring domain
set ctrl [new_register $ctrl_twin "u_ring_node.g_settings.ctrl\\\[2\\\]\$_SDFFE_PP0P_"]
set ctrl_qn [new_net u_ring_node.pair_off_ctrl_n]
set ctrl_true [new_net u_ring_node.pair_off_ctrl]
connect $ctrl QN $ctrl_qn
set ctrl_inverter [new_cell $inverter u_ring_node.pair_off_ctrl_inverter]
connect $ctrl_inverter A $ctrl_qn
connect $ctrl_inverter Y $ctrl_true

# Take bit 2 of the ring byte where bit 1's register takes bit 1
set data_net ""
set ctrl_data_pin ""
set ctrl_gate [[driver [pin_net $ctrl_twin D]] getInst]
foreach iterm [$ctrl_gate getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set port [port_of [$iterm getNet]]
        if {[lindex $port 0] eq "ring_in_data\[1\]" && [lindex $port 1] % 2 == 0} {
            set ctrl_data_pin [[$iterm getMTerm] getName]
        }
    }
}
set data_port [$block findBTerm "ring_in_data\[2\]"]
set data_buffer [lindex [loads [$data_port getNet]] 0]
set data_net [[[$data_buffer getInst] findITerm Y] getNet]
if {$ctrl_data_pin eq "" || ![string match "BUF*" [[[$data_buffer getInst] getMaster] getName]]} {
    error "ECO: ring data bits not found at ctrl\[1\] or ring_in_data\[2\]"
}
set ctrl_next [copy_gate $ctrl_twin u_ring_node.pair_off_ctrl_next \
    [dict create [$ctrl_twin_true getName] $ctrl_true]]
connect $ctrl_next $ctrl_data_pin $data_net
set ctrl_d [new_net u_ring_node.pair_off_ctrl_d]
connect $ctrl_next Y $ctrl_d
connect $ctrl D $ctrl_d

# Add CTRL bit 2 to the read data. Bit 1's read gates ctrl[1]'s QN with
# the CTRL select (low while the address is not CTRL). Bit 2's read data
# ANDs one low-active term for each of SWEEP_LAST bits 2, 10 and 18, each
# also gated by the net that is high while no register is being read;
# the new term for ctrl[2] is ANDed in the same way.
set ctrl_select ""
foreach iterm [loads [pin_net $ctrl_twin QN]] {
    set gate [$iterm getInst]
    if {[string match "OA211*" [[$gate getMaster] getName]] && [[$iterm getMTerm] getName] eq "A2"} {
        set ctrl_select [pin_net $gate A1]
    }
}
set sweep_gate ""
foreach iterm [loads [pin_net [register u_ring_node.g_settings.sweep_last\[2\]] QN]] {
    if {[string match "OA332*" [[[$iterm getInst] getMaster] getName]]} {
        set sweep_gate [$iterm getInst]
    }
}
if {$ctrl_select eq "" || $sweep_gate eq ""} {
    error "ECO: read data terms of CTRL bit 1 or SWEEP_LAST bit 2 not found"
}
set sweep_term [[$sweep_gate findITerm Y] getNet]
set terms {}
foreach pin {A1 B1} {
    set gate [[driver [pin_net $sweep_gate $pin]] getInst]
    lappend terms [lmap iterm [$gate getITerms] {expr {[$iterm isInputSignal] ? [[$iterm getNet] getName] : [continue]}}]
}
set idle [lmap name [lindex $terms 0] {expr {$name in [lindex $terms 1] ? $name : [continue]}}]
if {[llength [loads $sweep_term]] != 1 || [llength $idle] != 1} {
    error "ECO: the read data of SWEEP_LAST bit 2 is not shaped as expected"
}
set idle [$block findNet [lindex $idle 0]]
set read_load [lindex [loads $sweep_term] 0]
set read_gate [new_cell OA31x2_ASAP7_75t_R u_ring_node.pair_off_read]
set read_term [new_net u_ring_node.pair_off_read_n]
connect $read_gate A1 $idle
connect $read_gate A2 $ctrl_select
connect $read_gate A3 $ctrl_qn
connect $read_gate B1 $sweep_term
connect $read_gate Y $read_term
connect [$read_load getInst] [[$read_load getMTerm] getName] $read_term
puts "ECO read data: [$sweep_gate getName] and the new term into [[$read_load getInst] getName]"

# Bit 32 of the ring side's copy, loaded with the other 32 bits
set copy [new_register $copy_twin "u_ring_node.g_settings.copy_data\\\[32\\\]\$_DFFE_PP_"]
set copy_qn [new_net u_ring_node.pair_off_copy_n]
set copy_true [new_net u_ring_node.pair_off_copy]
connect $copy QN $copy_qn
set copy_inverter [new_cell $inverter u_ring_node.pair_off_copy_inverter]
connect $copy_inverter A $copy_qn
connect $copy_inverter Y $copy_true
set copy_replace [dict create [$copy_twin_true getName] $copy_true [$ctrl_twin_true getName] $ctrl_true]
foreach iterm [[[driver [pin_net $copy_twin D]] getInst] getITerms] {
    # Both inverters on the twin's QN give its true value
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set from [driver [$iterm getNet]]
        if {$from ne "" && [string match "INV*" [[[$from getInst] getMaster] getName]]
            && [pin_net [$from getInst] A] eq [pin_net $copy_twin QN]} {
            dict set copy_replace [[$iterm getNet] getName] $copy_true
        }
    }
}
set copy_next [copy_gate $copy_twin u_ring_node.pair_off_copy_next $copy_replace]
set copy_d [new_net u_ring_node.pair_off_copy_d]
connect $copy_next Y $copy_d
connect $copy D $copy_d

# The core's copy of the switch, loaded with the core's other settings.
# Its inverted output is the switch's on-level for the merge decision.
set core [new_register $core_twin "u_ring_node.cfg_pair_off\$_SDFFE_PP0P_"]
set core_qn [new_net u_ring_node.pair_off_core_n]
set core_true [new_net u_ring_node.cfg_pair_off]
connect $core QN $core_qn
set core_inverter [new_cell $inverter u_ring_node.pair_off_core_inverter]
connect $core_inverter A $core_qn
connect $core_inverter Y $core_true
set crossing [new_net u_ring_node.pair_off_crossing]
set crossing_inverter [new_cell $inverter u_ring_node.pair_off_crossing_inverter]
connect $crossing_inverter A $copy_qn
connect $crossing_inverter Y $crossing
# Return the register's value to its load logic in the ring node by an
# inverter of its own, so that the merge decision's input stays short
set core_feedback [new_net u_ring_node.pair_off_core_feedback]
set feedback_inverter [new_cell INVx3_ASAP7_75t_R u_ring_node.pair_off_feedback_inverter]
connect $feedback_inverter A $core_qn
connect $feedback_inverter Y $core_feedback
set core_replace [dict create [$core_twin_true getName] $core_feedback]
foreach iterm [[[driver [pin_net $core_twin D]] getInst] getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set from [driver [$iterm getNet]]
        if {$from ne "" && [string match "INV*" [[[$from getInst] getMaster] getName]]
            && [pin_net [$from getInst] A] eq [pin_net $copy_twin QN]} {
            dict set core_replace [[$iterm getNet] getName] $crossing
        }
    }
}
set core_next [copy_gate $core_twin u_ring_node.pair_off_core_next $core_replace]
set core_next_out [new_net u_ring_node.pair_off_core_load]
connect $core_next Y $core_next_out

# Drive the register, which stands beside the merge decision about 150 um
# away, through a buffer beside the gate
set core_driver [new_cell BUFx4_ASAP7_75t_R u_ring_node.pair_off_core_driver]
set core_d [new_net u_ring_node.pair_off_core_d]
connect $core_driver A $core_next_out
connect $core_driver Y $core_d
connect $core D $core_d

# Add the switch to the merge decision. The encoding term reaches the
# decision as merge_enc == ENC_RAW, the net that stage_raw registers, so
# the new gate ORs the switch into it (the AND of the two negations) ahead
# of every load but stage_raw.
set raw [pin_net [register u_hbm.stage_raw] D]
set raw_loads [lmap iterm [loads $raw] {
    expr {[$iterm getInst] eq [register u_hbm.stage_raw] ? [continue] : $iterm}
}]
if {[llength $raw_loads] == 0} {
    error "ECO: the encoding term has no load besides stage_raw"
}
set merge_gate [new_cell OR2x2_ASAP7_75t_R u_hbm.pair_off_merge]
set merge_term [new_net u_hbm.pair_off_raw]
connect $merge_gate A $raw
connect $merge_gate B $core_true
connect $merge_gate Y $merge_term
foreach iterm $raw_loads {
    puts "ECO merge decision input: [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    connect [$iterm getInst] [[$iterm getMTerm] getName] $merge_term
}

# Place a cell on the nearest free stretch of a row, where only fill
# stands, and take out the fill under it. No placed cell moves.
set rows {}
foreach row [$block getRows] {
    lappend rows $row
}
proc fill_cell {inst} {
    set master [[$inst getMaster] getName]
    expr {[string match "FILLER*" $master] || [string match "DECAP*" $master]}
}
set fill_runs [dict create]
foreach inst [$block getInsts] {
    if {[fill_cell $inst]} {
        set box [$inst getBBox]
        dict lappend fill_runs [$box yMin] [list [$box xMin] [$box xMax] $inst]
    }
}
set removed_fill {}
proc place_near {cell x y} {
    set width [[$cell getMaster] getWidth]
    set best ""
    foreach row $::rows {
        set row_y [[$row getBBox] yMin]
        if {abs($row_y - $y) > 40 * $::dbu || ![dict exists $::fill_runs $row_y]} {
            continue
        }
        set site [[$row getSite] getWidth]
        set origin [lindex [$row getOrigin] 0]
        # Join touching fill cells into stretches
        set stretches {}
        foreach run [lsort -integer -index 0 [dict get $::fill_runs $row_y]] {
            lassign $run low high
            if {[llength $stretches] && [lindex $stretches end 1] == $low} {
                lset stretches end 1 $high
            } else {
                lappend stretches [list $low $high]
            }
        }
        foreach stretch $stretches {
            lassign $stretch low high
            if {$high - $low < $width} {
                continue
            }
            set at [expr {min(max($x - $width / 2, $low), $high - $width)}]
            set at [expr {$origin + (($at - $origin + $site - 1) / $site) * $site}]
            if {$at + $width > $high} {
                continue
            }
            set cost [expr {abs($at + $width / 2 - $x) + abs($row_y - $y)}]
            if {$best eq "" || $cost < [lindex $best 0]} {
                set best [list $cost $row $at]
            }
        }
    }
    if {$best eq ""} {
        error "ECO: no room for [$cell getName] near [expr {$x / $::dbu}] [expr {$y / $::dbu}]"
    }
    lassign $best cost row at
    set row_y [[$row getBBox] yMin]
    set kept {}
    foreach run [dict get $::fill_runs $row_y] {
        lassign $run low high fill
        if {$high > $at && $low < $at + $width} {
            lappend ::removed_fill [$fill getName]
            odb::dbInst_destroy $fill
        } else {
            lappend kept $run
        }
    }
    dict set ::fill_runs $row_y $kept
    $cell setOrient [$row getOrient]
    $cell setLocation $at $row_y
    $cell setPlacementStatus PLACED
    puts [format "ECO place %s at %.3f %.3f, %.1f um from its aim" [$cell getName] \
        [expr {double($at) / $::dbu}] [expr {double($row_y) / $::dbu}] [expr {double($cost) / $::dbu}]]
}

proc centre {object} {
    if {[catch {$object getBBox} box]} {
        set box [[$object getInst] getBBox]
    }
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Place the core's copy beside the merge decision that it feeds, its load
# logic beside its twin's in the ring node, where the inputs are, and the
# ring side's registers beside their twins, each gate beside the cell that
# it feeds
place_near $merge_gate {*}[centre [lindex $raw_loads 0]]
place_near $core_inverter {*}[centre $merge_gate]
place_near $core {*}[centre $core_inverter]
place_near $feedback_inverter {*}[centre $core]
place_near $core_next {*}[centre [[driver [pin_net $core_twin D]] getInst]]
place_near $core_driver {*}[centre $core_next]
place_near $crossing_inverter {*}[centre $core_next]
place_near $ctrl {*}[centre $ctrl_twin]
place_near $ctrl_inverter {*}[centre $ctrl]
place_near $ctrl_next {*}[centre $ctrl]
place_near $read_gate {*}[centre $read_load]
place_near $copy {*}[centre $copy_twin]
place_near $copy_inverter {*}[centre $copy]
place_near $copy_next {*}[centre $copy]

# Clock each new register from the nearest register of its domain on an
# ungated leaf, take that register's scan enable, and stitch the new one
# into the chain right after it
proc distance {a b} {
    lassign [centre $a] ax ay
    lassign [centre $b] bx by
    expr {abs($ax - $bx) + abs($ay - $by)}
}
proc chain_next {flop} {
    foreach iterm [loads [pin_net $flop QN]] {
        if {[[$iterm getMTerm] getName] eq "SI"} {
            return $iterm
        }
    }
    return ""
}
proc stitch {flop clock} {
    set best ""
    foreach inst [dict values $::registers] {
        set clock_net [[$inst findITerm CLK] getNet]
        if {$clock_net eq "NULL" || ![string match "clknet_leaf_*_$clock" [$clock_net getName]]} {
            continue
        }
        if {[chain_next $inst] eq ""} {
            continue
        }
        set gap [distance $flop $inst]
        if {$best eq "" || $gap < [lindex $best 0]} {
            set best [list $gap $inst]
        }
    }
    set neighbour [lindex $best 1]
    set successor [chain_next $neighbour]
    connect $flop CLK [pin_net $neighbour CLK]
    connect $flop SE [pin_net $neighbour SE]
    connect $flop SI [pin_net $neighbour QN]
    connect [$successor getInst] SI [pin_net $flop QN]
    puts [format "ECO scan %s: after %s, before %s, on %s, %.1f um apart" [$flop getName] [$neighbour getName] \
        [[$successor getInst] getName] [[pin_net $flop CLK] getName] [expr {double([lindex $best 0]) / $::dbu}]]
}
stitch $core core_clk
stitch $ctrl ring_clk
stitch $copy ring_clk
global_connect
puts "ECO cells: [llength $added] added, [llength $removed_fill] fill cells taken out"

# Route the touched nets again, then fill the rows' gaps
foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "ECO nets: [dict size $touched] routed again"
global_route -end_incremental
detailed_route -bottom_routing_layer M2 -top_routing_layer $::env(ECO_TOP_LAYER) -verbose 1
filler_placement -prefix PAIR_OFF_FILL_ $::env(FILL_CELLS)
global_connect
check_placement

# Time the changed paths on the new extraction
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $report_dir/eco.spef
read_spef -corner slow $report_dir/eco.spef
read_spef -corner fast $report_dir/eco.spef
set new_pins [get_pins -of_objects [get_cells [lmap cell $added {$cell getName}]]]
report_checks -through $new_pins -path_delay max -corner slow -group_path_count 20 -format end > $report_dir/setup.rpt
report_checks -through $new_pins -path_delay min -corner fast -group_path_count 20 -format end > $report_dir/hold.rpt
foreach {name pin} {merge_path A switch_path B} {
    report_checks -through [get_pins u_hbm.pair_off_merge/$pin] -path_delay max -corner slow \
        -fields {slew cap input_pins} -digits 1 > $report_dir/$name.rpt
}
report_checks -path_delay max -corner slow -group_path_count 20 -format end > $report_dir/setup_all.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -format end > $report_dir/hold_all.rpt
report_check_types -max_slew -max_capacitance -violators > $report_dir/electrical.rpt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
write_db $output_db
