# Top level sign-off
include = "signoff/dcc_top.limits.toml"
design = "designs/dcc_top.json"

[files]
synth = "build/dcc_top/synth/dcc_top.v"
def = "build/dcc_top/final/dcc_top.def"
gds = "build/dcc_top/final/dcc_top.gds"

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
lef = "build/dcc_top/abstract/dcc_channel.lef"
gds = "build/dcc_top/abstract/dcc_channel.gds"
lib = { slow = "build/dcc_top/abstract/dcc_channel_slow.lib", fast = "build/dcc_top/abstract/dcc_channel_fast.lib", typical = "build/dcc_top/abstract/dcc_channel_typical.lib" }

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
