# Top level sign-off, pairing switch ECO
include = "signoff/dcc_top.limits.toml"
design = "designs/dcc_top_pair_off.json"

[files]
synth = "build/eco/pair_off/synth_top/dcc_top.v"
def = "build/eco/pair_off/dcc_top/dcc_top.def"
gds = "build/eco/pair_off/dcc_top/dcc_top.gds"

# The top is release 1.2's, merged with the changed partition, and its
# timing ECO moves hold buffers on the slowest flat port paths to the
# faster threshold, in place
[frozen]
start = "build/dcc_top/final/dcc_top.def"
keep = ["ports", "logic", "placement", "pins", "pin_order", "outline"]
reason = "the pairing switch changes only the partition; the top keeps release 1.2's cells and wires and changes only the threshold of some hold buffers"

# One hold buffer on each flat path within 5 ps of its setup limit (51
# paths at release 1.2 with the changed partition), with room to 64; no
# cell added, removed or moved, and no wire changed
[[goal]]
figure = "cells_resized"
max = 64

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 0

# Modes
[[mode]]
name = "func"
sdc = ["constraints/dcc_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dcc_top_shift.sdc"]

# Scan ports carry no data in func; their delay is the shift budget
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# Macros
[[macro]]
name = "dcc_channel"
lef = "build/eco/pair_off/abstract/dcc_channel.lef"
# The changed partition's own GDS, the file that its whole run judges
gds = "build/eco/pair_off/dcc_channel/dcc_channel.gds"
lib = { slow = "build/eco/pair_off/abstract/dcc_channel_slow.lib", fast = "build/eco/pair_off/abstract/dcc_channel_fast.lib", typical = "build/eco/pair_off/abstract/dcc_channel_typical.lib" }

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

# Scan, added after synthesis at both levels
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains' tails through the top's flops stitched after global placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "each scan chain ends in a lockup latch, open while its clock is low"

# Crossings of the top's own logic: the resets and the scan inputs
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_rst_n"]
to = ["u_fm_port.u_reset_sync.first_stage", "u_fm_port.u_reset_sync.second_stage", "u_req_station*.u_reset_sync.first_stage", "u_req_station*.u_reset_sync.second_stage", "u_rsp_station*.u_reset_sync.first_stage", "u_rsp_station*.u_reset_sync.second_stage"]
reason = "the core reset is asserted asynchronously and released through two flops of each synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["ring_rst_n"]
to = ["u_ring_reset_sync.first_stage", "u_ring_reset_sync.second_stage"]
reason = "the ring reset is asserted asynchronously and released through two flops"

[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_ch0.scan_in"]
reason = "the chain heads carry data only in shift, where scan_en selects the scan inputs; in func the scan muxes hold their functional inputs"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "ring_rst_n"]
reason = "assertion reaches every register of the domain at once through the synchronizers' clear, as the reset plan intends; release comes only from each synchronizer's second stage"
