source [file join [file dirname [info script]] common.tcl]
source [file join $flow_dir route_common.tcl]

set base_dir [file normalize $::env(RESPIN_BASE)]
read_corner_libraries
read_db [file join $base_dir final.odb]
read_constraints_after_tree
source [file join $platform_dir setRC.tcl]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
set block [ord::get_db_block]

# bit of a field in a packed struct of the package, counted from its last field
proc field_bit {struct field} {
  set channel [open [file join [file dirname $::flow_dir] rtl mlse_pkg.sv]]
  set text [read $channel]
  close $channel
  set sizes [dict create]
  foreach {- name value} [regexp -all -inline {localparam\s+int\s+(\w+)\s*=\s*(\d+)\s*;} $text] {
    dict set sizes $name $value
  }
  set structs [dict create]
  foreach {- body name} [regexp -all -inline {typedef\s+struct\s+packed\s*\{([^\}]*)\}\s*(\w+)\s*;} $text] {
    dict set structs $name $body
  }
  if {![dict exists $structs $struct]} {
    error "respin: no struct $struct in the package"
  }
  set bit 0
  foreach line [lreverse [split [dict get $structs $struct] \n]] {
    if {![regexp {logic\s+(?:signed\s+)?(?:\[([^:]+):0\]\s*)?(\w+)\s*;} $line -> top name]} {
      continue
    }
    set width [expr {$top eq "" ? 1 : [expr [string map $sizes $top]] + 1}]
    if {$name eq $field} {
      return $bit
    }
    incr bit $width
  }
  error "respin: no field $field in $struct"
}

# rtl names that synthesis keeps
set qualified_net {u_acs.known_qualified}
set known_register "u_scheduler.desc_b_q\[[field_bit slot_desc_t known]\]"
set preamble_register "u_scheduler.desc_b_q\[[field_bit slot_desc_t in_preamble]\]"
set sticky_register {u_regs.sticky_q[2]}
set saturation_register {u_reciprocal.recip_saturated_q}
set saturation_reset_register {u_reciprocal.recip_valid_q}

# the flag counts only with a valid result in a busy slot
set saturation_qualifiers [list u_reciprocal.recip_valid_q "u_scheduler.desc_b_q\[[field_bit slot_desc_t busy]\]"]
puts "respin: known $known_register, preamble $preamble_register, qualifiers $saturation_qualifiers"
set quotient_registers {u_reciprocal.recip_g_q\[*\]}
set divisor_registers {u_reciprocal.divisor_q\[4\]\[*\]}

# the reciprocal flags a divisor of 2^17 or less
set saturation_limit [expr {1 << 17}]

set spare_masters {inverter sg13g2_inv_1 mux sg13g2_mux2_1 flop sg13g2_sdfrbpq_1}
set gate_limit 30
set repeater_span 400.0

# placement before the change, to hold the result against
set placement_before [dict create]
foreach inst [$block getInsts] {
  dict set placement_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# the database escapes brackets in names
proc plain {name} {
  return [string map {\\[ [ \\] ]} $name]
}

# registers by their rtl names, without the cell's suffix
set registers [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isSequential]} {
    dict set registers [lindex [split [plain [$inst getName]] \$] 0] $inst
  }
}

proc register {name} {
  if {![dict exists $::registers $name]} {
    return ""
  }
  return [dict get $::registers $name]
}

proc require_register {name} {
  set inst [register $name]
  if {$inst eq ""} {
    error "respin: no register $name in the base"
  }
  return $inst
}

proc pin_net {inst pin} {
  return [[$inst findITerm $pin] getNet]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc loads {net} {
  return [lmap iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set iterm
  }]
}

proc function {iterm} {
  set key [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
  if {![info exists ::functions($key)]} {
    set ::functions($key) [get_property [lindex [get_lib_pins */$key] 0] function]
  }
  return $::functions($key)
}

proc signal_inputs {inst} {
  return [lmap iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    set iterm
  }]
}

proc location {inst} {
  set box [$inst getBBox]
  return [list [microns [$box xCenter]] [microns [$box yCenter]]]
}

proc distance {a b} {
  return [expr {hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1])}]
}

# a net driven by a cell without inputs carries a constant
proc tied {net} {
  if {$net eq "NULL"} {
    return 1
  }
  set source [driver $net]
  return [expr {$source ne "" && [llength [signal_inputs [$source getInst]]] == 0}]
}

# output of a buffer, or of an inverter where both count
proc repeater_output {inst functions} {
  set inputs [signal_inputs $inst]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [llength $inputs] == 1 && [function $iterm] in $functions} {
      return $iterm
    }
  }
  return ""
}

# the clock port behind a net, through buffers and inverters only
proc clock_root {net} {
  while {[llength [$net getBTerms]] == 0} {
    set source [driver $net]
    if {$source eq "" || [repeater_output [$source getInst] {A !A}] eq ""} {
      return ""
    }
    set net [[lindex [signal_inputs [$source getInst]] 0] getNet]
  }
  return [[lindex [$net getBTerms] 0] getName]
}

# the source of a net behind buffers and inverters, and whether an odd number of inverters lies between
proc repeated_source {net} {
  set inverted 0
  while {1} {
    set source [driver $net]
    if {$source eq ""} {
      return [list [$net getName] $inverted]
    }
    set through [repeater_output [$source getInst] {A !A}]
    if {$through eq ""} {
      return [list [$net getName] $inverted]
    }
    if {[function $through] eq "!A"} {
      set inverted [expr {!$inverted}]
    }
    set net [[lindex [signal_inputs [$source getInst]] 0] getNet]
  }
}

# A new load on a reset net goes on the leaf of the same tree, with the same polarity, whose
# driver stands nearest, so that no branch of the tree gets a long extra wire: the leaf that the
# rtl's neighbour register happens to use can be a millimetre away, and its slew then breaks the
# limit. Every leaf of one tree carries the same signal.
proc nearest_reset_net {reference point} {
  set wanted [repeated_source [pin_net $reference RESET_B]]
  set best ""
  set best_distance inf
  foreach inst [dict values $::registers] {
    set iterm [$inst findITerm RESET_B]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    set source [driver $net]
    if {$source eq "" || [tied $net]} {
      continue
    }
    set far [distance [location [$source getInst]] $point]
    if {$far < $best_distance && [repeated_source $net] eq $wanted} {
      set best $net
      set best_distance $far
    }
  }
  if {$best eq ""} {
    error "respin: no leaf of the reset tree of [$reference getName]"
  }
  puts [format "respin: reset from %s, driver %.1f um away" [$best getName] $best_distance]
  return $best
}

# spares are found by pattern and master; a free one has every input tied
set spares {}
foreach inst [$block getInsts] {
  if {[string match *${spare_pattern}* [$inst getName]] && [[$inst getMaster] getName] in [dict values $spare_masters]} {
    lappend spares $inst
  }
}
puts "respin: [llength $spares] spare cells of the kinds used"

proc free_spare {inst} {
  foreach iterm [signal_inputs $inst] {
    if {[[$iterm getMTerm] getName] in {SCD SCE}} {
      continue
    }
    if {![tied [$iterm getNet]]} {
      return 0
    }
  }
  if {![[$inst getMaster] isSequential]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [loads [$iterm getNet]]]} {
        return 0
      }
    }
  }
  return 1
}

# a spare flop must sit on the given clock tree and in a scan chain
proc nearest_spare {kind point {clock ""}} {
  set master [dict get $::spare_masters $kind]
  set best ""
  set best_distance 1e30
  foreach inst $::spares {
    if {[[$inst getMaster] getName] ne $master || [info exists ::used([$inst getName])] || ![free_spare $inst]} {
      continue
    }
    set here [distance [location $inst] $point]
    if {$here >= $best_distance} {
      continue
    }
    if {$kind eq "flop"} {
      if {[clock_root [pin_net $inst CLK]] ne $clock} {
        continue
      }
      if {[tied [pin_net $inst SCD]] || [tied [pin_net $inst SCE]]} {
        continue
      }
    }
    set best $inst
    set best_distance $here
  }
  if {$best eq ""} {
    error "respin: no free spare $kind near $point"
  }
  set ::used([$best getName]) 1
  lappend ::gates($::change) [$best getName]
  puts [format "respin: change %d takes %s at %.1f um from (%.1f %.1f)" $::change [$best getName] $best_distance {*}$point]
  return $best
}

# every touched net loses its wires; clock nets are never touched
proc rewire {iterm net} {
  set inst [$iterm getInst]
  foreach touched [list [$iterm getNet] $net] {
    if {$touched eq "NULL"} {
      continue
    }
    if {[$touched getSigType] eq "CLOCK"} {
      error "respin: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] would change clock net [$touched getName]"
    }
    set ::touched([$touched getName]) 1
  }
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $iterm disconnect
  $iterm connect $net
  $inst setDoNotTouch $held
}

proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  set ::touched($name) 1
  return $net
}

proc output_net {inst name} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      if {[$iterm getNet] ne "NULL"} {
        return [$iterm getNet]
      }
      set net [new_net $name]
      rewire $iterm $net
      return $net
    }
  }
}

# a long connection gets an even number of spare inverters, so its polarity holds
proc repeat {net from to name} {
  set stages [expr {int(ceil([distance $from $to] / $::repeater_span)) - 1}]
  set stages [expr {$stages <= 0 ? 0 : $stages + $stages % 2}]
  for {set k 1} {$k <= $stages} {incr k} {
    set share [expr {double($k) / ($stages + 1)}]
    set point [list [expr {[lindex $from 0] + $share * ([lindex $to 0] - [lindex $from 0])}] \
                    [expr {[lindex $from 1] + $share * ([lindex $to 1] - [lindex $from 1])}]]
    set inverter [nearest_spare inverter $point]
    rewire [$inverter findITerm A] $net
    set net [output_net $inverter ${name}_$k]
  }
  return $net
}

# a net and every copy of it behind its buffers
proc copies {net} {
  set found [list $net]
  set stack [list $net]
  while {[llength $stack]} {
    set stack [lassign $stack net]
    foreach iterm [loads $net] {
      set buffered [repeater_output [$iterm getInst] A]
      if {$buffered ne ""} {
        lappend found [$buffered getNet]
        lappend stack [$buffered getNet]
      }
    }
  }
  return $found
}

# combinational fan-in of a net, up to registers, ports and constants
proc fanin {net} {
  set seen [dict create]
  set stack [list $net]
  while {[llength $stack]} {
    set stack [lassign $stack net]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] $net
    set source [driver $net]
    if {$source eq "" || [[[$source getInst] getMaster] isSequential]} {
      continue
    }
    foreach iterm [signal_inputs [$source getInst]] {
      lappend stack [$iterm getNet]
    }
  }
  return $seen
}

# registers that a net depends on
proc support {net} {
  set name [$net getName]
  if {[info exists ::support($name)]} {
    return $::support($name)
  }
  set source [driver $net]
  if {$source eq ""} {
    set result [list port:$name]
  } elseif {[[[$source getInst] getMaster] isSequential]} {
    set result [list [plain [[$source getInst] getName]]]
  } else {
    set result {}
    foreach iterm [signal_inputs [$source getInst]] {
      lappend result {*}[support [$iterm getNet]]
    }
    set result [lsort -unique $result]
  }
  set ::support($name) $result
  return $result
}

# value of a net for given register outputs, by the cells' Liberty functions
proc evaluate {net values} {
  set name [$net getName]
  if {[dict exists $values $name]} {
    return [dict get $values $name]
  }
  set source [driver $net]
  set pins [dict create]
  foreach iterm [signal_inputs [$source getInst]] {
    dict set pins [[$iterm getMTerm] getName] [evaluate [$iterm getNet] $values]
  }
  set text {}
  foreach token [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*|[!*+^()01]} [function $source]] {
    append text [string map {* & + |} [expr {[dict exists $pins $token] ? [dict get $pins $token] : $token}]]
  }
  return [expr "!!($text)"]
}

# the router records every connection changed from here on
global_route -start_incremental

set change 0
set gates(1) {}
set gates(2) {}

# change 1: the known-symbol flag holds at every symbol
set change 1
set known_net [pin_net [require_register $known_register] Q]
# Synthesis drops the named net in every base built so far. A base that kept it would need its loads
# moved instead, a path that has never run, so the script stops there rather than ship it untried.
if {[$block findNet $qualified_net] ne "NULL"} {
  error "respin: the base holds net $qualified_net; no base built so far has it, and this script has no tried path for it"
}
# Its unit reads the preamble flag only in known & in_preamble, so each such read takes the known
# flag instead, which leaves known & known.
set unit [lindex [split $qualified_net .] 0]
set moved 0
set stack [list [pin_net [require_register $preamble_register] Q]]
while {[llength $stack]} {
  set stack [lassign $stack net]
  foreach iterm [loads $net] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] in {SCD SCE}} {
      continue
    }
    set buffered [repeater_output $inst A]
    if {$buffered ne ""} {
      lappend stack [$buffered getNet]
      continue
    }
    if {[string match $unit.* [$inst getName]]} {
      rewire $iterm $known_net
      incr moved
    }
  }
}
if {$moved == 0} {
  error "respin: neither $qualified_net nor a read of $preamble_register in $unit"
}
puts "respin: change 1 moves $moved reads of $preamble_register in $unit to $known_register"

# change 2: sticky reciprocal saturation in STATUS bit 2
set change 2
set old_sticky [require_register $sticky_register]
set core_clock [clock_root [pin_net $old_sticky CLK]]
set hold_net [pin_net $old_sticky D]
set old_sticky_q [pin_net $old_sticky Q]
if {![dict exists [fanin $hold_net] [$old_sticky_q getName]]} {
  error "respin: the base has no hold and clear logic for $sticky_register"
}

# Synthesis removes the unread flag register in every base built so far. A base that kept it would
# take its output as the flag, a path that has never run, so the script stops there rather than ship it
# untried.
if {[register $saturation_register] ne ""} {
  error "respin: the base holds register $saturation_register; no base built so far has it, and this script has no tried path for it"
}
# Its term still drives every quotient register. It is the one net in the fan-in of all of them that
# depends on the whole last divisor and nothing else.
set cones [lmap name [dict keys $registers $quotient_registers] { fanin [pin_net [dict get $registers $name] D] }]
set divisor [lsort [lmap name [dict keys $registers $divisor_registers] { plain [[dict get $registers $name] getName] }]]
set candidates {}
dict for {name net} [lindex $cones 0] {
  set common 1
  foreach cone [lrange $cones 1 end] {
    if {![dict exists $cone $name]} {
      set common 0
      break
    }
  }
  if {$common && [support $net] eq $divisor} {
    lappend candidates $net
  }
}

# the flag, or its complement, must agree with the limit at and around it and at random divisors
set tests [list 0 1 [expr {$saturation_limit - 1}] $saturation_limit [expr {$saturation_limit + 1}] \
  [expr {2 * $saturation_limit}] [expr {(1 << [llength $divisor]) - 1}]]
expr {srand(17)}
for {set k 0} {$k < 24} {incr k} {
  lappend tests [expr {int(rand() * (1 << int(rand() * [llength $divisor] + 1)))}]
}
set flag ""
foreach net $candidates {
  set agree 0
  foreach value $tests {
    set values [dict create]
    foreach name $divisor {
      regexp {\[(\d+)\]\$} $name -> bit
      set register [dict get $registers [lindex [split $name \$] 0]]
      dict set values [[pin_net $register Q] getName] [expr {($value >> $bit) & 1}]
    }
    if {[evaluate $net $values] == ($value <= $saturation_limit)} {
      incr agree
    }
  }
  if {$agree == [llength $tests] || $agree == 0} {
    set flag $net
    set flag_inverted [expr {$agree == 0}]
    break
  }
}
if {$flag eq ""} {
  error "respin: no saturation term among [llength $candidates] candidates in the quotient registers' fan-in"
}
puts "respin: saturation term [$flag getName][expr {$flag_inverted ? " (inverted)" : ""}], driven by [[[driver $flag] getInst] getName]"

# the flag register resets to 0, so a complement is inverted ahead of it
set flag_point [location [[driver $flag] getInst]]
if {$flag_inverted} {
  set inverter [nearest_spare inverter $flag_point]
  rewire [$inverter findITerm A] $flag
  set flag [output_net $inverter respin_saturated_next]
}
set saturation_flop [nearest_spare flop $flag_point $core_clock]
rewire [$saturation_flop findITerm D] $flag
rewire [$saturation_flop findITerm RESET_B] [nearest_reset_net [require_register $saturation_reset_register] [location $saturation_flop]]
set saturation_net [pin_net $saturation_flop Q]
set saturation_point [location $saturation_flop]

# the sticky bit lives in a spare flop near the status read, which now reads it
set sticky_point [location $old_sticky]
set sticky [nearest_spare flop $sticky_point $core_clock]
set sticky_q [pin_net $sticky Q]
foreach iterm [loads $old_sticky_q] {
  if {[[$iterm getMTerm] getName] ni {SCD SCE}} {
    rewire $iterm $sticky_q
  }
}

# event = flag & valid & busy, where mux(S = a, A0 = a, A1 = b) gives a & b
set event $saturation_net
set event_point $saturation_point
set term 0
# Each gate stands at the copy of its qualifier (behind the qualifier's buffers) that lies best on
# the way from the event to the sticky bit, so that neither signal makes a detour; a run longer
# than a repeater span gets spare repeaters, since a spare gate drives a long wire weakly and an
# unrepeated millimetre breaks the slew limit.
foreach name $saturation_qualifiers {
  set best ""
  set best_length inf
  foreach copy [copies [pin_net [require_register $name] Q]] {
    set copy_point [location [[driver $copy] getInst]]
    set length [expr {[distance $event_point $copy_point] + [distance $copy_point $sticky_point]}]
    if {$length < $best_length} {
      set best $copy
      set best_length $length
    }
  }
  set gate [nearest_spare mux [location [[driver $best] getInst]]]
  set gate_point [location $gate]
  set qualifier [repeat $best [location [[driver $best] getInst]] $gate_point respin_qualifier_[expr {$term + 1}]]
  set event [repeat $event $event_point $gate_point respin_recip_event_[expr {$term + 1}]_run]
  rewire [$gate findITerm S] $event
  rewire [$gate findITerm A0] $event
  rewire [$gate findITerm A1] $qualifier
  set event [output_net $gate respin_recip_event_[incr term]]
  set event_point $gate_point
}

# next = event | (sticky & ~clear), where mux(S = e, A0 = h, A1 = e) gives e | h, so an event wins
# over a clearing write
set saturation_near [repeat $event $event_point $sticky_point respin_recip_saturated]
set select [nearest_spare mux $sticky_point]
rewire [$select findITerm S] $saturation_near
rewire [$select findITerm A1] $saturation_near
rewire [$select findITerm A0] $hold_net
set next [output_net $select respin_sticky_next]
rewire [$sticky findITerm D] $next
rewire [$sticky findITerm RESET_B] [nearest_reset_net $old_sticky [location $sticky]]

# the base flop of the same name keeps the same next state, so that it stays a copy of the rtl register
# for the checks that pair registers by name. It now drives only its scan successor.
rewire [$old_sticky findITerm D] $next

# gate count per change
set report [open [file join $build_dir respin_gates.txt] w]
set over 0
foreach change {1 2} {
  puts $report [format "change %d: %d spare cells %s" $change [llength $gates($change)] [join $gates($change) " "]]
  if {[llength $gates($change)] > $gate_limit} {
    set over 1
  }
}
puts $report "limit $gate_limit a change, touched nets [array size touched]"
close $report
if {$over} {
  error "respin: a change takes more than $gate_limit spare cells"
}

# route what changed, all other wires stay
foreach name [array names touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
  -output_drc [file join $build_dir respin_route_drc.rpt] -verbose 1

# fill as in the base; rows are full, so nothing should be placed
filler_placement $fill_cells
global_connect
check_placement -verbose

# no cell added, moved or removed
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {![dict exists $placement_before $name] || [dict get $placement_before $name] ne $now} {
    lappend changed $name
  }
  dict unset placement_before $name
}
lappend changed {*}[dict keys $placement_before]
if {[llength $changed]} {
  error "respin: [llength $changed] cells added, moved or removed, such as [lrange $changed 0 4]"
}

set drc_file [file join $build_dir final_drc.rpt]
drt::check_drc -output_file $drc_file
set antenna_count [check_antennas -report_file [file join $build_dir final_antenna.rpt]]

write_db [file join $build_dir final.odb]
write_def [file join $build_dir final.def]
write_verilog -remove_cells $fill_cells [file join $build_dir final.v]

time_extracted
report_stage_timing final
set markers 0
if {[file exists $drc_file]} {
  set channel [open $drc_file]
  set markers [regexp -all -line {^violation type:} [read $channel]]
  close $channel
}
set summary [open [file join $build_dir final.txt] a]
puts $summary "router markers $markers, antenna violations $antenna_count, nets routed again [array size touched]"
close $summary
if {$markers || $antenna_count} {
  error "respin: $markers router markers and $antenna_count antenna violations"
}
