# Placed top timing in one mode and corner

set platform $::env(PLATFORM_DIR)
set corner $::env(TIMING_CORNER)
set mode $::env(TIMING_MODE)
set out $::env(TIMING_DIR)
file mkdir $out

# Read the kit, the partition views of this corner and the placed top
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_64x256.lef
read_lef $platform/lef/fakeregfile_128x64.lef
read_lef $::env(TIMING_VIEWS)/dcc_channel.lef
set corner_tag [dict get {slow SS fast FF typical TT} $corner]
set lib_dir $platform/lib/NLDM
foreach vt {RVT LVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner_tag}_nldm_2*.lib.gz]
    }
    read_liberty [glob $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner_tag}_nldm_2*.lib]
}
read_liberty $lib_dir/fakeram7_64x256.lib
read_liberty $lib_dir/fakeregfile_128x64.lib
read_liberty $::env(TIMING_VIEWS)/dcc_channel_$corner.lib
read_def $::env(TIMING_DEF)
read_sdc $::env(TIMING_SDC)
source $platform/setRC.tcl
estimate_parasitics -placement

# Report the worst paths of each group, and where the setup misses end
set report $out/${mode}_$corner.rpt
report_wns -digits 1 > $report
report_tns -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew capacitance fanout} -digits 1 >> $report
report_checks -path_delay min -group_path_count 5 -digits 1 >> $report
set failing [sta::endpoint_violation_count max]
puts [format "Timing %s %s: %s ps worst setup, %s ps total, %s ps worst hold, %d failing endpoints" \
    $mode $corner [sta::format_time [sta::worst_slack_cmd max] 1] \
    [sta::format_time [sta::total_negative_slack_cmd max] 1] \
    [sta::format_time [sta::worst_slack_cmd min] 1] $failing]
