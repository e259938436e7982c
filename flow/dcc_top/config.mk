# Top level flow settings

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/../..)

# Design
export DESIGN_NAME = dcc_top
export DESIGN_NICKNAME = dcc_top
export PLATFORM = asap7
export SDC_FILE = $(PROJECT_DIR)/constraints/dcc_top.sdc

# Libraries: all three thresholds at the slow corner, and the partition's
# abstract and slow timing view. The SRAM views are read only because the
# constraints derate them by name, as they are seen in flat timing.
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
CHANNEL_VIEWS ?= $(PROJECT_DIR)/build/dcc_top/abstract
export ADDITIONAL_LEFS = $(CHANNEL_VIEWS)/dcc_channel.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_64x256.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
MACRO_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib \
             $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export ADDITIONAL_LIBS = $(CHANNEL_VIEWS)/dcc_channel_slow.lib $(MACRO_LIBS)
export ADDITIONAL_GDS = $(CHANNEL_VIEWS)/dcc_channel.gds
export GDS_ALLOW_EMPTY = fake.*
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# Floorplan. The die is eight partitions from their abstract, eight
# channels and the keep-out gap wide, and the partition row with a channel
# above and below high. Channels are whole multiples of 0.144 um, the common
# pitch of the M3 and M5 tracks, so that every partition pin stays on a top
# track, and the north and south channels are whole rows of 0.27 um. The
# gap is a channel and a whole number of 0.576 um (the common pitch of M3,
# M5 and M7) wider, so that every partition stands at the same offset to
# the M7 tracks: with a gap of 59.904 um the two east of it stood 16 nm
# off, and the router found no way onto their west pins.
export CHANNEL_WIDTH = 11.952
export GAP_WIDTH = 60.336
export CHANNEL_HEIGHT = 11.88
CHANNEL_SIZE := $(shell awk '$$1 == "SIZE" {print $$2, $$4; exit}' $(CHANNEL_VIEWS)/dcc_channel.lef 2>/dev/null)
DIE_SIZE := $(shell echo $(CHANNEL_SIZE) | awk '{printf "%.3f %.3f", \
    8 * $$1 + 8 * $(CHANNEL_WIDTH) + $(GAP_WIDTH), $$2 + 2 * $(CHANNEL_HEIGHT)}')
export DIE_AREA = 0 0 $(DIE_SIZE)
export CORE_AREA = 0 0 $(DIE_SIZE)
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/floorplan.tcl
# The platform sets its own track script after this file, so override it
override export MAKE_TRACKS = $(FLOW_DIR)/tracks.tcl
export MACRO_PLACE_HALO = 0 0
export MACRO_ROWS_HALO_X = 0.5
export MACRO_ROWS_HALO_Y = 0.54
# The partition's scan swap serves the top's flops unchanged
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/dcc_channel/scan_swap.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/supply_pins.tcl

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M3 M5
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/pins.tcl
export PLACE_PINS_ARGS = -min_distance 1 -min_distance_in_tracks

# Placement
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/port_buffers.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/report_place.tcl

# Corners: repair at the slow and fast corners, each with the partition's
# own view of that corner
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(CHANNEL_VIEWS)/dcc_channel_slow.lib $(MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(CHANNEL_VIEWS)/dcc_channel_fast.lib $(MACRO_LIBS)

# Clock trunk and trees. Timing repair runs in the post-tree hook, after
# the constraints are read again against the built tree.
export DCC_SDC = $(PROJECT_DIR)/constraints/dcc_top.sdc
# The partition's clock-latency budget, which the top's own flops are
# delayed to match: about the mean clock arrival at its flops from its
# clock pin at SS (250.9 ps on the routed partition with its extracted
# parasitics). The flat run judges the top's flops against the partitions'
# mean, and with this aim they fall slightly before it, further at FF; an
# aim 43 ps lower, which suited the view-based top timing, left them
# 42 ps early in the flat run and failed hold at the far-memory outputs.
export CHANNEL_CLOCK_LATENCY = 260
export CTS_BUF_LIST = BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL
export SKIP_CTS_REPAIR_TIMING = 1
# Clock gates split and sized as in the partition, so that the stations'
# gates drive their flops directly
export CLOCK_GATE_TCL = $(PROJECT_DIR)/flow/clock_gates.tcl
export CLOCK_GATE_CELL = ICGx8DC_ASAP7_75t_SL
export CLOCK_GATE_FLOPS = 40
export CLOCK_GATE_SPAN = 30
export PRE_CTS_TCL = $(FLOW_DIR)/clock_trunk.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts_after.tcl
# Repair aims at zero for hold. A 15 ps aim padded the AXI inputs into the
# partitions with hold buffers worth 70 ps at SS, which their setup cannot
# spare.
export HOLD_SLACK_MARGIN = 0
export SETUP_SLACK_MARGIN = 0
export SKIP_REPORT_METRICS = 1

# Routing. With the chains through the partitions the channels route
# without overflow, so global routing may not leave any, and the repair
# after it runs.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/route_open.tcl
# The trunk's nets keep to M6 and M7 in both routers, and its east-west
# runs to the rail-free lane in the north strip
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/trunk_capacity.tcl
export TRUNK_LAYERS_TCL = $(PROJECT_DIR)/tools/trunk_layers.tcl
export PRE_DETAIL_ROUTE_TCL = $(FLOW_DIR)/trunk_lane.tcl
