# Channel partition sign-off
include = "signoff/dcc_channel.limits.toml"
design = "designs/dcc_channel.json"

[files]
synth = "build/dcc_channel/synth/dcc_channel.v"
def = "build/dcc_channel/final/dcc_channel.def"
gds = "build/dcc_channel/final/dcc_channel.gds"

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
