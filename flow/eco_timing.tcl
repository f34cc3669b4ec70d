source [file join [file dirname [info script]] common.tcl]
source [file join $flow_dir route_common.tcl]
open_corner_stage detail_route
read_constraints_after_tree
source [file join $platform_dir setRC.tcl]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
set_dont_use $route_dont_use

# the routed design passes through unchanged unless extraction finds a miss
save_stage eco_timing
time_extracted
report_stage_timing eco_timing_before

set misses {}
foreach corner $corner_names {
  foreach {side check} {-max setup -min hold} {
    set target [expr {$side eq "-max" ? $setup_margin : 0.0}]
    if {[worst_slack $side -corner $corner] < $target} {
      lappend misses "$check at $corner"
    }
  }
}
puts "eco timing: misses [expr {[llength $misses] ? [join $misses {, }] : {none}}]"

# nets whose pins a repair changes or moves lose their wires and are routed again
proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {
      list [[$iterm getInst] getName] [[$iterm getMTerm] getName] {*}[[$iterm getInst] getLocation]
    }]]
  }
  return $pins
}

# one round on the extracted wires: repair, legalize, route what changed
if {[llength $misses]} {
  set before [net_pins]
  global_route -start_incremental
  repair_design {*}$repair_design_options
  repair_timing -setup -setup_margin $setup_margin
  repair_timing -hold -hold_margin $eco_hold_margin
  detailed_placement
  set rerouted 0
  dict for {name pins} [net_pins] {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
      set net [[ord::get_db_block] findNet $name]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      incr rerouted
    }
  }
  global_route -end_incremental
  puts "eco timing: $rerouted nets routed again"
  detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
    -output_drc [file join $build_dir eco_timing_drc.rpt] -verbose 1
  check_antennas -report_file [file join $build_dir eco_timing_antenna.rpt]
  save_stage eco_timing
  time_extracted
}
report_stage_timing eco_timing
