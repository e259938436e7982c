# Clock trunk lane capacity

# Take the lane's M6 from the global router, so that other nets' guides
# keep out of it and leave its tracks to the trunk, whose guides are put
# on it after global routing (trunk_lane.tcl)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set lane_y [expr {[$die yMax] / $dbu - 2.16}]
set_global_routing_region_adjustment [list 0.1 [expr {$lane_y - 0.80}] [expr {[$die xMax] / $dbu - 0.1}] \
    [expr {$lane_y + 0.80}]] -layer M6 -adjustment 1.0

# Routing layers of the trunk and the ring clock
source $::env(TRUNK_LAYERS_TCL)
