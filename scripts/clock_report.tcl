set root [file dirname [file dirname [file normalize [info script]]]]
source [file join $root flow common.tcl]
source [file join $root flow route_common.tcl]

set stage [expr {[info exists ::env(CLOCK_STAGE)] ? $::env(CLOCK_STAGE) : "final"}]
open_corner_stage $stage
read_constraints_after_tree
source [file join $platform_dir setRC.tcl]

# routed stages are extracted, earlier ones estimated from the placement
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  time_extracted
} else {
  estimate_parasitics -placement
}

# registers that a port reaches or that reach a port
proc port_registers {} {
  set registers {}
  foreach cell [all_registers -cells] {
    dict set registers [get_full_name $cell] 0
  }
  foreach {direction ends} [list -from endpoint -to startpoint] {
    set ports [expr {$direction eq "-from" ? [all_inputs -no_clocks] : [all_outputs]}]
    foreach path [find_timing_paths $direction $ports -path_delay max -group_path_count 1000000] {
      set name [get_full_name [get_cells -of_objects [get_property $path $ends]]]
      if {[dict exists $registers $name]} {
        dict set registers $name 1
      }
    }
  }
  return [dict filter $registers value 1]
}

# the rising clock at a pin, midway between early and late arrival, as the port budgets count it
proc clock_arrival {pin clock corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    return {}
  }
  return [expr {($early + $late) / 2.0}]
}

set at_ports [port_registers]
set report [open [file join $build_dir clock_report.txt] w]
puts $report "stage $stage, [expr {$routed ? {extracted} : {placement estimate}}]"
puts $report [format "%-9s %-5s %-6s %7s %9s %9s %9s %9s %9s" \
  clock corner sinks count "first ns" "mean ns" "last ns" "skew ns" "off ns"]
set failed 0
foreach clock {clk apb_pclk} {
  set period [get_property [get_clocks $clock] period]
  set limit [expr {max(0.03 * $period, 0.5)}]
  set pins {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set cell [get_full_name [get_cells -of_objects $pin]]
    if {[[[[ord::get_db_block] findInst $cell] getMaster] isBlock]} {
      continue
    }
    lappend pins [list $pin [dict exists $at_ports $cell]]
  }
  foreach corner $corner_names {
    set all {}
    set ports {}
    foreach item $pins {
      lassign $item pin port
      set time [clock_arrival $pin $clock $corner]
      if {$time eq ""} {
        continue
      }
      lappend all $time
      if {$port} {
        lappend ports $time
      }
    }
    if {![llength $all]} {
      puts $report "$clock $corner: no register has a rising clock"
      incr failed
      continue
    }
    set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
    foreach {sinks times} [list all $all ports $ports] {
      if {![llength $times]} {
        continue
      }
      set first [tcl::mathfunc::min {*}$times]
      set last [tcl::mathfunc::max {*}$times]
      set off [expr {max($last - $mean, $mean - $first)}]
      puts $report [format "%-9s %-5s %-6s %7d %9.3f %9.3f %9.3f %9.3f %9.3f" $clock $corner $sinks \
        [llength $times] $first [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] $last [expr {$last - $first}] $off]
      if {$sinks eq "ports" && $off > $limit} {
        puts $report "  port registers lie up to $off ns from the mean, over the limit of $limit ns"
        incr failed
      }
    }
  }
}
close $report

set channel [open [file join $build_dir clock_report.txt]]
puts [read $channel]
close $channel
if {$failed} {
  error "clock report: $failed failures"
}
