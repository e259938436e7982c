# Partition synthesis

# Arguments: top module, output folder, SDC file, then the RTL sources
set top [lindex $argv 0]
set out [lindex $argv 1]
set sdc [lindex $argv 2]
set sources [lrange $argv 3 end]
file mkdir $out
set_thread_count $::env(SYNTH_THREADS)

# Read the slow corner, standard cells first since they set the units
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach vt $::env(SYNTH_VT) {
    foreach group {INVBUF SIMPLE AO OA} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib.gz]
    }
    read_liberty [glob $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_2*.lib]
}
foreach macro $::env(SYNTH_MACROS) {
    read_liberty $lib_dir/$macro.lib
}

# Bar the stock cells and DFFHQx4, which has no scan twin
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4*}

# Keep registers as the RTL names them, storing their true value
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Keep the units apart, each built in place with the timing of the whole,
# so that every cell name begins with its unit's instance
set_keep_hierarchy -all -min_size 200 -in_place

# Read the design and its constraints
read_rtl -top $top {*}$sources
read_sdc -read_dir /opt/signoff $sdc

# Port budgets count from the mean clock arrival at the port registers, so
# ports lose no clock latency; paths between registers keep a tenth of the
# period for the wires and buffers that placement adds
set_layout_estimate -figures {skew_in 0 skew_out 0 derate 0.1}

# Build and report
synthesize -stages $out/stages
report_results
report_checks -path_count 20 > $out/timing.rpt
report_cell_usage -flat > $out/cells.rpt
report_design_area

# Write the netlist and a reference list of registers
write_netlist -flat -paths $out/$top.v
write_register_record $out/registers.txt

# Count the cells under each unit instance by their names in the netlist
set counts [dict create]
set stream [open $out/$top.v]
while {[gets $stream line] >= 0} {
    if {[regexp {^  (\S+) \\?([^ (]+)} $line -> cell name] && $cell ne "module" && ![string match {[a-z]*put} $cell] && $cell ne "wire"} {
        set unit [lindex [split $name ./] 0]
        if {$unit eq $name} {
            set unit (top)
        }
        dict incr counts $unit
    }
}
close $stream
set report [open $out/units.tsv w]
dict for {unit count} $counts {
    puts $report "$unit\t$count"
}
close $report
