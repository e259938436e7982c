# Small partition constraints

# Periods
if {$dcc_mode eq "shift"} {
    set core_period 10000
} else {
    set core_period 943
}

# Clocks
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name ring_clk -period 5000 [get_ports ring_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_clock_groups -asynchronous -group core_clk -group ring_clk

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Budgets against the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl
set core_ports [at_mean_arrival core_clk]
set_input_delay {*}$core_ports -max 470 [get_ports link_in]
set_input_delay {*}$core_ports -min 0 [get_ports link_in]
set_output_delay {*}$core_ports -max 470 [get_ports link_out]
set_output_delay {*}$core_ports -min 0 [get_ports link_out]

# Derates
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05
