source [file join [file dirname [info script]] common.tcl]
open_stage stitch
read_constraints
source [file join $platform_dir setRC.tcl]
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_dont_use $dont_use

# port buffers and electrical repair from placement wires
estimate_parasitics -placement
buffer_ports
repair_design {*}$repair_design_options

detailed_placement
optimize_mirroring
check_placement -verbose

save_stage detail_place
