# scan chains by location after global placement, chains 0 to 6 on clk and 7 on apb_pclk
# the flow may source this inside a procedure, and the procedures below share these
global block db dbu scan_fanout scan_clock_roots
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core_chains 7
set apb_chain 7
set scan_fanout 8

proc scan_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# the clock port behind a clock pin, through buffers, inverters and clock gates
proc scan_clock_port {net} {
  upvar #0 scan_clock_roots roots
  set path {}
  set port ""
  while {$net ne "NULL"} {
    set name [$net getName]
    if {[info exists roots($name)]} {
      set port $roots($name)
      break
    }
    lappend path $name
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set port [$bterm getName]
      }
    }
    if {$port ne "" || [llength $path] > 32} {
      break
    }
    set input NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        foreach pin {CLK A} {
          set input [$driver findITerm $pin]
          if {$input ne "NULL"} {
            break
          }
        }
      }
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  foreach name $path {
    set roots($name) $port
  }
  return $port
}

# serpentine over bands whose height suits the density of the flops
proc scan_order {flops} {
  if {[llength $flops] < 2} {
    return $flops
  }
  set xs [lmap flop $flops { lindex $flop 1 }]
  set ys [lmap flop $flops { lindex $flop 2 }]
  set width [expr {max(1.0, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])}]
  set height [expr {max(1.0, [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
  set y0 [tcl::mathfunc::min {*}$ys]
  set band [expr {max(8.0 * $::dbu, sqrt(3.0 * $width * $height / [llength $flops]))}]
  set keyed {}
  foreach flop $flops {
    lassign $flop inst x y
    set row [expr {int(($y - $y0) / $band)}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $flop]
  }
  return [lmap item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] { lindex $item 2 }]
}

# a chain never ends on the first stage of a synchronizer, whose output must feed its second stage alone
proc scan_fix_end {chain} {
  for {set k [expr {[llength $chain] - 1}]} {$k >= 0} {incr k -1} {
    if {![string match *stage1_q* [[lindex $chain $k 0] getName]]} {
      break
    }
  }
  if {$k < 0} {
    error "scan stitch: a chain holds only synchronizer first stages"
  }
  set last [lindex $chain $k]
  return [concat [lreplace $chain $k $k] [list $last]]
}

proc scan_q_net {inst} {
  set q [$inst findITerm Q]
  set net [$q getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block [$inst getName]_scan_q]
    $q connect $net
  }
  return $net
}

proc scan_port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan stitch: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $bterm connect $net
  }
  return $net
}

proc scan_new_buffer {name master x y} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  set width [[$inst getMaster] getWidth]
  $inst setLocation [expr {round($x - $width / 2.0)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  return $inst
}

# flops by clock domain
set domains [dict create clk {} apb_pclk {}]
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    continue
  }
  set port [scan_clock_port [[$inst findITerm CLK] getNet]]
  if {![dict exists $domains $port]} {
    error "scan stitch: [$inst getName] is clocked from '$port', not from clk or apb_pclk"
  }
  dict lappend domains $port [list $inst {*}[scan_center $inst]]
}

# clk flops in slices of equal count from west to east, apb flops in one chain
set chains {}
set core_flops [lsort -real -index 1 [dict get $domains clk]]
set count [llength $core_flops]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $count / $core_chains}]
  set last [expr {($chain + 1) * $count / $core_chains - 1}]
  lappend chains [scan_fix_end [scan_order [lrange $core_flops $first $last]]]
}
lappend chains [scan_fix_end [scan_order [dict get $domains apb_pclk]]]

# scan data from scan_in through each flop's Q into the next SCD, and out of the last through a buffer
set scan_tie_net [$block findNet scan_tie_low]
set report {}
for {set chain 0} {$chain <= $apb_chain} {incr chain} {
  set flops [lindex $chains $chain]
  set previous [scan_port_net scan_in\[$chain\]]
  foreach flop $flops {
    set scd [[lindex $flop 0] findITerm SCD]
    $scd disconnect
    $scd connect $previous
    set previous [scan_q_net [lindex $flop 0]]
  }

  # the rtl ties scan_out low, so that tie goes and the chain drives the port
  set out_net [scan_port_net scan_out\[$chain\]]
  foreach iterm [$out_net getITerms] {
    set tie [$iterm getInst]
    if {![string match sg13g2_tie* [[$tie getMaster] getName]]} {
      error "scan stitch: scan_out\[$chain\] also reaches [$tie getName]"
    }
    odb::dbInst_destroy $tie
  }
  lassign [lindex $flops end] last x y
  set buffer [scan_new_buffer scan_out_buffer_$chain sg13g2_buf_2 $x $y]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm X] connect $out_net
  lappend report [list $chain [llength $flops] [[lindex $flops 0 0] getName] [$last getName]]
}

# scan_en reaches every SCE, and the clock gates that already read it, through a tree of fanout 8
set scan_en_net [scan_port_net scan_en]
set sinks {}
foreach iterm [$scan_en_net getITerms] {
  lappend sinks [list $iterm {*}[scan_center [$iterm getInst]]]
  $iterm disconnect
}
foreach flops $chains {
  foreach flop $flops {
    set sce [[lindex $flop 0] findITerm SCE]
    $sce disconnect
    lappend sinks [list $sce {*}[lrange $flop 1 2]]
  }
}

# groups of at most eight neighbours, by halving the larger side
proc scan_groups {items} {
  if {[llength $items] <= $::scan_fanout} {
    return [list $items]
  }
  set xs [lmap item $items { lindex $item 1 }]
  set ys [lmap item $items { lindex $item 2 }]
  set index [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -real -index $index $items]
  set groups_needed [expr {([llength $items] + $::scan_fanout - 1) / $::scan_fanout}]
  set half [expr {(($groups_needed + 1) / 2) * $::scan_fanout}]
  return [concat [scan_groups [lrange $sorted 0 [expr {$half - 1}]]] [scan_groups [lrange $sorted $half end]]]
}

set level 0
set buffers 0
while {[llength $sinks] > $scan_fanout} {
  set next {}
  set number 0
  set master [expr {$level == 0 ? "sg13g2_buf_2" : "sg13g2_buf_4"}]
  foreach group [scan_groups $sinks] {
    set x [expr {[tcl::mathop::+ {*}[lmap item $group { lindex $item 1 }]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap item $group { lindex $item 2 }]] / [llength $group]}]
    set name scan_en_buffer_${level}_$number
    set buffer [scan_new_buffer $name $master $x $y]
    set net [odb::dbNet_create $block scan_en_${level}_$number]
    [$buffer findITerm X] connect $net
    foreach item $group {
      [lindex $item 0] connect $net
    }
    lappend next [list [$buffer findITerm A] $x $y]
    incr number
    incr buffers
  }
  set sinks $next
  incr level
}
foreach item $sinks {
  [lindex $item 0] connect $scan_en_net
}

# nothing is tied any more
if {$scan_tie_net ne "NULL"} {
  if {[llength [$scan_tie_net getITerms]] > 1} {
    error "scan stitch: [expr {[llength [$scan_tie_net getITerms]] - 1}] scan pins are still tied"
  }
  odb::dbInst_destroy [$block findInst scan_tie]
  odb::dbNet_destroy $scan_tie_net
}

global_connect

if {[info exists ::build_dir]} {
  set file [open [file join $::build_dir scan_chains.txt] w]
  for {set chain 0} {$chain <= $apb_chain} {incr chain} {
    foreach flop [lindex $chains $chain] {
      puts $file "$chain [[lindex $flop 0] getName]"
    }
  }
  close $file
}
foreach row $report {
  lassign $row chain length first last
  puts [format "scan stitch: chain %d, %d flops, %s to %s" $chain $length $first $last]
}
puts "scan stitch: scan_en through $buffers buffers in $level levels"
