source [file join [file dirname [info script]] common.tcl]
source [file join $flow_dir route_common.tcl]
open_corner_stage detail_place
read_constraints
source [file join $platform_dir setRC.tcl]
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_dont_use $route_dont_use

set block [ord::get_db_block]
set db [ord::get_db]
set geometry [floorplan_geometry]
set centre_x [expr {([dict get $geometry column_x0] + [dict get $geometry column_x1]) / 2.0}]
set centre_y [expr {([dict get $geometry y0] + [dict get $geometry y1]) / 2.0}]

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc new_clock_buffer {name master x y input output} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  set width [microns [[$inst getMaster] getWidth]]
  $inst setLocation [dbu [expr {$x - $width / 2.0}]] [dbu $y]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  return $inst
}

# the memories' constant pins share ties, eight neighbouring pins to a tie, which stands in front
# of them, so that the bank channel keeps room for the pair's own cells; repair would split them
# into a tie for each pin again unless they are dont_touch
set memory_ties [dict create]
foreach inst [$block getInsts] {
  if {![string match sg13g2_tie* [[$inst getMaster] getName]]} {
    continue
  }
  set output NULL
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set output $iterm
    }
  }
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    continue
  }
  set pins {}
  foreach load [[$output getNet] getITerms] {
    if {$load eq $output} {
      continue
    }
    if {![[[$load getInst] getMaster] isBlock]} {
      set pins {}
      break
    }
    lappend pins $load
  }
  foreach pin $pins {
    dict lappend memory_ties [list [[$pin getInst] getName] [[$inst getMaster] getName]] \
      [list $pin [microns [[$pin getBBox] xCenter]] $inst]
  }
}

set old_ties 0
set new_ties 0
dict for {key pins} $memory_ties {
  lassign $key macro_name master_name
  set macro [[$block findInst $macro_name] getBBox]
  set pins [lsort -real -index 1 $pins]
  set ties [lsort -unique [lmap pin $pins { lindex $pin 2 }]]
  incr old_ties [llength $ties]
  foreach tie $ties {
    foreach iterm [$tie getITerms] {
      if {[$iterm isOutputSignal]} {
        set net [$iterm getNet]
        foreach load [$net getITerms] {
          $load disconnect
        }
        odb::dbNet_destroy $net
      }
    }
    odb::dbInst_destroy $tie
  }
  for {set first 0} {$first < [llength $pins]} {incr first 8} {
    set group [lrange $pins $first [expr {$first + 7}]]
    set index [expr {$first / 8}]
    set tie [odb::dbInst_create $block [$db findMaster $master_name] ${macro_name}_[string range $master_name 7 end]_$index]
    set net [odb::dbNet_create $block ${macro_name}_[expr {$master_name eq "sg13g2_tiehi" ? "high" : "low"}]_$index]
    foreach iterm [$tie getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm connect $net
      }
    }
    foreach pin $group {
      [lindex $pin 0] connect $net
    }
    set x [lindex $group [expr {[llength $group] / 2}] 1]
    set pin_box [[lindex $group 0 0] getBBox]
    if {[$pin_box yCenter] - [$macro yMin] < [$macro yMax] - [$pin_box yCenter]} {
      set y [expr {[microns [$macro yMin]] - 1.5 * [row_height]}]
    } else {
      set y [expr {[microns [$macro yMax]] + 0.5 * [row_height]}]
    }
    $tie setLocation [dbu $x] [dbu $y]
    $tie setPlacementStatus PLACED
    $tie setDoNotTouch 1
    $net setDoNotTouch 1
    incr new_ties
  }
}
global_connect
puts "clock tree: $old_ties memory ties replaced by $new_ties shared ones"

# buffers and inverters behind a tie carry a constant, which the timer does not time, so their
# long wires escape slew repair; each chain goes, and a tie of the right level takes the place
# of every cell of it that still has loads
set constant_levels [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ne "sg13g2_tiehi" && $master ne "sg13g2_tielo"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      dict set constant_levels [[$iterm getNet] getName] [expr {$master eq "sg13g2_tiehi"}]
    }
  }
}
set queue [dict keys $constant_levels]
set chain_cells {}
while {[llength $queue]} {
  set queue [lassign $queue name]
  foreach iterm [[$block findNet $name] getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![$iterm isInputSignal] || [$inst isDoNotTouch] || ![regexp {^sg13g2_(buf|inv)_\d+$} $master]} {
      continue
    }
    set inverts [string match sg13g2_inv* $master]
    set output [[$inst findITerm [expr {$inverts ? "Y" : "X"}]] getNet]
    if {$output eq "NULL" || [dict exists $constant_levels [$output getName]]} {
      continue
    }
    dict set constant_levels [$output getName] [expr {[dict get $constant_levels $name] ^ $inverts}]
    lappend queue [$output getName]
    lappend chain_cells $inst
  }
}
set outputs {}
foreach inst $chain_cells {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend outputs [list [[$iterm getNet] getName] [$inst getName] [$inst getLocation]]
    }
    $iterm disconnect
  }
  odb::dbInst_destroy $inst
}
set new_ties 0
foreach item $outputs {
  lassign $item name inst_name location
  set net [$block findNet $name]
  if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
    odb::dbNet_destroy $net
    continue
  }
  set master [expr {[dict get $constant_levels $name] ? "sg13g2_tiehi" : "sg13g2_tielo"}]
  set tie [odb::dbInst_create $block [$db findMaster $master] ${inst_name}_tie]
  [$tie findITerm [expr {$master eq "sg13g2_tiehi" ? "L_HI" : "L_LO"}]] connect $net
  $tie setLocation {*}$location
  $tie setPlacementStatus PLACED
  incr new_ties
}
global_connect
puts "clock tree: [llength $chain_cells] buffers and inverters behind ties replaced by $new_ties ties"

# clock gates stand at their own registers, so that each gated tree is local and the gates
# are reached by the main tree like any other sink
set gates 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_*lgcp* [[$inst getMaster] getName]]} {
    continue
  }
  set output [[$inst findITerm GCLK] getNet]
  set xs {}
  set ys {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
      if {[$iterm getInst] ne $inst} {
        lassign [inst_centre [$iterm getInst]] x y
        lappend xs $x
        lappend ys $y
      }
    }
  }
  if {[llength $xs]} {
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    $inst setLocation [dbu $x] [dbu $y]
  }
  incr gates
}
puts "clock tree: $gates clock gates moved to their registers"

# trunk from the west pin to the middle of the centre column, one repeater every trunk_pitch,
# then a west and an east tap whose halves the tree builder fills
set trunk_pitch 300.0
set trunk_master sg13g2_buf_16
set tap_master sg13g2_buf_16
create_ndr -name clock_trunk -width *2 -spacing *2

proc build_trunk {port} {
  global block centre_x centre_y trunk_pitch trunk_master tap_master
  set net [[$block findBTerm $port] getNet]
  set box [[$block findBTerm $port] getBBox]
  set pin_x [microns [$box xCenter]]
  set pin_y [microns [$box yCenter]]
  set loads [$net getITerms]
  foreach iterm $loads {
    $iterm disconnect
  }

  # along x at the pin's height, then along y to the middle
  set run_x [expr {$centre_x - $pin_x}]
  set run_y [expr {$centre_y - $pin_y}]
  set length [expr {abs($run_x) + abs($run_y)}]
  set stages [expr {max(1, int(ceil($length / $trunk_pitch)))}]
  set previous $net
  set trunk_nets [list [$net getName]]
  set trunk_cells {}
  for {set k 0} {$k <= $stages} {incr k} {
    set along [expr {$k == 0 ? 20.0 : $k * $length / $stages}]
    if {$along <= abs($run_x)} {
      set x [expr {$pin_x + ($run_x < 0 ? -$along : $along)}]
      set y $pin_y
    } else {
      set x $centre_x
      set y [expr {$pin_y + ($run_y < 0 ? -1 : 1) * ($along - abs($run_x))}]
    }
    set output [odb::dbNet_create $block ${port}_trunk_$k]
    $output setSigType CLOCK
    lappend trunk_cells [new_clock_buffer ${port}_trunk_buffer_$k $trunk_master $x $y $previous $output]
    lappend trunk_nets [$output getName]
    set previous $output
  }

  set west [odb::dbNet_create $block ${port}_west]
  set east [odb::dbNet_create $block ${port}_east]
  $west setSigType CLOCK
  $east setSigType CLOCK
  lappend trunk_cells [new_clock_buffer ${port}_tap_west $tap_master [expr {$centre_x - 15.0}] $centre_y $previous $west]
  lappend trunk_cells [new_clock_buffer ${port}_tap_east $tap_master [expr {$centre_x + 15.0}] $centre_y $previous $east]
  set counts {0 0}
  foreach iterm $loads {
    lassign [inst_centre [$iterm getInst]] x y
    if {$x < $centre_x} {
      $iterm connect $west
      lset counts 0 [expr {[lindex $counts 0] + 1}]
    } else {
      $iterm connect $east
      lset counts 1 [expr {[lindex $counts 1] + 1}]
    }
  }

  foreach name $trunk_nets {
    assign_ndr -ndr clock_trunk -net $name
  }
  foreach inst $trunk_cells {
    $inst setDoNotTouch 1
  }
  foreach name $trunk_nets {
    [$block findNet $name] setDoNotTouch 1
  }
  puts [format "clock tree: %s trunk of %d repeaters over %.0f um, %d sinks west and %d east" \
    $port [expr {$stages + 1}] $length {*}$counts]
}

build_trunk clk
build_trunk apb_pclk

# the memories take their clock early: that eases hold at their inputs, which have large hold
# times, and lends setup to the read path, while their input paths have several ns in hand
set memory_clock_lead 0.5
set memory_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[regexp {^[AB]_CLK$} [[$iterm getMTerm] getName]]} {
      lappend memory_clock_pins [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
}
lead_clock_pins $memory_clock_pins $memory_clock_lead

# the builder keeps the trunk, which is dont_touch, and balances both halves and every gated
# branch below the taps as one tree; given as -clk_nets the taps would be built and balanced apart
set cts_skew 0.15
clock_tree_synthesis -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} -root_buf sg13g2_buf_16 \
  -sink_clustering_size 8 {*}[clock_tree_options $cts_skew]
report_cts -out_file [file join $build_dir cts_tree.txt]
detailed_placement

# port budgets against the built tree, then repair at both corners
read_constraints_after_tree
estimate_parasitics -placement
report_stage_timing cts_before_repair
repair_design {*}$repair_design_options
repair_timing -setup -setup_margin 0.1
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage_timing cts
foreach corner $corner_names {
  report_clock_latency -corner $corner -digits 3 >> [file join $build_dir cts.txt]
  report_clock_skew -corner $corner -digits 3 >> [file join $build_dir cts.txt]
}

save_stage cts
