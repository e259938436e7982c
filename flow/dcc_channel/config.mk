# Channel partition flow settings

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/../..)

# Design
export DESIGN_NAME = dcc_channel
export DESIGN_NICKNAME = dcc_channel
export PLATFORM = asap7
export SDC_FILE = $(PROJECT_DIR)/constraints/dcc_channel.sdc

# Libraries: all three thresholds at the slow corner, RVT for taps and fill
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

# The platform sets its own list after this file, so override it. DFFHQx4
# has no scan twin, and scan and clock gate cells are placed by script only.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# Floorplan. The width is chosen so that eight partitions in a row, with
# the top's channels and gap, make a block of about 3:1: 94.608 um (657
# tracks of 0.144 um). The height gives 54% utilization: the floorplan's
# cells, scan flops, taps and macros take 14,621 um2, which needs 27,076
# um2, so 1,060 rows of 0.27 um.
export DIE_AREA = 0 0 94.608 286.2
export CORE_AREA = 0 0 94.608 286.2
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export MACRO_PLACE_HALO = 1 1
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/feedthroughs.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/write_floorplan.tcl

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export IO_PLACER_H = M4
export IO_PLACER_V = M3 M5
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/pins.tcl
# Two tracks between pins: on every track, neighbouring pins at the north
# edge were shorted by the router's access vias
export PLACE_PINS_ARGS = -min_distance 2 -min_distance_in_tracks -corner_avoidance 0

# Placement
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/release_strips.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/report_place.tcl

# Corners: repair at the slow and fast corners, macros' typical views in both
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Clock tree. Timing repair runs in the post-tree hook, after the
# constraints are read again against the built tree, since the port
# budgets count from the mean clock arrival at the port registers.
export DCC_SDC = $(PROJECT_DIR)/constraints/dcc_channel.sdc
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL
export SKIP_CTS_REPAIR_TIMING = 1
# The first tree had 1,177 leaf buffers of 15 flops or so and 8 to 10
# levels, 261 to 289 ps at SS: larger leaf clusters save a level
export CTS_CLUSTER_SIZE = 40
export CTS_CLUSTER_DIAMETER = 40
# Each clock gate drives its flops directly, as the last level of the
# tree: gates with more flops or a wider spread are split into copies of
# at most 40 flops within 30 um, and every gate is sized up to ICGx8DC,
# which drives 48 flops over 15 x 15 um with a 47 ps slew at SS, where
# ICGx1 exceeds 60 ps with eight (runs/clock_budget.rst)
export CLOCK_GATE_TCL = $(PROJECT_DIR)/flow/clock_gates.tcl
export CLOCK_GATE_CELL = ICGx8DC_ASAP7_75t_SL
export CLOCK_GATE_FLOPS = 40
export CLOCK_GATE_SPAN = 30
export CTS_SLEW = 35
export PRE_CTS_TCL = $(FLOW_DIR)/cts_before.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts_after.tcl
# Flat timing of the block inside the top reads hold 4 to 6 ps worse than
# the block alone. Repair aims 5 ps past zero for setup: the sign-off
# extraction read three staging-to-compressor paths 4 ps short that the
# flow's own estimate had met.
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 5

# Repair to 80% of the slew and capacitance limits: the first routed run
# left two pins 90 ps over the 320 ps slew limit once extracted
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# Routing and GDS: the global router keeps less in reserve on the vertical
# layers (route_layers.tcl), and the macros' GDS cells are empty
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route_layers.tcl
export GDS_ALLOW_EMPTY = fake.*
export SKIP_REPORT_METRICS = 1
