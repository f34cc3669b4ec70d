source [file join [file dirname [info script]] common.tcl]
source [file join $flow_dir route_common.tcl]
open_corner_stage global_route
read_constraints_after_tree
source [file join $platform_dir setRC.tcl]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
set_dont_use $route_dont_use

detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
  -output_drc [file join $build_dir detail_route_drc.rpt] -verbose 1
check_antennas -report_file [file join $build_dir detail_route_antenna.rpt]

# the database is written before extraction, which would drop the router's patches
save_stage detail_route

time_extracted
report_stage_timing detail_route
