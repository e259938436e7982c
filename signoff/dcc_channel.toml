# Channel partition sign-off
include = "signoff/dcc_channel.limits.toml"
design = "designs/dcc_channel.json"

[files]
synth = "build/dcc_channel/synth/dcc_channel.v"
def = "build/dcc_channel/final/dcc_channel.def"
gds = "build/dcc_channel/final/dcc_channel.gds"

# The ECO stage after routing may only add and resize buffers and hold
# cells; the routed database before it is the start
[frozen]
start = "build/dcc_channel/route/routed.def"
keep = ["ports", "logic", "pins", "outline"]
reason = "the last timing and slew misses are fixed by an ECO stage on the routed database"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/dcc_channel_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dcc_channel_shift.sdc"]

# Port budgets of the partition: the top's budget plus its feed-through
# (60 ps), or half the period at each end of a memory-link or ring hop
[[timing.port]]
name = ["axi_*"]
modes = ["func"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.530]

[[timing.port]]
name = ["hbm_*"]
modes = ["func"]
input_ns = [0.0, 0.440]
output_ns = [0.0, 0.440]

[[timing.port]]
name = ["mem_*"]
modes = ["func"]
input_ns = [0.0, 0.4715]
output_ns = [0.0, 0.4715]

# Chain feedthroughs and the fill tap: 300 ps outside the partition at
# each end of a station-to-station hop
[[timing.port]]
name = ["chain_*"]
modes = ["func"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]

[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.06]
output_ns = [0.0, 3.06]

# Scan ports carry no data in func; their delay is the shift budget
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 3.06]
output_ns = [0.0, 3.06]

# Macros
[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

# Scan, added after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after global placement and again after the clock tree"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "each scan chain ends in a lockup latch, open while its clock is low"

[[allow]]
what = "unread_input"
names = ["axi_araddr[7]", "axi_araddr[8]", "axi_araddr[9]", "axi_araddr[10]", "axi_araddr[11]", "axi_araddr[12]",
         "axi_awaddr[7]", "axi_awaddr[8]", "axi_awaddr[9]", "axi_awaddr[10]", "axi_awaddr[11]", "axi_awaddr[12]",
         "hbm_rx_last"]
reason = "address bits 12 to 7 select the channel in the NoC and are rebuilt from CHSEL; the partition counts the beats of a block and does not check hbm_rx_last"

# Crossings between core_clk and ring_clk, and the resets
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.g_settings.copy_idle", "u_ring_node.g_settings.copy_request", "u_ring_node.g_settings.copy_wanted", "u_ring_node.g_settings.status_idle", "u_ring_node.g_settings.status_request"]
reason = "request and acknowledge of the four-phase handshakes that copy settings to the core and status to the ring, each through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset.second_stage"]
to = ["u_ring_node.g_settings.u_core_reset_sync.first_stage"]
reason = "the synchronized core reset, carried into the ring domain through a two-flop synchronizer so that the ring side clears the core's status while the core is held in reset"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.g_settings.copy_data"]
to = ["u_ring_node.cfg_chsel", "u_ring_node.cfg_enable", "u_ring_node.cfg_sweep", "u_ring_node.cfg_sweep_last", "u_ring_node.cfg_pair_off"]
reason = "settings held stable in the ring domain while the synchronized copy request loads them into the core"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.g_settings.status_held"]
to = ["u_ring_node.g_settings.core_status"]
reason = "status held stable in the core domain while the synchronized status request loads it into the ring domain"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_rst_n"]
to = ["u_core_reset.first_stage", "u_core_reset.second_stage", "u_port_reset.first_stage", "u_port_reset.second_stage"]
reason = "the core reset is asserted asynchronously and released through two flops of each synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["ring_rst_n"]
to = ["u_ring_reset.first_stage", "u_ring_reset.second_stage"]
reason = "the ring reset is asserted asynchronously and released through two flops"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "ring_rst_n"]
reason = "assertion reaches every register of the domain at once through the synchronizers' clear, as the reset plan intends; release comes only from each synchronizer's second stage, so no register sees the raw release"
