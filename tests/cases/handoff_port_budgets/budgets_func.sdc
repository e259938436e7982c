create_clock -name core_clk -period 943.0 [get_ports {core_clk}]
set_clock_uncertainty -setup 28.0 core_clk
set_clock_uncertainty -hold 8.0 core_clk
create_clock -name ring_clk -period 5000.0 [get_ports {ring_clk}]
set_input_delay -10.0 -clock [get_clocks {core_clk}] -min -add_delay [get_ports {axi_arvalid}]
set_input_delay 530.0 -clock [get_clocks {core_clk}] -max -add_delay [get_ports {axi_arvalid}]
set_output_delay 0.0 -clock [get_clocks {core_clk}] -min -add_delay [get_ports {axi_rvalid}]
set_output_delay 530.0 -clock [get_clocks {core_clk}] -max -add_delay [get_ports {axi_rvalid}]
set_output_delay 0.0 -clock [get_clocks {core_clk}] -min -add_delay [get_ports {mem_req_valid}]
set_output_delay 471.5 -clock [get_clocks {core_clk}] -max -add_delay [get_ports {mem_req_valid}]
set_input_delay 0.0 -clock [get_clocks {ring_clk}] -min -add_delay [get_ports {ring_in_valid}]
set_input_delay 2500.0 -clock [get_clocks {ring_clk}] -max -add_delay [get_ports {ring_in_valid}]
