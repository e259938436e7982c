# Channel partition ECO targets

# Read after dcc_channel.sdc, whose ports and budgets it uses. Flat timing
# reads the AXI read data up to 2.1 ps slower than the partition's flow
# constraints do (axi6_rdata[80] at -1.7 ps flat, +0.4 ps in the ECO), so
# the ECO aims the AXI outputs 15 ps inside their budget. Other paths keep
# their timing, and with it the hold margin of the AXI inputs at the top.
set_output_delay {*}$core_ports -max [expr {$axi_budget + 15}] $axi_out
