# every flip-flop becomes its scan twin (sg13g2_dfrbpq_1 becomes sg13g2_sdfrbpq_1)
set block [ord::get_db_block]
set db [ord::get_db]

# scan inputs are tied low until the chains are stitched
set scan_tie_master [$db findMaster sg13g2_tielo]
set scan_tie [odb::dbInst_create $block $scan_tie_master scan_tie]
set scan_tie_net [odb::dbNet_create $block scan_tie_low]
[$scan_tie findITerm L_LO] connect $scan_tie_net

# the block's instance list changes under the swap, so the flops are gathered first
set flops {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_df* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}

set swapped [dict create]
set without_twin {}
foreach inst $flops {
  set name [[$inst getMaster] getName]
  set twin [$db findMaster sg13g2_s[string range $name 7 end]]
  if {$twin eq "NULL"} {
    lappend without_twin [$inst getName]
    continue
  }
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }

  # the twin has two pins more, so the flop is made anew under its own name
  set inst_name [$inst getName]
  set location [$inst getLocation]
  set orientation [$inst getOrient]
  set status [$inst getPlacementStatus]
  set group [$inst getGroup]
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $inst_name]
  $inst setLocation {*}$location
  $inst setOrient $orientation
  $inst setPlacementStatus $status
  if {$group ne "NULL"} {
    $group addInst $inst
  }
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SCD] connect $scan_tie_net
  [$inst findITerm SCE] connect $scan_tie_net
  dict incr swapped $name
}

# latches have no scan twin and would leave holes in the chains
if {[llength $without_twin]} {
  error "scan swap: no scan twin for [llength $without_twin] flops, such as [lindex $without_twin 0]"
}
foreach inst [$block getInsts] {
  if {[string match {sg13g2_dl[hl]*} [[$inst getMaster] getName]]} {
    error "scan swap: latch [$inst getName] cannot join a chain"
  }
}

dict for {name count} $swapped {
  puts "scan swap: $count of $name"
}
