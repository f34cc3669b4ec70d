source [file join [file dirname [info script]] common.tcl]
open_stage power
read_constraints
source [file join $platform_dir setRC.tcl]
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# engines start beside their own bank stacks (at eight engines, regions below then hold them there)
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

# The read-bus registers feed every engine, two of which stand over 1.5 mm away on either side, so
# they are held in the centre column, between the sample buffer and the traceback memory, while the
# placer builds around them; left free, it puts each word's register beside its own stack, and the
# far engines then get the whole strip in the cycle that also selects and adds the word. Word s
# takes two columns of the block, west to east in survivor order, one bit a row. They are released
# after global placement, so that repair may size them and legalization settle them.
set bus_registers {}
if {$bus_register_block} {
  set geometry [floorplan_geometry]
  dict with geometry {}
  set centre_x [expr {($column_x0 + $column_x1) / 2.0}]
  set band_y0 [microns [[[lindex [instances_of $traceback_master] 0] getBBox] yMax]]
  set band_y1 [microns [[[lindex [instances_of $buffer_master] 0] getBBox] yMin]]
  set band_middle [expr {($band_y0 + $band_y1) / 2.0}]
  set row [row_height]
  set bits_per_column 24
  set columns [expr {2 * 8}]
  set block_x0 [expr {$centre_x - $columns * $bus_register_pitch_x / 2.0}]
  set block_y0 [expr {$band_middle - $bits_per_column * $bus_register_rows * $row / 2.0}]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^u_read_bus\.bus_word_q\\?\[(\d+)\\?\]} [$inst getName] -> bit]} {
      continue
    }
    set survivor [expr {$bit / 48}]
    set column [expr {2 * $survivor + ($bit % 48) / $bits_per_column}]
    set x [snap [expr {$block_x0 + $column * $bus_register_pitch_x}] $track_pitch_x]
    set y [expr {$block_y0 + ($bit % $bits_per_column) * $bus_register_rows * $row}]
    set y [expr {$y0 + round(($y - $y0) / $row) * $row}]
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus FIRM
    lappend bus_registers $inst
  }
  # a renamed register would otherwise leave the block empty without a word
  if {[llength $bus_registers] != 8 * 48} {
    error "read-bus block: found [llength $bus_registers] registers u_read_bus.bus_word_q\[*\], expected [expr {8 * 48}]"
  }
  puts [format "read-bus registers held: %d in %.0f x %.0f um at (%.0f, %.0f)" [llength $bus_registers] \
    [expr {$columns * $bus_register_pitch_x}] [expr {$bits_per_column * $bus_register_rows * $row}] $block_x0 $block_y0]
}

# scan pins keep their tie until the chains are stitched, so timing-driven buffering must leave it alone
set scan_tie [[ord::get_db_block] findNet scan_tie_low]
if {$scan_tie ne "NULL"} {
  $scan_tie setDoNotTouch 1
}

# At eight engines every engine reads all eight buses, and from seeds alone the placer traded whole
# engines between columns (a heap of seeds keeps little of its order). For a first global placement
# each engine is held in a region with its bank pair: its stack's column, bounded halfway to the
# neighbouring stacks and at the centre column, less the other stacks' channels, with the whole of
# its own stack's channel, where the two banks' pins face each other. The bank pair's group also
# takes the gates within two steps of its registers and its banks' pins on nets of few pins (the
# read word's select, the write data's drive), since synthesis gives them no hierarchical names.
# A second, incremental placement without regions then lets each engine spread past its column's
# edge, as the free placement does, so that no region fills to the target density against its edges.
set engine_regions {}
if {$engine_regions_at_eight && [engine_count] == 8} {
  set geometry [floorplan_geometry]
  dict with geometry {}
  set block [ord::get_db_block]
  set stack_boxes {}
  foreach bank [instances_of $bank_master] {
    set box [$bank getBBox]
    dict lappend stack_boxes [path_index [$bank getName] {g_survivor[^./]*}] \
      [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
  }
  set channels {}
  for {set survivor 0} {$survivor < 8} {incr survivor} {
    set boxes [expr {[dict exists $stack_boxes $survivor] ? [dict get $stack_boxes $survivor] : {}}]
    lassign [lsort -real -index 1 $boxes] lower upper
    if {[llength $boxes] != 2 || [lindex $lower 3] > [lindex $upper 1]} {
      error "engine regions: stack $survivor should hold two banks one above the other, found '$boxes'"
    }
    lappend channels [list [expr {min([lindex $lower 0], [lindex $upper 0])}] [lindex $lower 3] \
      [expr {max([lindex $lower 2], [lindex $upper 2])}] [lindex $upper 1]]
  }
  set bounds {}
  foreach {first last edge_low edge_high} [list 0 3 $x0 $column_x0 4 7 $column_x1 $x1] {
    lappend bounds $edge_low
    for {set engine $first} {$engine < $last} {incr engine} {
      lappend bounds [snap [expr {([lindex $engine_x $engine] + [lindex $engine_x [expr {$engine + 1}]]) / 2.0}] $track_pitch_x]
    }
    lappend bounds $edge_high
  }
  set groups {}
  for {set engine 0} {$engine < 8} {incr engine} {
    set half [expr {$engine / 4}]
    set low [lindex $bounds [expr {$engine + $half}]]
    set high [lindex $bounds [expr {$engine + $half + 1}]]
    lassign [lindex $channels $engine] own_x0 own_y0 own_x1 own_y1
    set region [odb::dbRegion_create $block engine_region_$engine]
    $region setRegionType INCLUSIVE
    # vertical strips between the column's edges and the channels' ends; inside the column each strip
    # is cut round the other stacks' channels, outside it only the own channel's overhang is taken
    set cuts [list $low $high $own_x0 $own_x1]
    foreach channel $channels {
      foreach x [list [lindex $channel 0] [lindex $channel 2]] {
        if {$x > $low && $x < $high} {
          lappend cuts $x
        }
      }
    }
    set cuts [lsort -real -unique $cuts]
    set boxes 0
    foreach a [lrange $cuts 0 end-1] b [lrange $cuts 1 end] {
      if {$a < $low || $b > $high} {
        if {$a >= $own_x0 && $b <= $own_x1} {
          odb::dbBox_create $region [dbu $a] [dbu $own_y0] [dbu $b] [dbu $own_y1]
          incr boxes
        }
        continue
      }
      set gaps {}
      for {set other 0} {$other < 8} {incr other} {
        lassign [lindex $channels $other] cx0 cy0 cx1 cy1
        if {$other != $engine && $cx0 <= $a && $cx1 >= $b} {
          lappend gaps [list $cy0 $cy1]
        }
      }
      set bottom $y0
      foreach gap [lsort -real -index 0 $gaps] {
        if {[lindex $gap 0] > $bottom} {
          odb::dbBox_create $region [dbu $a] [dbu $bottom] [dbu $b] [dbu [lindex $gap 0]]
          incr boxes
        }
        set bottom [expr {max($bottom, [lindex $gap 1])}]
      }
      if {$y1 > $bottom} {
        odb::dbBox_create $region [dbu $a] [dbu $bottom] [dbu $b] [dbu $y1]
        incr boxes
      }
    }
    lappend groups [odb::dbGroup_create $region engine_group_$engine]
    lappend engine_regions $region
    puts [format "engine %d region: x %.2f to %.2f um with its channel, less the others, %d boxes" $engine $low $high $boxes]
  }
  # members by name, then the unnamed gates beside the bank pairs' registers and pins
  set members [lrepeat 8 0]
  set bank_pair_cells {}
  foreach inst [$block getInsts] {
    if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
      continue
    }
    set engine [path_index [$inst getName] {u_engine[^./]*}]
    set survivor [path_index [$inst getName] {g_survivor[^./]*}]
    if {$engine >= 0 && $engine < 8} {
      [lindex $groups $engine] addInst $inst
      lset members $engine [expr {[lindex $members $engine] + 1}]
    } elseif {$survivor >= 0 && $survivor < 8} {
      if {![[$inst getMaster] isBlock]} {
        [lindex $groups $survivor] addInst $inst
        lset members $survivor [expr {[lindex $members $survivor] + 1}]
      }
      if {[[$inst getMaster] isBlock] || [[$inst getMaster] isSequential]} {
        lappend bank_pair_cells [list $inst $survivor]
      }
    }
  }
  set joined 0
  foreach depth {1 2} {
    set next {}
    foreach entry $bank_pair_cells {
      lassign $entry cell survivor
      foreach iterm [$cell getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 4} {
          continue
        }
        foreach other [$net getITerms] {
          set owner [$other getInst]
          if {[$owner getGroup] ne "NULL" || [[$owner getMaster] isBlock] || [[$owner getMaster] isSequential]
              || [$owner isFixed] || [path_index [$owner getName] {u_engine[^./]*}] >= 0} {
            continue
          }
          [lindex $groups $survivor] addInst $owner
          lset members $survivor [expr {[lindex $members $survivor] + 1}]
          lappend next [list $owner $survivor]
          incr joined
        }
      }
    }
    set bank_pair_cells $next
  }
  puts "engine region members: [join $members {, }], of which $joined gates beside the bank pairs"
}

set options [list -density $place_density]
if {$seeded > 0} {
  lappend options -skip_initial_place
}
if {$place_timing_driven} {
  lappend options -timing_driven
}
global_placement {*}$options
if {[llength $engine_regions] > 0} {
  foreach region $engine_regions {
    foreach group [$region getGroups] {
      foreach inst [$group getInsts] {
        $group removeInst $inst
      }
      odb::dbGroup_destroy $group
    }
    odb::dbRegion_destroy $region
  }
  global_placement {*}[lsearch -all -inline -not -exact $options -skip_initial_place] -incremental
}
foreach inst $bus_registers {
  $inst setPlacementStatus PLACED
}

save_stage global_place
