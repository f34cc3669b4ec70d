source [file join [file dirname [info script]] common.tcl]
source [file join $flow_dir route_common.tcl]
open_corner_stage cts
read_constraints_after_tree
source [file join $platform_dir setRC.tcl]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
set_dont_use $route_dont_use

# where a memory strap ends on a block strap beside a row rail, the two via stacks overlap on
# TopVia1 and break cut spacing, and the rail's single cut lands on wide metal; the rail's whole
# stack goes there, with its fill patches, since the rail reaches the other block straps
set columns [dict create]
foreach name {VDD VSS} {
  foreach swire [[[ord::get_db_block] findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] && [$box getBlockVia] ne "NULL" && [[[$box getBlockVia] getTopLayer] getName] eq $strap_layer} {
        set column [expr {int(([$box xMin] + [$box xMax]) / 2 / [dbu $strap_width])}]
        dict lappend columns $name,$column [list $box [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
set removed_vias {}
dict for {key vias} $columns {
  lassign [split $key ,] name column
  set nearby $vias
  if {[dict exists $columns $name,[expr {$column + 1}]]} {
    lappend nearby {*}[dict get $columns $name,[expr {$column + 1}]]
  }
  set nearby [lsort -integer -index 2 $nearby]
  for {set i 0} {$i < [llength $nearby]} {incr i} {
    lassign [lindex $nearby $i] box x0 y0 x1 y1
    for {set j [expr {$i + 1}]} {$j < [llength $nearby]} {incr j} {
      lassign [lindex $nearby $j] other u0 v0 u1 v1
      if {$v0 >= $y1} {
        break
      }
      if {$u0 < $x1 && $u1 > $x0} {
        dict set removed_vias [expr {$y1 - $y0 > $v1 - $v0 ? $other : $box}] 1
      }
    }
  }
}
set stacks {}
foreach box [dict keys $removed_vias] {
  lappend stacks [list [[$box getSWire] getNet] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set removed_shapes 0
foreach name {VDD VSS} {
  foreach swire [[[ord::get_db_block] findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getWireShapeType] ne "DRCFILL"} {
        continue
      }
      set x [$box xCenter]
      set y [$box yCenter]
      foreach stack $stacks {
        lassign $stack net x0 y0 x1 y1
        if {$net eq [$swire getNet] && $x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
          odb::dbSBox_destroy $box
          incr removed_shapes
          break
        }
      }
    }
  }
}
puts "global route: $removed_shapes vias and fill patches of [dict size $removed_vias] overlapping rail stacks removed"

# the bank channels can be left only along their length, on Metal3 and Metal5, so those keep
# their full capacity; routing by wire length alone clears the last crowded edges at the
# channel mouths, and repair after the route looks after timing
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -critical_nets_percentage 0 -congestion_report_file [file join $build_dir global_route_congestion.rpt] -verbose

estimate_parasitics -global_routing
report_stage_timing global_route_before_repair

# repair on global routes, then route the changed nets again
global_route -start_incremental
repair_design {*}$repair_design_options
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental

# diodes where the wires are long, with a margin for the detailed routes
repair_antennas sg13g2_antennanp -ratio_margin 30
check_antennas -report_file [file join $build_dir global_route_antenna.rpt]
check_placement -verbose

estimate_parasitics -global_routing
report_stage_timing global_route

# detailed routing starts only near timing closure
foreach corner $corner_names {
  foreach {side limit} [list -max $route_setup_floor -min $route_hold_floor] {
    set slack [worst_slack $side -corner $corner]
    if {$slack < $limit} {
      error "global route: worst [expr {$side eq "-max" ? "setup" : "hold"}] slack $slack ns at $corner, under $limit ns"
    }
  }
}
save_stage global_route
