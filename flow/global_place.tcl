# ============================================================================
# global_place.tcl : first global placement, timing driven
# ============================================================================

source flow/common.tcl
read_stage scan_swap
read_constraints

set_routing_layers -signal $min_layer-$max_layer
global_placement -timing_driven -density $place_density -random_seed $place_seed

save_stage global_place
