# Top ECO targets

# Read after dcc_top.sdc, whose ports and budgets it uses. The top's own
# timing, on the partitions' views, reads every AXI output 52 to 56 ps
# kinder than flat timing does (axi6_rdata[88] at +40.9 ps, flat -13.5 ps),
# mostly because the register that its budgets count from is clocked
# later than the mean of all registers in the flat run. The ECO asks the
# AXI outputs for 60 ps more, which sizes their port buffers.
set_output_delay {*}$core_ports -max [expr {$axi_budget + 60}] $axi_out
