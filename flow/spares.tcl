# spare clusters for metal-only changes, after global placement
# the flow may source this inside a procedure, and the procedures below share these
global block db dbu core_box macro_boxes spare_reach spare_buckets spare_block_width spare_area spare_cursor spare_ties
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# every kind lies within spare_reach of every cell, which leaves room for legalization inside 150 um
set spare_reach 130.0
set spare_pitch [expr {$spare_reach * sqrt(2.0) * 0.95}]
set spare_area_share 0.02
set spare_block_width 24.0
set bank_master RM_IHPSG13_1P_256x48_c2_bm_bist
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
set banks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macro_boxes [spare_box $inst]
    if {[$master getName] eq $bank_master} {
      lappend banks [spare_box $inst]
    }
  } elseif {[$master isCore] && [$master getType] eq "CORE"} {
    lassign [spare_box $inst] x0 y0 x1 y1
    lappend cells [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
    set cell_area [expr {$cell_area + ($x1 - $x0) * ($y1 - $y0)}]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend macro_boxes [list [spare_um [$box xMin]] [spare_um [$box yMin]] [spare_um [$box xMax]] [spare_um [$box yMax]]]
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

# grid over the core
set sites {}
lassign $core_box cx0 cy0 cx1 cy1
set columns [expr {int(ceil(($cx1 - $cx0) / $spare_pitch))}]
set rows [expr {int(ceil(($cy1 - $cy0) / $spare_pitch))}]
for {set i 0} {$i < $columns} {incr i} {
  for {set j 0} {$j < $rows} {incr j} {
    set x [expr {$cx0 + ($i + 0.5) * ($cx1 - $cx0) / $columns}]
    set y [expr {$cy0 + ($j + 0.5) * ($cy1 - $cy0) / $rows}]
    set point [spare_free_point $x $y]
    if {[llength $point]} {
      lappend sites $point
    }
  }
}
set grid_sites [llength $sites]

# three clusters in the channel of every bank stack, which rows outside the stack cannot reach
set channels 0
foreach lower $banks {
  lassign $lower lx0 ly0 lx1 ly1
  foreach upper $banks {
    lassign $upper ux0 uy0 ux1 uy1
    set gap [expr {$uy0 - $ly1}]
    set x0 [expr {max($lx0, $ux0)}]
    set x1 [expr {min($lx1, $ux1)}]
    if {$gap <= 0.0 || $gap > 100.0 || $x1 - $x0 < 0.5 * ($lx1 - $lx0)} {
      continue
    }
    set y [expr {($ly1 + $uy0) / 2.0}]
    foreach share {0.1667 0.5 0.8333} {
      lappend sites [list [expr {$x0 + $share * ($x1 - $x0)}] $y]
    }
    incr channels
  }
}

# cover what the grid leaves beyond reach
proc spare_bucket {x y} {
  return [expr {int(floor($x / $::spare_reach))}],[expr {int(floor($y / $::spare_reach))}]
}

proc spare_covered {x y} {
  lassign [split [spare_bucket $x $y] ,] bx by
  for {set i -1} {$i <= 1} {incr i} {
    for {set j -1} {$j <= 1} {incr j} {
      set key [expr {$bx + $i}],[expr {$by + $j}]
      if {![dict exists $::spare_buckets $key]} {
        continue
      }
      foreach site [dict get $::spare_buckets $key] {
        lassign $site sx sy
        if {hypot($sx - $x, $sy - $y) <= $::spare_reach} {
          return 1
        }
      }
    }
  }
  return 0
}

set spare_buckets [dict create]
foreach site $sites {
  dict lappend spare_buckets [spare_bucket {*}$site] $site
}
# ports count as cells, since their buffers come later. A cell that global placement left on a macro or
# keep-out is taken where legalization will move it.
lassign $core_box cx0 cy0 cx1 cy1
foreach bterm [$block getBTerms] {
  set box [$bterm getBBox]
  set x [expr {min(max([spare_um [$box xCenter]], $cx0 + 2.0), $cx1 - 2.0)}]
  set y [expr {min(max([spare_um [$box yCenter]], $cy0 + 2.0), $cy1 - 2.0)}]
  lappend cells [list $x $y]
}
foreach cell $cells {
  set site [spare_free_point {*}$cell]
  if {![llength $site] || [spare_covered {*}$site]} {
    continue
  }
  lappend sites $site
  dict lappend spare_buckets [spare_bucket {*}$site] $site
}

# copies of the kit, so that the spares make up their share of the cell area
set kit_area 0.0
foreach {kind master_name count domain} $spare_kit {
  set master [$db findMaster $master_name]
  set kit_area [expr {$kit_area + $count * [spare_um [$master getWidth]] * [spare_um [$master getHeight]]}]
}
set copies [expr {max(1, round($spare_area_share * $cell_area / ($kit_area * [llength $sites])))}]

set clock_nets [dict create \
  core [[$block findBTerm clk] getNet] \
  apb [[$block findBTerm apb_pclk] getNet]]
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
}

set placed [dict create]
set spare_area 0.0
set cluster 0
foreach site $sites {
  lassign $site x y
  array unset spare_ties
  set spare_cursor {0.0 0}
  for {set copy 0} {$copy < $copies} {incr copy} {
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

global_connect

puts [format "spares: %d clusters (%d on the grid at %.0f um, %d in %d bank channels, %d added for reach), %d kits each" \
  $cluster $grid_sites $spare_pitch [expr {3 * $channels}] $channels [expr {$cluster - $grid_sites - 3 * $channels}] $copies]
puts [format "spares: %.0f um2, %.2f %% of %.0f um2 of cells" $spare_area [expr {100.0 * $spare_area / $cell_area}] $cell_area]
dict for {kind count} $placed {
  puts "spares: $count $kind"
}
