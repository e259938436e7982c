# Placed top: DEF, checks and timing

write_def $::env(RESULTS_DIR)/3_place.def
write_verilog $::env(RESULTS_DIR)/3_place.v

# List unconstrained endpoints, unclocked registers and loops
set report $::env(REPORTS_DIR)/3_place_check_setup.rpt
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops \
    -generated_clocks > $report
puts "Setup check: [file size $report] bytes in $report"

# Stop on a cell whose supply pin is not on its net
set block [ord::get_db_block]
set loose 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr loose
        }
    }
}
if {$loose} {
    error "$loose supply pins unconnected"
}
check_power_grid -net VDD
check_power_grid -net VSS

# Count the top's own cells
set cells 0
set buffers 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
        continue
    }
    incr cells
    if {[string match {input*} [$inst getName]] || [string match {output*} [$inst getName]]} {
        incr buffers
    }
}
puts "Placed cells: $cells, of which $buffers port buffers"

# Time the placed top at the slow corner, the partitions by their views
estimate_parasitics -placement
set report $::env(REPORTS_DIR)/3_place_timing.rpt
report_wns -digits 1 > $report
report_tns -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew capacitance fanout} -digits 1 >> $report
report_checks -path_delay min -group_path_count 5 -digits 1 >> $report
puts "Placed timing: [sta::format_time [sta::worst_slack_cmd max] 1] ps worst, [sta::format_time [sta::total_negative_slack_cmd max] 1] ps total"
