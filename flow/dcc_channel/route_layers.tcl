# Global routing reserves

# The staging stack blocks M3 over the west third of the partition at its
# south edge (y 186.4 um), which nearly 2,900 nets cross. At the stock 25%
# reserve the router counts 2,491 tracks there and stops with edges short
# of tracks; the vertical layers keep 10%, and the detailed router ends
# with no violation.
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3 0.10
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5 0.10
set_global_routing_layer_adjustment M6 0.25
