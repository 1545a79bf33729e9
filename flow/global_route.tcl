# Global routing layers and capacity

# Route signals on M2 to M7 and clocks on M4 to M7
set_routing_layers -signal M2-M7 -clock M4-M7

# Keep back more of M2 and M3, which the pins, the rails and the via stacks down to them crowd, and
# less above, where the pass-through bus and the trunks run
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4-M7 0.15

# Time the bank-grant paths with the second ECO's margin through the repair and the power recovery
# at global route too, which the estimates of the global routes first make the longest. The stage's
# last hook gives the full cycle back before the constraints are written.
source [file join [file dirname [info script]] eco_margin.tcl]
eco_grant_tighten
