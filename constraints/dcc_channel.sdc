# Channel partition constraints

# The mode files set dcc_mode to func or shift. Read alone, as the flow
# does, the file keeps func clocks and leaves scan_en and test_mode free,
# so that placement and repair see the shift paths as well.
if {![info exists dcc_mode]} {
    set dcc_mode flow
}

# Periods
if {$dcc_mode eq "shift"} {
    set core_period 10000
    set ring_period 10000
} else {
    set core_period 943
    set ring_period 5000
}

# Clocks
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Test controls
if {$dcc_mode eq "func"} {
    # Hold the scan muxes in capture and the reset synchronizers in use.
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
} elseif {$dcc_mode eq "shift"} {
    # Shift through the chains with clock gates open and resets bypassed.
    set_case_analysis 1 [get_ports scan_en]
    set_case_analysis 1 [get_ports test_mode]
} else {
    # The flow leaves scan_en free, timed from the core clock edge, so that
    # the shift paths get hold repair and the scan enable gets a buffer
    # tree. test_mode stays at its func value: it reaches both clock domains
    # through the reset bypass, where a core-clock delay on it would be
    # timed as a crossing.
    set_input_delay -clock core_clk 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
    # scan_en changes only in shift, where the 10 ns period less the 3 ns
    # budget leaves it 7 ns; it crosses the whole block and must not be
    # repaired to one core cycle.
    set_max_delay 7000 -from [get_ports scan_en]
}

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Budgets against the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl
set core_ports [at_mean_arrival core_clk]
set ring_ports [at_mean_arrival ring_clk]

# Budgets in func. AXI and HBM take the top's budget (470 and 380 ps) plus
# its feed-through of a port buffer and a short wire (60 ps). A memory-link
# or ring hop between partition and top gives each end half the period.
set axi_budget 530
set hbm_budget 440
set mem_budget [expr {$core_period / 2.0}]
set ring_budget [expr {$ring_period / 2.0}]
# A chain hop runs from one station's register through its channel, across
# one partition and on to the next station. Each end outside the partition
# gets 300 ps (clock to output and channel wire at the launching end, the
# station's merge and load logic and setup at the capturing end), which
# leaves the partition 343 ps for its buffered run of about 95 um.
set chain_budget 300

# Budgets in shift: the top's 3000 ps plus the same feed-through
if {$dcc_mode eq "shift"} {
    set axi_budget 3060
    set hbm_budget 3060
    set mem_budget 3060
    set chain_budget 3060
    set ring_budget 3060
}
set scan_budget 3060

# AXI subordinate, core_clk
set axi_in [get_ports -filter "direction == input" axi_*]
set axi_out [get_ports -filter "direction == output" axi_*]
set_input_delay {*}$core_ports -max $axi_budget $axi_in
# The top's AXI inputs reach the partition up to 10 ps early at FF
# against the partition's own mean, since the top's flops, from which the
# top's budgets count, follow the partition's latency at SS and come that
# much sooner at FF. The minimum is set that much under zero.
set_input_delay {*}$core_ports -min -10 $axi_in
set_output_delay {*}$core_ports -max $axi_budget $axi_out
set_output_delay {*}$core_ports -min 0 $axi_out

# HBM block link, core_clk
set hbm_in [get_ports -filter "direction == input" hbm_*]
set hbm_out [get_ports -filter "direction == output" hbm_*]
set_input_delay {*}$core_ports -max $hbm_budget $hbm_in
set_input_delay {*}$core_ports -min 0 $hbm_in
set_output_delay {*}$core_ports -max $hbm_budget $hbm_out
set_output_delay {*}$core_ports -min 0 $hbm_out

# Memory link to the top, core_clk
set mem_in [get_ports -filter "direction == input" mem_*]
set mem_out [get_ports -filter "direction == output" mem_*]
set_input_delay {*}$core_ports -max $mem_budget $mem_in
set_input_delay {*}$core_ports -min 0 $mem_in
set_output_delay {*}$core_ports -max $mem_budget $mem_out
set_output_delay {*}$core_ports -min 0 $mem_out

# Chain feedthroughs and the fill tap, core_clk
set chain_in [get_ports -filter "direction == input" chain_*]
set chain_out [get_ports -filter "direction == output" chain_*]
set_input_delay {*}$core_ports -max $chain_budget $chain_in
set_input_delay {*}$core_ports -min 0 $chain_in
set_output_delay {*}$core_ports -max $chain_budget $chain_out
set_output_delay {*}$core_ports -min 0 $chain_out

# Configuration ring, ring_clk
set ring_in [get_ports -filter "direction == input" {ring_in_* ring_out_*}]
set ring_out [get_ports -filter "direction == output" {ring_in_* ring_out_*}]
set_input_delay {*}$ring_ports -max $ring_budget $ring_in
set_input_delay {*}$ring_ports -min 0 $ring_in
set_output_delay {*}$ring_ports -max $ring_budget $ring_out
set_output_delay {*}$ring_ports -min 0 $ring_out

# Scan chains: 0 to 7 on core_clk, 8 on ring_clk
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_ports -max $scan_budget $core_scan_in
set_input_delay {*}$core_ports -min 0 $core_scan_in
set_output_delay {*}$core_ports -max $scan_budget $core_scan_out
set_output_delay {*}$core_ports -min 0 $core_scan_out
set_input_delay {*}$ring_ports -max $scan_budget [get_ports {scan_in[8]}]
set_input_delay {*}$ring_ports -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$ring_ports -max $scan_budget [get_ports {scan_out[8]}]
set_output_delay {*}$ring_ports -min 0 [get_ports {scan_out[8]}]

if {$dcc_mode ne "shift"} {
    # Outside shift the chain ends carry nothing that is captured, and their
    # 3060 ps budget is for the 10 ns shift clock. Drop only their setup
    # check, so that hold on the chain ends is still repaired.
    set_false_path -setup -from [get_ports scan_in*]
    set_false_path -setup -to [get_ports scan_out*]
}

# Crossings between core_clk and ring_clk
# The clocks are asynchronous and every crossing passes a synchronizer or a
# request and acknowledge handshake. Bound each crossing by the shorter
# period (943 ps), which keeps the synchronizer's settling time and the
# handshake's data skew below one core cycle, without clock latency.
set_max_delay 943 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_max_delay 943 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
# No hold relation exists between asynchronous clocks.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]

# Resets
# Both reset ports are asynchronous. They reach the clear pins of the reset
# synchronizers and, in test mode, every register through the bypass muxes;
# in a block they also reach registers of the next level through the readies
# and valids that each level drops at once in reset. Only assertion travels
# these paths, since release leaves each synchronizer from its clocked
# second stage, and every register reached is itself held in reset by its
# own synchronizer. Bound them well inside the minimum reset length (16 core
# cycles or 4 ring cycles): four core cycles for the core reset, which
# crosses the block from the west edge, and one ring cycle for the ring
# reset. Their way on to the ready outputs is no clocked path and is left
# untimed.
set_max_delay 3772 -ignore_clock_latency -from [get_ports core_rst_n] -to [all_registers]
set_max_delay 5000 -ignore_clock_latency -from [get_ports ring_rst_n] -to [all_registers]
# Assertion is asynchronous and release passes two synchronizer stages, so
# no hold relation exists at the port.
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]

# Derates
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05
# The macros have typical views only.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram7_64x256 */fakeregfile_128x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram7_64x256 */fakeregfile_128x64}]
