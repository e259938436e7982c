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

# Floorplan. The synthesized area (13,043 um2 with the macros) plus the
# scan flops' growth (about 1,250 um2) at 54% utilization needs 26,500 um2.
# The width is chosen so that eight partitions in a row, with the top's
# channels and gap, make a 3:1 block: 94.608 um (657 tracks of 0.144 um) by
# 1,038 rows of 0.27 um.
export DIE_AREA = 0 0 94.608 280.26
export CORE_AREA = 0 0 94.608 280.26
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export MACRO_PLACE_HALO = 1 1
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/write_floorplan.tcl

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export IO_PLACER_H = M4
export IO_PLACER_V = M3 M5
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/pins.tcl
export PLACE_PINS_ARGS = -min_distance 1 -min_distance_in_tracks -corner_avoidance 0

# Placement
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/release_strips.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/report_place.tcl
