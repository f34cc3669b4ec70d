source [file join [file dirname [info script]] common.tcl]
source [file join $flow_dir route_common.tcl]
open_corner_stage detail_route
read_constraints_after_tree
source [file join $platform_dir setRC.tcl]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
set_dont_use $route_dont_use

# scan_mode bypasses both reset synchronizers in the scan modes, where rst_n and apb_presetn then
# reach every register's reset within the crossings' 8 ns budget. The function mode holds scan_mode
# at 0 and never times that path, so each timing here also reads the paths from the reset ports
# with scan_mode at 1, whose only other effect is to cut the synchronizers' outputs from the trees.
set reset_bypass_port scan_mode
set reset_ports {rst_n apb_presetn}

# the port goes back to the value that the function-mode constraints give it
proc with_reset_bypass {script} {
  set ports [case_ports]
  if {![dict exists $ports $::reset_bypass_port]} {
    error "the constraints hold $::reset_bypass_port under no case analysis"
  }
  set_case_analysis 1 [get_ports $::reset_bypass_port]
  set code [catch {uplevel 1 $script} result]
  set_case_analysis [dict get $ports $::reset_bypass_port] [get_ports $::reset_bypass_port]
  return -code $code $result
}

# worst slack from the reset ports in each corner with the bypass, into STAGE_bypass.txt; a corner
# with no such path fails, and misses are returned
proc report_bypass_timing {stage} {
  set misses {}
  set file [open [file join $::build_dir ${stage}_bypass.txt] w]
  with_reset_bypass {
    foreach corner $::corner_names {
      set paths [find_timing_paths -from [get_ports $::reset_ports] -path_delay max -corner $corner -group_path_count 1]
      if {[llength $paths] == 0} {
        error "no timed path from $::reset_ports with $::reset_bypass_port at 1 at $corner"
      }
      set worst [tcl::mathfunc::min {*}[lmap path $paths {get_property $path slack}]]
      puts $file [format "%-5s reset ports to registers with the bypass, worst setup %8.3f ns" $corner $worst]
      if {$worst < 0.0} {
        lappend misses "setup from the reset ports with the bypass at $corner"
      }
    }
  }
  close $file
  return $misses
}

# the routed design passes through unchanged unless extraction finds a miss
save_stage eco_timing
time_extracted
set misses [report_stage_timing eco_timing_before]
set bypass_misses [report_bypass_timing eco_timing_before]
lappend misses {*}$bypass_misses
file copy -force [file join $build_dir eco_timing_before.txt] [file join $build_dir eco_timing.txt]
file copy -force [file join $build_dir eco_timing_before_bypass.txt] [file join $build_dir eco_timing_bypass.txt]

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
  if {[llength $bypass_misses]} {
    with_reset_bypass {
      repair_timing -setup -setup_margin $eco_setup_margin
    }
  }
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
  set bypass_misses [report_bypass_timing eco_timing]
  lappend misses {*}$bypass_misses
}
puts "eco timing: [expr {[llength $misses] ? "still [join $misses {, }]" : "no miss"}]"
