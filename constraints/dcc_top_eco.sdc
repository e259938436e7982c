# Top ECO targets

# Read after dcc_top.sdc, whose ports and budgets it uses. The top's own
# timing, on the partitions' views, reads every AXI output 52 to 56 ps
# kinder than flat timing does (axi6_rdata[88] at +40.9 ps, flat -13.5 ps),
# mostly because the register that its budgets count from is clocked
# later than the mean of all registers in the flat run. The ECO asks the
# AXI outputs for 60 ps more, which sizes their port buffers.
set_output_delay {*}$core_ports -max [expr {$axi_budget + 60}] $axi_out

# Flat timing reads the far-memory outputs at least 20 ps worse than the
# top's own timing for the same reason (fm_rsp_ready at -1.7 ps flat, where
# the top alone met every path by 18.4 ps), so the ECO asks them for 20 ps
# more.
set_output_delay {*}$core_ports -max [expr {$fm_budget + 20}] $fm_out

# The far-memory outputs' hold is eased by 40 ps, as in the repair after
# the tree, since this session reads it at least 60 ps worse than sign-off.
set_output_delay {*}$core_ports -min 40 $fm_out

# The far-memory inputs reach the stations' registers through a few cells.
# Their hold counts from the register nearest the mean clock arrival, which
# this session, with both corners loaded, chose 48 ps earlier at FF than
# sign-off's session of the fast corner alone, so sign-off reads their hold
# 36 ps or more worse than the ECO. The ECO pads them for 52 ps more. In
# shift, where the ECO's session reads them 12 ps or more kinder than
# sign-off (fm_rsp_valid), it pads them for 20 ps. A hold buffer there
# costs about four times at SS what it gives at FF, so the padding is kept
# to what sign-off needs.
set fm_hold_pad [expr {$dcc_mode eq "shift" ? 20 : 52}]
set_input_delay {*}$core_ports -min [expr {-$fm_hold_pad}] $fm_in
