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

# long nets leave placement as chains of the smallest repeaters, which setup repair sizes and
# replaces; the clock is still ideal, and the tree's stage repairs again against it
repair_timing -setup -setup_margin $place_setup_margin

detailed_placement
optimize_mirroring
check_placement -verbose

save_stage detail_place
