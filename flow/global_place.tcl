source [file join [file dirname [info script]] common.tcl]
open_stage power
read_constraints
source [file join $platform_dir setRC.tcl]
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# engines start beside their own bank stacks, since regions would close their area to every other cell
set seeded 0
if {$engine_seeds} {
  set geometry [floorplan_geometry]
  dict with geometry {}
  set middle_y [expr {($y0 + $y1) / 2.0}]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set engine [path_index [$inst getName] {u_engine[^./]*}]
    if {$engine < 0 || $engine >= $engines} {
      continue
    }
    set x [expr {[lindex $engine_x $engine] + ($seeded % 100) - 50}]
    set y [expr {$middle_y + ($seeded / 100 % 100) - 50}]
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus PLACED
    incr seeded
  }
  puts "engine cells seeded: $seeded"
}

# scan pins keep their tie until the chains are stitched, so timing-driven buffering must leave it alone
set scan_tie [[ord::get_db_block] findNet scan_tie_low]
if {$scan_tie ne "NULL"} {
  $scan_tie setDoNotTouch 1
}

set options [list -density $place_density]
if {$seeded > 0} {
  lappend options -skip_initial_place
}
if {$place_timing_driven} {
  lappend options -timing_driven
}
global_placement {*}$options

save_stage global_place
