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
set misses [report_stage_timing eco_timing_before]
file copy -force [file join $build_dir eco_timing_before.txt] [file join $build_dir eco_timing.txt]

# nets whose pins a repair changes, resizes or moves lose their wires and are routed again
proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {
      set inst [$iterm getInst]
      list [$inst getName] [[$inst getMaster] getName] [[$iterm getMTerm] getName] {*}[$inst getLocation]
    }]]
  }
  return $pins
}

# Rounds on the extracted wires. Setup repair resizes and rebuffers on its own terms and leaves
# slew misses behind it, so the limits are repaired after it with the margins of every other
# stage; hold comes last, since its delay cells drive short wires. Routed nets are not cut for
# length here: buffers on long routed nets cost 2.7 ns of setup once they were routed again.
set eco_rounds 3
for {set round 1} {$round <= $eco_rounds && [llength $misses]} {incr round} {
  puts "eco timing: round $round for [join $misses {, }]"
  set before [net_pins]
  global_route -start_incremental
  repair_timing -setup -setup_margin $eco_setup_margin
  with_case_ports_free {
    repair_design {*}$repair_limit_options
  }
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
  if {!$rerouted} {
    break
  }
  detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
    -output_drc [file join $build_dir eco_timing_drc.rpt] -verbose 1

  # rerouted long nets can break the antenna rules again
  for {set pass 0} {$pass < 3} {incr pass} {
    if {[check_antennas -report_file [file join $build_dir eco_timing_antenna.rpt]] == 0} {
      break
    }
    repair_antennas sg13g2_antennanp -ratio_margin 30
    detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
      -output_drc [file join $build_dir eco_timing_drc.rpt] -verbose 1
  }
  save_stage eco_timing
  time_extracted
  set misses [report_stage_timing eco_timing]
}
puts "eco timing: [expr {[llength $misses] ? "still [join $misses {, }]" : "no miss"}]"
