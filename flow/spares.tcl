# spare clusters for metal-only changes, after global placement
# the flow may source this inside a procedure, and the procedures below share these
global block db dbu core_box macro_boxes site_reach sites spare_buckets spare_block_width spare_area spare_cursor spare_ties spread
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Repair, the clock tree and hold buffers later put cells where no cell stands yet, so the clusters
# cover every free row site rather than today's cells. A member lies up to spare_spread from its
# cluster's site and legalization may move it by spare_drift, which leaves site_reach for the site
# itself. A square grid leaves no point farther than pitch / sqrt(2) from a site, so the pitch is
# site_reach * sqrt(2): 169.7 um for a reach of 150 um.
set site_reach [expr {$spare_reach - $spare_spread - $spare_drift}]
set spare_pitch [expr {$site_reach * sqrt(2.0)}]
set spare_block_width 24.0
set sample_step 4.0
set spare_kit {
  nand2 sg13g2_nand2_1 2 core
  nor2 sg13g2_nor2_1 2 core
  inv sg13g2_inv_1 2 core
  mux2 sg13g2_mux2_1 1 core
  flop sg13g2_sdfrbpq_1 1 core
  apb_flop sg13g2_sdfrbpq_1 1 apb
}

proc spare_um {value} {
  return [expr {double($value) / $::dbu}]
}

proc spare_box {inst} {
  set box [$inst getBBox]
  return [list [spare_um [$box xMin]] [spare_um [$box yMin]] [spare_um [$box xMax]] [spare_um [$box yMax]]]
}

# cells, macros, keep-outs and the core
set cells {}
set cell_area 0.0
set macro_boxes {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macro_boxes [spare_box $inst]
  } elseif {[$master isCore] && [$master getType] eq "CORE"} {
    lassign [spare_box $inst] x0 y0 x1 y1
    lappend cells [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
    set cell_area [expr {$cell_area + ($x1 - $x0) * ($y1 - $y0)}]
  }
}
set keep_outs {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  set outline [list [spare_um [$box xMin]] [spare_um [$box yMin]] [spare_um [$box xMax]] [spare_um [$box yMax]]]
  lappend macro_boxes $outline
  if {![$blockage isSoft]} {
    lappend keep_outs $outline
  }
}
set core [$block getCoreArea]
set core_box [list [spare_um [$core xMin]] [spare_um [$core yMin]] [spare_um [$core xMax]] [spare_um [$core yMax]]]

proc spare_blocked {x y} {
  lassign $::core_box cx0 cy0 cx1 cy1
  if {$x < $cx0 || $x > $cx1 || $y < $cy0 || $y > $cy1} {
    return 1
  }
  foreach box $::macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 - 5.0 && $x < $x1 + 5.0 && $y > $y0 - 5.0 && $y < $y1 + 5.0} {
      return 1
    }
  }
  return 0
}

# a point on a macro moves to the nearest free side of it
proc spare_free_point {x y} {
  if {![spare_blocked $x $y]} {
    return [list $x $y]
  }
  set best {}
  set best_distance 1e30
  foreach box $::macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$x < $x0 - 5.0 || $x > $x1 + 5.0 || $y < $y0 - 5.0 || $y > $y1 + 5.0} {
      continue
    }
    foreach candidate [list [list [expr {$x0 - 10.0}] $y] [list [expr {$x1 + 10.0}] $y] \
                            [list $x [expr {$y0 - 10.0}]] [list $x [expr {$y1 + 10.0}]]] {
      lassign $candidate cx cy
      set distance [expr {abs($cx - $x) + abs($cy - $y)}]
      if {$distance < $best_distance && ![spare_blocked $cx $cy]} {
        set best $candidate
        set best_distance $distance
      }
    }
  }
  return $best
}

proc spare_bucket {x y} {
  return [expr {int(floor($x / $::site_reach))}],[expr {int(floor($y / $::site_reach))}]
}

proc spare_covered {x y reach} {
  lassign [split [spare_bucket $x $y] ,] bx by
  for {set i -1} {$i <= 1} {incr i} {
    for {set j -1} {$j <= 1} {incr j} {
      set key [expr {$bx + $i}],[expr {$by + $j}]
      if {![dict exists $::spare_buckets $key]} {
        continue
      }
      foreach index [dict get $::spare_buckets $key] {
        lassign [lindex $::sites $index] sx sy
        if {hypot($sx - $x, $sy - $y) <= $reach} {
          return 1
        }
      }
    }
  }
  return 0
}

proc spare_nearest {x y} {
  lassign [split [spare_bucket $x $y] ,] bx by
  set nearest -1
  set nearest_distance 1e30
  for {set i -1} {$i <= 1} {incr i} {
    for {set j -1} {$j <= 1} {incr j} {
      set key [expr {$bx + $i}],[expr {$by + $j}]
      if {![dict exists $::spare_buckets $key]} {
        continue
      }
      foreach index [dict get $::spare_buckets $key] {
        lassign [lindex $::sites $index] sx sy
        set distance [expr {hypot($sx - $x, $sy - $y)}]
        if {$distance < $nearest_distance} {
          set nearest $index
          set nearest_distance $distance
        }
      }
    }
  }
  return $nearest
}

proc add_spare_site {site} {
  dict lappend ::spare_buckets [spare_bucket {*}$site] [llength $::sites]
  lappend ::sites $site
}

proc compare_rows {a b} {
  set ya [[$a getBBox] yMin]
  set yb [[$b getBBox] yMin]
  return [expr {$ya < $yb ? -1 : ($ya > $yb ? 1 : 0)}]
}

# grid over the core
set sites {}
set spare_buckets [dict create]
lassign $core_box cx0 cy0 cx1 cy1
set columns [expr {int(ceil(($cx1 - $cx0) / $spare_pitch))}]
set rows [expr {int(ceil(($cy1 - $cy0) / $spare_pitch))}]
for {set i 0} {$i < $columns} {incr i} {
  for {set j 0} {$j < $rows} {incr j} {
    set x [expr {$cx0 + ($i + 0.5) * ($cx1 - $cx0) / $columns}]
    set y [expr {$cy0 + ($j + 0.5) * ($cy1 - $cy0) / $rows}]
    set point [spare_free_point $x $y]
    if {[llength $point]} {
      add_spare_site $point
    }
  }
}
set grid_sites [llength $sites]

# Every row is sampled, outside the keep-outs, and a sample that no site reaches gets a site of its own.
# The site goes half a reach further into the row and up, where the samples still to come lie, as long
# as it then still reaches the sample.
set samples 0
set sample_reach [expr {$site_reach - $sample_step / 2.0}]
foreach row [lsort -command compare_rows [$block getRows]] {
  set box [$row getBBox]
  set y [expr {([spare_um [$box yMin]] + [spare_um [$box yMax]]) / 2.0}]
  set row_x1 [spare_um [$box xMax]]
  for {set x [expr {[spare_um [$box xMin]] + $sample_step / 2.0}]} {$x < $row_x1} {set x [expr {$x + $sample_step}]} {
    set kept_out 0
    foreach zone $keep_outs {
      lassign $zone x0 y0 x1 y1
      if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
        set kept_out 1
        break
      }
    }
    if {$kept_out} {
      continue
    }
    incr samples
    if {[spare_covered $x $y $sample_reach]} {
      continue
    }
    set shift [expr {0.5 * $site_reach}]
    set site [spare_free_point [expr {min($x + $shift, $cx1 - 2.0)}] [expr {min($y + $shift, $cy1 - 2.0)}]]
    if {![llength $site] || hypot([lindex $site 0] - $x, [lindex $site 1] - $y) > $sample_reach} {
      set site [spare_free_point $x $y]
    }
    if {![llength $site]} {
      error "spares: no free place for a cluster near ($x, $y)"
    }
    add_spare_site $site
  }
}

# one kit on every site, and extra kits on the sites with the most cells near them until the spares
# reach their share of the cell area that routing will end with
set kit_area 0.0
foreach {kind master_name count domain} $spare_kit {
  set master [$db findMaster $master_name]
  set kit_area [expr {$kit_area + $count * [spare_um [$master getWidth]] * [spare_um [$master getHeight]]}]
}
set wanted_kits [expr {int(ceil($spare_area_share * $cell_area * $spare_area_growth / $kit_area))}]
set crowding [lrepeat [llength $sites] 0]
foreach cell $cells {
  set nearest [spare_nearest {*}$cell]
  if {$nearest >= 0} {
    lset crowding $nearest [expr {[lindex $crowding $nearest] + 1}]
  }
}
set copies [lrepeat [llength $sites] 1]
set order [lsort -integer -decreasing -indices $crowding]
for {set extra 0} {$extra < $wanted_kits - [llength $sites]} {incr extra} {
  set index [lindex $order [expr {$extra % [llength $order]}]]
  lset copies $index [expr {[lindex $copies $index] + 1}]
}

set clock_nets [dict create \
  core [[$block findBTerm [lindex $spare_clocks 0]] getNet] \
  apb [[$block findBTerm [lindex $spare_clocks 1]] getNet]]
set scan_tie_net [$block findNet scan_tie_low]
if {$scan_tie_net eq "NULL"} {
  error "spares: no scan_tie_low net; the scan swap runs first"
}

# ties of one cluster, at most eight loads each as the kit's fanout limit asks
proc spare_tie {cluster level x y} {
  upvar #0 spare_ties ties
  if {![info exists ties($level)] || $ties($level,loads) == 8} {
    set index [expr {[info exists ties($level,count)] ? $ties($level,count) : 0}]
    set name spare_${cluster}_tie_${level}_$index
    set master [expr {$level eq "low" ? "sg13g2_tielo" : "sg13g2_tiehi"}]
    set pin [expr {$level eq "low" ? "L_LO" : "L_HI"}]
    set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
    spare_place $inst $x $y
    set ::spare_area [expr {$::spare_area + [spare_um [[$inst getMaster] getWidth]] * [spare_um [[$inst getMaster] getHeight]]}]
    set net [odb::dbNet_create $::block spare_${cluster}_${level}_$index]
    [$inst findITerm $pin] connect $net
    $inst setDoNotTouch 1
    set ties($level) $net
    set ties($level,loads) 0
    set ties($level,count) [expr {$index + 1}]
  }
  incr ties($level,loads)
  return $ties($level)
}

# members of a cluster fill rows of a small block centred on its site
proc spare_place {inst x y} {
  upvar #0 spare_cursor cursor
  set width [spare_um [[$inst getMaster] getWidth]]
  set height [spare_um [[$inst getMaster] getHeight]]
  lassign $cursor offset row
  if {$offset > 0.0 && $offset + $width > $::spare_block_width} {
    set offset 0.0
    incr row
  }
  set left [expr {$x - $::spare_block_width / 2.0 + $offset}]
  set bottom [expr {$y + ($row % 2 ? -1 : 1) * (($row + 1) / 2) * $height - $height / 2.0}]
  $inst setLocation [expr {round($left * $::dbu)}] [expr {round($bottom * $::dbu)}]
  $inst setPlacementStatus PLACED
  set cursor [list [expr {$offset + $width}] $row]
  set ::spread [expr {max($::spread, hypot($left + $width / 2.0 - $x, $bottom + $height / 2.0 - $y))}]
}

set placed [dict create]
set spare_area 0.0
set spread 0.0
set cluster 0
foreach site $sites site_copies $copies {
  lassign $site x y
  array unset spare_ties
  set spare_cursor {0.0 0}
  for {set copy 0} {$copy < $site_copies} {incr copy} {
    foreach {kind master_name count domain} $spare_kit {
      set master [$db findMaster $master_name]
      for {set n 0} {$n < $count} {incr n} {
        set inst [odb::dbInst_create $block $master spare_${cluster}_${kind}_${copy}_$n]
        spare_place $inst $x $y
        set spare_area [expr {$spare_area + [spare_um [$master getWidth]] * [spare_um [$master getHeight]]}]
        dict incr placed $kind
        foreach iterm [$inst getITerms] {
          if {[$iterm isOutputSignal] || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            continue
          }
          switch -- [[$iterm getMTerm] getName] {
            CLK {
              $iterm connect [dict get $clock_nets $domain]
            }
            RESET_B {
              $iterm connect [spare_tie $cluster high $x $y]
            }
            SCD - SCE {
              $iterm connect $scan_tie_net
            }
            default {
              $iterm connect [spare_tie $cluster low $x $y]
            }
          }
        }
        # flops stay free for the tree builder, gates are held against repair
        if {![string match sg13g2_sdf* $master_name]} {
          $inst setDoNotTouch 1
        }
      }
    }
  }
  incr cluster
}
if {$spread > $spare_spread} {
  error [format "spares: a cluster member lies %.1f um from its site, over the %.1f um allowed" $spread $spare_spread]
}

global_connect

puts [format "spares: %d clusters (%d on the grid at %.1f um, %d added for %d row samples), %d kits" \
  $cluster $grid_sites $spare_pitch [expr {$cluster - $grid_sites}] $samples [tcl::mathop::+ {*}$copies]]
puts [format "spares: members within %.1f um of their site, sites reach %.1f um" $spread $site_reach]
puts [format "spares: %.0f um2, %.2f %% of %.0f um2 of cells" $spare_area [expr {100.0 * $spare_area / $cell_area}] $cell_area]
dict for {kind count} $placed {
  puts "spares: $count $kind"
}
