set root [file dirname [file dirname [file normalize [info script]]]]
source [file join $root flow common.tcl]
source [file join $root flow route_common.tcl]

open_corner_stage final
read_constraints_after_tree
source [file join $platform_dir setRC.tcl]
time_extracted

# worst setup slack from the scheduler's registers into each engine, at the slow corner
set starts [get_pins -of_objects [all_registers -cells] -filter "direction == output"]
set from {}
foreach pin $starts {
  if {[string match "u_scheduler*" [get_full_name $pin]]} {
    lappend from $pin
  }
}
if {![llength $from]} {
  error "broadcast slack: no register output in u_scheduler"
}

set report [open [file join $build_dir broadcast_slack.txt] w]
puts $report "scheduler registers [llength $from], slow corner, extracted"
puts $report [format "%-8s %9s  %s" engine "slack ns" "worst path"]
set failed 0
for {set engine 0} {[llength [get_cells -quiet "g_engine\\\[$engine\\\].u_engine*"]]} {incr engine} {
  set paths [find_timing_paths -from $from -to [get_cells "g_engine\\\[$engine\\\].u_engine*"] \
    -path_delay max -scene slow -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    puts $report [format "%-8d %9s  %s" $engine -- "no timed path"]
    incr failed
    continue
  }
  set path [lindex $paths 0]
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  puts $report [format "%-8d %9.3f  %s -> %s" $engine [get_property $path slack] $start $end]
}
if {$engine == 0} {
  puts $report "no engine found"
  incr failed
}
close $report

set channel [open [file join $build_dir broadcast_slack.txt]]
puts [read $channel]
close $channel
if {$failed} {
  error "broadcast slack: $failed engines with no timed path from the scheduler, or none found"
}
