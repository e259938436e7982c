# Top with the changed partition's views

# Release 1.2's final top database, the mode, the corner (slow or fast),
# the partition's views, the report folder and, in one session, the
# database and DEF to write come from the environment
set mode $::env(TOP_MODE)
set corner $::env(TOP_CORNER)
set platform $::env(PLATFORM_DIR)
set report_dir $::env(TOP_REPORTS)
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
read_liberty $::env(TOP_VIEWS)/dcc_channel_$corner.lib
read_liberty $lib_dir/fakeram7_64x256.lib
read_liberty $lib_dir/fakeregfile_128x64.lib
read_db $::env(TOP_INPUT)
set block [ord::get_db_block]

# Move the named hold buffers to the faster threshold. The cells of the
# three thresholds share their layout but for the implants, so no wire
# changes.
if {[info exists ::env(TOP_FASTER)]} {
    set stream [open $::env(TOP_FASTER)]
    set cells [split [string trim [read $stream]] \n]
    close $stream
    foreach name $cells {
        set inst [$block findInst $name]
        set master [[$inst getMaster] getName]
        if {![string match "*_ASAP7_75t_R" $master]} {
            error "ECO top: $name is $master, not of the regular threshold"
        }
        set faster [regsub {_R$} $master _SL]
        $inst swapMaster [[ord::get_db] findMaster $faster]
    }
    puts "ECO top: [llength $cells] hold buffers moved to the faster threshold"
}

# Time the mode on the routed wires
set ::clock_tree_built 1
read_sdc constraints/dcc_top_$mode.sdc
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $report_dir/${mode}_$corner.spef
read_spef $report_dir/${mode}_$corner.spef
set side [expr {$corner eq "slow" ? "max" : "min"}]
report_checks -path_delay $side -group_path_count 20 -format end > $report_dir/${mode}_$corner.rpt
report_checks -path_delay $side -fields {slew cap} -digits 1 >> $report_dir/${mode}_$corner.rpt
puts "Top $mode $corner with the partition views in $::env(TOP_VIEWS):"
report_worst_slack -$side -digits 1

# Keep the layout as it is
if {[info exists ::env(TOP_OUTPUT)]} {
    write_db $::env(TOP_OUTPUT).odb
    write_def $::env(TOP_OUTPUT).def
    # Leave the fill, decap and tap cells out of the netlist, as the final
    # stage does
    set physical {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
                lappend physical [$master getName]
            }
        }
    }
    write_verilog -remove_cells $physical $::env(TOP_OUTPUT).v
}
